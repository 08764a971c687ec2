====================
HOMUX Specification
====================

Design
======

HOMUX is a stand-alone STS-48 (STM-16) higher-order multiplexer with pointer
generation, built on IHP SG13G2. It takes 48 STS-1 or STS-Nc payloads from a
32-bit SONET/SDH telecom add bus, passes each STS-1 through an elastic store,
gives it a new pointer, and builds the STS-48 line frame three bytes per core
cycle. A gearbox carries the frame into the transmit clock domain, and a 32-bit
SDR line bus with a forwarded clock drives an external serializer. The line
rate is 2,488.32 Mb/s.

The chip is implemented flat as one level, ``homux``. The top module ``homux``
contains the 100 pads and one instance of ``homux_core`` (``u_core``). You will
find the port list, the register map and the SPI protocol in the HOMUX
Interface, and the board-level rules in the HOMUX Integration Notes.

Data flow
---------

::

   add bus -> add_capture -> add_pointer -> es_write -> es_ram (x12)
                                                           |
                                                           v
   line bus <- line_out <- gearbox <- frame_gen <- es_lane (x3) <-> ptr_gen

Each add word carries four consecutive time slots. Every SPE byte is written,
with its J1 marker and a parity bit, into the 128-entry FIFO of its slot. The
core reads the FIFOs three slots per cycle, one from each macro row, in the
order of the outgoing frame. The pointer generator decides for every position
whether a byte is read, replaced by a stuff byte, or read early into H3.
``frame_gen`` adds the transport overhead, computes B1 and B2, scrambles, and
hands the bytes to the gearbox.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Domain
     - Function
   * - ``add_capture``
     - add
     - Input registers at the pads, parity check, word parity counter, add
       frame counter from ``add_fp``, TOH column decode
   * - ``add_pointer``
     - add
     - Interpretation of each slot's H1 and H2 on the add bus
   * - ``es_write``
     - add
     - Write pointers of the heads, their Gray copies, write steering of four
       byte lanes into four macros, add copy of the concatenation map
   * - ``es_ram`` (12)
     - add and core
     - Wrapper of ``RM_IHPSG13_2P_512x16_c2_bm_bist`` with its read register
       and BIST compare
   * - ``es_lane`` (3)
     - core
     - Synchronized write pointers, read pointers and fill for the 16 slots of
       one read lane, read address, 4:1 read multiplexer, and the check of
       every fill against the top of the safe band
   * - ``ptr_gen``
     - core
     - Pointer state of every head, justification, hold-off, NDF, concatenation
       indication, path AIS
   * - ``frame_gen``
     - core
     - Outgoing frame counter, TOH bytes, B1, B2, scrambler
   * - ``gearbox``
     - core and transmit
     - 24-bit to 32-bit FIFO with frame marker and credit
   * - ``line_out``
     - transmit
     - Line output registers and the forwarded clock
   * - ``spi_regs``
     - core
     - Oversampled SPI slave and register map
   * - ``tributary_counters``
     - core
     - Pointer increment, decrement, NDF and parity error counters for the 48
       slots, ``COUNTER_WIDTH`` bits each
   * - ``mbist``
     - core
     - March C- on the 12 SRAMs through their BIST ports
   * - ``reset_sync``, ``sync_cell``, ``clock_gate``, ``clock_forward``
     - any
     - Wrappers of the reset and data synchronizers, ``sg13g2_slgcp_1`` and the
       forwarded clock buffer

``COUNTER_WIDTH`` was planned at 16 bits, with 12 to 24 accepted once trial
synthesis gave the area. The design is built with 12 bits, the width whose
cell count comes nearest the planned 31,000 cells and whose area keeps the
core nearest the 52% utilization target (the counts at 12, 16 and 24 bits are
recorded in runs/). The width changes the counter area only, not the
throughput.

Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Frequency
     - Period
     - Logic
   * - ``core_clk``
     - 116.64 MHz
     - 8.5734 ns
     - ``es_lane``, ``ptr_gen``, ``frame_gen``, gearbox write side,
       ``spi_regs``, counters, ``mbist``, SRAM port B and both BIST ports
   * - ``add_clk``
     - 77.76 MHz
     - 12.8601 ns
     - ``add_capture``, ``add_pointer``, ``es_write``, SRAM port A
   * - ``tx_clk``
     - 77.76 MHz
     - 12.8601 ns
     - Gearbox read side, ``line_out``, forwarded ``line_clk``

The three clocks are asynchronous to each other. ``core_clk`` is six times the
19.44 MHz reference, so one 125 us frame takes 14,580 core cycles, of which
12,960 carry data. ``line_clk`` is generated on its output port from
``tx_clk``, divided by 1.

Reset structure
---------------

``rst_n`` is asserted asynchronously and released on each domain's own clock
through a ``reset_sync`` instance. Three CONTROL bits hold one datapath each in
reset, and a BIST run holds the add and core datapaths. These hold bits come
from core flip-flops, so they are free of glitches.

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 12 30 40

   * - Reset
     - Clock
     - Asserted by
     - Logic reset
   * - ``add_rst_n``
     - ``add_clk``
     - ``rst_n``, ADD_RESET, BIST
     - Every add-domain flip-flop, including the add copy of the map and the
       word parity counter
   * - ``core_por_rst_n``
     - ``core_clk``
     - ``rst_n``
     - ``spi_regs``, counters, ``mbist``, status synchronizers, gearbox write
       pointer
   * - ``core_rst_n``
     - ``core_clk``
     - ``rst_n``, CORE_RESET, BIST
     - ``es_lane``, ``ptr_gen``, ``frame_gen``, gearbox packer and credit,
       SRAM read registers
   * - ``tx_rst_n``
     - ``tx_clk``
     - ``rst_n``, TX_RESET
     - Every transmit-domain flip-flop

In ``test_mode`` each ``reset_sync`` passes the ``rst_n`` pad straight through,
so that no shifting flip-flop drives a reset.

Reset of one domain
-------------------

No port accepts a transfer while the logic behind it is in reset. The SPI slave
and the registers are on ``rst_n`` alone, so you can watch and release each
soft reset over SPI.

