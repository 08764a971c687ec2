================
HOMUX Interface
================

Overview
========

You connect HOMUX to the card through four interfaces: the telecom add bus on
its backplane clock, the line bus to the serializer with its forwarded clock,
an SPI register port, and the clock, reset and test inputs. The chip has three
clock domains (add, core and transmit), and each domain can be reset alone
from the registers. This document gives what you see at the ports and in the
registers. The frame format, byte order and pointer rules behind it are given
in the HOMUX Specification.

Ports
=====

Every input uses an ``sg13g2_IOPadIn`` pad and every output an
``sg13g2_IOPadOut16mA`` pad.

.. list-table:: Signal ports
   :header-rows: 1
   :widths: 18 8 8 18 16 32

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - south, middle
     - own
     - Core clock, 116.64 MHz
   * - ``add_clk``
     - in
     - 1
     - north, at the north-west corner
     - own
     - Add bus clock, 77.76 MHz
   * - ``tx_clk``
     - in
     - 1
     - south, at the south-east corner
     - own
     - Transmit clock from the serializer, 77.76 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - none
     - Chip reset, active low, asynchronous
   * - ``add_data``
     - in
     - 32
     - west, then north
     - ``add_clk``
     - Add bus data, four byte lanes
   * - ``add_j1``
     - in
     - 4
     - west, then north
     - ``add_clk``
     - J1 marker of each byte lane
   * - ``add_fp``
     - in
     - 1
     - west, then north
     - ``add_clk``
     - Add frame pulse
   * - ``add_par``
     - in
     - 1
     - west, then north
     - ``add_clk``
     - Odd parity of the add word
   * - ``line_data``
     - out
     - 32
     - east, then south
     - ``line_clk``
     - Line bus data, four byte lanes
   * - ``line_fp``
     - out
     - 1
     - east, then south
     - ``line_clk``
     - Line frame pulse
   * - ``line_clk``
     - out
     - 1
     - south, beside ``tx_clk``
     - ``tx_clk``
     - Forwarded clock
   * - ``spi_sclk``
     - in
     - 1
     - south
     - none
     - SPI clock, mode 0
   * - ``spi_cs_n``
     - in
     - 1
     - south
     - none
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - 1
     - south
     - none
     - SPI data in
   * - ``spi_miso``
     - out
     - 1
     - south
     - ``core_clk``
     - SPI data out, driven at all times
   * - ``scan_en``
     - in
     - 1
     - north
     - static
     - Scan enable, 0 in normal operation
   * - ``test_mode``
     - in
     - 1
     - north
     - static
     - Test mode, 0 in normal operation

The add bus takes 38 pads (21 west, 17 north) and the line bus 34 (21 east, 13
south, ``line_clk`` included). With the clocks, reset, SPI and test pads this
makes 82 signal pads. The other 18 pads are supplies: 5 VDD and 5 VSS for the
core, and 4 IOVDD and 4 IOVSS for the pad ring.

In scan shift, chains start at ``add_data`` pads and end at ``line_data`` pads.
The HOMUX Integration Notes, section Test modes, describe how you drive them.

Port timing
-----------

.. list-table:: Port timing in normal operation (``func``)
   :header-rows: 1
   :widths: 30 40 15 15

   * - Ports
     - Reference
     - Min
     - Max
   * - ``add_data``, ``add_j1``, ``add_fp``, ``add_par``
     - Input delay after the rising edge of ``add_clk`` at its pad
     - 1.0 ns
     - 5.8 ns
   * - ``line_data``, ``line_fp``
     - Output delay against the rising edge of ``line_clk`` at its pad
     - 0.0 ns
     - 8.4 ns
   * - ``spi_miso``
     - Delay from its core register to the pad
     -
     - 10 ns
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``rst_n``
     - Asynchronous, sampled through synchronizers
     -
     -
   * - ``scan_en``, ``test_mode``
     - Held constant in a mode
     -
     -

