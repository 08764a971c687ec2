========================
HOMUX Integration Notes
========================

HOMUX on the card
=================

On an OC-48 add/drop card, HOMUX sits between the telecom add backplane and
the line serializer. It takes the add bus and its 77.76 MHz backplane clock,
runs its core from a 116.64 MHz clock that is six times the card's 19.44 MHz
reference, and drives the serializer with 32-bit words on the transmit clock
that the serializer supplies. A host processor controls it through SPI.

The three clocks need no phase or frequency relation to each other. Pointer
adjustments absorb the offset between each tributary's timing and the
transmit clock, up to one byte in four frames per STS-1 (about 320 ppm of the
783-byte SPE).

The port list, port timing, register map and SPI protocol are given in the
HOMUX Interface. This document covers what you must do on the board and in
software.

Supplies
========

Connect all ten core supply pads (five VDD, five VSS) at 1.2 V. The IR-drop
budget assumes that current enters at every one of them. The four IOVDD and
four IOVSS pads supply the pad ring at the kit's I/O voltage. The HOMUX Pinout
gives the number, edge and centre of every pad, the supply pads included.

On the testbench's sustained workload, the sign-off puts release 1.2's
database at 100.07 mW at the typical corner, the output pads included (r57).
The static IR drop at 1.25 times that power is 0.30% on VDD and 0.35% on VSS
with current entering at all ten core supply pads.

Die and package
===============

The die is 2,800 um square, with 25 pads on each edge at an 86 um pitch and
a 70 um square bond pad on each. A seal ring runs round the die. Every layer
that the kit's design rules hold to a density is filled. The flow's own fill
places Activ and GatPoly clear of every cell, Metal1 in the filler cells and
Metal2 to Metal5 over the rows, and the kit's fill script fills Metal1 to
TopMetal2 everywhere else.

Board conditions
================

HOMUX is timed with the board conditions below. If your card differs, the
port timing in the HOMUX Interface no longer holds.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Condition
     - Value
     - Note
   * - Load on every output
     - 5 pF
     - Trace and receiver together
   * - Input edge on every input
     - 1.0 ns
     - 10% to 90% at the pad

The 5 pF load is above the output pads' Liberty limits (2.1 pF and a 1.2 ns
transition) but inside the range of their delay tables (15 pF). Sign-off
therefore reads the pad delay from the tables and excludes the outside pad
pins from the limit check, with that reason. The input edge matters because it
moves the delay of the input pad.

Board timing
============

The port timing of the HOMUX Interface holds under these board conditions,
and the release 1.2 database meets it with the margins below. A margin is how
far a signal at the pad may move beyond the interface's window before HOMUX
misses, at the worse corner of the two (slow for setup, fast for hold). They
come from the final database and each corner's extracted parasitics, timed one
corner at a time (``make port-timing`` on the final database of r57).

.. list-table:: Port margins on the release 1.2 database
   :header-rows: 1
   :widths: 28 36 18 18

   * - Ports
     - Window in the HOMUX Interface
     - Setup margin
     - Hold margin
   * - ``add_data``, ``add_j1``, ``add_fp``, ``add_par``
     - Valid 1.0 to 5.8 ns after ``add_clk`` rises at its pad
     - 2.702 ns
     - 1.238 ns
   * - ``line_data``, ``line_fp``
     - Changes no earlier than ``line_clk`` rises, stable 8.4 ns before the
       next rise
     - 1.558 ns
     - 0.120 ns
   * - ``spi_miso``
     - At most 10 ns from its register to the pad
     - 4.626 ns
     -

The line launch registers and the driver of ``line_clk`` hang on one branch
of the transmit clock, with the registers behind a fixed delay, so their
relation does not move with the rest of the transmit tree.

The line bus has little hold margin at the fast corner, so route
``line_clk`` and the line bus with matched lengths, as the serializer section
below asks, and do not delay ``line_clk`` on the board.

Add bus
=======

Connect the backplane's add clock to ``add_clk`` and the bus signals to
``add_data``, ``add_j1``, ``add_fp`` and ``add_par``. Their timing is
referred to ``add_clk`` at the HOMUX pad, so route the clock and the bus with
matched delay. The bus must carry real H1, H2 and H3 bytes for every STS-1,
and a J1 marker on the J1 byte of every head. Members of an STS-Nc carry
concatenation indication and no J1.

HOMUX accepts an ``add_fp`` at any word and realigns to it at once. A wrong
pulse therefore disturbs every slot, so keep ``add_fp`` clean.

Serializer
==========

The serializer supplies ``tx_clk``. HOMUX returns it as ``line_clk`` beside
the line bus, and launches ``line_data`` and ``line_fp`` on ``tx_clk`` from
flip-flops next to their pads. Measured at the HOMUX pads, the data changes no
earlier than a rising edge of ``line_clk`` and is stable at least 8.4 ns
before the next one. The serializer samples on the rising edge of
``line_clk``. The serializer carried over from the previous card has a wide
setup window, which fits this easily. Route ``line_clk`` with the same length
as the data, so that the window holds at the serializer too.

Reset and start-up
==================

Power-up
--------

#. Hold ``rst_n`` low while the supplies and clocks start, and keep
   ``spi_cs_n`` high. ``core_clk`` must run before you release ``rst_n``,
   because the registers and the reset release depend on it.