An add reset clears the add frame counter, the pointer interpretation, the
write pointers, the add copy of the map and the word parity counter. The add
bus is ignored until the reset is released and a new ``add_fp`` has been seen.
While the core sees the add domain in reset, it sends every head back to
RECENTRE and holds it there. Each head and its members therefore send path AIS,
at the latest from the end of the entries written before the reset, until the
head re-locks with one NDF, and no entry of an earlier lap of the store is sent
as data. After the release the core sends the whole map to the add domain again
and marks every slot for re-centring once more. No SPE byte is written and no
slot re-centres until the add domain has acknowledged the map. A head's bytes
are stored again only once the add side has re-acquired its pointer, from three
equal pointers or one NDF, so a re-lock after an add reset or a BIST run is
longer than one after a core or transmit reset. Up to one frame passes before
``add_fp``, the pointer is valid at the third H2 and at the sixth when the
upstream justifies meanwhile (about 5.3 frames later), and the head then needs
about four frames to its NDF and the next J1, about 10.4 frames in all. The
HOMUX Interface gives the limit.

A core datapath reset restarts the frame counter, every read pointer and every
pointer state. The gearbox write side clears its packer and credit. The line
sends what the gearbox still holds and then idle words, and the frame restarts
at its first A1 once the gearbox is empty. The add side keeps writing
throughout.

A transmit reset holds the line outputs low and empties the gearbox. The write
side sees the reset through a synchronizer, clears its write pointer and holds
``frame_gen`` at the first A1, so no slot is read. The forwarded clock keeps
running.

In each of these cases one side of the elastic stores stops while the other
may go on, so every slot re-centres at the release and acquires a new pointer
with NDF. The
same holds at power-up when ``tx_clk`` starts long after ``add_clk``. Every
frame after a restart begins in byte 0 of a line word, because the gearbox is
empty when ``frame_gen`` starts and a frame is 38,880 bytes (9,720 words).

The outcome at the ports of each reset, and of requests that meet during one,
is listed in the HOMUX Interface, section Resets.

Stopped transmit clock
----------------------

``tx_clk`` comes from the serializer, which can stop it without a reset, for
example while it regains lock. The transmit domain then stands still out of
reset, and the core sees only a gearbox that takes no more words. Once the 58
bytes of credit are used, ``frame_gen`` issues nothing and holds its position
inside the frame, so no slot is visited or read, while the add side writes on
at 6.26 bytes per us into every store. When ``tx_clk`` returns, the line goes
on from the word where it stopped.

Each read lane compares the fill of each of its 16 slots with the top of the
safe band in every core cycle, whatever the frame position. A head whose fill
is above 120 returns to RECENTRE in the next cycle, whatever its state, with
its adjustment set to AIS, so the head and its members send path AIS and read
nothing from then on. The state holds however far the fill moves during the
stop. The head re-centres at its first visit after ``tx_clk`` returns. If its
fill still read above 120 in the cycle of that visit, the head stays in
RECENTRE and re-centres once more at its next visit, one column later. It then
re-locks with one NDF, as after any re-centre. A member's own fill means
nothing, and its flag changes nothing, because the state of a member always
stands in RECENTRE. A head in ACQ or LOCK that passes the band also sets
OVERFILL in the ALARM register of the HOMUX Interface, unless a reset is in
progress.

Each head is checked in every core cycle, so the check needs one cycle per
slot. The write pointer crosses as a Gray code and steps by one entry, at most
once per add column (154 ns), so the fill stays at 121 to 127 for about 1.1 us
before it can wrap, which is about 126 core cycles. From a centred store, 64
entries, the fill passes 120 about 9.1 us after the stop. A stop that keeps
every fill at or below 114 changes nothing, and the data goes on without path
AIS or NDF, because after the restart the fill can still rise by up to four
entries within a frame, and by up to two more before the head's first
decrement. While reads stop, no entry is overwritten before the fill reaches
128, so nothing that was overwritten is read.

Frame structure
===============

The STS-48 frame has 9 rows of 90 columns of 48 time slots. Within a row, byte
``b = 48 * column + slot``, with slots in interleave (time) order. Columns 0 to
2 carry the transport overhead, and columns 3 to 89 carry the 87 SPE columns
of each STS-1. Bit 7 of a byte is first on the line.

Byte order on the buses
-----------------------

On both buses, byte lane k is ``data[8k+7:8k]`` and lane 0 is first in time.
Add word m of a column (0 to 11) carries slots 4m to 4m+3. Line word n carries
frame bytes 4n to 4n+3. ``add_fp`` marks the add word that carries the first
A1 of slots 0 to 3, and ``line_fp`` marks the line word whose byte 0 is the
first A1 of the frame.

In a frame, add word w is at row ``w / 1080``, column ``(w mod 1080) / 12`` and
word ``m = w mod 12``. Core data cycle p (0 to 12,959) is at row ``p / 1440``,
column ``(p mod 1440) / 16`` and step ``j = p mod 16``. In step j, read lane g
(0, 1 or 2) handles slot ``3j + g``.

Line overhead
-------------

.. list-table:: TOH bytes sent on the line
   :header-rows: 1
   :widths: 12 14 16 58

   * - Row
     - Column
     - Slots
     - Byte
   * - 0
     - 0
     - all
     - A1, 0xF6
   * - 0
     - 1
     - all
     - A2, 0x28
   * - 0
     - 2
     - 0
     - J0, 0x01
   * - 0
     - 2
     - s > 0
     - Z0, s + 1
   * - 1
     - 0
     - 0
     - B1
   * - 3
     - 0, 1, 2
     - all
     - H1, H2, H3 from ``ptr_gen``
   * - 4
     - 0
     - all
     - B2 of that slot
   * - other
     - 0 to 2
     - all
     - 0x00

B1 is the BIP-8 over every byte of the previous frame after scrambling. The B2
byte of slot s is the BIP-8 over every byte of slot s in the previous frame
except rows 0 to 2 of columns 0 to 2, taken before scrambling. The first frame
after a restart carries 0x00 in B1 and in every B2.

The frame-synchronous scrambler is ``1 + x^6 + x^7``. Its state is set to all
ones at the first bit of row 0, column 3, slot 0, and it covers every byte
except the first three columns of row 0 (A1, A2, J0 and Z0).

SPE window
----------

The pointer counts SPE positions in a window that starts at row 3, column 3 of
frame n and ends at row 2, column 89 of frame n+1. Position (row, column) with
column 3 or above has offset::

   o = ((row + 6) mod 9) * 87 + (column - 3)        0 <= o <= 782