In scan shift (``shift``) the three clocks run at 25 MHz (40 ns), and every
scan input and output is budgeted at 25% of the period (10 ns) against the
clocks at their pads.

With ``test_mode`` at 1 and ``scan_en`` at 0 the design runs its functional
logic, with every reset synchronizer bypassed so that ``rst_n`` resets each
domain directly and the CONTROL soft resets have no effect. A fall of
``test_mode`` while ``rst_n`` is high does not restart any domain.

Add bus
=======

The add bus carries the standard STS-48 byte interleave, four time slots per
``add_clk`` cycle, with lane 0 (``add_data[7:0]``) first in time. H1, H2 and
H3 are real pointer bytes, and the SPEs float against the add frame.

* ``add_fp`` is 1 on the word that carries the first A1 bytes (slots 0 to 3 of
  row 0, column 0). HOMUX restarts its add frame count at every ``add_fp``.
* ``add_j1[k]`` marks the byte in lane k as the J1 byte of its tributary. A
  member of an STS-Nc carries no J1.
* ``add_par`` makes the number of ones in ``add_data``, ``add_j1`` and
  ``add_par`` odd. A word that fails is counted in ADD_PARITY_COUNT, and each
  of its SPE bytes is counted again as a parity error of its slot when read.
  The word that carries the first ``add_fp`` after a reset is counted like any
  later word.

Words are taken only while the add domain is out of reset and framed. The
pointer rules that the add bus must follow are in the HOMUX Specification,
section Pointer interpretation.

A head whose upstream sends path AIS for three frames running has no pointer
on the add side, and none of its bytes are stored. Its store runs dry, so the
head re-centres, reads FILL in SLOT_STATE and sends path AIS. When the upstream
sends a pointer again, with NDF or in three frames running without it, the head
re-locks with one NDF within 12 frames, as after ADD_RESET.

Line bus
========

``line_data`` carries four bytes of the scrambled STS-48 frame per ``tx_clk``
cycle, with lane 0 (``line_data[7:0]``) first in time and bit 7 of each byte
first on the line. ``line_fp`` is 1 on the word whose byte 0 is the first A1
of a frame, once every 9,720 words. An idle word has ``line_data`` and
``line_fp`` at 0. Idle words appear only after a reset, before the first frame
starts, and never inside a frame.

``line_clk`` is ``tx_clk`` forwarded to its pad. It runs whenever ``tx_clk``
runs, in reset too, and stops with it. When a stopped ``tx_clk`` returns, the
line goes on from the word where it stopped, so the frame that was in progress
keeps its 9,720 words.

Resets
======

``rst_n`` resets the whole chip. Each of the three datapaths can also be held
in reset alone by a CONTROL bit, and a BIST run holds the add and core
datapaths. The registers and the SPI slave are reset by ``rst_n`` alone.

.. list-table:: What each reset does at the ports
   :header-rows: 1
   :widths: 16 22 26 18 18

   * - Reset
     - Add bus
     - Line bus
     - SPI and registers
     - Slots
   * - ``rst_n``
     - Ignored
     - ``line_data`` and ``line_fp`` at 0
     - No transfer taken, ``spi_miso`` at 0, registers to reset values
     - Restart
   * - ADD_RESET
     - Ignored, ADD_PARITY_COUNT and ADD_FRAMED cleared
     - Frame continues, the slots stop carrying data and send path AIS
     - Served
     - Every head restarts during the reset and re-centres after release
   * - CORE_RESET
     - Taken and stored
     - Gearbox contents, then idle words
     - Served
     - Every slot re-centres after release
   * - TX_RESET
     - Taken and stored
     - ``line_data`` and ``line_fp`` at 0
     - Served
     - Every slot re-centres after release
   * - BIST run
     - Ignored, as in ADD_RESET
     - As in CORE_RESET
     - Served
     - Every slot re-centres after the run
   * - ``tx_clk`` stopped, no reset
     - Taken and stored
     - Stands with ``line_clk``, then goes on from the word where it stopped
     - Served, STATUS unchanged
     - Every head whose fill passes 120 re-centres

