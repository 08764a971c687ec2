Rebuild with the pointer lapse
==============================

``make signoff`` ran from a fresh clone of commit 4d8e00c (the write gate, the pointer lapse and
the rail ends on the flow of release 1.0) with an empty build folder, started at 14:03. The clone
was moved to commit b5b1e15 before its sign-off step began. That commit changes only the bench's
wait in the spi run and ``signoff/pending``, which no stage of the flow reads, so the database is
the one that b5b1e15 builds. By the stage files' times it reached the routed database at 15:20 and
the filled GDS and views at 15:29, 86 minutes in all, with a global-route trial sharing the
machine at four threads.

Flow
----

Global route had no overflow. Setup after the global-route repair left add_clk at -0.296 ns on
7 endpoints, which the repair rounds closed. The final stage met setup and hold in both modes at
both corners. The fourth round's worst typical clock-pin slew was 127.4 ps, none over 130 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r34 (4385d0a)
     - This run
   * - Add insertion, global route (ns)
     - 0.856 to 3.557
     - 0.975 to 3.646
   * - Add insertion, final database (ns)
     - not read
     - 0.770 to 4.114
   * - Core and tx insertion, final database (ns)
     - not read
     - 2.744 and 1.714
   * - Routed timing
     - met in every mode and corner
     - met in every mode and corner
   * - Utilization, placed
     - 50.3%
     - 50.3%

Sign-off
--------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 277 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.g_ram[9].u_es_ram.u_sram/A_BIST_DIN[12] 0.7675 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 4 pins over; worst u_core.g_ram[9].u_es_ram.u_sram/A_BIST_DIN[12] 0.7675 ns (at most 0.5952)
   PASS  gatesim      24 of 24 items passed, 626 s
   PASS  mutants      2 of 2 items passed, 1101 s
   PASS  lvs          21 of 21 items passed, 1989 s
   PASS  drc          3 of 3 items passed, 4324 s
   SIGNOFF FAIL homux (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Lock, design, size, placement, structure, antenna, bench, equivalence, crossings, grid,
coverage, macros, parasitics, corners, slack, constrained, clocks, sdc, exceptions, power,
routing, gate simulation, IR, mutants, rtl, LVS, DRC and goals passed, and the run wrote its
figures to runs/signoff.csv (setup slack 0.155 ns, hold slack 0.050 ns, 97.1 mW on the
workload). The gate simulation of the spi run passes on both netlists from every start, so the
bench's wider wait closes the miss of r34. The sign-off ran from 15:29 to about 16:42, most of it
in DRC (72 minutes).

The new miss is the slew at four BIST data inputs of ``g_ram[9]`` (``A_BIST_DIN[0]``, ``[10]``,
``[11]``, ``[12]``), 0.7675 ns against the SRAM's 0.5952 ns. The planned buffer tree per macro
row serves the BIST address. The BIST write data has no such tree, and no repair round fixed this
net. Its driver and route were not examined in this run.

Own checks on the final database
--------------------------------

.. code-block:: text

   FAIL add_clk: 3003 clock pins, insertion 0.770 to 4.114 ns (limit 3.500), latest u_core.u_add_pointer.g_slot[27].slot_inc_reg/CLK
   FAIL u_core.g_ram[10].u_es_ram.u_sram/B_CLK at 2.064934 ns, after its earliest read register at 1.977 ns
   PASS add_clk_in: 70.0 um routed, 0.0 um narrower than the rule beyond 1 pin tapers of up to 1.68 um
   scan_shift: PASS, 32 chains and 10862 flops of final.v in 78 s
   netlist_bist: PASS, 12 SRAMs of final.v in 43 s
   pipeline_depth: PASS, 3248683 checks passed, 0 failed, in 18 s
   xcheck: PASS in 3 s

The add trunk now meets its rule from the pad to the root buffer's one pin, which closes the
trunk miss of r25. Core and tx trunks, scan shift, netlist BIST, pipeline depth, four-state check,
the floorplan check and the strict antenna deck (0 markers) pass, and each fault case fails as it
must. The add insertion fails as in r34, since main places the add pointer slots without the west
field. ``check-clocks`` also fails because the B clock of ``g_ram[10]`` arrives 88 ps after the
clock of its earliest read register. The HOMUX Specification asks for each SRAM read clock no
later than its read register (Clocking), since the read path leaves about 1.79 ns for wire and
setup at the slow corner (SRAM read path). Routed setup is still met on that path. The check passed in r25
and was not read in r34.

Supply checks
-------------

The EM report and the IR map ran on this sign-off's supply analysis. With the rails ending at
the core edge, the EM report passes with no failure.

.. code-block:: text

   PASS VDD worst segment: 48.5% of the derated limit on Metal1 at (379.900, 2422.980)-(382.080, 2422.980) um, 0.1699 of 0.3500 mA/um, 0.0748 mA over 0.440 um (wire)
   PASS VSS worst segment: 44.3% of the derated limit on Metal1 at (1817.135, 1429.110)-(1817.340, 1428.840) um, 0.1549 of 0.3500 mA/um, 0.0403 mA over 0.260 um (pin VSS of u_core.g_ram\[11\].u_es_ram.u_sram_25551)
   em_report: 0 failures
   PASS VDD: worst drop 3.397 mV, 0.283% of 1.200 V at 1.25 times the run's power, limit 2%, at FILLER_262_3206/VDD on Metal1 (1894.560, 1349.460) um
   PASS VSS: worst drop 3.618 mV, 0.301% of 1.200 V at 1.25 times the run's power, limit 2%, at FILLER_125_2940/VSS on Metal1 (1767.360, 831.600) um

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 (release)
     - This run
   * - Worst VSS segment, EM
     - 132.1% (Metal1 pin)
     - 44.3%
   * - Worst VDD segment, EM
     - not kept
     - 48.5%
   * - IR at 1.25 times, VDD and VSS
     - 0.313% and 0.348%
     - 0.283% and 0.301%

r31 read 97.0% for the worst VSS pin on the release database with only the grid edited. This
run's worst VSS pin reads 44.3% on a new placement and grid. The difference between the two was
not examined.
