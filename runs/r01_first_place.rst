First placement on the full RTL
===============================

This was the first run of synthesis, floorplan, scan replacement, power grid and global
placement on the complete RTL, with the 2,700 um die of the plan.

Results
-------

Synthesis gave 48,451 cells, of which 11,400 were flip-flops and 666 clock gates, for
0.922 mm2 of standard cells. Global placement took 188 s. The placed core timing was clean at
the slow corner with ideal clocks:

.. code-block:: text

   core_clk  WNS    0.000 ns  TNS      0.000 ns  failing 0
   add_clk   WNS    0.000 ns  TNS      0.000 ns  failing 0
   tx_clk    WNS    0.000 ns  TNS      0.000 ns  failing 0
   line_clk  WNS   -1.267 ns  TNS    -22.132 ns  failing 33
   Design area 2204408 um^2 56% utilization.

Findings
--------

The line bus misses by 1.27 ns because the clocks are still ideal. The forwarded clock then
carries none of the delay of its own output pad into 5 pF, while the data path does. The
figure is only meaningful once the tree is built and the clocks are propagated.

``repair_design`` inserted only 92 buffers. The scan enable, which reaches all 11,400 flops,
was skipped because functional-mode case analysis holds it constant. The flow now frees
``scan_en`` and ``test_mode`` for the repair step alone, and the next repair inserted
2,308 buffers in 109 nets.

The constraint check then found 4,616 supply pins open. They belonged to the new repair
buffers, which were added after ``global_connect``. The connection now runs after
legalization, and the count is zero.

Several synchronizer second stages were named after the parent's wire (for example
``u_gearbox.rd_ptr_gray_sync[0]_reg``), and the write pointer registers of ``es_write``
were named after the port of the synchronizer that reads them. Flops are now named inside
their own module before flattening, and each second stage is renamed after its first stage.
Synthesis then gave 51,161 cells, about 2.8% more area, because part of the optimization
now runs before flattening.

Utilization at 56% is above the 52% limit, which is recorded in the die-size run.

Not checked
-----------

Hold was not repaired (worst -0.44 ns with ideal clocks). No global routing was run, so no
overflow figure exists.
