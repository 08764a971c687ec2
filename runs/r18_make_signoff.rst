make signoff from a fresh clone
===============================

The repository at commit 232544e was cloned into a new folder, its ``build`` link pointed at an
empty folder, and ``make signoff`` was run once. It rebuilt every stage from synthesis to the
filled GDS and the hand-off views, ran the whole sign-off with ``--record`` at twelve jobs, and
then the project's own checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis to placement and scan stitching
     - 7
   * - Clock trees
     - 2
   * - Global route and repair
     - 12
   * - Detailed route
     - 23
   * - Trunk reroute onto the pad pins
     - 24
   * - Repair rounds 1 to 4 (setup and hold, then hold alone)
     - 47, 39, 21, 22
   * - Final database, routed timing per mode and corner
     - 3
   * - GDS with seal ring and fill, views
     - 12
   * - Sign-off run
     - 93
   * - Own checks
     - 31

The 69 stage reports of this build equal those of the clean rebuild r14 and its hold-only round
r16, and its 45 logs differ only in folder names and elapsed times. The final DEF and netlist
are byte for byte those of r16, so the design that r17 judged is the one that ``make`` builds
from the committed files. The round-1 repair database that r14 kept from an earlier edit
(``8_eco_func.odb``) writes the same DEF as this build's, though the two database files differ
in bytes.

Sign-off run
------------

The run gave the same verdict, items and figures as r17, and wrote the same figures to
``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 334 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.g_ram[10].u_es_ram.u_sram/A_BIST_ADDR[2]
                0.7913 ns (at most 0.5952)
   OPEN  clocks       14 of 16 items passed, 485 s
           fail slew/func/typ_1p20V_25C: 179.14 ps (at most 150),
                u_core.u_add_pointer.g_slot[31].slot_pointer[5]_reg/CLK; 1 of 10670 pins over
   PASS  lvs          21 of 21 items passed, 2286 s
   PASS  drc          3 of 3 items passed, 5595 s
   figures: bench_line_mbps=2488.3 synth_cells=47240 cell_area_um2=1.3414e+06 wire_length_um=4.8182e+06
            power_mw=98.337 setup_slack_ns=0.032327 hold_slack_ns=0.052067
   SIGNOFF OPEN homux (not signed off): 27 passed; open: clocks, electrical;
            not applicable: frozen, rebuilt, levels, faults, record

The bench took 209 s of simulation here, against 154 s in r17, since twelve checks shared the
machine. The DRC deck ran alone for its last 55 minutes.

Own checks
----------

``make -k`` on the own checks followed the sign-off run, with its current and voltage files:

.. code-block:: text

   PASS utilization at most 52%: 49.6% (1.103 mm2 cells, 1.062 mm2 macros, 4.360 mm2 core)
   PASS core_clk: 7852 clock pins, insertion 1.897 to 3.360 ns (limit 3.500)
   FAIL add_clk: 2811 clock pins, insertion 0.765 to 3.751 ns (limit 3.500),
        latest u_core.u_add_pointer.g_slot[5].slot_pointer[5]_reg/CLK
   PASS tx_clk: 55 clock pins, insertion 1.722 to 2.013 ns (limit 3.500)
   PASS tx_clk line launch: 33 flops, insertion up to 2.013 ns (limit 3.000)
   scan_shift: PASS, 32 chains and 10670 flops of final.v in 77 s
   netlist_bist: PASS, 12 SRAMs of final.v in 51 s
   pipeline_depth: PASS, 2449012 checks passed, 0 failed, in 25 s
   xcheck: PASS in 5 s
   PASS VDD worst wire: 54.0% of the derated limit on Metal1, worst via 6.0% on TopVia2
   PASS VSS worst wire: 57.6% of the derated limit on Metal1, worst via 4.5% on TopVia2
   PASS VDD: worst drop 5.045 mV, 0.420% of 1.200 V at 1.25 times the run's power, limit 2%
   PASS VSS: worst drop 3.848 mV, 0.321% of 1.200 V at 1.25 times the run's power, limit 2%
   antenna_strict: deck finished in 1332 s with exit code 0
   antenna_strict: 31 rules, 0 markers

Each fault case failed as it must: a 1.5 ns insertion limit, a triple-width trunk rule, a cut
scan chain, a broken SRAM, an extra address register, outputs checked before reset, corrupt
current and voltage files with tightened limits, and a gate on a bare Metal1 plate.

The trunk check did not run in this build. It was the second line of the ``check-clocks``
recipe, and make stopped that recipe at the failing insertion check on its first line. It now
has a target of its own (``make check-trunks``), which was then run on this build's final
database:

.. code-block:: text

   PASS add_clk_in: 892.2 um routed, 0.0 um narrower than the rule beyond 2 pin tapers of up to 1.68 um
   PASS tx_clk_in: 1030.0 um routed, 0.0 um narrower than the rule beyond 3 pin tapers of up to 1.74 um
   FAIL core_clk_in: 1079.6 um routed, 2.1 um narrower than the rule beyond 4 pin tapers of up to 1.68 um

``make signoff`` took 335 minutes in all and failed, as it must while own checks fail: the
insertion check on ``add_clk``, and now the trunk check on ``core_clk_in``. Both stand in
``signoff/pending``, as do the sign-off's two open items.