While the add domain is in reset (ADD_RESET or a BIST run), every head is held
in RECENTRE and its SLOT_STATE reads 0. Each head and its members send path AIS
at the latest from the end of the entries written before the reset, until the
head re-locks with one NDF after the release. No entry left from an earlier lap
of the store is sent as data.

After a reset ends, the ports behave as follows.

* **Add bus.** From the first rising edge of ``add_clk`` after release, HOMUX
  looks for ``add_fp``. The word that carries it is word 0 of a frame. SPE
  bytes are stored only after the add domain has received the concatenation
  map again, which the core sends by itself after every add reset.
* **Line bus.** After a core or transmit reset, the line carries idle words
  until the restarted frame arrives. The first word that is not idle carries
  ``line_fp`` and the first A1 bytes. B1 and every B2 in that first frame are
  0x00.
* **Slots.** A re-centred slot sends path AIS until it has found J1 in two
  windows running, and then sends its new pointer with NDF, once per re-lock.
  Its bytes are stored only once the add side has acquired the upstream
  pointer. The re-lock takes up to 12 frames (1.5 ms) after ``rst_n``,
  ADD_RESET or a BIST run, up to 8 frames after CORE_RESET or TX_RESET alone,
  and up to 8 frames after MAP_PENDING returns to 0 for the slots that a
  MAP_COMMIT re-centres, unless an add reset or a BIST run held the commit, in
  which case the limit of that reset applies.
* **SPI.** ``spi_cs_n`` must be high when ``rst_n`` rises, and the first
  transfer may start 100 ns later. The soft resets do not affect the SPI port.

Stopped transmit clock
----------------------

The serializer may stop ``tx_clk`` without a reset. The transmit domain then
stands still out of reset, TX_IN_RESET stays 0, and the core stops reading the
elastic stores once the gearbox is full, while the add bus is still taken and
stored at 6.26 bytes per us for every STS-1.

A head whose fill rises above 120 entries during the stop is sent back to
RECENTRE at once, so that its SLOT_STATE reads 0, and a head that was in ACQ or
LOCK sets OVERFILL in ALARM. From a centred store this happens about 9.1 us
into the stop. When ``tx_clk`` returns, each such head and its members send
path AIS from the first byte after the stop, re-centre, and re-lock with one
NDF within 8 frames, as after TX_RESET. No entry that was overwritten during
the stop is sent as data, however long the stop. A stop during which every fill
stays at or below 114 leaves the traffic as it was, with no path AIS and no
NDF, because after the restart the fill can still rise by up to four entries
within a frame, and by up to two more before the head's first decrement. The
fills are then high, so the heads decrement, at most once in four frames each,
until they are back inside FILL_HIGH.

SPI port
========

The SPI port runs in mode 0 (clock idle low, data sampled on the rising edge
and changed on the falling edge), most significant bit first, at up to 10 MHz.
All three SPI inputs are sampled in the core domain through two-flop
synchronizers, so the limits below follow from the core period.

A transfer starts when ``spi_cs_n`` falls. The first byte is ``{R/W,
addr[14:8]}`` with R/W = 1 for a read, the second byte is ``addr[7:0]``, and
the data bytes follow for addr, addr + 1 and so on, wrapping from 0x7FFF to
0x0000.

* **Write.** Each data byte is written when its eighth bit has been sampled.
* **Read.** Each data byte is shifted out on ``spi_miso`` from the falling
  edge of ``spi_sclk`` that follows the last bit of the previous byte. The
  first data byte follows the second address byte.
* ``spi_miso`` is 0 during the command bytes of a read, during a write, and
  while ``spi_cs_n`` is high.
* When ``spi_cs_n`` rises inside a byte, that byte is dropped. Bytes already
  written stay written.

