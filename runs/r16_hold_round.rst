Fourth repair round, hold alone
===============================

The partial sign-off run r15 left one hold miss of 11 ps at the fast corner, on an ``es_write``
path that a driver buffer of the third repair round had sped up after that round's hold repair.
The repair settings already make any round from the fourth on repair hold alone, so ``make eco``
gained a fourth round (``8_eco4``) and the final stage reads its database. It ran on r14's third
round in the same clean build folder, and the final stage ran again on it.

The round inserted 6 hold buffers in func and none in shift, took the wires off 16 nets, and
routed them in 18 minutes at eight threads, with one antenna net repaired on the way.

The flow's routed timing, one mode and corner per session, now meets setup and hold in both
modes at both corners. The electrical report at the slow corner still lists the SRAM
``g_ram[10]`` ``A_BIST_ADDR[2]`` pin at 0.79 ns against 0.60. The final database has 68,481
placed cells without fill, pads and covers, 2.403 mm2 of design area at 55% utilization, and
4,818 mm of signal wire.

.. code-block:: text

   func  fast   hold  add_clk   WNS    0.000 ns  TNS      0.000 ns  failing 0
   shift fast   hold  add_clk   WNS    0.000 ns  TNS      0.000 ns  failing 0

The project's own checks on this database: clock insertion core 3.36 ns, tx 2.01 ns (line
launch 2.01 against 3.0), add 3.751 ns at ``add_pointer`` ``g_slot[5].slot_pointer[5]``, which
fails; the trunk check fails on the same 2.1 um of ``core_clk_in`` as before; scan shift through all 32
chains (10,670 flops, 69 s) and memory BIST on all 12 SRAMs (51 s) of the final netlist pass.

Partial sign-off run
--------------------

``signoff run signoff/homux.toml --only timing,routing,antenna -j 12``, with the pending list of
r15:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 73 s
   OPEN  electrical   17 of 19 items passed, 159 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.g_ram[10].u_es_ram.u_sram/A_BIST_ADDR[2]
                0.7913 ns (at most 0.5952)
   FAIL  slack        36 of 38 items passed, 160 s
           fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row ...: remove the row
           fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row ...: remove the row
   OPEN  clocks       14 of 16 items passed, 274 s
           fail slew/func/typ_1p20V_25C: 179.14 ps (at most 150), u_core.u_add_pointer.g_slot[31].slot_pointer[5]_reg/CLK
   PASS  routing      6 of 6 items passed, 389 s
   figures: wire_length_um=4.8182e+06 setup_slack_ns=0.032327 hold_slack_ns=0.052067
   SIGNOFF FAIL homux (not signed off): 7 passed; failed: slack; open: clocks, electrical

Setup (worst 0.032 ns) and hold (worst 0.052 ns) are met in both modes at every corner. The run
failed only on the two hold rows of the pending list, under which nothing failed any more; they
were removed. Corners, parasitics, constrained, sdc and exceptions pass.

With the rewritten list, ``--only slack,electrical,clocks`` on the same database ended SIGNOFF
PARTIAL: slack passes (36 of 36 items), and electrical and clocks are open with every failing
item under its row.

The GDS, the hand-off views, the strict antenna check, the EM report, the IR map and the whole
sign-off run were not made on this database.
