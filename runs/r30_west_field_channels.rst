Clock trees kept inside their channels
======================================

In r28 the add clock reached 3.660 ns at global route, 0.59 ns later than at the tree stage, and
the core clock 3.251 ns. The slow stage on both latest paths was a leaf net of the macro tree
that ran from the channel below macro row 2 to the channel of row 0, across two rows where only
Metal5 is free, and then back across row 1 to a clock gate. The builder clusters clock gates and
SRAM clock pins as macro sinks, up to four in a cluster of 805 um, so a leaf could reach over a
macro row. The write steering registers of row 0 had also spread into the channel of row 1.

This run keeps every clock net below the pads' own nets on one side of each macro row, and
fences the steering registers of each row into their channel. It ran from the power grid
database of r28, at four threads, through placement, the tree stage and global route. The tree
stage ran twice on the same placement.

Steering registers
------------------

The registers of ``u_es_write`` ``g_row[g]`` (84 cells a row with their gates) now share one
exclusive box per macro row. The placement script finds the row through the SRAM pins that the
registers drive. The box runs along the top of the channel under that row, from x 270 to 1,700
um so that it stays clear of the channel mouths, and is four cell rows (15.1 um) tall, which the
cells fill to 0.3. Boxes of one macro's 22 cells had stopped the placer in r27.

The main placement finished at iteration 1,103 with an overflow of 0.100, but the three row boxes
stayed near 0.21 to 0.25 and one of them then diverged:

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 1103
   [WARNING GPL-0323] Divergence detected between consecutive iterations
   Divergence occured in 1 regions.
   [WARNING GPL-0999] Revert to iter:  733 overflow: 0.195 HPWL: 2694533728

Legalization then moved cells by 3.1 um on average and 129 um at most, against 3.0 and 125 um
in r28, and the registers landed in their own channels. From ``scripts/placed_groups.py`` on
``5_place.odb`` (10th to 90th percentile):

.. list-table::
   :header-rows: 1

   * - Figure
     - r28
     - This run
   * - Steering registers of row 0, y (um)
     - 1,382 to 1,669
     - 1,684 to 1,695
   * - Steering registers of row 1, y (um)
     - 1,366 to 1,382
     - 1,374 to 1,385
   * - Steering registers of row 2, y (um)
     - 1,060 to 1,075
     - 1,060 to 1,075
   * - ``add_pointer`` slot half-perimeter, median and max (um)
     - 113 and 155
     - 125 and 153
   * - ``es_write`` slot half-perimeter, median and max (um)
     - 72 and 109
     - 70 and 116
   * - Design area after repair
     - 2,220,776 um2, 51%
     - 2,223,710 um2, 51%
   * - Core setup after placement (ns)
     - met
     - -0.011 on one endpoint

The placement stage took 17 minutes. The floorplan check (``scripts/check_floorplan.py``) passed
on ``5_place.odb``.

Clock zones
-----------

Before the tree is built, the sinks of each pad's net are sorted into zones. A zone is the field
below the lowest channel, one channel (split at the middle of each macro row), the band above
the top row, or the strip west or east of the rows. Each zone gets a tap buffer, and the builder
is run with ``-clk_nets`` on the taps, the clock gates' outputs and the transmit pad, so that
each tree stays inside its zone. The taps stand on the passage nearest the pad. For the add
clock that is the west strip, so its trunk root by the pad feeds every tap down the strip and
no add net crosses a row. For the core clock it is the gap between the middle macros, and a
repeater in the channel below each row it crosses keeps each crossing net to about 316 um. The
builder moves each tap to the middle of its sinks, so the script puts the taps back afterwards.

The add input branch and the add trunk root are now made before the tree, since the builder
leaves unlisted nets alone. The macro clusters are held to 100 um, the reach beyond which the
split step would buffer a sink anyway.

The first pass had a single zone below the rows and gave the add tree 3.470 ns at the tree stage
(``g_row[2].g_macro[3]``). That zone spanned the west field and the whole channel of row 2, so
its tap drove a long wire to the builder's root at the middle of it. From the capture clock path
of that register (placement parasitics, slow corner, early derate):

.. code-block:: text

     3    0.245    0.061    0.338   13.506 ^ wire26954/X (sg13g2_buf_16)
     2    0.194    0.084    0.617   14.123 ^ add_clk_zone_tap_0/X (sg13g2_buf_16)
     4    0.185    0.071    0.442   14.565 ^ clkbuf_0_add_clk_zone_tap_0_net/X (sg13g2_buf_16)

The second pass, which this record follows, keeps the field, the channel below row 2 and the
strips apart:

.. code-block:: text

   cts: core_clk zone field, 1930 sinks on a tap at (985, 634) um
   cts: core_clk zone 0, 137 sinks on a tap at (985, 1034) um
   cts: core_clk zone 1, 49 sinks on a tap at (985, 1364) um
   cts: core_clk zone 2, 16 sinks on a tap at (985, 1680) um
   cts: add_clk zone field, 152 sinks on a tap at (70, 658) um
   cts: add_clk zone west, 24 sinks on a tap at (70, 1278) um
   cts: add_clk zone 2, 22 sinks on a tap at (70, 1673) um
   cts: add_clk zone 1, 16 sinks on a tap at (70, 1370) um
   cts: add_clk zone 0, 77 sinks on a tap at (70, 1060) um

Tree stage
----------

``scripts/clock_crossings.py`` lists the clock nets with pins on both sides of a macro row. On
``6_cts.odb`` only the two core repeater nets remain. From ``scripts/clock_insertion.py``
(placement parasitics, slow corner):

.. code-block:: text

   PASS core_clk: 7852 clock pins, insertion 1.420 to 2.694 ns (limit 3.500), latest u_core.u_frame_gen.g_lane[1].g_slot[12].sum[4]_reg/CLK
   PASS add_clk: 2811 clock pins, insertion 0.571 to 2.994 ns (limit 3.500), latest u_core.u_es_write.head_copy[136]_reg/CLK
   PASS tx_clk: 55 clock pins, insertion 1.059 to 1.293 ns (limit 3.500), latest u_core.u_gearbox.u_sync_wr_ptr.stage2_q[0]_reg/CLK
   clock_insertion: 0 failures

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r28
     - This run
   * - Add insertion (ns)
     - 0.698 to 3.185
     - 0.689 to 3.073
     - 0.571 to 2.994
   * - Core insertion (ns)
     - 1.504 to 2.679
     - 1.578 to 2.632
     - 1.420 to 2.694
   * - Transmit insertion (ns)
     - 1.707 to 2.228
     - 1.001 to 1.281
     - 1.059 to 1.293
   * - Clock nets across a macro row
     - not counted
     - 39 of 4,357
     - 2 of 4,284
   * - Clock nets split beyond 100 um, buffers
     - 507, 861
     - 367, 525
     - 344, 503
   * - Hold buffers, func and shift
     - 1,033 and 123
     - 732 and 140
     - 721 and 146
   * - Setup after tree repair
     - met
     - met
     - met

The stage took 3.5 minutes. The fanout step split two nets with six buffers, and no clock gate
needed a buffer at its output.

Global route
------------

Global routing converged without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   Metal1               0             0            0.00%             0 /  0 /  0
   Metal2          382691        130973           34.22%             0 /  0 /  0
   Metal3          714619        213116           29.82%             0 /  0 /  0
   Metal4         1174618        182270           15.52%             0 /  0 /  0
   Metal5         1502467        130356            8.68%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          3774395        656715           17.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6257541 um

The stage's own lines:

.. code-block:: text

   core_clk  WNS    0.000 ns  TNS      0.000 ns  failing 0
   add_clk   WNS    0.000 ns  TNS      0.000 ns  failing 0
   tx_clk    WNS    0.000 ns  TNS      0.000 ns  failing 0
   line_clk  WNS   -0.415 ns  TNS     -2.289 ns  failing 14
   hold slow WNS    0.000 ns  failing 0
   hold fast WNS   -2.564 ns  failing 33
   clock_slew_typ: 10694 clock pins, worst 87.6 ps, 0 over 130 ps
   PASS core_clk: 7852 clock pins, insertion 1.423 to 2.599 ns (limit 3.500), latest u_core.u_frame_gen.g_lane[1].g_slot[15].value[2]_reg/CLK
   PASS add_clk: 2811 clock pins, insertion 0.588 to 2.630 ns (limit 3.500), latest u_core.u_es_write.head_copy[284]_reg/CLK
   PASS tx_clk: 55 clock pins, insertion 1.003 to 1.184 ns (limit 3.500), latest u_core.u_rst_tx.stage1_q_reg/CLK
   PASS tx_clk line launch: 33 flops, insertion up to 1.177 ns (limit 3.000), latest u_core.u_line_out.line_data[18]_reg/CLK

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r28
     - This run
   * - Add insertion (ns)
     - 0.655 to 3.289
     - 0.697 to 3.660
     - 0.588 to 2.630
   * - Core insertion (ns)
     - 1.477 to 2.708
     - 1.530 to 3.251
     - 1.423 to 2.599
   * - Transmit insertion (ns)
     - 1.532 to 1.910
     - 1.028 to 1.213
     - 1.003 to 1.184
   * - SRAM read clocks later than a read register
     - not reported
     - 6 pins
     - none
   * - Worst clock-pin slew, typical
     - 589.2 ps, 6 over 130 ps
     - 163.8 ps, 1 over 130 ps
     - 87.6 ps, none over 130 ps
   * - Clock nets across a macro row
     - not counted
     - 39 of 4,362
     - 2 of 4,291
   * - Overflow, wirelength
     - 0, 6.154 m
     - 0, 6.370 m
     - 0, 6.258 m
   * - Setup after repair, core, add and transmit
     - met
     - met
     - met
   * - Hold buffers at global route
     - 0
     - 186
     - 69
   * - Electrical report: slew (1.0 ns), capacitance, fanout violators
     - 416, 36, 16
     - 286, 36, 15
     - 209, 35, 19