The H3 position (row 3, column 2) lies in no window. It carries data only in a
negative justification.

Elastic stores
==============

Each of the 12 two-port SRAMs (512 x 16) holds four slot FIFOs of 128 entries.
The add side writes port A on ``add_clk`` and the core reads port B on
``core_clk``.

.. list-table:: Slot mapping
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value for time slot i (0 to 47)
   * - Macro
     - ``4 * (i mod 3) + ((i / 3) mod 4)``
   * - FIFO in the macro
     - ``q = i / 12``
   * - Address
     - ``{q[1:0], pointer[6:0]}``
   * - Data bits [7:0]
     - SPE byte
   * - Data bit [8]
     - J1 marker
   * - Data bit [9]
     - Odd parity over bits [9:0]
   * - Data bits [15:10]
     - Written as 0 and masked (``A_BM = 16'h03FF``)

A core cycle reads slots 3j to 3j+2, one from each macro row, and an add word
writes slots 4m to 4m+3, which lie in four different macros. Read lane g
therefore reads only macros 4g to 4g+3, one per cycle (macro ``4g + (j mod
4)``), and a macro sees at most one write per add cycle and one read per core
cycle. When an add word fails its parity, all four bytes are written with bit 9
inverted, so each tributary counts the error when the byte is read. The same
read-side check catches a corrupted SRAM bit.

Heads and members
-----------------

The concatenation map gives each slot a MEMBER bit and a HEAD number. A slot is
a member only if MEMBER is set, HEAD is lower than the slot's own number, and
the MEMBER bit of the head's own entry is clear. Any other entry is treated as
a head. The reset map makes all 48 slots heads (48 STS-1s).

An STS-Nc has one write pointer and one read pointer, those of its head. A
member writes and reads its own FIFO at the address its head uses for the same
column, so it stays byte-aligned with the head through every justification and
re-centring. A member never carries J1, and its pointer decisions are its
head's.

Pointers and fill
-----------------

Both pointers advance at the end of a column. The write pointer of head h
steps at the last add word of a column (m = 11) if h wrote in that column, and
the read pointer steps at the last data cycle of a column (j = 15) if h was
read in that column. Within a column every slot uses ``{q, pointer[head]}``.

The fill of head h is ``(write pointer - read pointer) mod 128``, taken in the
core with the write pointer that crossed as a Gray code through a two-flop
synchronizer.

Add side
========

``add_capture`` registers every add input at the pad, checks odd parity over
``add_data``, ``add_j1`` and ``add_par`` in the next stage, and runs the add
frame counter. The add side becomes framed at the first ``add_fp``, and the
word counter restarts at 0 on every ``add_fp``, so a misplaced frame pulse
realigns it at once. Words are valid only while framed and out of reset. A word
that fails parity while framed increments the word parity counter, which
counts the errors of TOH words too. The counter has ``COUNTER_WIDTH`` bits,
wraps, and crosses to the core as a registered Gray code.

Pointer interpretation
----------------------

The SPEs on the add bus float against the add frame, because each STS-1 is
timed independently upstream. The add bus has no payload-active signal, so
``add_pointer`` reads H1 and H2 of every slot and decides at H2 (row 3,
column 1) whether the slot justifies in this frame. H1 holds NDF in bits [7:4]
and SS in bits [3:2], which are ignored. The 10-bit value is ``{H1[1:0], H2}``.
A field matches 1001 (NDF enabled) or 0110 (normal) when at least 3 of its 4
bits agree. The rules are tried in this order:

.. list-table:: Add-side pointer rules
   :header-rows: 1
   :widths: 40 60

   * - Received
     - Action
   * - H1 = H2 = 0xFF (path AIS)
     - No justification. The third such frame in a row clears the valid mark,
       so the pointer lapses as after a reset
   * - NDF enabled and value = 0x3FF
     - Concatenation indication, no action
   * - NDF enabled and value <= 782
     - Load the value as the pointer, mark it valid, no justification
   * - Normal NDF, valid pointer, no increment, decrement or NDF in the last 3
       frames, at least 3 of the 5 I bits (9, 7, 5, 3, 1) differ from the
       pointer and fewer than 3 D bits differ
     - Increment, pointer + 1 (782 wraps to 0)
   * - Normal NDF, valid pointer, no increment, decrement or NDF in the last 3
       frames, at least 3 of the 5 D bits (8, 6, 4, 2, 0) differ from the
       pointer and fewer than 3 I bits differ
     - Decrement, pointer - 1 (0 wraps to 782)
   * - Normal NDF and any other value <= 782
     - Replaces the pointer after 3 consecutive frames with that value, which is
       also how a slot without a valid pointer acquires one

Anything else is ignored. The NDF rule comes first so that a pointer jump is
never taken as a justification. A justification decided at H2 holds until the next frame's H2.
A frame of path AIS or concatenation indication leaves a run of equal values as it is, and any
other frame ends a run of path AIS.

The lapse in path AIS and the three frames without an adjustment follow the standard's pointer
interpreter. It holds no pointer in path AIS, so the exit from path AIS is an acquisition, by
one NDF or three equal values, and the writes wait for it as after a reset. A generator makes
at most one adjustment in any four frames, and none in the three frames after an NDF, so a real
justification always has its three frames. A new value sent without NDF can read as a
justification of the old pointer, and of the adjusted pointer in the next frame. From 782 to
751 it reads as a decrement and then as an increment, and from 20 to 349 as 22 decrements in a
row. With the three-frame rule it is misread at most once and taken by the fourth frame, and
after three frames of path AIS it is never misread. This holds for a run of new values without
path AIS or concatenation indication among them. Such a frame keeps the run but counts as a
frame without an adjustment, so a new value interrupted by one frame of path AIS can be misread
once more (751, 751, path AIS, 751 from 782 is read as a decrement and then an increment, and
taken in the eighth frame). The upstream has then already broken the NDF rule.

Loss of pointer does not let the pointer lapse. An enabled NDF with a value in range is always
loaded, so a run of NDFs leaves the latest value and never a stale one. A value that matches no
rule changes nothing, and the valid pointer that ends a run of them is an NDF or a new value,
which the rules above take within four frames. While an upstream sends a new value in every
frame, one frame in four can still be read as a justification. That touches only a path whose
upstream is already broken, and the pointer generator then sends a new pointer with NDF or path
AIS. The add side raises no alarm of its own. J1 reaches the store on ``add_j1`` whatever H1 and
H2 carry, the pointer generator declares loss of pointer from it (see Pointer generator), and a
head whose pointer bytes alone are corrupted keeps its payload.

Writes
------

For add word (row, column, m), lane k carries slot ``s = 4m + k`` whose head is
h. The byte is written when the add side is framed, the add copy of the map is
valid, ``add_pointer`` holds a valid pointer for h, and one of these holds:

* The column is 3 or above, except row 3, column 3 when h increments (the
  stuff byte).
* The byte is H3 (row 3, column 2) and h decrements.

Writes are registered once and then drive the port A pins. Until the add
domain has received the map after a reset, nothing is written.

A head's write pointer steps under the same rule. Without a valid pointer the add
side cannot tell a justification from a new value, so a byte stored then could
lose H3 or keep the stuff byte, and the SPE would reach the line one byte short or
long, followed by a second NDF. The validity bit rises at H2, where nothing is
written, so the gate opens on a column boundary. It falls at H2 as well, in the third frame of
path AIS, so the writes stop on a column boundary. The head's store then runs dry, and the head
re-centres and waits in FILL until the add side holds a pointer again. A head still in LOCK
whose fill falls below FILL_LOW at its measurement while the store drains sends, and counts,
one increment before it re-centres, and path AIS follows within a frame.

Read pipeline
=============

The read path from the elastic store to the gearbox is five core cycles, SRAM
read included, because ``ptr_gen`` schedules reads against the outgoing frame
counter. Every stage moves in every cycle and carries its own valid bit, so an
idle cycle is a bubble.

.. list-table:: Read pipeline
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Action
   * - F
     - t
     - ``frame_gen`` shows the position. For each lane, ``es_lane`` finds slot
       ``3j + g``, its head and the head's fill, and ``ptr_gen`` answers read or
       re-centre. ``es_lane`` registers the address and read enables.
   * - R0
     - t+1
     - The address register drives the SRAM pins through wire alone. The SRAM
       latches it in its own input register.
   * - R1
     - t+2
     - SRAM access. The ``es_ram`` read register captures ``B_DOUT``.
   * - R2
     - t+3
     - ``es_lane`` selects the macro (``j mod 4`` of that position) and
       registers byte, J1 marker, parity error, slot and valid.
   * - R3
     - t+4
     - ``ptr_gen`` takes J1 events, the counters take parity errors, and
       ``frame_gen`` merges the overhead and registers three bytes.
   * - R4
     - t+5
     - ``frame_gen`` scrambles, accumulates B1 and B2 and writes the gearbox at
       the end of the cycle.

Pointer generator
=================

``ptr_gen`` keeps one pointer state for each head. A head is visited in the F
cycle in which its own lane handles it, once per column. Members follow their
head in every decision.

.. list-table:: Pointer states
   :header-rows: 1
   :widths: 14 10 16 60

   * - State
     - Reads
     - SPE on the line
     - Leaves the state
   * - RECENTRE
     - no
     - all ones
     - At a visit with no re-centre hold in force, the read pointer is set to
       the write pointer and the state becomes FILL.
   * - FILL
     - no
     - all ones
     - At a visit with fill of at least 64, the state becomes ACQ. Nothing is
       written while the add side holds no valid pointer for the head, so a
       head whose upstream has none (path AIS) stays here.
   * - ACQ
     - yes
     - all ones
     - When a pointer jump has been sent with NDF, the state becomes LOCK.
   * - LOCK
     - yes
     - data
     - After 3 windows without J1 at the pointer, the state becomes ACQ (path
       AIS).

After reset every head is in RECENTRE. A head in ACQ or LOCK whose fill at a
visit is below 8 is re-centred at once and goes to FILL. A head whose fill is
above 120 in any core cycle returns to RECENTRE in the next cycle and
re-centres at its next visit (see Stopped transmit clock). This safe band stops
reads of a slot before the two SRAM ports can meet on one address. A re-centre
replaces the adjustment chosen at the measurement with AIS. A head also returns
to RECENTRE when the map changes it, while the add domain is in reset and once
more after it (see Reset of one domain), and when the gearbox becomes ready
after a core or transmit restart.

Justification
-------------

The fill of each head is measured once a frame, at its visit in row 2,
column 45. The outcome sets the adjustment sent in row 3 of the same frame.

.. list-table:: Adjustment chosen at the measurement
   :header-rows: 1
   :widths: 24 76

   * - State
     - Adjustment
   * - LOCK
     - NDF if a jump is pending, else DEC if the hold-off count is 0 and fill
       exceeds FILL_HIGH, else INC if the hold-off count is 0 and fill is below
       FILL_LOW, else none
   * - ACQ
     - NDF if a jump is pending, else AIS
   * - RECENTRE, FILL
     - AIS

The measurement compares the fill with FILL_LOW and FILL_HIGH each limited to
the range in the table Pointer generator numbers below, so a value outside it
acts as the nearest limit. The registers read back the values written.

.. list-table:: Row 3 bytes for each adjustment
   :header-rows: 1
   :widths: 14 26 16 16 28

   * - Adjustment
     - H1
     - H2
     - H3
     - Row 3, column 3
   * - none
     - ``{0110, 00, P[9:8]}``
     - ``P[7:0]``
     - 0x00
     - data
   * - INC
     - ``{0110, 00, (P ^ 0x2AA)[9:8]}``
     - ``(P ^ 0x2AA)[7:0]``
     - 0x00
     - stuff byte 0x00, not read
   * - DEC
     - ``{0110, 00, (P ^ 0x155)[9:8]}``
     - ``(P ^ 0x155)[7:0]``
     - data byte
     - data
   * - NDF
     - ``{1001, 00, N[9:8]}``
     - ``N[7:0]``
     - 0x00
     - data
   * - AIS
     - 0xFF
     - 0xFF
     - 0xFF
     - 0xFF

P is the current pointer and N the new one. A member sends concatenation
indication (H1 = 0x93, H2 = 0xFF) while its head's adjustment is not AIS, and
0xFF in both otherwise. Its H3 and column 3 follow its head's adjustment.

At the head's visit in row 3, column 2, the window ends. INC adds 1 to P (783
wraps to 0), DEC subtracts 1 (-1 wraps to 782), and NDF loads N and enters
LOCK. An INC, DEC or NDF sets the hold-off count to 3, and any other window
lowers it by 1 to a floor of 0. A head therefore makes at most one adjustment
in any four frames. The pointer counters in the registers step at this point.

