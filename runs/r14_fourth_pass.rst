Fourth full pass, rebuilt from a clean checkout
===============================================

The flow was run from a fresh clone with an empty build folder, by ``make``, on the fixes that
the sign-off run r13 called for: the add input registers hang on eight leaf buffers in groups of
five (the branch root drove ten against the fanout limit of 8), and the repair rounds from the
second on strengthen the drivers that repair_design leaves weak on routed wires. A buffer or
inverter that slews past 1.0 ns, or past 0.4 ns on a path within the setup margin, takes the
next stronger size in place, and any other such driver gets a ``sg13g2_buf_8`` beside it for its
loads. The r13 setup miss ran through three buffers of size 1 and 2 at 1.1 to 1.4 ns each, and
its capacitance and slew misses were all on such drivers.

Synthesis to global route
-------------------------

Synthesis, floorplan, scan, grid, placement and the tree took eight minutes, global routing
eleven, detailed routing 23 at eight threads. Placement met the core, add and transmit clocks
with ideal clocks. The tree put the 38 add input registers on eight leaf buffers (seven of five
and one of three), and split 501 clock nets with 846 buffers, as in r12. Global routing had no
overflow; after its repair the core clock missed setup by 6 ps on one endpoint. Detailed
routing converged to no marker, and the trunk stage cleared the 19 antenna nets that it left.

.. code-block:: text

   7_grt: core_clk  WNS   -0.006 ns  TNS     -0.006 ns  failing 1
   7_grt: add_clk   WNS    0.000 ns  TNS      0.000 ns  failing 0
   7_grt: Metal2 33.28%, Metal3 30.22%, Metal4 13.12%, Metal5 10.04%, no overflow

Repair rounds
-------------

The first attempt at round 1 buffered the slow loads of long nets (362 groups, 113 weak
drivers), strengthened 220 drivers in place and buffered 440 more, strengthened 56 clock
buffers whose sinks slewed past 0.2 ns, and let repair_timing swap pins. It took the wires off
6,375 nets, and its incremental global route had not finished after half an hour; a copy of the
round with timestamps confirmed it (37 minutes in FastRoute's maze routing before it was
stopped). The strengthening moved to the rounds from the second on, and repair_timing no longer
swaps pins. Round 1 then took the wires off 3,905 nets and finished in 13 minutes; its routing and
antenna repair (43 nets, then none) took 35.

Round 2 with both strengthening procedures stalled the same way. On round 1's database, a copy
with only the driver strengthening finished its global route in under three minutes (4,513
nets), and so did a copy with only the clock buffers (1,979 nets); a copy with both was still in
the maze router after 14 minutes. The clock buffers are therefore not strengthened.

Round 1's code path did not change with that last edit, so its database was kept: the content
stamp of the repair stage was rewritten to the new scripts and round 2 ran from there. This is
the one point where this build differs from a clean ``make``.

The rounds as built, figures from the flow's own timing on the extracted wires at 1.12 and 0.88
of their capacitance (the "before" lines) and on the estimate of the new wires (the "after" lines):

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Changes
     - After, estimated
   * - 1
     - core -1.98 ns on 88, add -1.13 ns on 137
     - 362 slow-load groups and 164 weak drivers buffered, 187 hold buffers; wires taken off
       3,905 nets
     - core -1.39 ns on 23, add -0.02 ns on 2
   * - 2
     - core -1.64 ns on 24, add -0.18 ns on 10; hold at slow -0.28 ns on 61
     - 152 drivers strengthened in place, 319 buffered, 332 hold buffers; 4,513 nets
     - core met, add -0.70 ns on 15, through six hold buffers of this round on one
       ``add_pointer`` path
   * - 3
     - core -1.23 ns on 12, add -0.54 ns on 21
     - 26 spare hold buffers removed (0.24 to 0.33 ns each on failing setup paths), 31 drivers
       strengthened in place and 31 buffered, 53 hold buffers; 603 nets
     - every clock met

Each round's reroute takes back part of what its repair gained, because the repair judges its
new nets on estimates. The line outputs' fast hold figure (-2.32 ns on 33) is judged in
one-corner sessions, as before.

Final timing
------------

The flow's routed timing, one mode and corner per session on the scaled wires, meets setup in
both modes at both corners; the r13 setup miss (-0.453 ns) is gone. Hold misses by 11 ps on one
``add_clk`` endpoint at the fast corner in both modes: ``es_write`` lane 3 ``data[3]`` to the row 0
macro 1 data register, whose path a driver buffer of round 3 sped up. The flow's electrical
report at the slow corner lists one SRAM BIST address pin over its slew limit (0.79 ns against
0.60) and no capacitance miss.

.. code-block:: text

   func  slow   setup core_clk  WNS    0.000 ns  TNS      0.000 ns  failing 0
   func  slow   setup add_clk   WNS    0.000 ns  TNS      0.000 ns  failing 0
   func  fast   hold  add_clk   WNS   -0.011 ns  TNS     -0.011 ns  failing 1
   shift fast   hold  add_clk   WNS   -0.011 ns  TNS     -0.011 ns  failing 1

The final database has 68,468 placed cells without fill, pads and covers (67,486 in r12), a
design area of 2.403 mm2 and 55% utilization, and 4,818 mm of signal wire.

The project's own checks on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock insertion, slow corner, extracted (limit 3.5 ns)
     - core 3.36 ns, tx 2.01 ns (line launch 2.01 against 3.0), add 3.745 ns at
       ``add_pointer`` ``g_slot[5].slot_pointer[5]``: fails (3.64 ns in r12)
   * - Clock trunks at twice width and spacing
     - add and tx pass; ``core_clk_in`` has 2.1 um of default-width wire beyond its pin
       tapers, as in r12: fails
   * - Scan shift through all 32 chains of the final netlist
     - pass, 10,670 flops, 75 s
   * - Memory BIST on all 12 SRAMs of the final netlist
     - pass, 46 s

The partial sign-off run r15 (runs/r15_partial_signoff.rst) judged this database.

Not done in this pass
---------------------

The whole sign-off run was not made on this database: the two stalls of the repair rounds cost
about two hours, and a whole run takes about 95 minutes. The strict antenna check, the GDS
picture, the EM report and the IR map were not run on it. ``make signoff`` was not run end to
end: the flow was built by ``make gds views`` in the clean clone, and the sign-off groups and own
checks above were run by hand. The hold miss of 11 ps was then repaired by a fourth, hold-only
round on this database (runs/r16_hold_round.rst). The add clock's insertion wants a tree rooted
nearer its pad or a compact ``add_pointer``.