#. Release ``rst_n``. Wait at least 100 ns before the first SPI transfer.
#. Read ID (0x48) to check the SPI connection.
#. Poll STATUS until ADD_IN_RESET and CORE_IN_RESET are 0 and ADD_FRAMED is
   1. TX_IN_RESET stays 1 until ``tx_clk`` runs.
#. Set FILL_LOW and FILL_HIGH if you do not use the reset values.
#. Program the concatenation map, as described below.
#. Watch SLOT_STATE until every head reads LOCK (3).

``tx_clk`` may start long after the other clocks. Until it runs, the
transmit domain stays in reset, the line outputs stay low, and no frame is
built. When it starts, the domain leaves reset, the line carries idle words
until the gearbox holds eight words, and the first frame starts with
``line_fp``. Every slot then re-centres and acquires its pointer, sending path
AIS meanwhile.

Concatenation map
-----------------

The map is staged in MAP and applied as a whole by MAP_COMMIT. To provision
STS-Nc payloads:

#. Wait until MAP_PENDING is 0, because MAP writes are ignored while it is 1.
#. Write every changed MAP entry. Make the lowest slot of each STS-Nc its head,
   and mark the other slots as members with HEAD set to that slot.
#. Write MAP_COMMIT.
#. Poll until MAP_PENDING is 0 again.

Only the slots whose roles changed, and their old and new heads, re-centre.
The other slots carry traffic undisturbed. After any add reset, including a
BIST run, HOMUX sends the active map to the add side again by itself, so you
need not program it again.

Soft resets
-----------

Each CONTROL reset bit holds its datapath in reset while it is 1. Write the bit
to 1, then to 0, and check the matching STATUS bit. A core or transmit reset
restarts the line frame, so the far end sees a short loss of frame. An add
reset keeps the line frame and sends path AIS in every slot until each has
re-acquired its pointer with one NDF, within the time that the HOMUX Interface
gives in Resets. The counters keep their values through soft
resets, except ADD_PARITY_COUNT, which an add reset clears.

SPI
===

Run the SPI master in mode 0 at up to 10 MHz, within the timing of the HOMUX
Interface, section SPI port. ``spi_miso`` is driven at all times, and it is 0
while ``spi_cs_n`` is high, so HOMUX needs its own MISO line. Do not wire it to
a MISO line shared with other slaves.

Test modes
==========

For normal operation, tie ``scan_en`` and ``test_mode`` to 0.

For scan shift, set ``test_mode`` and ``scan_en`` to 1 and drive all three
clock pads (``core_clk``, ``add_clk``, ``tx_clk``) at 25 MHz. ``rst_n`` then
drives every reset directly, past the reset synchronizers. Chain N enters on
``add_data[N]`` and leaves on ``line_data[N]``. Each chain holds flip-flops of
one clock only. The release 1.2 database has these chains:

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
     - Scan in
     - Scan out
   * - 0 to 7
     - ``add_clk``
     - 373 (chain 7: 368)
     - ``add_data[0]`` to ``add_data[7]``
     - ``line_data[0]`` to ``line_data[7]``
   * - 8 to 30
     - ``core_clk``
     - 341 (chain 20: 340, chain 30: 329)
     - ``add_data[8]`` to ``add_data[30]``
     - ``line_data[8]`` to ``line_data[30]``
   * - 31
     - ``tx_clk``
     - 55
     - ``add_data[31]``
     - ``line_data[31]``

A full load therefore takes 373 shift cycles (15 us at 25 MHz). Scan inputs
must settle within 10 ns after a clock edge at the pads, and scan outputs are
valid in the last 10 ns before the next edge. The order of the flip-flops in
each chain is in the flow's scan report, ``reports/scan_chains.txt`` in the
build folder.

Only shift is a timed mode. Capture cycles with ``scan_en`` at 0 run at the
same 25 MHz.

Memory BIST
===========

BIST checks all twelve elastic-store SRAMs with March C- and runs on
``core_clk``. It takes the add and core datapaths out of service for its
duration, so run it before you provision traffic or in a maintenance window.

#. Write CONTROL with BIST_START (bit 3) set.
#. Poll STATUS until BIST_DONE is 1. BIST_BUSY is 1 while the run lasts.
#. Read BIST_PASS. If it is 0, BIST_FAIL_LO and BIST_FAIL_HI name the failing
   macros (0 to 11).

A run takes 5,120 ``core_clk`` cycles (44 us at 116.64 MHz) for all twelve
SRAMs at once. In the simulation of release 1.2's netlist, polling STATUS over
SPI, BIST_DONE was read 49.4 us after BIST_START was written. A start while
BIST_BUSY is 1 is ignored. After the run, every slot re-centres and acquires a
new pointer with NDF, which the NDF counter of each head counts once.

Known limits
============

Release 1.2 (VERSION 0x02) is the design that these notes and the HOMUX
Interface describe. Its layout, r57 (tag ``v1.2.1``), gave SIGNOFF PASS. The
power, IR drop, port margins, scan chains and BIST time given above are those
of r57. Use r57's GDS: the earlier layout of release 1.2, r53 (tag ``v1.2``),
breaks the kit's antenna rule, read with a diode counted only from the metal
that joins it, on one SRAM address input.

A release 1.1 part reads VERSION 0x01 and has no ALARM register. It judges the
fill of a head only at its visits, so a ``tx_clk`` that stops without a reset
for longer than about 11.5 us overruns every elastic store without an alarm,
and overwritten bytes leave as data once the clock returns. On such a part,
hold TX_RESET from the moment the serializer loses lock until ``tx_clk`` runs
again.