J1 and pointer jumps
--------------------

A J1 event is a head's byte read with its J1 marker set, at any position but
H3. Its offset is the window offset of the position. J1 is expected at the
pointer as it stands after the frame's own adjustment.

* In LOCK, J1 at P confirms the pointer and clears any candidate.
* Otherwise the offset becomes a candidate. The same candidate in the next
  window sets a pending jump, which the next measurement sends as NDF.
* A window without any J1 clears the candidate.
* In LOCK, each window without J1 at P counts a miss, and J1 at P clears the
  count. The third miss in a row moves the head to ACQ, which sends path AIS
  until J1 is found again.

.. list-table:: Pointer generator numbers
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Value
   * - Fill measured at
     - Row 2, column 45, once a frame
   * - Hold-off after INC, DEC or NDF
     - 3 frames
   * - Safe band for reads
     - Fill 8 to 120
   * - Top of the band checked
     - In every core cycle
   * - FILL_LOW and FILL_HIGH as compared
     - Each limited to 15 to 113, 7 entries inside either end of the safe
       band (see Elastic store depth)
   * - Fill before reads resume
     - 64
   * - J1 windows for a pointer jump
     - 2 in a row at one new offset
   * - Windows without J1 for loss of pointer
     - 3 in a row

Frame generation
================

