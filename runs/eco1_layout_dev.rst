ECO 1 layout on a development database
======================================

The layout change of ECO 1 was developed on r40's final database (commit 00aca9d, whose RTL is
release 1.1's), because release 1.1's own database was still being built. Every figure below
comes from r40, and none of them is release 1.1's. The change reached a globally routed
database. Detailed routing was stopped in its 1st iteration, and the final views, the GDS and
routed timing did not run.

Finding the change
------------------

``make eco1-src`` applied eco/eco1.patch, and flow/synth.tcl synthesized the copy into
build/eco1/1_synth.v: 48,462 standard cells and 10,864 flip-flops, against r40's 48,362 and
10,862.

Synthesis of the patched RTL maps much unchanged logic another way. Compared by structure
alone, 3,899 inputs of registers, clock gates, macros and pads differed, 1,344 of them in
``add_pointer``, which the patch does not touch. Even the core reset (``core_rst_n``) was an
``a21o`` in r40 and an inverter after other gates in the copy. eco/eco1_layout.py therefore puts
the logic of both netlists into one network over the registers, pads and macros by name, and
ABC's ``fraig`` merges the nodes that it proves equal (40 s). Three lanes' ``r0_j`` registers,
which synthesis merges, kept lane 2's name in r40 and ``u_ptr_gen.ev_j_q`` in the copy. The
script matches them by their inputs first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Changed inputs (es_lane, each lane / ptr_gen / spi_regs)
     - 157 / 1,620 / 8, 2,099 in all
   * - New registers
     - 2 (``u_spi_regs.overfill_seen_q_reg``, ``overfill_q_reg``)
   * - New gates / gates of the start used again
     - 4,050 / 2,146
   * - Gates swept, with their antenna diodes and hold delay cells
     - 3,700
   * - Fill cells cleared around the new cells
     - 16,898
   * - Mean legalization move of a new cell
     - 7.6 um
   * - Nets whose wires were taken off / nets touched
     - 2,997 / 7,049
   * - Chain of the new flops
     - chain 20 (core_clk), 341 to 343 flops, between two ``g_active`` head registers

The new logic is far more than the patch's 48 comparators and two flops. Every register of a
head whose next state includes the new restart term is rebuilt down to gates that r40 has, and
the patched synthesis maps those next states differently from r40. A smaller change would patch
only the restart nets, which the script does not attempt.

Checks on the changed database
------------------------------

The sign-off cannot read the ECO's own configuration yet, because build/eco1/final.odb does not
exist. A scratch copy of signoff/homux_eco1.toml whose ``odb`` names build/eco1/eco1_edit.odb,
the database before global routing, was run with ``--only frozen,equiv,goals --out
build/eco1_check``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 50 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  frozen       6 of 6 items passed, 91 s
           note: clock_tree: frozen.except allows 2 changes
   cells_added 4052, cells_removed 3693, cells_resized 0, cells_moved 0, nets_rerouted 6690

The copy in that run lacked the ECO's three goals. A second run with them, ``--only
frozen,goals --out build/eco1_check_goals``, passed frozen again and 3 of 5 goals: cells_added,
cells_moved and nets_rerouted. The two locked goals, ``bench_line_mbps`` and ``die_area_um2``,
failed because only a whole run measures them. nets_rerouted counts the nets without wires on an
unrouted database, so it will change after detailed routing.

On eco1_edit.odb, scripts/scan_shift.py passed (32 chains, 10,864 flops, 68 s) and
scripts/netlist_bist.py passed on all 12 SRAMs (43 s).

Global route
------------

The incremental global route (``-start_incremental`` before the edits, ``-end_incremental``
after them) had not finished after 25 minutes and was stopped. A whole global route with the
flow's adjustments took about 10 minutes and ended with GRT-0116, a few routing cells at x 1,600
to 1,850 um and y 990 to 1,030 um over by one track, and the detailed router refused its guides:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.

With Metal3 at 0.45 the route still overflowed after 40 extra iterations. eco/eco1_grt.tcl now
gives Metal2 0.6 and Metal3 0.35, and that route ended after 4 min 53 s with no overflow on 7,049
nets. The detailed router then stopped on 12 hold delay cells that the change had left without
loads:

.. code-block:: text

   [ERROR DRT-0222] Pin hold29239/X is not visited by any guide

The script had classed ``sg13g2_dlygate4sd3_1`` as a latch by its name, so the sweep kept it. With
that fixed, the sweep takes out 11 more cells (3,700 against 3,689), and the change, the checks
above and the global route were run again. The second global route took 3 min 04 s and ended
with no overflow.

flow/eco_route.tcl then ran on that database with six threads. Pin access took about 4.5
minutes, and the 0th iteration ended in 11 min 12 s with 27,612 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27612.

For comparison, r40's first repair round (2,706 changed nets) began its reroute at 4,570, and
r40's first detailed route of the whole design at 22,239. The run was stopped in the 1st
iteration, so it is not known whether the router closes these violations. The large count
likely comes from the 4,052 new cells legalized into the gaps of a routed database, but that
was not examined.

Timing
------

No routed timing exists. In a first version of the script, the change was timed on r40's SPEF
with the new nets unestimated (EST-0005 after the congested global route), and it read
-0.387 ns setup and -2.437 ns hold. The paths through new cells that it listed had 0.44 ns or
more. The hold figure is likely the hold delay cells that the sweep takes off the changed inputs,
but it was not examined. eco/eco1_repair.tcl, the setup and hold repair that ``make
eco1-layout`` runs in each mode, did not run.

What did not run
----------------

- eco/eco1_repair.tcl in either mode.
- Detailed routing to its end (``make eco1-route``), the final views, routed timing, the GDS
  and the ECO's whole sign-off.
- Anything on release 1.1's database (r42).
- ``make eco1-synth`` and ``make eco1-layout`` as targets. Their commands ran by hand with the same
  settings.
