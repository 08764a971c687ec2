Release 1.1 run
===============

Release 1.1 was to be the build of one commit. This run is ``make signoff`` of commit 50de344
from a fresh clone with an empty build folder, started at 04:40. The flow ran through to the
GDS and the views, but the sign-off stopped on the final netlist, so this run is not a release.

Flow
----

Synthesis to global route gave the figures of r41 exactly, as the flow is deterministic at a
fixed thread count. The detailed route ended with no violation and no antenna net. The four
repair rounds started from these figures:

.. code-block:: text

   8_eco   core_clk  WNS   -0.606 ns  failing 279    add_clk   WNS   -0.438 ns  failing 115
   8_eco2  core_clk  WNS   -0.659 ns  failing 14     add_clk   WNS    0.000 ns  failing 0
   8_eco3  core_clk  WNS   -0.719 ns  failing 55     add_clk   WNS    0.000 ns  failing 0
   8_eco4  core_clk  WNS    0.000 ns  failing 0      add_clk   WNS    0.000 ns  failing 0

The final stage's own timing met setup and hold in both modes at both corners. On the final
database:

.. code-block:: text

   PASS core_clk: 7852 clock pins, insertion 1.200 to 2.836 ns (limit 3.500), latest u_core.g_ram[3].u_es_ram.read_q[7]_reg/CLK
   PASS add_clk: 3003 clock pins, insertion 0.591 to 2.150 ns (limit 3.500), latest u_core.u_es_write.g_row[2].g_macro[0].macro_data[3]_reg/CLK
   PASS tx_clk: 55 clock pins, insertion 0.772 to 1.538 ns (limit 3.500), latest u_core.u_line_out.line_data[13]_reg/CLK
   PASS tx_clk line launch: 33 flops, insertion up to 1.538 ns (limit 3.000), latest u_core.u_line_out.line_data[13]_reg/CLK

Port margins, from ``flow/port_timing.tcl`` on the final database with one corner loaded at a
time (the slow corner for setup, the fast one for hold):

.. list-table::
   :header-rows: 1

   * - Bus
     - r25, setup and hold (ns)
     - This run, setup and hold (ns)
   * - Add bus
     - 2.319 and 1.219
     - 2.686 and 1.229
   * - Line bus
     - 1.999 and 0.076
     - 1.587 and 0.127
   * - ``spi_miso``, setup
     - 5.576
     - 4.663

.. list-table::
   :header-rows: 1

   * - Figure
     - r38 (d0d1fa1)
     - This run (50de344)
   * - Add insertion, final database (ns)
     - 0.834 to 4.005
     - 0.591 to 2.150
   * - Core and tx insertion, final database (ns)
     - 2.711 and 1.686
     - 2.836 and 1.538
   * - Utilization, placed and after repair
     - 50.3% and not read
     - 51.7% and 57% (2,463,342 um2 of cells and macros)
   * - Detailed route violations, antenna nets
     - 0 and 0
     - 0 and 0

Sign-off
--------

The sign-off stopped on every check that reads the final netlist:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 20 s
   ERROR equiv        0 of 1 items passed, 20 s
   ERROR power        0 of 1 items passed, 160 s
           error run: yosys exited with 1: .../layout/final.v:225882: ERROR: Cannot add cell `\line_clk_delay_0' because a signal with the same name was already created at .../layout/final.v:70046.7-70046.23!

The tree stage named the line clock's root buffer and its delay cell after their output nets
(``line_clk_root`` and ``line_clk_delay_0``), so the netlist declares a wire and a cell of one
name. OpenROAD and OpenSTA accept that, which is why the flow's own stages passed. The
remaining sign-off checks were stopped at 06:55, once the fault was known. The final stage
now renames such a cell apart from its net (63a9183), and r43 runs that stage on this run's
repaired database.

What failed or went unchecked
-----------------------------

- The sign-off did not run to its end, so this database has no verdict.
- Two SRAM read clock pins hang on level-5 buffers of the core tree, where the read-clock guard
  moved them. Their nets slew at up to 344 ps at the typical corner after the repair rounds,
  which strengthened the drivers but cannot shorten the wire. The sign-off's clock slew limit
  counts register clock pins only.
- Round 2 and round 3 each began with new core_clk setup misses (14 and 55 endpoints), which the
  next round closed, as in r38.
