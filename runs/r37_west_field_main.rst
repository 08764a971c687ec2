West field on main's RTL
========================

The west field of r30 and r35 was merged onto commit 4d8e00c, whose add pointer carries the
pointer lapse of r33, on the branch ``west-field-main``. ``make signoff`` ran from that branch's
clone with an empty build folder, at four threads and a lower priority beside r36.

Placement
---------

The pointer lapse adds 192 flops to the add side, and the placement script stopped on its own
check at the first two tries:

.. code-block:: text

   Error: place.tcl, 261 place: the add side fences reach 16.2 um below the core

A 320 um field at the boxes' old fill of 0.58 still reached 4.86 um below the core, and a 300 um
field at 0.60 reached 8.64 um below. A 340 um field fitted but the placer diverged
(``GPL-0307``). The field is now 320 um wide with its boxes filled to 0.60. The placer reverted
one region to an earlier iteration, as it did in r30 and r35:

.. code-block:: text

   [WARNING GPL-0999] Revert to iter:  744 overflow: 0.194 HPWL: 2761132965
   place: 4601 add side cells, 2972 of them named, in 53 boxes, west field down to 93 um, strip up to 1254 um

Global route
------------

.. code-block:: text

   Total          3808435        686216           18.02%             0 /  0 /  0
   clock_slew_typ: 10886 clock pins, worst 89.4 ps, 0 over 130 ps
   PASS core_clk: 7852 clock pins, insertion 1.204 to 2.561 ns (limit 3.500), latest u_core.u_frame_gen.g_lane[2].g_slot[8].sum[0]_reg/CLK
   PASS add_clk: 3003 clock pins, insertion 0.708 to 2.069 ns (limit 3.500), latest u_core.u_es_write.member_copy[38]_reg/CLK
   PASS tx_clk: 55 clock pins, insertion 0.955 to 1.108 ns (limit 3.500), latest u_core.u_line_out.line_data[20]_reg/CLK

.. list-table::
   :header-rows: 1

   * - Figure, global route
     - r36 (main)
     - This run
   * - Overflow
     - 0
     - 0
   * - Add insertion (ns)
     - 0.975 to 3.646
     - 0.708 to 2.069
   * - Core insertion, latest (ns)
     - 2.879
     - 2.561
   * - Worst typical clock-pin slew
     - not compared
     - 89.4 ps
   * - Setup after the global-route repair
     - add_clk -0.296 ns, 7 endpoints
     - met in core_clk, add_clk and tx_clk

Routed
------

The detailed route and the four repair rounds followed. The first round started from core_clk
-0.371 ns and add_clk -0.768 ns and left -0.028 and -0.096 ns. The final database was written at
17:28, and ``scripts/clock_insertion.py`` on it passes every clock and every SRAM read clock:

.. code-block:: text

   clock_slew_typ: 10886 clock pins, worst 79.1 ps, 0 over 130 ps
   PASS core_clk: 7852 clock pins, insertion 1.231 to 2.462 ns (limit 3.500), latest u_core.u_frame_gen.g_lane[2].g_slot[8].sum[6]_reg/CLK
   PASS add_clk: 3003 clock pins, insertion 0.608 to 2.154 ns (limit 3.500), latest u_core.u_es_write.head_copy[84]_reg/CLK
   PASS tx_clk: 55 clock pins, insertion 0.821 to 0.963 ns (limit 3.500), latest u_core.u_gearbox.rd_ptr[3]_reg/CLK
   func  fast   hold  line_clk  WNS   -0.145 ns  TNS     -1.551 ns  failing 27
   shift fast   hold  line_clk  WNS   -0.145 ns  TNS     -0.145 ns  failing 1

.. list-table::
   :header-rows: 1

   * - Figure, final database
     - r36 (main)
     - This run
   * - Add insertion (ns)
     - 0.770 to 4.114
     - 0.608 to 2.154
   * - Core and tx insertion, latest (ns)
     - 2.744 and 1.714
     - 2.462 and 0.963
   * - SRAM read clocks after their read registers
     - 1 (g_ram[10], 88 ps)
     - 0
   * - Routed setup
     - met
     - met in every mode and corner
   * - Routed hold
     - met
     - line_clk -0.145 ns at the fast corner, 27 endpoints

Setup is met everywhere, but the line bus now misses hold at the fast corner, and the hold
round did not pad those paths. The transmit tree is 0.75 ns shorter than in r36, which may move
the line data's launch against the forwarded clock; this was not checked. The GDS and the
sign-off were still running when this record was written.
