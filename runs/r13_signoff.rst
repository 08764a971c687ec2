Whole sign-off run on the third pass
====================================

``signoff run signoff/homux.toml --record -j 12`` was made on the final database and filled GDS of
run r12, in both modes at the three corners, with the power workload from ``+test=workload`` and
the core supply fed only at the ten core supply pads. The pending list was that of r11 while the
run went, so every item that r12 closed failed as a row under which nothing fails.

.. code-block:: text

   PASS  lock, design, size, placement, structure, crossings, equiv, grid, coverage, bench
   PASS  parasitics, corners, macros, constrained, sdc, exceptions, power, routing, ir, rtl
   PASS  mutants, lvs, goals
   N/A   frozen, rebuilt, levels, faults
   FAIL  antenna      1 of 2 items passed
           fail pending/nets: nothing fails under the pending row homux:antenna:nets: remove the row
   FAIL  gatesim      24 of 25 items passed
           fail pending/final/test=upstream_ndf: nothing fails under the pending row ...: remove the row
   FAIL  slack        35 of 37 items passed
           fail pending/hold/*: nothing fails under the pending row homux:slack:hold/*: remove the row
           fail setup/func/slow_1p08V_125C: -0.4534 ns (at least 0), u_core.g_lane[2].u_es_lane.r2_j[1]_reg/Q
                to u_core.g_lane[1].u_es_lane.r3_par_err_reg/D; 3 of 22858 endpoints miss
   FAIL  electrical   5 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst add_clk_branch_root/X 10 (at most 8)
           fail slew/func/slow_1p08V_125C: 11 pins over; worst place22367/A 2.884 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 15 pins over; worst fanout30230/X 457.1 fF (at most 300)
   OPEN  clocks
           slew/func/typ_1p20V_25C: 187.92 ps (at most 150), u_core.u_add_pointer.g_slot[31].slot_pointer[5]_reg/CLK;
                5 of 10670 pins over
   FAIL  drc          3 of 4 items passed, 5432 s
           fail pending/rule/M*Fil.h: nothing fails under the pending row homux:drc:rule/M*Fil.h: remove the row
           note: not counted: 1130 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   FAIL  record       0 of 1 items passed
           fail pending/run: nothing fails under the pending row homux:record:run: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared
   figures: bench_line_mbps=2488.3 synth_cells=47240 cell_area_um2=1.3231e+06 power_mw=97.811
            setup_slack_ns=-0.4534 hold_slack_ns=0.045212 wire_length_um=4.7636e+06
   SIGNOFF FAIL homux (not signed off): 23 passed; failed: gatesim, antenna, drc, slack, electrical, record;
            open: clocks; not applicable: frozen, rebuilt, levels, faults

Against r11
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r13
   * - Setup, slow corner
     - -0.339 ns, 37 endpoints
     - -0.453 ns, 3 endpoints
   * - Hold, every corner and mode
     - -0.312 ns, 1 endpoint
     - met
   * - Antennas
     - ``tx_clk_in``, ratio 220
     - none
   * - Gate simulation of the final netlist
     - ``+test=upstream_ndf`` fails
     - pass
   * - Slew, slow corner
     - 56 pins, SRAM BIST inputs 0.89 ns against 0.60
     - 11 pins, worst 2.88 ns against 2.51 on an ``es_write`` address path
   * - Capacitance, slow corner
     - 14 pins
     - 15 pins, worst 457 fF against 300
   * - Fanout
     - pass
     - ``add_clk_branch_root`` drives 10 leaf buffers against 8
   * - Clock-pin slew, typical corner
     - 467 ps, 342 pins
     - 188 ps, 5 pins
   * - Metal2 to Metal5 window density
     - 7 windows under 25% on each layer
     - pass
   * - Power on the workload
     - 96.7 mW
     - 97.8 mW

The new fanout miss comes from r12's change to groups of four add input registers on the add
branch: 38 registers make ten groups, and the branch root drives all ten leaf buffers. Groups of
five would make eight. The setup miss is one ``es_lane`` register driving the parity flags of all
three lanes, which the third repair round did not buffer.

The run took 92 minutes at twelve jobs, most of it in the kit's maximal DRC deck (78 minutes on
one thread). Every item of the pending list that failed here with a row of r11 behind it was
rewritten with this run's figure, the five rows under which nothing failed were removed, and the
fanout and clock-slew misses got rows of their own. ``runs/signoff.csv`` holds this run's figures,
written by ``--record``. No run was made on the list as it now stands.