``frame_gen`` advances the frame counter on a data cycle. A data cycle is
issued while the gearbox has room for the bytes already in flight, and any
other cycle is idle. With nominal clocks this gives 12,960 data cycles in every
14,580, so the transmit clock, not a free-running count, sets the frame rate.

In R3, each lane byte is taken from the overhead table above, from the
``ptr_gen`` override (H1, H2, H3, stuff byte, path AIS), or from the elastic
store, in that order. In R4 the three bytes are scrambled, the BIPs are
accumulated, and the bytes are written to the gearbox with lane 0 as the
earliest byte. ``frame_start`` marks the first A1.

Gearbox and line side
=====================

The core side of the gearbox packs 3-byte writes into 32-bit words with a
frame marker (bit 32) and keeps up to 3 bytes in its packer. The FIFO holds 16
words in flip-flops. Its 5-bit write pointer crosses to the transmit domain as
a Gray code, and the read pointer returns the same way. The storage is read in
the transmit domain only under the synchronized write pointer.

``gb_room`` is asserted while the bytes issued by ``frame_gen`` less four times
the synchronized read count is at most 58. It is counted at issue, so the
pipeline's bytes are included.

``gb_ready`` falls on a core datapath reset or while the transmit domain is in
reset. The write side then clears its packer and credit (and on a transmit
reset its write pointer), waits for an empty FIFO with the transmit domain out
of reset, and raises ``gb_ready``. ``frame_gen`` holds at the first A1 and
issues nothing while ``gb_ready`` is low.

The read side starts when it sees 8 words in the FIFO and then reads one word
in every ``tx_clk`` cycle. When the FIFO runs empty, it waits for 8 words
again. Each ``tx_clk`` cycle without a read sends an idle word (all data bits
0, ``line_fp`` 0). ``line_out`` registers
``line_data`` and ``line_fp`` next to their pads, and holds them at 0 in reset
and on idle words. ``line_clk`` is ``tx_clk`` through ``clock_forward``.

Memory BIST
===========

``mbist`` runs March C- on the 12 SRAMs in parallel from ``core_clk``. It
writes through the ``A_BIST_*`` pins and reads only through ``B_BIST_*`` and
``B_DOUT``, because the Liberty times ``A_DOUT`` from ``A_CLK`` alone.
``A_DOUT`` is unused. The macro switches port A's clock with ``A_BIST_EN``, and
no access is allowed one cycle either side of that change, so a start runs
these steps:

#. Hold the add and core datapaths in reset.
#. Wait until the core sees both domains in reset.
#. Leave one quiet cycle, raise the BIST enables, and leave another.
#. Run March C- over 512 addresses with backgrounds 0x0000 and 0xFFFF, writing
   on port A and reading on port B.
#. Leave one quiet cycle, lower the enables, and leave another.
#. Release the datapaths and report done, pass and one fail flag per macro.

The datapaths then restart as after their own resets, with the map sent again
and every slot re-centred.

Test modes
==========

HOMUX has two modes, ``func`` and ``shift``. In ``func``, ``scan_en`` and
``test_mode`` are held at 0. In ``shift`` both are held at 1, all three clocks
run at 25 MHz (40 ns) from their pads, and the reset synchronizers pass the
``rst_n`` pad through.

Every flip-flop is a scan flip-flop. Clock gates are instantiated through
``clock_gate``, which holds ``sg13g2_slgcp_1`` with its test enable on
``scan_en``. This is done in the RTL because Yosys can only tie that pin low.
Chains are inserted after synthesis with these rules:

* Each chain stays inside one clock domain.
* There are at most 32 chains of at most 400 flip-flops each.
* A synchronizer's first stage is followed by its own second stage.
* A chain starts at an ``add_data`` pad through an AND with ``test_mode``, so
  that in ``func`` no add-clock path reaches a core or transmit chain head.
* A chain ends at a ``line_data`` pad through a scan-out multiplexer under
  ``scan_en``.

No pad is spent on scan data.

Clock-domain crossings
======================

.. list-table:: Crossings
   :header-rows: 1
   :widths: 36 18 46

   * - Signal
     - Direction
     - Method
   * - Write pointer of each head
     - add to core
     - Gray code, two-flop synchronizer
   * - Word parity counter
     - add to core
     - Registered Gray code, two-flop synchronizer, converted in the core
   * - Gearbox write pointer
     - core to transmit
     - Gray code, two-flop synchronizer
   * - Gearbox read pointer
     - transmit to core
     - Gray code, two-flop synchronizer
   * - Gearbox storage words
     - core to transmit
     - Qualified by the synchronized write pointer
   * - Concatenation map
     - core to add
     - Qualified by a four-phase request and acknowledge
   * - ``map_ack``, add and transmit in-reset status, ADD_FRAMED
     - add or transmit to core
     - Two-flop synchronizer
   * - SPI inputs
     - pads to core
     - Two-flop synchronizer
   * - Soft resets and ``rst_n``
     - core or pad to each domain
     - ``reset_sync``

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold`` in both modes, and each exception carries its reason.
The bound keeps the bits of a Gray code or a qualified word within one
destination period of each other. There are no clock groups and no multicycle
paths.