.. list-table:: SPI timing at the pads
   :header-rows: 1
   :widths: 50 25 25

   * - Parameter
     - Min
     - Max
   * - ``spi_sclk`` frequency
     -
     - 10 MHz
   * - ``spi_sclk`` high time
     - 40 ns
     -
   * - ``spi_sclk`` low time
     - 50 ns
     -
   * - ``spi_cs_n`` fall to first ``spi_sclk`` rise
     - 50 ns
     -
   * - ``spi_mosi`` setup before ``spi_sclk`` rise
     - 20 ns
     -
   * - ``spi_mosi`` hold after ``spi_sclk`` rise
     - 20 ns
     -
   * - ``spi_sclk`` fall to ``spi_miso`` valid (four core cycles and the output
       path)
     -
     - 44.3 ns
   * - ``spi_cs_n`` rise to ``spi_miso`` at 0
     -
     - 44.3 ns
   * - Last ``spi_sclk`` rise to ``spi_cs_n`` rise
     - 50 ns
     -
   * - ``spi_cs_n`` high between transfers
     - 100 ns
     -

Note that the ``spi_miso`` delay nearly fills the 50 ns low time, so your
master must sample ``spi_miso`` at the rising edge of ``spi_sclk`` and allow
for little board delay at 10 MHz.

Registers
=========

Addresses are 15 bits wide and every register is one byte. Addresses not
listed read 0x00 and ignore writes, bits not listed read 0, and writes to
read-only registers are ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 20 22 8 10 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x48
     - Device identifier
   * - 0x0001
     - VERSION
     - RO
     - 0x02
     - Design version, 0x01 in releases 1.0 and 1.1
   * - 0x0002
     - CONTROL
     - RW
     - 0x00
     - Soft resets, BIST start, map commit
   * - 0x0003
     - STATUS
     - RO
     - see below
     - Reset, BIST, map and framing status
   * - 0x0004
     - BIST_FAIL_LO
     - RO
     - 0x00
     - Fail flags of macros 7 to 0
   * - 0x0005
     - BIST_FAIL_HI
     - RO
     - 0x00
     - Fail flags of macros 11 to 8 in bits 3 to 0
   * - 0x0006
     - FILL_LOW
     - RW
     - 56
     - Lower fill threshold, bits 6:0
   * - 0x0007
     - FILL_HIGH
     - RW
     - 72
     - Upper fill threshold, bits 6:0
   * - 0x0008 to 0x000A
     - ADD_PARITY_COUNT
     - RO
     - 0
     - Add word parity errors, least significant byte first
   * - 0x000B
     - ALARM
     - RW1C
     - 0x00
     - Sticky alarms
   * - 0x0040 + s
     - MAP[s]
     - RW
     - 0x00
     - Staged concatenation map entry of slot s (0 to 47)
   * - 0x0080 + s
     - SLOT_STATE[s]
     - RO
     - 0x00
     - Pointer state of slot s
   * - 0x1000 + 16s + 4k + b
     - COUNT[s][k]
     - RO
     - 0
     - Byte b of counter k of slot s

CONTROL
-------

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Function
   * - 0
     - ADD_RESET
     - Holds the add datapath in reset while 1
   * - 1
     - CORE_RESET
     - Holds the core datapath in reset while 1
   * - 2
     - TX_RESET
     - Holds the transmit datapath in reset while 1
   * - 3
     - BIST_START
     - Writing 1 starts a BIST run. Reads 0.
   * - 4
     - MAP_COMMIT
     - Writing 1 applies the staged map at the next frame start. Reads 0.