Global route with its repairs took 21 minutes. Both trees now get earlier from the tree stage to
global route, as r27's add tree did, and the add clock meets the 3.2 ns aimed at there with 0.57
ns to spare. The fanout list holds no clock net. Its 19 entries are data nets, the three BIST
fan-out buffers of 16 among them. The line clock and fast-corner hold lines come from judging
the forwarded clock with both corners loaded, as in r27 and r28.

The latest add pin is now a write map register below the map clock gate, and no stage on its
capture path takes more than 0.44 ns (``report_checks`` on ``7_grt.odb``, global-route
parasitics, slow corner, early derate):

.. code-block:: text

     2    0.253    0.085    0.168   13.175 ^ add_clk_trunk_root/X (sg13g2_buf_16)
     4    0.321    0.082    0.330   13.505 ^ wire26954/X (sg13g2_buf_16)
     2    0.170    0.093    0.433   13.938 ^ add_clk_zone_tap_field/X (sg13g2_buf_16)
     4    0.148    0.075    0.174   14.112 ^ clkbuf_0_add_clk_zone_tap_field_net/X (sg13g2_buf_16)
     7    0.156    0.081    0.188   14.300 ^ clkbuf_2_2__f_add_clk_zone_tap_field_net/X (sg13g2_buf_16)
     4    0.060    0.066    0.155   14.455 ^ clkbuf_leaf_8_add_clk_zone_tap_field_net/X (sg13g2_buf_8)
     1    0.009    0.030    0.112   14.567 ^ clock_split_buffer_111/X (sg13g2_buf_8)
     1    0.019    0.135    0.195   14.762 ^ u_core.u_es_write.u_map_gate.u_icg/GCLK (sg13g2_slgcp_1)
     8    0.196    0.098    0.189   14.951 ^ clkbuf_0_u_core.u_es_write.map_clk/X (sg13g2_buf_16)
     6    0.085    0.054    0.157   15.108 ^ clkbuf_3_4__f_u_core.u_es_write.map_clk/X (sg13g2_buf_16)
     8    0.045    0.055    0.129   15.237 ^ clkbuf_leaf_32_u_core.u_es_write.map_clk/X (sg13g2_buf_8)

The two largest steps are the 1.3 mm trunk down the west strip, which the builder's clock-net
repair buffered once (``wire26954``), and the field tap. The tap drives the builder's two roots,
that of the macro tree at (175, 501) um and that of the register tree at (792, 943) um, over
1,166 um of guides. On the core path the pad drives its trunk, now 1,238 um of guides to the
field tap, the tap of the lowest channel and the first repeater, with a slew of 0.742 ns at the
slow corner.

The crossing left
-----------------

Of the two core repeater nets, the one across row 1 was routed straight through the middle gap
(317 um of guides). The one across row 2 took 1,166 um of guides. It ran 420 um west along the
channel to the gap between macros 0 and 1 and back east in channel 1, because about 50 nets
already cross row 2 in the middle gap. The core pins beyond it are not the latest (2.55 ns in
channel 1 and 2.57 ns in channel 0, against 2.60 ns for the latest core pin), so the detour
costs no insertion here.

What failed or went unchecked
-----------------------------

- The first tree-stage pass, with one zone for everything below the rows, gave the add clock
  3.470 ns at the tree stage. The field, the lowest channel and the strips were then given taps
  of their own. Both passes ran on the same placement.
- The row boxes did not converge in global placement, and the placer reverted to an earlier
  snapshot of one region. The log does not say whether the revert reached the rest of the
  design. Legalization put the registers in their channels, which another placement need not
  repeat.
- The core crossing net of row 2 detours through the next gap, since the middle gap is full.
  No passage was tried in its place.
- With ``-clk_nets`` the builder does not balance gated branches against free ones. Skew was
  read only through the insertion ranges and the hold buffer counts.
- The core trunk now runs 1.2 mm at twice the default width and spacing, and the pad drives it
  with a 0.742 ns slew at the slow corner. The trunk rule was not checked on routed wires.
- Hold on the add inputs was not judged on its own. The 38 input registers stayed on their
  branch. Fast-corner hold and the line clock were read only as the stage reports give them.
- No detailed route, extraction or sign-off run judged this placement.
