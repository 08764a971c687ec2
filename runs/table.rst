Runs
====

Each row is one run of the flow. WNS and TNS are the worst figures over all clocks at the slow
corner with ideal clocks after placement, and the core clock's own figure is given in the
run's record. Hold is the worst hold slack before any hold repair. Area is cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Cells
     - Utilization
   * - r01_first_place
     - place
     - -1.267 (line_clk), core 0.000
     - -22.13
     - -0.44
     - not routed
     - not run
     - 2.204
     - 48,451
     - 56%
   * - r02_module_names
     - place
     - -1.524 (line_clk), core 0.000
     - -21.96
     - not reported
     - not routed
     - not run
     - 2.250
     - 51,161
     - 56.9%
   * - r03_die_2800
     - place
     - -1.513 (line_clk), core -0.479
     - -24.71
     - -0.44
     - not routed
     - not run
     - 2.245
     - 50,560
     - 51.5%
   * - r04_setup_repair
     - place
     - -0.327 (line_clk), core -0.083
     - -7.57
     - -0.44
     - not routed
     - not run
     - 2.245
     - 50,560
     - 51.5%
   * - r05_supply_straps
     - place
     - -0.347 (line_clk), core 0.000
     - -7.48
     - -0.45
     - not routed
     - not run
     - 2.164
     - 47,158
     - 49.6%
   * - r06_tree_100um
     - cts
     - 0.000 (core, add, tx), insertion 3.742 on add_clk
     - 0.00
     - met
     - not routed
     - not run
     - 2.309
     - not counted
     - 53%
   * - r06_clock_trees
     - cts
     - 0.000 (all clocks, one corner)
     - 0.00
     - met
     - not routed
     - not run
     - 2.330
     - 63,845
     - 53%
   * - r07_derated
     - grt
     - not timed
     - not timed
     - not timed
     - 149
     - not run
     - 2.330
     - 63,845
     - 53%
   * - r07_global_route
     - grt
     - 0.000 (all clocks, one corner)
     - 0.00
     - -0.068 (fast, 6 add_pointer endpoints)
     - 0
     - not run
     - 2.348
     - 65,792
     - 54%
   * - r08_detailed_route
     - route, before antenna repair
     - -1.962 (core_clk, extracted)
     - -23.28
     - -0.486 (add_clk, fast, shift)
     - 0
     - 0 router markers, GDS DRC not run
     - 2.348
     - 65,792
     - 54%
   * - r09_layout_checks
     - sign-off layout group on r08
     - not timed here
     - not timed here
     - not timed here
     - routed
     - 0 router violations; antenna 21 nets; 82 port pins on TopMetal2
     - 2.349
     - not counted
     - 54%
   * - r10_second_pass, global route
     - grt
     - -1.240 (add_clk, 29 endpoints), core 0.000
     - -12.25
     - -2.273 (fast, two corners; 33 of 38 on the line bus)
     - 0
     - not run
     - 2.348
     - not counted
     - 54%
   * - r10_second_pass, detailed route
     - route
     - -1.937 (core_clk, extracted)
     - -23.58
     - -0.292 (slow)
     - 0
     - 0 router markers; 23 antenna nets
     - 2.348
     - not counted
     - 54%
   * - r10_second_pass, final
     - eco rounds 1 to 3, trunks
     - 0.000 (all clocks, flow's extraction)
     - 0.00
     - -0.208 (add_clk, fast, 3 endpoints)
     - 0
     - 0 router markers; 0 antenna nets by the flow's check
     - 2.360
     - 66,194 (sign-off's count of placed cells, round 1)
     - 54%
   * - r11_signoff, round 1 database
     - whole sign-off run
     - -1.604 (add_clk, 235 endpoints)
     - -80.88
     - met
     - routed
     - see runs/r11_signoff.rst
     - 2.354
     - 66,194
     - 54%
   * - r11_signoff, final database
     - whole sign-off run
     - -0.339 (core_clk, 37 endpoints)
     - -4.47
     - -0.312 (slow, 1 endpoint)
     - routed
     - see runs/r11_signoff.rst
     - 2.360
     - see the run
     - 54%
   * - r12_third_pass
     - route and three repair rounds, routed timing per mode and corner
     - -0.453 (core_clk, 3 endpoints)
     - -0.91
     - met
     - 0
     - 0 router markers; 0 antenna nets by the flow's check
     - 2.385
     - 67,486 (placed cells without fill, pads and covers)
     - 55%
   * - r13_signoff
     - whole sign-off run
     - -0.453 (core_clk, 3 endpoints)
     - -0.91
     - met
     - routed
     - see runs/r13_signoff.rst
     - 2.385
     - 67,486
     - 55%
   * - r14_fourth_pass
     - clean rebuild to the routed, filled GDS, three repair rounds, routed timing
     - met (setup); hold -0.011 (add_clk, fast, 1 endpoint)
     - 0.00
     - -0.011
     - 0
     - 0 router markers; 0 antenna nets by the flow's check
     - 2.403
     - 68,468 (placed cells without fill, pads and covers)
     - 55%
   * - r15_partial_signoff
     - sign-off timing group, routing and antenna on r14
     - met (setup, worst 0.036); hold -0.011 (1 endpoint)
     - 0.00
     - -0.011
     - routed
     - see runs/r15_partial_signoff.rst
     - 2.403
     - 68,468
     - 55%
   * - r16_hold_round
     - fourth, hold-only repair round on r14, routed timing, sign-off timing group, routing and antenna
     - met (setup, worst 0.032)
     - 0.00
     - met
     - routed
     - see runs/r16_hold_round.rst
     - 2.403
     - 68,481
     - 55%
   * - r17_signoff
     - whole sign-off run on r16's final database, with its GDS and views
     - met (setup, worst 0.032)
     - 0.00
     - met (worst 0.052)
     - routed
     - DRC clean; see runs/r17_signoff.rst
     - 2.403
     - 68,481
     - 55%
   * - r18_make_signoff
     - ``make signoff`` from a fresh clone with an empty build folder: the flow, the whole sign-off run and the own checks
     - met (setup, worst 0.032)
     - 0.00
     - met (worst 0.052)
     - routed
     - DRC clean; see runs/r18_make_signoff.rst
     - 2.403
     - 68,481
     - 55%
   * - r19_electrical_round
     - the fifth repair round's scripts by hand on the first detailed route of a rebuild (trials), beside that rebuild through the fourth round
     - not measured
     - not measured
     - not measured
     - routed
     - not run; see runs/r19_electrical_round.rst
     - not measured
     - not measured
     - 54% (first detailed route)
   * - r20_pad_ring_em
     - final stage and the sign-off IR check on the third repair round of a rebuild, with the EM report and IR map on its current files
     - not measured
     - not measured
     - not measured
     - routed
     - not run; see runs/r20_pad_ring_em.rst
     - 2.403
     - 68,468
     - 55%
   * - r21_pad_straps
     - power grid with one strap from each core supply pad to its own ring side, through placement
     - -0.348 (line_clk), core 0.000
     - -7.39
     - not reported
     - not routed
     - not run; see runs/r21_pad_straps.rst
     - 2.164
     - not counted
     - 49.6%
   * - r22_preroute_trials
     - add pointer fences, SRAM fan-out buffers and tree repeater trials, through global route; see runs/r22_preroute_trials.rst
     - -1.472 (line_clk), core -0.151, add -0.203
     - -29.70
     - -0.44
     - 31,130 (stopped)
     - not run
     - 2.201
     - not counted
     - 50%
   * - r23_rebuild (first build)
     - global route, stopped on overflow; see runs/r23_rebuild.rst
     - -0.240 (line_clk), core 0.000
     - -6.93
     - not reported
     - 19 (stopped)
     - not run
     - not reported
     - not counted
     - not reported
   * - r23_rebuild (second build)
     - global route, then detailed route; see runs/r23_rebuild.rst
     - -0.242 (line_clk), core 0.000
     - -6.94
     - -0.42
     - 0
     - not run
     - 2.170
     - not counted
     - 50%
   * - r24_bist_tree
     - SRAM fan-out trees kept from the resizer, from the power grid of r23 through global route; see runs/r24_bist_tree.rst
     - -0.243 (line_clk), core 0.000
     - -6.97
     - not reported
     - 0
     - not run
     - not reported
     - not counted
     - not reported
   * - r23_rebuild (second build, final stage)
     - one repair round and a hold round, final database and routed timing; see runs/r23_rebuild.rst
     - -1.483 (add_clk, routed), core -0.825
     - -103.73 (add_clk)
     - met after repair
     - 0
     - 0 router violations, sign-off DRC not run
     - not reported
     - not counted
     - not reported
   * - r26_gate_clones
     - clock gate clones for spread registers, on the placement of r23, tree stage only; see runs/r26_gate_clones.rst
     - -0.782 (line_clk, after tree repair), core 0.000, add 0.000
     - -21.06
     - not reported
     - not routed
     - not run
     - not reported
     - not counted
     - 55% (after tree repair)
   * - r27_west_field
     - add pointer and write slots fenced into a west field, from the power grid of r25 through global route; see runs/r27_west_field.rst
     - met at global route (line_clk -0.393 with both corners loaded)
     - not reported
     - not reported
     - 0
     - not run
     - 2.220 (cells after placement repair)
     - not counted
     - 51%
   * - r25_release
     - release run: make signoff from a clean clone of a03464d to the filled GDS, views and the whole sign-off; see runs/r25_release.rst
     - +0.07 (routed, all clocks), setup met in both modes
     - 0.00
     - met, worst +0.05 (routed)
     - 0
     - clean (sign-off DRC); 0 router violations
     - 2.396 (final database)
     - 47,158 logic cells
     - 55% (final database)
   * - r28_west_field_routed
     - r27 with the add input registers fixed beside their pads and clock nets held to 8 loads, through global route, detailed route not finished; see runs/r28_west_field_routed.rst
     - met at global route (line_clk -0.447 with both corners loaded)
     - not reported
     - not reported
     - 0
     - 36 at 80% of the 4th iteration (unfinished)
     - not reported
     - not counted
     - not reported
   * - r30_west_field_channels
     - the west field with the write steering registers fenced in their channels and one clock tap for each zone, so that no clock net below the pads crosses a macro row, from the power grid of r28 through global route; see runs/r30_west_field_channels.rst
     - met at global route (line_clk -0.415 with both corners loaded)
     - -2.29 (line_clk at global route)
     - not reported
     - 0
     - not run
     - 2.224 (cells after placement repair)
     - not counted
     - 51%
   * - r31_rails_core_edge
     - the Metal1 rails end at the core edge; judged on the release database with only the grid edited, rebuild stopped at detailed route; see runs/r31_rails_core_edge.rst
     - met at global route (line_clk -0.514 with both corners loaded)
     - not reported
     - not reported
     - 0
     - not run
     - not reported
     - not counted
     - not reported
   * - r32_write_gate
     - RTL: the elastic store writes a head only while add_pointer holds its pointer; bench runs only; see runs/r32_write_gate.rst
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not reported
     - not counted
     - not reported
   * - r33_pointer_lapse
     - RTL: the add pointer lapses in path AIS and takes a justification only after three quiet frames; bench, coverage and mutants only; see runs/r33_pointer_lapse.rst
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not reported
     - not counted
     - 50.3% at placement (make ci)
   * - r34_make_signoff
     - make signoff from a fresh clone of 4385d0a to the filled GDS and views, sign-off unfinished; see runs/r34_make_signoff.rst
     - met (routed, every mode and corner)
     - 0.00
     - met (routed)
     - 0
     - 0 router violations; sign-off DRC not finished
     - not reported
     - not counted
     - not reported
   * - r35_west_field_routed
     - the west field merged with main's flow, through detailed route; see runs/r35_west_field_routed.rst
     - met at global route (line_clk -0.340 with both corners loaded)
     - not reported
     - not reported
     - 0
     - 0 router violations
     - not reported
     - not counted
     - not reported
   * - r36_make_signoff
     - make signoff of b5b1e15 from a fresh clone, whole sign-off with --record; see runs/r36_make_signoff.rst
     - met (routed, every mode and corner, setup 0.155)
     - 0.00
     - met (routed, 0.050)
     - 0
     - clean (sign-off DRC)
     - 2.195 (placed)
     - 48,444 synthesized
     - 50.3%
   * - r37_west_field_main
     - the west field on main's RTL, to the final database; see runs/r37_west_field_main.rst
     - met (routed, every mode and corner)
     - 0.00
     - line_clk -0.145 at the fast corner (routed)
     - 0
     - not run
     - not reported
     - not counted
     - not reported
   * - r38_make_signoff
     - make signoff from a fresh clone, SIGNOFF PASS with --record; closed the BIST write data slew with a buffer per macro; see runs/r38_make_signoff.rst
     - met (routed, every mode and corner, setup 0.162)
     - 0.00
     - met (routed, 0.051)
     - 0
     - clean (sign-off DRC)
     - 2.195 (placed)
     - 48,444 synthesized
     - 50.3%
   * - r39_eco_reroute
     - two timed repair rounds on r38's detailed route; cause of the reroute losses; behind ECO_ROUNDS=2; see runs/r39_eco_reroute.rst
     - met (routed, every mode and corner, setup 0.13)
     - 0.00
     - met (routed, 0.04)
     - 0 (r38's route)
     - not run
     - not reported
     - not counted
     - not reported
   * - r41_west_field_flow
     - the west field in main's flow, to global route; see runs/r41_west_field_flow.rst
     - core_clk -0.034 (placed, ideal clocks)
     - -0.13
     - met at global route after repair
     - 0
     - not run
     - 2.255 (placed)
     - 48,444 synthesized
     - 51.7%
   * - r40_fallback_rebuild
     - make signoff of 00aca9d (before the west field) from a fresh clone; sign-off stopped during DRC; see runs/r40_fallback_rebuild.rst
     - met (routed, every mode and corner)
     - 0.00
     - met (routed)
     - 0
     - not finished
     - 2.195 (placed)
     - 48,444 synthesized
     - 50.3%
   * - r42_release_run
     - make signoff of 50de344 from a fresh clone; flow to GDS and views; sign-off stopped on a cell named as its net; see runs/r42_release_run.rst
     - met (routed, every mode and corner)
     - 0.00
     - met (routed)
     - 0
     - not run
     - 2.463 (final)
     - 48,444 synthesized
     - 51.7% placed, 57% final
   * - r43_final_rename
     - r42's repaired database through main's final stage (63a9183), GDS, views and make signoff; a trial; see runs/r43_final_rename.rst
     - met (routed, every mode and corner)
     - 0.00
     - met (routed)
     - 0
     - clean (sign-off DRC); SIGNOFF FAIL on electrical fanout
     - 2.463 (final)
     - 48,444 synthesized
     - 51.7% placed, 57% final
   * - r44_clock_fanout_trunk
     - tree stage with the clock fanout step (r44) and the transmit trunk root (r45), to global route on r42's placement; see runs/r44_clock_fanout_trunk.rst
     - met at global route after repair
     - 0.00
     - met at global route after repair
     - 0
     - not run
     - not reported
     - 48,444 synthesized
     - 51.7% placed
   * - r46_release_run
     - release 1.1: make signoff of 8b46160 from a fresh clone, then --release on its build; see runs/r46_release_run.rst
     - met (routed, every mode and corner)
     - 0.00
     - met (routed)
     - 0
     - clean (sign-off DRC); SIGNOFF PASS with --record and --release
     - 2.465 (final)
     - 48,444 synthesized
     - 51.7% placed, 57% final
   * - r49_release_1_2_trial
     - release 1.2 trial: make signoff of a7b78fe from a fresh clone; see runs/r49_release_1_2_trial.rst
     - met (routed, every mode and corner)
     - 0.00
     - met (routed)
     - 0
     - clean (sign-off DRC); SIGNOFF PASS with --record; check-clocks and check-trunks failed
     - 2.463 (final)
     - 48,539 synthesized
     - 51.8% placed, 56.5% final
   * - r51_release_1_2
     - release 1.2: make signoff of a0cd62b from a fresh clone; see runs/r51_release_1_2.rst
     - met (routed, every mode and corner)
     - 0.00
     - met (routed)
     - 0
     - clean (sign-off DRC); SIGNOFF PASS with --record; check-trunks failed (pending)
     - 2.462 (final)
     - 48,539 synthesized
     - 51.8% placed
   * - r53_release_1_2_trunks
     - release 1.2: make signoff of 5255696 from a fresh clone, with the trunk taper stage; see runs/r53_release_1_2_trunks.rst
     - met (routed, every mode and corner)
     - 0.00
     - met (routed)
     - 0
     - clean (sign-off DRC); SIGNOFF PASS with --record; every own check passed
     - 2.462 (final)
     - 48,539 synthesized
     - 51.8% placed, 56.5% final
   * - r56 (no record of its own)
     - make gds of 71b8b70 (r53's flow) from a fresh clone, to read the routed SRAM input nets; stopped in the fourth repair round; see runs/r57_release_1_2_sram_diodes.rst
     - as r53 through the third repair round
     - not finished
     - not finished
     - 0
     - not run
     - not finished
     - 48,621 synthesized
     - not finished
   * - r57_release_1_2_sram_diodes
     - release 1.2: make signoff of caed44b from a fresh clone, with each SRAM input's diode beside its pin; see runs/r57_release_1_2_sram_diodes.rst
     - met (routed, every mode and corner)
     - 0.00
     - met (routed)
     - 0
     - clean (sign-off DRC); SIGNOFF PASS with --record; every own check passed, strict antenna check 0 markers
     - 2.464 (final)
     - 48,621 synthesized
     - 51.8% placed, 56.5% final
