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

The step then stopped in its antenna rounds with a segmentation fault in repair_antennas
(``grt::RepairAntennas::setDiodeLoc``, in ``odb::dbInst::getBBox``), 11 seconds after the route,
and since the route and the antennas ran in one session no routed database was written.

Second session on r46's database (trial eco_t3)
-----------------------------------------------

The same clone and layout database, with eco/eco1_route.tcl writing eco1_droute.odb before the
antennas and eco/eco1_antenna.tcl repairing them in a session of its own, ``ROUTE_THREADS=12``:

- The detailed route repeated eco_t2's sequence of violation counts exactly, from 29,259 to 0 in
  the 16th iteration, 15:18 to 17:05 (1 h 47 min at 12 threads, about as long as at 6).
- repair_antennas stopped with the same segmentation fault with the fill cells taken out first.
- check_antennas on eco1_droute.odb: 61 net and 62 pin violations, 37 of them on the ECO's new
  nets or at its new gates and the rest on start nets whose wires the layout step took off.
- eco/eco1_antenna.tcl then placed the diodes itself, 62 of them, legalized with every other cell
  locked, and routed the 61 nets again. The detailed route went 2,408, 1,069, 872, 692, 597, 581,
  477, 273, 99, 99, 42, 37 and 37 violations, about 5 to 7 minutes an iteration, so the antenna
  reroute costs over an hour on its own.
- That step ended at 20:09, 2 h 27 min after it began: 30 iterations (2,408, 1,069, 872, 692,
  597, 581, 477, 273, 99, 99, 42, 37, 37, 14, 14, 14, 8, 8, 7, 7, 7, 7, 7, 7, 6, 6, 3, 3, 2 and
  2 violations), then check_antennas found 0 net violations, and eco1.odb was written. Its last
  router report (eco1_route_drc_1.rpt) holds 2 shorts to VSS near (1,502, 1,088) um, one of
  eco1_net_202 on Metal2 and one of ``u_core.fill_low[1]`` on Metal4, so that database is not
  clean; the script does not yet stop on a router report with violations left.
- A scratch trial kept the 61 nets' wires and left the router to join the diodes: it routed to 16
  violations in four iterations with all 61 net violations still there. The nets are routed
  again.

So the make flow now repairs timing on eco1_droute.odb and places the diodes on the repaired
database, and one detailed route takes both the repaired nets and the diodes' nets.

Timing of the routed change
---------------------------

The repair steps of ``make eco1-repair`` were tried by hand in a scratch folder on eco_t3's
eco1_droute.odb, at 3 threads:

- Extraction ran. flow/eco.tcl's timing before repair, ``func`` mode, slow and fast corners:

  .. code-block:: text

     core_clk  WNS  -22.463 ns  TNS -22377.083 ns  failing 2236
     add_clk   WNS    0.000 ns  TNS      0.000 ns  failing 0
     tx_clk    WNS    0.000 ns  TNS      0.000 ns  failing 0
     line_clk  WNS   -0.772 ns  TNS    -17.945 ns  failing 33
     hold slow WNS    0.000 ns  failing 0
     hold fast WNS   -2.432 ns  failing 33

  The line_clk rows are the line outputs, which the flow judges in one-corner sessions; r46's
  last repair round read -0.757 ns and -2.428 ns there too. The core_clk figure is the ECO's.
  Its worst path, from ``u_core.u_frame_gen.j[0]_reg`` to the clock gate of lane 1's read
  pointer 15, passes 13 of the ECO's gates, each of them 0.2 to 3.2 ns.
- The cause: the patched netlist comes from synthesis without the flow's buffering, and the
  layout script places each new gate at the mean of the pins that it joins. Of the 4,050 nets
  that the ECO's gates drive, the median spans 69 um, but 21 span over 500 um, and the longest
  are X1 gates with 12 to 26 loads over 600 to 821 um (from a scratch script over the
  database's pins).
- The repair round then stopped before its first change:

  .. code-block:: text

     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place17426/X' and net
     'net17426' at grid (1198800, 997200): found route to 3 pins, expected 4

  A whole global route before it (eco/eco1_grt.tcl on the routed database) took 10 seconds,
  since it routes only nets without wires, and the repair stopped in the same place.
- net17426 is not one of the ECO's nets: a placement buffer's net of the start with five pins,
  27 guides and its wires (a scratch script over eco1_droute.odb), that eco1_changes.txt does
  not name. So release 1.1's own database has guides that miss a pin, which the flow's default
  repair rounds never meet, because they time on extracted parasitics and do not build trees
  from the global routes. The timed round of ``ECO_ROUNDS=2``, which ``make eco1-repair`` uses,
  does, so it cannot run on release 1.1's database as it stands.

- A scratch script then tried the resizer on the ECO alone, on eco1_droute.odb with the extracted
  parasitics read over placement estimates:

  - With every start cell set dont_touch, repair_design stopped with RSZ-3006 on
    eco1_net_4030, whose load ``u_core.u_ptr_gen.g_head[11].pointer_q[1]_reg/D`` it could not
    buffer.
  - With nothing held, repair_design found 86 slew, 247 fanout and 28 capacitance violations and
    inserted 506 buffers on 334 nets, which took core_clk from -22.463 to -17.766 ns.
    repair_timing then took it to -4.300 ns with 617 endpoints still failing (TNS -303 ns),
    worst at ``u_core.g_lane[0].u_es_lane.read_flag[0]_reg/D``. Together they added 695 cells
    and changed the master of 481, the ECO's and the start's together; the script did not tell
    them apart. The result was not legalized, routed or written.

  So the change would need about 4,750 new cells against the ECO configuration's goal of at most
  4,500, and it still fails setup by 4.3 ns on placement estimates.

So ECO 1 does not meet timing as it is laid out, and its repair does not run. The layout step
needs the flow's buffering and sizing of the new logic before the detailed route, on nets with
correct guides, and the change itself is larger than the fix needs, since whole cones of the
head registers are copied. The next step is a smaller change: the 48 seven-bit comparators of
``fill_over`` at the lanes and the OR into each head's restart, wired onto the start's own nets,
in place of the resynthesized cones.
