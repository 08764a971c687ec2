Release run 1.0
===============

The release run rebuilt the design of commit a03464d from a clean clone with an empty build
folder. ``make signoff`` was started at 22:10 UTC on 21 December 2026 and rebuilt every stage
from synthesis to the filled GDS and the hand-off views, ran the whole sign-off with
``--record`` at twelve jobs beside the project's layout checks, and then its supply checks.
``signoff run signoff/homux.toml --release`` ran on the same build at four jobs, started when
the GDS was written.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis to the power grid
     - 3
     - 47,158 logic cells, 0.878 mm2
   * - Placement, scan stitching and repair
     - 8
     - setup met with ideal clocks, 32 chains
   * - Clock trees and repair
     - 4
     - setup met
   * - Global route and repair
     - 21
     - no overflow after 7 extra iterations; insertion core 2.708, add 3.289, tx 1.910 ns
   * - Detailed route and antennas
     - 26
     - 0 violations, 20 antenna nets repaired
   * - Repair round 1 (setup and hold)
     - 44
     - before it: core -0.136 ns on 2, add met, 12 clock pins over 130 ps (201.8 ps)
   * - Repair round 2
     - 49
     - before it: core -0.132 ns on 1, add -0.095 ns on 6, 5 clock pins over 130 ps
   * - Repair round 3
     - 25
     - before it: add -0.446 ns on 13, no clock pin over 130 ps (127.5 ps)
   * - Repair round 4 (hold alone)
     - 14
     - before it: setup met; 7 hold buffers
   * - Final database, routed timing
     - 6
     - setup and hold met in both modes at both corners
   * - GDS with seal ring and fill, views
     - 19
     - 177 MB GDS

Each repair round's figure is read from the next round's extraction of the rerouted database,
so it is the routed result of the round before.

Routed timing
-------------

The final stage times each mode at each corner in a session of its own, with the extracted
parasitics scaled by 1.12 and 0.88 at the slow and fast corners:

.. code-block:: text

   func  slow   setup core_clk  WNS    0.000 ns  TNS      0.000 ns  failing 0
   func  slow   setup add_clk   WNS    0.000 ns  TNS      0.000 ns  failing 0
   func  fast   hold  core_clk  WNS    0.000 ns  TNS      0.000 ns  failing 0
   func  fast   hold  add_clk   WNS    0.000 ns  TNS      0.000 ns  failing 0
   worst slack max 0.07 (func slow), 5.58 (shift slow)
   worst slack min 0.05 (func fast), 0.05 (shift fast)

Every clock of both modes reads as these do. The four repair rounds closed setup that the first
detailed route missed by 0.136 ns, and kept hold met.

The flow's own checks on the routed database, from ``make signoff``'s layout checks:

.. code-block:: text

   PASS core_clk: 7852 clock pins, insertion 1.360 to 2.648 ns (limit 3.500)
   FAIL add_clk: 2811 clock pins, insertion 0.590 to 3.637 ns (limit 3.500), latest u_core.u_add_pointer.g_slot[18].slot_inc_reg/CLK
   PASS tx_clk: 55 clock pins, insertion 1.292 to 1.605 ns (limit 3.500)
   PASS tx_clk line launch: 33 flops, insertion up to 1.605 ns (limit 3.000)
   PASS core_clk_in: 1037.3 um routed, 0.0 um narrower than the rule beyond 3 pin tapers of up to 1.89 um
   FAIL add_clk_in: 70.0 um routed, 2.1 um narrower than the rule beyond 2 pin tapers of up to 1.68 um
     narrow Metal2 from (378.72, 2420.88) to (378.72, 2422.98) um
   PASS tx_clk_in: 1016.4 um routed, 0.0 um narrower than the rule beyond 9 pin tapers of up to 1.74 um
   scan_shift: PASS, 32 chains and 10670 flops of final.v in 223 s
   netlist_bist_tb: PASS, 12 macros in 49.4 us
   PASS  utilization at most 52%: 49.8% (1.109 mm2 cells, 1.062 mm2 macros, 4.360 mm2 core)

