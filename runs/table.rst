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