Floorplan
=========

Die and pad ring
----------------

The die is square, with 100 pads, 25 on each edge: 82 signal, 5 VDD, 5 VSS,
4 IOVDD and 4 IOVSS. Each edge carries one IOVDD and IOVSS pair. The core
supply pairs are at the middle of the west, north and east edges and at one
third and two thirds of the south edge, which faces most of the logic.

.. list-table:: Pad sides
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Signal pads
   * - West
     - 21 add bus pads
   * - North
     - 17 add bus pads, ``add_clk`` at the north-west corner, ``rst_n``,
       ``scan_en``, ``test_mode``
   * - East
     - 21 line bus pads
   * - South
     - 13 line bus pads with ``line_clk``, ``tx_clk`` at the south-east
       corner beside ``line_clk``, ``core_clk`` in the middle, the four SPI pads

The add bus (``add_data``, ``add_j1``, ``add_fp``, ``add_par``) starts on the
west edge and wraps onto the north edge. The line bus (``line_data``,
``line_fp``, ``line_clk``) starts on the east edge and wraps onto the south.

Core and macros
---------------

Coordinates are in micrometres from the lower-left corner of the core box.
The data flow runs from the north-west corner to the south-east corner.

.. list-table:: Core regions
   :header-rows: 1
   :widths: 20 34 46

   * - Region
     - Place
     - Content
   * - West strip
     - x 0 to 150, full height
     - Add input registers beside their pads, H1 delay line beside row 2,
       add clock taps
   * - West field
     - x 20 to 320, y 127 to 1,080
     - Each ``add_pointer`` slot with its ``es_write`` slot, in pairs of
       boxes 150 um wide, and the write map, lane and w1 registers at the top
   * - Macro row 0
     - x 150 to 1,821, y 1,710
     - Macros 0 to 3 (lane 0)
   * - Macro row 1
     - x 150 to 1,821, y 1,400
     - Macros 4 to 7 (lane 1)
   * - Macro row 2
     - x 150 to 1,821, y 1,090
     - Macros 8 to 11 (lane 2)
   * - Channels
     - 90 um below each row
     - ``es_write`` registers, ``es_lane``, read registers, lane multiplexer
   * - East strip
     - x 1,821 to 2,090, y 1,000 to 2,090
     - Lane outputs on their way south, upper line output registers
   * - Logic field
     - x 150 to 2,090, y 0 to 1,000
     - ``ptr_gen``, ``frame_gen``, counters, SPI, BIST, gearbox in the
       south-east corner

The west field is fenced during global placement only. Each box is sized
from its cell area at a fill of 0.60, and a synthesized gate joins a box when
all its loads lie there. An add pointer slot shares its box with its write
slot, because its increment and decrement registers enable that write
pointer. The write map selects among all 48 write pointers and drives the
channels, so it sits between the slots and the lowest macro row. Spread over
the logic field, an add pointer slot reached 1.5 mm and the add tree 4.0 ns.

Each macro is 402.61 by 219.77 um and is placed R0, four to a row, 20 um
apart, in rising order from west to east. The SRAM pins are all on the lower
edge of the macro, so each row faces its own channel. Write data runs east
along the channels from the west strip. Read data leaves each lane at the east
end of its channel and runs south in the east strip. Over the macros only
Metal5 is free for signals, because the macros block Metal1 to Metal4 and the
grid takes the top metals.

Clocking
========

Each clock tree starts at its pad. The trunk from each clock pad to the first
buffer level is routed at twice the default width and spacing, apart from the
default-width tapers where it meets a pin, each segment of which is at most
1.5 um long.

.. list-table:: Clock trees
   :header-rows: 1
   :widths: 14 20 26 40

   * - Clock
     - Pad
     - Insertion at the slow corner
     - Notes
   * - ``core_clk``
     - south, middle
     - at most 3.5 ns
     - Each SRAM read clock is no later than its read register
   * - ``add_clk``
     - north, north-west corner
     - at most 3.5 ns
     - The add input registers sit on a short branch to limit hold padding
   * - ``tx_clk``
     - south, south-east corner
     - at most 3.5 ns, and at most 3.0 ns to the line launching flip-flops
     - The launching flip-flops sit beside their pads

``line_clk`` is ``tx_clk`` through ``clock_forward`` (``sg13g2_buf_8``) to its
output pad.

The add trunk ends at a root buffer beside the add clock pad. The root drives
the add input branch and one tap for each zone of the add side: the field
below the lowest channel, each channel, and the west strip. The taps stand in
the west strip, so that no add clock net crosses a macro row, where only
Metal5 is free.

The forwarded clock's driver hangs on a root buffer beside the transmit pad.
The line launching flip-flops hang on the same root behind one
``sg13g2_dlygate4sd3_1`` and a leaf level, so a change of the tree above the
root moves the line data and ``line_clk`` together. The delay is there
because the output pad rises about 0.43 ns slower than it falls at the fast
corner, and the line data must reach its pad no earlier than ``line_clk``.

Power
=====

The core ring and grid use TopMetal1 and TopMetal2. The Metal1 follow-pin
rails are strapped up to TopMetal1. Over each SRAM, Metal5 straps cross the
macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join TopMetal1.
Supply enters only at the ten core supply pads, and sign-off feeds it there.
Each of those pads is joined to the ring side of its own net by one 20 um
strap from its own pin. The straps run on TopMetal2, except that a VSS strap
on the north or south edge runs on TopMetal1, because it must pass below the
VDD ring's TopMetal2 side. The widths are derived from the measured power
under Sizes and margins. Core current can also run along the pad ring's rails
between supply pads, and the EM script judges those rails at the width that
the kit's I/O cells draw them, read from the kit's I/O LEF when it runs.

Static IR drop must stay within 2% of 1.2 V (24 mV) per rail at 1.25 times
peak-workload power. Static drop scales with current, so the limit at the
peak-workload power itself is 24 mV / 1.25 = 19.2 mV, which is 1.6%. The chip
is one level, so this level takes the whole allowance. The IR map at 1.25
times power is made by the project's IR script, which scales the voltages of
the sign-off run.

