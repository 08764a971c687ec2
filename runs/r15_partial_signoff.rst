Partial sign-off run on the fourth pass
=======================================

``signoff run signoff/homux.toml --only timing,routing,antenna -j 12`` on the final database of
r14, in the clean clone, with the pending list of r13. It ended SIGNOFF FAIL: seven checks
passed, and slack and electrical failed, partly because rows of r13 had nothing left under them.
Every other check was not run.

.. list-table::
   :header-rows: 1

   * - Check
     - r13 (whole run on r12)
     - r15 (on r14)
   * - Setup, slow corner, both modes
     - -0.453 ns on 3 endpoints
     - pass, worst 0.036 ns
   * - Hold, fast corner, both modes
     - pass
     - -0.011 ns on 1 endpoint (``es_write`` lane 3 ``data[3]`` to row 0 macro 1 data)
   * - Slew, slow corner
     - 11 pins, worst 2.88 ns against 2.51
     - 1 pin, SRAM ``g_ram[10]`` ``A_BIST_ADDR[2]`` 0.791 ns against 0.595
   * - Capacitance, all corners
     - 15 pins at slow, worst 457 fF against 300
     - pass
   * - Fanout
     - ``add_clk_branch_root`` drives 10 against 8
     - pass
   * - Clock-pin slew, typical corner
     - 188 ps on 5 pins
     - 179 ps on 1 pin, ``add_pointer`` ``g_slot[31].slot_pointer[5]``
   * - Routing, antenna, parasitics, corners, constrained, sdc, exceptions
     - pass
     - pass

.. code-block:: text

   FAIL  slack        34 of 37 items passed, 160 s
           fail hold/func/fast_1p32V_m40C: -0.010623 ns (at least 0), u_core.u_es_write.g_lane[3].data[3]_reg/Q
                to u_core.u_es_write.g_row[0].g_macro[1].macro_data[3]_reg/D; 1 of 22156 endpoints miss
   FAIL  electrical   17 of 21 items passed, 160 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.g_ram[10].u_es_ram.u_sram/A_BIST_ADDR[2]
                0.7909 ns (at most 0.5952)
   OPEN  clocks       14 of 16 items passed, 261 s
           fail slew/func/typ_1p20V_25C: 179.13 ps (at most 150), u_core.u_add_pointer.g_slot[31].slot_pointer[5]_reg/CLK;
                1 of 10670 pins over
   PASS  routing      6 of 6 items passed, 348 s
   figures: wire_length_um=4.8178e+06 period_ns=8.5734 setup_slack_ns=0.035794 hold_slack_ns=-0.010623

The sign-off's setup and hold figures agree with the flow's routed timing (met, and -0.011 ns).
The pending list was then rewritten to these results: the setup, capacitance and fanout rows
were removed, and the hold miss got a row for each mode.

The timing group was then run again on the same database with the rewritten list
(``--only timing``): SIGNOFF PARTIAL, with slack, clocks and electrical open and every failing
item under its row, and corners, parasitics, constrained, exceptions and sdc passing.

The whole-run checks (LVS, DRC, gate simulation, power, IR, equivalence, crossings, coverage,
mutants, record) were not run on r14; r13 on r12 is the last whole run, and ``runs/signoff.csv``
still holds its figures.
