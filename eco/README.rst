=====
ECO 1
=====

ECO 1 made a ``tx_clk`` that stops without a reset end in a re-centre of
every head, as a patch and a layout change on release 1.1's final routed
database. Release 1.2 carries the same change in rtl/ and tb/ and is laid
out by a new run of the flow, so nothing here is built by the Makefile or
run in CI any more.

The scripts and the patch run at commit dda1ac0, where rtl/ and tb/ still
hold release 1.1 and the Makefile has the ``eco1-*`` targets below. Check
out that commit to run them. signoff/homux_eco1.toml is the ECO's sign-off
configuration at that commit, and its locked limits file stays beside it.
runs/eco1_layout_r46.rst records why the layout change was left: on release
1.1's database the routed change missed core_clk by 22.463 ns and the flow's
timing repair could not run on it.

Applying the patch
==================

``make eco1-src`` copies rtl/, tb/ and tests/cases/ to build/eco1/src/,
applies eco1.patch there with ``patch -p1``, and writes two files with
copy_design.py:

* build/eco1/src/design.json, the frozen design.json with every RTL, bench
  and bench data path moved into the copy, for a sign-off configuration of
  the ECO to name;
* build/eco1/homux_eco1_bench.toml, a configuration for the bench, coverage
  and mutants of the copy with the limits of ``homux``.

The target runs again whenever the patch, the script or a frozen source
changes. It fails if the patch does not apply.

To check the copy, run from the project's root::

   make eco1-src
   signoff run build/eco1/homux_eco1_bench.toml --only design,bench --out build/eco1/bench
   signoff run build/eco1/homux_eco1_bench.toml --only mutants --out build/eco1/mutants
   signoff run build/eco1/homux_eco1_bench.toml --only coverage --out build/eco1/coverage

To change the ECO, edit a copy of the patched files and write the patch again
from two folders, ``a`` with the frozen rtl/ and tb/ and ``b`` with the
changed ones::

   diff -ruN a b | sed -E '/^(---|\+\+\+) /s/\t.*$//' > eco/eco1.patch

The ``sed`` drops the file times, so that the patch changes only with its
content.

What the patch changes
======================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Change
   * - rtl/es_lane.sv
     - ``fill_over``, one bit per slot of the lane, set while the slot's fill
       is above 120. It compares the fill that the lane already computes for
       every slot, in every core cycle.
   * - rtl/ptr_gen.sv
     - ``fill_over`` of a slot restarts its state to RECENTRE with path AIS.
       The visit checks only the bottom of the band. ``overfill`` reports a
       head in ACQ or LOCK above the band, from the cycle after ``gb_ready``
       rises.
   * - rtl/spi_regs.sv
     - ALARM at 0x000B, with OVERFILL in bit 0, set one cycle after
       ``overfill`` unless the add domain is in reset, and cleared by a write
       of 1. VERSION reads 0x02.
   * - rtl/homux_core.sv
     - Wiring of ``fill_over`` and ``overfill``.
   * - tb/homux_tb.sv
     - The checks below.

The change adds two flip-flops, both in ``spi_regs``, and 48 comparators of
seven bits with the OR into each head's restart and the report of reading
heads.

Bench checks
============

The bench keeps its twelve runs and every check. late_tx keeps its 9.3 us stop
as it was and then stops ``tx_clk`` three more times, each after the heads
have re-locked. It now ends at about 1.71 ms of chip time instead of 823 us.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - Check
     - On release 1.1's RTL
   * - late_tx
     - ALARM reads 0 after ``tx_clk`` starts late, and 1 after the 9.3 us
       stop until a write of 1 clears it.
     - ALARM reads 0 after the stop.
   * - late_tx
     - A 20 us stop, restarted with 138 to 247 bytes of each head between
       the add bus and the line. During the stop ALARM reads 1 and
       SLOT_STATE of slots 0 to 2 reads 0. Every head sends path AIS within
       2 us of the restart, no byte before that is wrong, and every head
       re-locks within 8 frames with exactly one NDF.
     - SLOT_STATE reads 3 during the stop, and 0.2 us after the restart
       every head sends bytes that were written over.
   * - late_tx
     - The same for a stop restarted at 320 to 375 bytes, more than two
       wraps of the seven-bit fill, about 41 us.
     - As for the 20 us stop.
   * - late_tx
     - A stop restarted once the largest count reaches 118, failing above
       119, so that every fill stays at or below 120. The checks stay strict,
       so any path AIS, NDF or wrong byte fails, and ALARM reads 0 after it.
     - Passes, as it must. With the top of the band at 110 in a scratch copy
       of the patched RTL, every head sent path AIS and ALARM read 1.
   * - tx_reset
     - ALARM reads 0 after the four transmit resets.
     - Passes. It failed on an earlier form of the patch that reported
       overfills in the cycle when ``gb_ready`` rises, and one that reported
       heads in FILL.
   * - add_reset
     - The add reset is written when slot 0's read pointer, taken as the
       bytes stored less those not yet on the line, stands at 115 to 117
       modulo 128, so that it takes effect 1 to 7 entries past a multiple of
       128 and the fill against the reset write pointers reads above the
       band. Slot 0 must send path AIS within 4 us of the write, and ALARM
       reads 0 after the reset.
     - Passes. With the add reset qualifier taken out of ``spi_regs`` ALARM
       read 1, and with the reset written at phase 60 slot 0 did not send
       path AIS within 4 us.
   * - spi
     - VERSION reads 0x02, and ALARM reads 0 after ``rst_n``.
     - VERSION reads 0x01.