Electromigration is checked at peak-workload current against 70% of half the
DC limit in the technology LEF, that is 35% of ``DCCURRENTDENSITY``.

.. list-table:: Electromigration limits
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - LEF DC limit
     - Allowed
   * - Metal1
     - 1.0 mA/um
     - 0.35 mA/um
   * - Metal2 to Metal5
     - 2.0 mA/um
     - 0.7 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.14 mA per cut
   * - TopVia1
     - 1.4 mA per cut
     - 0.49 mA per cut
   * - TopMetal1
     - 15 mA/um
     - 5.25 mA/um
   * - TopVia2
     - 10 mA per cut
     - 3.5 mA per cut
   * - TopMetal2
     - 16 mA/um
     - 5.6 mA/um

Sizes and margins
=================

Die
---

A pad row holds 25 pads of 80 um and two corners of 180 um, which is 2,360 um
with the pads abutted. Adding 140 um on each side for the bond pads and the
seal ring gives 2,640 um. Some of the kit's supply pads break the DRC rules
where they abut another pad, so I/O fillers stand between the pads. The pad
ring alone would allow a 2,700 um die with 60 um of fillers on each edge.

The requirements fix the die by the pad ring or by 52% core utilization,
whichever is larger. With a 2,700 um die the core box inside the pads is
2,700 - 2 x 140 - 2 x 180 = 2,060 um square, and after the core ring about
1,990 um is left for rows (3.96 mm2). The first placement of the full design
filled 56.9% of those rows (runs/r03_die_2800.rst), so the die is not
pad-limited. The die is 2,800 um, which gives a 2,160 um core box and rows
2,090 um square (4.36 mm2). The extra 100 um of pad row is spread between the
pads as fillers.

Utilization
-----------

The 12 macros take 12 x 402.61 x 219.77 um2 = 1.06 mm2. At 52% utilization of
the 4.36 mm2 of rows, cells and macros may take 2.27 mm2, which leaves about
1.2 mm2 for standard cells after scan insertion, clock trees and repair. The
measured figures are kept in runs/. A macro row is 4 x 402.61 + 3 x 20 =
1,670.44 um wide, so a row that starts at x 150 ends at 1,821 um.

SRAM read path
--------------

At the slow corner the SRAM's clock to ``B_DOUT`` delay is 6.36 to 6.53 ns,
depending on clock slew and load (kit Liberty). The core period less its setup
uncertainty is 8.573 - 0.257 = 8.316 ns, which leaves about 1.79 ns for the
wire to the read register and its setup. Nothing but wire can stand between
``B_DOUT`` and the read register.

Add inputs
----------

The add bus is budgeted at 5.8 ns maximum and 1.0 ns minimum input delay after
``add_clk`` at its pad. For setup, 12.860 - 0.386 - 5.8 = 6.67 ns is left for
the input pad, the wire and the input register's setup, and the capture clock's
insertion adds to this. For hold, the clock insertion at the input register
must not exceed the 1.0 ns minimum delay plus the input pad delay less the
hold margin. With a 3.5 ns tree, each input would need about 2.8 ns of padding
at the slow corner, so the input registers sit on a short branch of the tree.

Line outputs
------------

``line_data`` and ``line_fp`` are budgeted at 8.4 ns output delay against
``line_clk`` at its pad. The transmit period less its setup uncertainty is
12.860 - 0.386 = 12.474 ns, and 12.474 - 8.4 = 4.07 ns is left for the launch
clock insertion, clock to output and the output pad, less the forwarded clock's
own path through ``clock_forward`` and its pad. With the general 3.5 ns
insertion this misses by about 0.25 ns, so the transmit tree is held to 3.0 ns
at the line launching flip-flops.

Elastic store depth
-------------------

One STS-1 carries 6.48 bytes per us, so 128 entries hold about 20 us. A slot
re-centres to 64 entries, about 10 us of wander each way. Reads stop when the
fill leaves the band of 8 to 120, which keeps 8 entries, about 1.2 us, between
the two ports at either end. When reads stop altogether in a reset, the SPE
data rate of 6.26 bytes per us fills a centred store in about 10 us, which is
why every slot re-centres after a reset. A ``tx_clk`` that stops without a
reset stops reads in the same way, and the top of the band is watched in every
cycle for that case.

Steady traffic must never leave the band, whatever thresholds you set. Within a
frame the fill swings by up to four entries, because the add side writes
nothing in its overhead columns and the line reads nothing in its own, at
unrelated phases. The clock offset and an upstream adjustment during the
hold-off can move it by up to two more before the head's own adjustment takes
effect. A measured fill one step past a threshold must keep those six entries
inside the band, so the measurement uses each threshold limited to
8 + 1 + 6 = 15 at the least and 120 - 1 - 6 = 113 at the most.

Gearbox depth and credit
------------------------

The line takes 4 bytes per ``tx_clk`` cycle (311.04 MB/s), and ``frame_gen``
can supply 3 bytes per core cycle (349.92 MB/s). The ratio 311.04 / 349.92 is
12,960 / 14,580, the share of data cycles in a frame. With a credit limit of
58 bytes, at most 61 bytes are outstanding after an issue, against 64 bytes
of FIFO. Because the credit is counted at issue and the read pointer reaches
the core late, the count can only overstate the fill, and the FIFO cannot
overflow. The round trip from an issue to the returning read pointer is about
nine core cycles and three transmit cycles, about 116 ns, in which the line
takes about 36 bytes, so 58 bytes of credit keep the FIFO from running dry.

Power grid
----------

The grid is sized for 1.25 times the workload's 98.3 mW (r17), as if all of
it were drawn from VDD. That is 122.9 mW, or 102.4 mA at 1.2 V, and 20.5 mA
for each of the five VDD pads. The basis overstates the grid's current about
twice, because the pads draw their 50.0 mW from the pad ring, and the core
grid carries only the cells' and SRAMs' 48.3 mW (40.3 mA). Each width is held
to the electromigration limits under Power and to the 24 mV drop budget.