The domain enters reset a few core cycles after the data byte that sets its
bit has been written. After the bit is cleared, the domain leaves reset on an
edge of its own clock, within 100 ns of the ``spi_sclk`` rise that samples the
eighth bit of the write.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Meaning
   * - 0
     - ADD_IN_RESET
     - The add domain is in reset. Reads 1 after ``rst_n`` until the add
       domain has left reset.
   * - 1
     - CORE_IN_RESET
     - The core datapath is in reset.
   * - 2
     - TX_IN_RESET
     - The transmit domain is in reset. Reads 1 after ``rst_n`` until
       ``tx_clk`` runs and the domain has left reset.
   * - 3
     - BIST_BUSY
     - A BIST run is in progress. The March C- pass alone takes 5,120 core
       cycles (ten accesses on each of 512 addresses, a read and a write of
       one address in separate cycles), so a run lasts at least that long.
   * - 4
     - BIST_DONE
     - The last BIST run has finished. Cleared when a run starts.
   * - 5
     - BIST_PASS
     - No macro failed in the last run. Valid while BIST_DONE is 1.
   * - 6
     - MAP_PENDING
     - A MAP_COMMIT has been written and the add domain has not yet
       acknowledged the new map.
   * - 7
     - ADD_FRAMED
     - The add side has seen ``add_fp`` since its last reset.

BIST_FAIL_LO and BIST_FAIL_HI are cleared when a run starts, and a set bit
names a macro that failed.

ALARM
-----

The bits of ALARM are set by the chip, stay set, and are cleared by writing 1
to them. Writing 0 changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Meaning
   * - 0
     - OVERFILL
     - The fill of a head in ACQ or LOCK rose above 120 entries, and the head
       was sent back to RECENTRE. A stopped ``tx_clk`` is the usual cause.
       It is not set while a reset or a BIST run is in progress, nor by a
       head that is still filling after a re-centre.

Fill thresholds
---------------

FILL_LOW and FILL_HIGH are compared with each head's fill at its measurement,
once a frame. FILL_HIGH is tested first, so fill above FILL_HIGH gives a
negative justification (the pointer decrements) and fill below FILL_LOW a
positive one. The measurement uses each threshold limited to 15 to 113, and a
value outside that range acts as the nearest limit, because a fill one step
past either limit can still swing by six entries before the head's adjustment
takes effect and must stay inside the safe band of 8 to 120. The registers read
back the values written. A new value is used from the next measurement.

MAP and SLOT_STATE
------------------

.. list-table:: MAP[s]
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Function
   * - 7
     - MEMBER
     - Slot s is a member of the STS-Nc whose head is HEAD
   * - 5:0
     - HEAD
     - Head slot of the STS-Nc, lower than s

An entry that breaks the member rule of the HOMUX Specification, section Heads
and members, is treated as a head. MAP reads return the staged entries. The
active map changes only at a MAP_COMMIT, at the next frame start (at once while
the line frame is stopped by a core or transmit reset). HOMUX then sends the
map to the add domain and re-centres every slot whose role changed (head or
member, or the head that it follows), together with its old and new heads,
once the add domain has acknowledged.

.. list-table:: SLOT_STATE[s], bits 1:0
   :header-rows: 1
   :widths: 10 22 68

   * - Value
     - State
     - Meaning
   * - 0
     - RECENTRE
     - Waiting to re-centre, path AIS sent. A head also waits here while the
       add domain is in reset, and while ``tx_clk`` is stopped with its fill
       above 120.
   * - 1
     - FILL
     - Store filling after a re-centre, path AIS sent. A head stays here
       while the add side has no valid pointer for it, after a reset or three
       frames into an upstream path AIS.
   * - 2
     - ACQ
     - Looking for J1, path AIS sent
   * - 3
     - LOCK
     - Pointer valid, data sent

A member has no pointer of its own and reads 0. Read its head's entry.

Counters
--------

Each slot has four counters (k): 0 counts pointer increments, 1 decrements, 2
NDF events, and 3 parity errors of the bytes read from its store. Pointer
events are those that HOMUX sends on the line, counted for heads only, and
every acquisition of a new pointer counts one NDF. An event is counted when its
window ends at H3, so an adjustment in a frame that a core or transmit restart
cuts before H3 is not counted. Parity errors are counted for members too.
Counters are ``COUNTER_WIDTH`` bits (12 bits in this build), wrap, and are
cleared only by ``rst_n``. Bytes above ``COUNTER_WIDTH``, and byte 3, read 0.

