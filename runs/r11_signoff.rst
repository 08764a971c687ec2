Whole sign-off runs
===================

``signoff run signoff/homux.toml`` was made twice on routed, filled GDS of run r10: once on the
database after the first post-route repair round (kept under ``build/flow_r1`` and judged with
``-D flow=flow_r1``), and once on the final database after round 3 and the trunk reroute. Both
runs cover both modes at the three corners, with the power workload from ``+test=workload`` and
the core supply fed only at the ten core supply pads.

Round-1 database
----------------

.. code-block:: text

   FAIL  crossings    14 of 15 items passed
   FAIL  parasitics   0 of 3 items passed
   FAIL  electrical   7 of 19 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -1.6044 ns (at least 0), u_core.u_add_capture.a_m[0]_reg/Q
                to u_core.u_add_pointer.g_slot[35].slot_pointer[7]_reg/D; 235 of 22858 endpoints miss
   FAIL  clocks       12 of 19 items passed
   FAIL  lvs          20 of 21 items passed
           fail opens: 3 opens: core_clk_in is in 2 pieces, the smallest with u_pad_core_clk/p2c ...
   FAIL  routing      4 of 8 items passed
   FAIL  gatesim      23 of 24 items passed
           fail final/test=upstream_ndf: fails from seed1, seed2, seed3, ones: BENCH FAIL 125.41 us
                line frame 1: line_fp word is 0d090059, the frame does not start in byte 0
   FAIL  drc          3 of 10 items passed
   SIGNOFF FAIL homux (not signed off)

Each finding led to a change before the second run:

- ``crossings`` failed the shift-mode entry for ``rst_n``, because the shift mode is not
  searched for crossings. The entry was removed.
- ``parasitics``, ``lvs`` and ``routing`` failed on the three clock trunks, whose wide wire had
  landed on the pad pin's Metal3 stub (r10). ``make trunk`` routes them onto the Metal2 pin.
- ``clocks`` held the 38 add input registers to 0.5 ns of the add tree's mean. They hang on a
  short branch by design, so they are now listed under ``[[timing.offset]]`` with that reason.
- ``slack`` and ``electrical`` came from long nets around the SRAMs. Rounds 2 and 3 of the
  post-route repair were added (r10).

The ``gatesim`` miss is a fault of the scan-out multiplexers: ``flow/stitch.py`` selects them with
``test_mode``, so with ``test_mode`` at 1 and ``scan_en`` at 0 the line outputs carry scan data,
while the HOMUX Interface (Test) requires the functional logic there. ``+test=upstream_ndf``
runs part of its traffic in that state. The RTL and the synthesized netlist pass. The fix is to
select on ``scan_en``, which changes placement, and was not made in this pass.

Final database
--------------

.. code-block:: text

   PASS  lock, design, size, structure, placement, crossings, equiv, grid, bench, macros
   PASS  parasitics   3 of 3 items passed
   PASS  corners, coverage, exceptions, constrained, sdc, power, ir, routing, lvs, rtl, mutants
   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: tx_clk_in on Metal3 at clkbuf_0_tx_clk_in/A (ratio 220.14, at most 200.00)
   FAIL  electrical   9 of 19 items passed
           fail slew/func/slow_1p08V_125C: 56 pins over; worst u_core.g_ram[2].u_es_ram.u_sram/B_BIST_ADDR[3] 0.8942 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 14 pins over; worst u_core.u_es_write.g_lane[0].data[4]_reg/Q 340.2 fF (at most 300)
   FAIL  slack        29 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.33939 ns (at least 0), u_core.g_lane[2].u_es_lane.r2_j[0]_reg/Q to
                u_core.g_lane[1].u_es_lane.r3_par_err_reg/D; 37 of 22858 endpoints miss, by 4.466 ns in all
           fail hold/func/slow_1p08V_125C: -0.31178 ns (at least 0), u_core.u_add_pointer.g_slot[46].slot_inc_reg/Q to
                u_core.u_add_pointer.g_slot[34].slot_dec_reg/SCD; 1 of 22156 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 467.18 ps (at most 150), u_core.u_es_write.g_row[1].g_macro[1].macro_enable_reg/CLK; 342 of 10670 pins over
   FAIL  gatesim      23 of 24 items passed
           fail final/test=upstream_ndf: fails from seed1, seed2, seed3, ones

The failing setup endpoints are the ``ptr_gen`` candidate registers (16), ``add_pointer`` slot
pointers (9), ``es_lane`` read addresses (9), one clock-gate enable, one ``es_ram`` BIST fail flag
and one ``es_lane`` parity flag. Setup fell from -1.604 ns on 235 endpoints to -0.339 ns on 37, and
the pins over their slew limit at the slow corner from 168 to 56.

Power on the workload was 96.7 mW in the first run, 50.0 mW of it in the pads; the static drop
was 3.8 mV (0.32%). The own scripts on the second run's files give, at 1.25 times that power,
a drop of 4.77 mV (0.40%) on VDD and 3.59 mV (0.30%) on VSS. The EM report rates every grid wire
and via, the worst at 65% (VSS, Metal1 beside a TopMetal1 strap) and 5.8% (VDD, TopVia2) of 70%
of half the LEF limit, but fails on 176 VDD and 132 VSS resistors in the west pad row that lie
on no database shape, carrying up to 1.55 mA.

DRC on the filled GDS: the kit's main deck (front and back end) and the well rules found no
marker apart from the bond pads' ``Pad.fR`` markers against their I/O cells, which sign-off notes
and does not count. Activ (36.9%), GatPoly (16.5%) and Metal1 (52.2%) meet their densities with
the project's fill. The window rules M2Fil.h to M5Fil.h fail in seven 800 um windows each over the
logic, because the kit's metal fill leaves the placed rows empty; the global Metal2 to Metal5
densities (35.4% to 43.5%) pass. The extra rules found no marker. The run took 104 minutes on eight cores.

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 6248 s
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for homux: run once with --record, and commit it
   figures: bench_line_mbps=2488.3 ... power_mw=96.718 period_ns=8.5734 setup_slack_ns=-0.33939 hold_slack_ns=-0.31179
   SIGNOFF FAIL homux (not signed off): 23 passed; failed: gatesim, antenna, drc, slack, clocks, electrical, record

The run was made without ``--record``, so the record check failed; the next whole run records its
figures. The pending list was written while the run was going, and it now holds every miss.

Not checked
-----------

The second run's figures rest on the platform's nominal RCX rules, which sign-off scales by
1.12 and 0.88 for its slow and fast corners. The SRAM model is the kit's, with its slow and fast
views only (the fast view is at -55 C).
