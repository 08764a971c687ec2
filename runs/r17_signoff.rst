Whole sign-off run on the fourth pass
=====================================

``signoff run signoff/homux.toml --record -j 3`` was made on the final database of r16, in both
modes at the three corners, with the power workload from ``+test=workload`` and the core supply
fed only at the ten core supply pads. ``make gds views`` first wrote the GDS with seal ring and
fill and the hand-off views of that database, in the build folder of the clean checkout that made
r14 and r16. The run took 148 minutes at three jobs beside the flow run r18, with the pending
list as committed after r16.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, antenna, placement, parasitics, slack, corners
   PASS  crossings, lvs, power, macros, ir, bench, coverage, routing, grid, constrained, sdc
   PASS  exceptions, drc, rtl, gatesim, mutants, goals
   N/A   frozen, rebuilt, levels, faults, record
   OPEN  electrical   17 of 19 items passed, 593 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.g_ram[10].u_es_ram.u_sram/A_BIST_ADDR[2]
                0.7913 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: the same pin
   OPEN  clocks       14 of 16 items passed, 6382 s
           fail slew/func/typ_1p20V_25C: 179.14 ps (at most 150),
                u_core.u_add_pointer.g_slot[31].slot_pointer[5]_reg/CLK; 1 of 10670 pins over
           fail slew/shift/typ_1p20V_25C: the same pin
   PASS  drc          3 of 3 items passed, 6671 s
           note: not counted: 1130 markers inside black boxes, where a bond pad meets its I/O cell
   figures: bench_line_mbps=2488.3 synth_cells=47240 cell_area_um2=1.3414e+06 wire_length_um=4.8182e+06
            power_mw=98.337 setup_slack_ns=0.032327 hold_slack_ns=0.052067
   SIGNOFF OPEN homux (not signed off): 27 passed; open: clocks, electrical;
            not applicable: frozen, rebuilt, levels, faults, record

Every failing item stands under its row of the pending list, so the run ended SIGNOFF OPEN. The
``record`` check wrote this run's figures and compared none. Figures of the report that the
documents quote:

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (third pass)
     - r17 (fourth pass)
   * - Setup, slow corner
     - -0.453 ns, 3 endpoints
     - 0.032 ns
   * - Hold, every corner and mode
     - 0.045 ns
     - 0.052 ns
   * - Slew, slow corner
     - 11 pins
     - 1 pin, 0.791 ns against 0.595
   * - Capacitance and fanout, slow corner
     - 15 and 1 pins
     - pass
   * - Clock-pin slew, typical corner
     - 188 ps, 5 pins
     - 179 ps, 1 pin
   * - Power on the workload
     - 97.8 mW
     - 98.3 mW (clock 17.9, pads 50.0)
   * - Static IR drop on the workload
     - pass
     - 0.34%
   * - Placed cells, utilization
     - 67,486, 55%
     - 68,481, 55.1%
   * - Signal wire
     - 4,764 mm
     - 4,818 mm
   * - Bench, coverage, mutants
     - about 200 s; 99.4% lines, 98.0% branches; 30 of 30, 20 of 20
     - 154 s; 99.4% lines, 98.0% branches; 100% and 100%
   * - LVS, DRC, gate simulation
     - clean, clean, 24 of 24 (after the pending row was removed)
     - clean, clean, 24 of 24

Own checks on the same database
-------------------------------

``make check-em ir-map check-em-fault check-antenna-strict`` ran in the same build folder on this
run's current and voltage files (``SIGNOFF_IR=build/signoff/r16w/ir``).

.. code-block:: text

   PASS VDD worst wire: 54.0% of the derated limit on Metal1, 0.1891 of 0.3500 mA/um
   PASS VDD worst via: 6.0% of the derated limit on TopVia2, 0.2107 of 3.5000 mA/cut
   PASS VDD worst pad strap: 2.4% of the derated limit on TopMetal2
   PASS VSS worst wire: 57.6% of the derated limit on Metal1, 0.2016 of 0.3500 mA/um
   PASS VSS worst via: 4.5% of the derated limit on TopVia2, 0.1589 of 3.5000 mA/cut
   PASS VSS worst pad strap: 1.6% of the derated limit on TopMetal2
   NOTE VSS worst pin: 116.2% of the derated limit on Metal3 (pin vss of IO_FILL_IO_EAST_11_5), not judged
   PASS VDD: worst drop 5.045 mV, 0.420% of 1.200 V at 1.25 times the run's power, limit 2%
   PASS VSS: worst drop 3.848 mV, 0.321% of 1.200 V at 1.25 times the run's power, limit 2%

The strict antenna check (the kit's antenna deck without credit for a diode off the gate's own
connection) read the GDS of this run in 37 minutes at three threads:

.. code-block:: text

   antenna_strict: deck finished in 2217 s with exit code 0
   antenna_strict: 31 rules, 0 markers

Clock insertion, the trunk check, scan shift and memory BIST of the final netlist were run on
this database in r16 and were not repeated here; r18 runs them again on the same design.