Reading byte 0 of a counter takes a snapshot of the whole counter, and bytes 1
and 2 read that snapshot. Read a counter as one burst that starts at byte 0.
ADD_PARITY_COUNT works the same way from 0x0008. It lives in the add domain,
so an add reset or a BIST run clears it.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - A counter event in the cycle of that counter's snapshot read
     - The event is counted. The snapshot holds the value before it, and the
       event appears in the next snapshot.
   * - An add word parity error near an ADD_PARITY_COUNT snapshot
     - The snapshot holds the count as it has crossed to the core, a few
       cycles late. A later error appears in the next snapshot.
   * - An ADD_PARITY_COUNT snapshot while the add domain enters reset
     - The counter clears all its bits at once, so the snapshot is not
       reliable. Read it while ADD_IN_RESET is 0.
   * - A write and a read of one SRAM address
     - Cannot happen. The safe band stops reads of a slot 8 entries before
       its read pointer could meet the write pointer. This holds through a
       stopped ``tx_clk`` of any length, because the top of the band is
       checked in every core cycle.
   * - Two writes, or two reads, in one macro in one cycle
     - Cannot happen. The slot mapping places the four slots of an add word
       and the three slots of a core cycle in different macros.
   * - Two parity events of one slot in one cycle
     - Cannot happen. A slot is read by one lane, at most once per core
       cycle.
   * - Two pointer events of one head in one frame
     - Cannot happen. INC, DEC and NDF exclude each other and are counted once
       per window.
   * - A soft reset during traffic
     - The domain enters reset at once, inside a word or a frame. The table of
       resets above gives what each port then does.
   * - ``tx_clk`` stops during traffic, without a reset
     - The line stands and goes on where it stopped. Every head whose fill
       passes 120 re-centres and re-locks with one NDF, and a head that was
       reading sets OVERFILL.
   * - TX_RESET while ``tx_clk`` is stopped
     - The transmit domain enters reset at once, and leaves it only on
       ``tx_clk`` edges after the bit is cleared. TX_IN_RESET reads 1 until
       then. Every slot re-centres after the release. The time in reset does
       not set OVERFILL, but a fill that passed 120 before the reset began
       has set it.
   * - ADD_RESET or CORE_RESET while ``tx_clk`` is stopped
     - As in traffic. Every slot re-centres once both the reset has ended
       and ``tx_clk`` runs again.
   * - An overfill in the cycle of a write of 1 to OVERFILL
     - The bit stays set.
   * - An SPI transfer while ``rst_n`` is low
     - Ignored. ``spi_miso`` stays 0.
   * - An SPI transfer during a soft reset or a BIST run
     - Served as usual. You can read STATUS and release the reset.
   * - A MAP write while MAP_PENDING is 1
     - Ignored.
   * - A MAP_COMMIT while MAP_PENDING is 1
     - Ignored. Wait for MAP_PENDING to return to 0.
   * - A MAP_COMMIT while the add domain is in reset
     - The active map changes, and MAP_PENDING stays 1 until the add domain
       leaves reset and acknowledges. No slot re-centres before that.
   * - A BIST start during traffic
     - The add and core datapaths are reset, the line carries what the
       gearbox holds and then idle words, and after the run every slot
       re-centres. Counters and registers keep their values, except
       ADD_PARITY_COUNT.
   * - A BIST start while BIST_BUSY is 1
     - Ignored.
   * - ADD_RESET or CORE_RESET during a BIST run
     - The datapath stays in reset until both the bit and the run have
       released it.
   * - A FILL_LOW or FILL_HIGH write and a fill measurement
     - The order is free. The new value is used at the next measurement of
       each head.
   * - Add bus words while the add domain is in reset
     - Ignored, parity included.