Each check's fault case failed as it must (a tighter insertion limit and a triple-width rule, a
cut chain, a broken SRAM, an extra address register, unknown outputs).

Port margins
------------

``make port-timing`` of commit 6a987cc on the release database, each corner alone:

.. code-block:: text

   func slow setup add  bus input    38 paths  worst   2.319 ns  add_data[5] -> u_core.u_add_capture.pad_data[5]_reg/D
   func fast hold  add  bus input    38 paths  worst   1.219 ns  add_data[31] -> u_core.u_add_capture.pad_data[31]_reg/D
   func slow setup line bus output   33 paths  worst   1.999 ns  u_core.u_line_out.line_data[17]_reg/Q -> line_data[17]
   func fast hold  line bus output   33 paths  worst   0.076 ns  u_core.u_line_out.line_fp_reg/Q -> line_fp
   func slow setup spi  bus output    1 paths  worst   5.576 ns  u_core.u_spi_regs.miso_q_reg/Q -> spi_miso

Pinout
------

``scripts/check_pinout.py`` on the release database:

.. code-block:: text

   PASS pinout: 100 pads of the table at their placed centres and edges, with their signals and cells

Its fault case, the table with ``add_data[0]`` and ``add_data[1]`` swapped, failed on both pads.

Views
-----

The release run's ``make views`` wrote the abstract, the slow and fast timing models, the
netlist, the nominal SPEF and the functional SDC. ``make views`` of commit 80c2884 was then run
on the release database into a folder of its own, adding the typical model, the SPEF of each
corner and the shift SDC. The models, abstract and netlist that both wrote are the same byte for
byte. ``make manifest`` gives:

.. code-block:: text

   final.gds 176925014 f78c5c4adeddcff40ed1268c3533ffc5732d566f186ee839fc4f4fba50ca7452
   views/homux.lef 711433 e74c4c06ff40b7469caebd40a9b4fd7d0ac6b561f37d43e0fadff2dff0254618
   views/homux.v 15793548 7c11f13256fc278696302cf30423618b6d1860e6b6569fdd38f4c4eefe51d702
   views/homux_fast.lib 61627 376420541f220c839c6f24fd1946a4824119361d70716ba32d77f32b9b3123da
   views/homux_fast.spef 78496535 98ed88cb067b5046c0633b243eddc1dbbd57678d922695c6117e0095f50a6a7d
   views/homux_func.sdc 202067 68a05e34c31257322e0e19ed51c988bf772b52ffa37d7d171d10494c79863cc2
   views/homux_shift.sdc 200399 c41faacd4e727b19e1fe23376eccf59fa888aec354522c9fbe173e42f7a5edee
   views/homux_slow.lib 61627 9b44b64f69310a8dae160ea228a945aa322522f92d1139b664da3f133e3bbdc5
   views/homux_slow.spef 78496535 d362282a30251c5a5d03500ffa9f96f059835831c5d7643ef278b15de93fa5a6
   views/homux_typ.lib 61625 4b521f3ec4c753a97278cab6310b1ce0d2d60bb52f77fb1f8c37b7be920eab30
   views/homux_typ.spef 78496532 eb4a016ccc4695a9b7f740b93a9bcb709b8a45d2aedadb8b1584407d88021ee6

Sign-off
--------

``signoff run signoff/homux.toml --release -j 4`` on the release build, started at 01:43 beside
the ``--record`` run of ``make signoff``, took 81 minutes:

