ECO 1 layout on release 1.1's database
======================================

Two trials of ECO 1's layout, run from scratch copies of main with the changes of this commit.
Neither reached timing repair, the final database or the ECO's sign-off.

r43's database (trial eco_t1)
-----------------------------

``make eco1-route`` as it stood before this commit, on r43's final database (r42's repaired
database, release 1.1's RTL):

- eco/eco1_layout.py: 2,099 changed inputs, 4,050 new gates, 2,146 of the start used again,
  4,153 gates swept, 3,210 nets with wires removed, 7,262 nets touched.
- eco/eco1_repair.tcl in the ``func`` mode stopped in hold repair's first incremental reroute:

  .. code-block:: text

     [ERROR GRT-0183] Net u_core.recentre_req\[33\]: heap underflow during 3D maze routing.

  It did so with the flow's global-route capacities and again with the ECO's. Repair on
  placement estimates instead ran, but its end-of-step timing read core_clk -7.438 ns on 1,157
  endpoints, which was not examined. Repair before the detailed route was then dropped.
- The detailed route (flow/eco_route.tcl, 8 threads) went from 29,290 violations through 7,832,
  7,741, 1,287 and 624 to 2 Metal2 shorts by about the 27th iteration, held at 2 to the 31st,
  and then stopped with a segmentation fault, so no routed database was written.

r46's database (trial eco_t2)
-----------------------------

The targets of this commit on r46's final database (release 1.1, 8b46160), ``make THREADS=4
ROUTE_THREADS=6 eco1-final`` with ``ECO1_START`` naming r46's build:

- eco/eco1_layout.py: the same 2,099 changed inputs and 4,050 new gates; 4,173 gates swept,
  16,394 fill cells cleared, mean legalization move 8.4 um, 3,214 nets with wires removed,
  7,266 nets touched.
- eco/eco1_grt.tcl: no overflow.
- eco/eco1_route.tcl (at most 30 iterations, then a reroute of any net left in violation):
  29,259, 8,152, 7,622, 1,293, 796, 502, 314, 241, 192, 134, 100, 56, 56, 10, 9, 9 and then 0
  violations in the 16th iteration, so no reroute pass was needed.

At the time of this record the antenna rounds of that step were running. ``make eco1-repair``
(the flow's timed repair round on the extracted wires, then a reroute), the final stage, the
GDS, ``make eco1-checks`` and ``make eco1-signoff`` had not run on either trial. The change still
adds about 4,050 gates, against the ECO configuration's goal of at most 4,500.