Three bounds set the widths. The ring must carry one pad's current even if
all of it runs one way from the pad's strap. A strap serves a band as wide as
the strap pitch, 75.6 um of the 2,090 um rows, which is 3.70 mA, and the bound
lets all of it enter at one end. A Metal5 strap over an SRAM must carry the
whole macro's current, 0.33 mA at 1.25 times the 0.318 mW that each SRAM
draws on the workload (r20). The measured rows take the worst segment in the
current files of r20 and scale it to the same basis, by 102.4 / 40.3 for the
ring and straps and by 1.25 for the SRAM straps, whose current has no pad
share.

The current files of r20 come from the earlier grid, whose straps from the
north and south pads ended short of the ring's TopMetal2 sides, so only the
west and east sides of the ring were fed, each with about half of the
current. Under the one-way bound a 10 um side then carries 51.2 mA, which
passes at 97.5% of the TopMetal1 limit and leaves no margin. The measured
ring current was far below that bound, because each side was then fed by a
strap over nearly every one of its 25 pads. The grid now joins each of the
ten pads to its own ring side (r21), so all four sides are fed. No sign-off
run has measured its currents yet.

.. list-table:: Electromigration at 1.25 times 98.3 mW
   :header-rows: 1
   :widths: 28 14 10 12 12 12 12

   * - Element
     - Width
     - Current
     - Density
     - Share of the limit
     - Least width
     - Margin
   * - Ring, one pad's current one way
     - 10 um TopMetal1
     - 20.5 mA
     - 2.05 mA/um
     - 39.0%
     - 3.9 um
     - 2.6 times
   * - Ring as built, one edge's current one way
     - 10 um TopMetal1
     - 51.2 mA
     - 5.12 mA/um
     - 97.5%
     - 9.8 um
     - 1.03 times
   * - Ring, worst segment of r20
     - 10 um TopMetal1
     - 8.3 mA
     - 0.83 mA/um
     - 15.8%
     - 1.6 um
     - 6.3 times
   * - Strap from a core supply pad, one pad's current
     - 13.33 um TopMetal2
     - 20.5 mA
     - 1.54 mA/um
     - 27.4%
     - 3.7 um
     - 3.6 times
   * - Strap, one band from one end
     - 5 um TopMetal1
     - 3.70 mA
     - 0.74 mA/um
     - 14.1%
     - 0.71 um
     - 7.1 times
   * - Strap, worst segment of r20
     - 5 um TopMetal2
     - 4.1 mA
     - 0.83 mA/um
     - 14.7%
     - 0.74 um
     - 6.8 times
   * - Metal5 SRAM strap, one macro in one strap
     - 2 um Metal5
     - 0.33 mA
     - 0.17 mA/um
     - 23.6%
     - 0.47 um
     - 4.2 times
   * - Metal5 SRAM strap, worst segment of r20
     - 2 um Metal5
     - 0.083 mA
     - 0.042 mA/um
     - 5.9%
     - 0.12 um
     - 17 times

The worst via array of r20, a TopVia2 array on the pad ring, is at 6.0% of
its limit, or 15.3% on the same basis.

The drop at 1.25 times the workload's power is the project's scaling of the
sign-off run's voltages, and r17 and r20 give the same figures. The last
column scales it again by 98.3 / 48.3, as if the pads' power also flowed
through the grid.

.. list-table:: Static drop against the 24 mV budget
   :header-rows: 1
   :widths: 16 22 16 16 30

   * - Rail
     - Drop at 1.25 times
     - Share of 24 mV
     - Left
     - With all 98.3 mW in the grid
   * - VDD
     - 5.05 mV
     - 21.0%
     - 19.0 mV
     - 10.3 mV (42.8%)
   * - VSS
     - 3.85 mV
     - 16.0%
     - 20.2 mV
     - 7.8 mV (32.6%)

A TopMetal1 strap, 2,090 um long and 5 um wide, has 8.8 ohm at the technology
LEF's 0.021 ohm per square. Fed at both ends and loaded evenly with its band's
3.70 mA, it drops I x R / 8 = 4.1 mV at its middle, which is 17% of the budget
before the crossing TopMetal2 straps share the load. A Metal5 strap over an
SRAM drops at most 0.64 mV between two TopMetal1 straps (37.8 um of 2 um
Metal5 at 0.103 ohm per square), even with the whole macro's current in it.
The two Metal5 straps in each 12 um pitch take a third of Metal5 over the
SRAMs and leave the rest to the read and write routes.

Every width passes its bounds, so the grid keeps a 10 um ring, 5 um straps at
a 75.6 um pitch and 2 um Metal5 straps at a 12 um pitch.

RTL freeze
==========

The RTL was frozen at commit 4a0e072. From that commit on, the die is 2,800 um
square, derived in Die above from the measured cell and macro area, and the
sign-off limits hold it at 7,840,000 um2.

Two changes followed, each with its reason from a failing test. Commit 4385d0a
stores a head's bytes only while the add side holds a valid pointer for it,
because the bench's re-lock check found a corrupted SPE and a second NDF after an
add reset (run r32). The change of the write rule was reviewed, and its cases are
in the HOMUX Design Review. That review found a stale add pointer decoded against
a new value sent without NDF, and commit dfca52c lets the pointer lapse in path
AIS and takes a justification only after three frames without an adjustment or
NDF, because the bench's new cases failed without it (run r33).

Release 1.2 changes ``es_lane``, ``ptr_gen``, ``spi_regs`` and ``homux_core``
in three ways, each with its reason:

* A stopped ``tx_clk`` ends in a re-centre, because a 20 us stop in a bench
  trial made every head send overwritten entries as data (run record Bench
  time, section Transmit clock stopped in traffic).
* Every head restarts while the add domain is in reset, because a locked head
  read on past its last written entry after an add reset and sent the store's
  entries of one lap earlier as data (case 37 of the HOMUX Design Review).
* The fill thresholds act only inside a margin of the safe band (see Elastic
  store depth), because a threshold near either end of the band let the swing
  of the fill in steady traffic leave it and re-centre the head.

Release 1.2 is laid out by a new run of the flow from these sources.

After the freeze, an RTL change needs a reason from a report, a review or a
failing test. You name that reason in the commit message and in the run record
under runs/. A change of the architecture, such as a register stage added in
the BIST path, is first read by one reviewer who had no part in it, against the
changed plan and the requirements, and its cases are added to the HOMUX Design
Review.

Measured figures
================

Cell count, area, utilization, slack, insertion delay, power, IR drop and
current density are results of runs and are recorded in runs/. They are not
repeated here.