.. code-block:: text

   FAIL  electrical   13 of 20 items passed, 822 s
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst fanout30072/X 334.3 fF (at most 300),
                u_core.g_ram[4].u_es_ram.u_sram/B_DOUT[2] 82.21 fF (at most 64)
           fail capacitance/func/typ_1p20V_25C: 2 pins over; worst u_core.g_ram[4].u_es_ram.u_sram/B_DOUT[2] 73.93 fF (at most 64),
                u_core.g_ram[0].u_es_ram.u_sram/B_DOUT[2] 65.24 fF (at most 64)
           fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_core.g_ram[4].u_es_ram.u_sram/B_DOUT[2] 65.7 fF (at most 64)
           (the same three in shift mode)
           fail pending/slew/*: nothing fails under the pending row homux:electrical:slew/*: remove the row
   FAIL  clocks       16 of 17 items passed, 2066 s
           fail pending/slew/*: nothing fails under the pending row homux:clocks:slew/*: remove the row
   PASS  lvs          21 of 21 items passed, 2778 s
   PASS  drc          3 of 3 items passed, 3660 s
   PASS  mutants      2 of 2 items passed, 4871 s
   figures: bench_line_mbps=2488.3 synth_cells=47240 die_area_um2=7.84e+06 core_area_um2=4.3597e+06
            cell_area_um2=1.334e+06 wire_length_um=4.7504e+06 power_mw=97.681 period_ns=8.5734
            setup_slack_ns=0.067259 hold_slack_ns=0.050002 timed_endpoints=54968
   SIGNOFF FAIL homux (not signed off): 28 passed; failed: clocks, electrical;
            not applicable: frozen, rebuilt, levels, faults

Every other group passed, timing included (slack 36 of 36, corners 12 of 12, constrained 19 of
19), and IR drop at the workload's power read 0.25% on VDD and 0.28% on VSS. The clock-pin slew
and the SRAM BIST address slew, open in r17, pass; their rows were still in the release
commit's pending list, so clocks and electrical fail on them as well. The rows are removed
since, and capacitance has a row of its own.

The ``--record`` run of ``make signoff`` gave the same lines for every group that it finished.
It was still in its DRC group, 100 minutes in, when the project landed, so its own verdict, its
line in runs/signoff.csv and the supply checks that follow it are not recorded here.

Supply checks
-------------

``scripts/ir_map.py`` and ``scripts/em_report.py``, unchanged since a03464d, were run on the
``--release`` run's current and voltage files and the release database:

.. code-block:: text

   PASS VDD: worst drop 3.751 mV, 0.313% of 1.200 V at 1.25 times the run's power, limit 2%
   PASS VSS: worst drop 4.176 mV, 0.348% of 1.200 V at 1.25 times the run's power, limit 2%
   PASS VDD worst grid wire: 40.9% of the derated limit on Metal1
   PASS VDD worst pin: 62.4% of the derated limit on Metal1 (pin VDD of place20621)
   PASS VDD worst via: 5.5% of the derated limit on Via3
   FAIL VSS worst pin: 132.1% of the derated limit on Metal1 at (2443.240, 1466.935)-(2443.390, 1466.200) um,
        0.4623 of 0.3500 mA/um, 0.1202 mA over 0.260 um (pin VSS of u_core.u_frame_gen.g_lane\[0\].g_slot\[5\].value\[5\]_reg)
   PASS VSS worst grid wire: 91.1% of the derated limit on Metal1 at (2443.875, 1489.320)-(2448.925, 1489.320) um
   PASS VSS worst via: 5.5% of the derated limit on TopVia2
   PASS VSS worst pad strap: 0.0% of the derated limit on TopMetal2
   FAIL VSS: 2 pin items on Metal1 over the derated limit

The EM failure is new on this grid (r17's worst VSS wire read 57.6%) and its cause was not
examined. The pad straps and the pad ring's rails read 0.0% in these current files, which was
not examined either.

What was not done
-----------------

- The ``--record`` run did not finish before landing (above).
- No ECO followed the sign-off. The capacitance misses need the flow's new repair step
  (commit da0a030), which changes the design, so release 1.0 keeps them.