Because a failing run ends 20 us after its first error, each late_tx stop was
tried on release 1.1's RTL in a scratch copy of the patched bench with the
checks before it taken out.

Layout change
=============

The layout change is a script on release 1.1's final database, build/flow/final.odb. The
frozen flow stays as it is, and the ECO's files go to build/eco1/:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it does
   * - ``make eco1-synth``
     - flow/synth.tcl on the patched copy, into build/eco1/1_synth.v.
   * - ``make eco1-layout``
     - eco1_layout.py changes the start database, and eco1_grt.tcl routes its nets globally.
   * - ``make eco1-route``
     - eco1_route.tcl: detailed routing of at most 30 iterations, then up to three reroutes of
       the nets left in violation, into eco1_droute.odb.
   * - ``make eco1-repair``
     - Extraction, then the flow's timed repair round (flow/eco.tcl as its second round, which
       repairs only what fails) in the ``func`` and ``shift`` modes. eco1_antenna.tcl with
       ``DIODES_ONLY`` then puts a diode at each gate in antenna violation and routes its net
       globally, and eco1_route.tcl routes the repaired nets and the diodes' nets in one detailed
       route. eco1_antenna.tcl last repairs any antenna left, up to three rounds, and fills the
       rows, into eco1_eco.odb. A repair before the detailed route stopped on the incremental
       global route with GRT-0183, on a net that had guides but no wires. The global router's
       repair_antennas stopped with a segmentation fault on the changed database, so the script
       places the diodes itself (runs/eco1_layout_r46.rst).
   * - ``make eco1-final``, ``eco1-gds``
     - flow/final.tcl and the flow's timing, then the GDS steps of ``make gds``, on build/eco1.
   * - ``make eco1-views``, ``eco1-port-timing``, ``eco1-manifest``
     - The flow's hand-off views, port margins and manifest, on build/eco1.
   * - ``make eco1-own-checks``, ``eco1-supply-checks``
     - The project's own checks on the ECO: clock insertion, trunks, floorplan, pinout, scan
       shift and memory BIST on its netlist, read pipeline depth and the four-state reset check
       on the patched RTL, the strict antenna deck on its GDS, and supply EM and the IR map from
       its sign-off run, each with its fault case. They are the flow's targets run with ``OUT``
       on build/eco1.
   * - ``make eco1-signoff``
     - signoff/homux_eco1.toml with ``--record``, with ``eco1-own-checks`` beside it and
       ``eco1-supply-checks`` after it.
   * - ``make eco1-signoff-ci``
     - The bench, coverage and mutants of the patched copy against the ECO's locked limits;
       ``make ci`` runs it.

``make signoff SIGNOFF_ECO1=1`` builds the ECO's GDS and views beside the sign-off of release
1.1's database, and runs ``eco1-signoff`` once both are done. It is not the default yet: on r46's
database the routed change left core_clk at -22.463 ns, and the timing repair stopped with
RSZ-0074 (runs/eco1_layout_r46.rst).

eco1_layout.py finds the changed logic by proof, not by name. Synthesis of the patched RTL maps
unchanged logic another way in many places, so the script puts both netlists into one network
whose inputs are the registers, pads and macros by name, and ABC's ``fraig`` merges the nodes
that it proves equal. An input of a register, clock gate, macro or pad whose logic did not merge
with its start's is changed. Its new logic is copied from the patched netlist into the database
as new cells and nets, down to gates that the start already has, and the gates left without
loads are removed. Registers keep their names. One that synthesis merged under another name is
matched to its start's by its inputs.

The two ALARM flops become scan flops on the core_clk chain whose link passes nearest to them,
never between a synchronizer's two stages, and build/eco1/reports/scan_chains.txt gives the new
order. Their clock comes from the nearest leaf net of the core tree with fewer than eight sinks.
The new cells are placed at the mean of the pins that they join, the fill cells around them are
cleared, and they are legalized with every other cell locked.

eco1_grt.tcl routes globally every net that has no wires, with Metal2 and Metal3 derated less
than in the flow, because the incremental route of these nets did not end in 25 minutes and the
flow's derating left a few routing cells over their capacity (runs/eco1_layout_dev.rst). The
detailed router keeps the wires of every net that the script did not touch.
