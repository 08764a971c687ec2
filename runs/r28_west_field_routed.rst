Add side in the west field, routed
==================================

The west field of r27 fenced the add pointer slots and the write side below the macro rows, and
brought the add clock to 2.909 ns at global route. It left two faults. The add input registers
had left their pads, so their short branch of the add tree started at 1.34 ns in place of 0.63
ns, and one of them was no longer on that branch at all. The clock tree also broke the kit's
fanout limit of 8 on five nets. This run mends both in the flow and takes the placement on to
detailed routing.

It ran from a copy of the r27 flow on the same power grid database, at three threads. Its flow
is commit f4bd38a on the branch ``west-field``.

Add input registers
-------------------

The tree stage finds the add input registers as the scan flops whose D pins hang on the
``add_data``, ``add_j1``, ``add_fp`` and ``add_par`` pad nets. Placement left them free, and the
placer pulled them towards the capture logic, up to 1,460 um from their pads. The register that
the tree stage lost was ``pad_data[26]``. Its pad net was buffered during global placement
(``place18468``, a ``buf_2`` from the placer's timing repair), so its D pin no longer hung on
the pad net, and it stayed on the general add tree.

Placement now fixes each register before global placement, one row below the spot where scan
stitching later puts the pad's scan-in gate. The west pads' registers stand in the 20 um column
that r27 left free at the core edge, and the north pads' registers in the rows under the top
edge. They are held FIRM during global placement, with their pad nets kept from the placer's
buffering, and are set free again for legalization.

Clock fanout
------------

The four core buffers with 16 loads are level-2 buffers of the core register tree, and the H1
root with 32 loads is the root of the subtree below the H1 clock gate. The tree builder put no
buffer on the H-tree levels whose segments are shorter than ``cts_buffer_distance`` (600 um).
On the core register tree the names jump from ``clkbuf_2_*`` to ``clkbuf_6_*``, so each level-2
buffer drives the 16 branches of four levels. In the 120 by 181 um H1 box they jump from
``clkbuf_0`` to ``clkbuf_5_*``, and the root drives all 32. The steps after the builder did not
catch them. The clock-gate buffer step looks only at a gate's reach, and the split step follows
tree buffers without counting them as loads and counts only sinks beyond 100 um.

The tree stage now ends with a step that holds every clock net to 8 loads. A net with more
loads is halved along its wider side until each group holds 8 or fewer, and each group gets a
buffer of the driver's size at its centre. The 600 um buffer distance stays, because at 200 um
the add and core trees had 3.33 and 3.29 ns of insertion at the tree stage, against 3.01 and
3.11 ns.

Placement
---------

Global placement converged at iteration 1,094 (1,101 in r27) and the stage took 15 minutes.
Stitching put the scan-in gate of each ``add_data`` pad one row above its register, and
legalization left each register within 60 um of its pad pin (the pad pin itself stands 41 um outside the
core).

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r27
     - This run
   * - Add input registers, distance from the pad pin (um)
     - along the west and north edges
     - up to about 1,460
     - 45 to 59
   * - ``add_pointer`` slot half-perimeter, median and max (um)
     - 1,319 and 1,536
     - 127 and 156
     - 113 and 155
   * - ``es_write`` slot half-perimeter, median and max (um)
     - 276 and 521
     - 72 and 109
     - 72 and 109
   * - Global placement HPWL (m), iterations
     - 2.771, 472
     - 2.876, 1,101
     - 2.870, 1,094
   * - Design area after repair
     - 2,170,826 um2, 50%
     - 2,220,219 um2, 51%
     - 2,220,776 um2, 51%
   * - Core setup after placement (ns)
     - met
     - -0.015 on one endpoint
     - met

The write steering registers were again left free, and this time they did not all stay in their
own channel. Those of row 0 spread from y 1,382 to 1,669 um (10th to 90th percentile), so part
of them lie in the channel of row 1. Rows 1 and 2 stayed in their channels.

Tree stage
----------

The tree stage found all 38 add input registers and hung them on eight leaf buffers of their
branch. The new fanout step split five nets with 12 buffers: the H1 root into four groups of 8,
and each of the four level-2 buffers of the core register tree into two. From
``scripts/clock_insertion.py`` on ``6_cts.odb`` (placement parasitics, slow corner):

.. code-block:: text

   cts: 38 add input registers
   cts: split 367 clock nets with sinks beyond 100.0 um, 525 buffers
   cts: held 5 clock nets to 8 loads with 12 buffers
   PASS core_clk: 7852 clock pins, insertion 1.578 to 2.632 ns (limit 3.500), latest u_core.g_ram[2].u_es_ram.read_q[6]_reg/CLK
   PASS add_clk: 2811 clock pins, insertion 0.689 to 3.073 ns (limit 3.500), latest u_core.u_es_write.g_row[0].g_macro[2].macro_data[9]_reg/CLK
   PASS tx_clk: 55 clock pins, insertion 1.001 to 1.281 ns (limit 3.500), latest u_core.u_gearbox.rd_ptr[1]_reg/CLK

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r27
     - This run
   * - Add input registers on their branch
     - 38
     - 37
     - 38
   * - Add insertion (ns)
     - 0.698 to 3.185
     - 1.481 to 3.072
     - 0.689 to 3.073
   * - Core insertion (ns)
     - 1.504 to 2.679
     - 1.501 to 2.763
     - 1.578 to 2.632
   * - Transmit insertion (ns)
     - 1.707 to 2.228
     - 1.019 to 1.252
     - 1.001 to 1.281
   * - Clock nets split beyond 100 um, buffers
     - 507, 861
     - 423, 596
     - 367, 525
   * - Hold buffers, func and shift
     - 1,033 and 123
     - 738 and 161
     - 732 and 140
   * - Setup after tree repair
     - met
     - met
     - met

The earliest add pin is back at 0.69 ns, as in r25. The extra buffer level moved the earliest
core pin 0.08 ns later, and the latest core pin came 0.13 ns earlier, since the level-2 buffers
no longer drive 16 loads each.

Global route
------------

Global routing converged without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   Metal1               0             0            0.00%             0 /  0 /  0
   Metal2          382691        131305           34.31%             0 /  0 /  0
   Metal3          714619        216497           30.30%             0 /  0 /  0
   Metal4         1174618        186764           15.90%             0 /  0 /  0
   Metal5         1502467        134915            8.98%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          3774395        669481           17.74%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6369811 um

The stage's own lines:

.. code-block:: text

   core_clk  WNS    0.000 ns  TNS      0.000 ns  failing 0
   add_clk   WNS    0.000 ns  TNS      0.000 ns  failing 0
   tx_clk    WNS    0.000 ns  TNS      0.000 ns  failing 0
   line_clk  WNS   -0.447 ns  TNS     -2.279 ns  failing 14
   hold slow WNS    0.000 ns  failing 0
   hold fast WNS   -2.570 ns  failing 52
   clock_slew_typ: 10694 clock pins, worst 163.8 ps, 1 over 130 ps
   PASS core_clk: 7852 clock pins, insertion 1.530 to 3.251 ns (limit 3.500), latest u_core.g_ram[0].u_es_ram.read_q[10]_reg/CLK
   FAIL add_clk: 2811 clock pins, insertion 0.697 to 3.660 ns (limit 3.500), latest u_core.u_es_write.g_row[1].g_macro[1].macro_data[9]_reg/CLK
   PASS tx_clk: 55 clock pins, insertion 1.028 to 1.213 ns (limit 3.500), latest u_core.u_gearbox.rd_ptr[1]_reg/CLK

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r27
     - This run
   * - Add insertion (ns)
     - 0.655 to 3.289
     - 1.433 to 2.909
     - 0.697 to 3.660
   * - Core insertion (ns)
     - 1.477 to 2.708
     - 1.525 to 2.861
     - 1.530 to 3.251
   * - Transmit insertion (ns)
     - 1.532 to 1.910
     - 1.021 to 1.177
     - 1.028 to 1.213
   * - Worst clock-pin slew, typical
     - 589.2 ps, 6 over 130 ps
     - 129.2 ps, none over 130 ps
     - 163.8 ps, 1 over 130 ps
   * - Overflow, wirelength
     - 0, 6.154 m
     - 0, 6.364 m
     - 0, 6.370 m
   * - Setup after repair, core, add and transmit
     - met
     - met
     - met
   * - Hold buffers at global route
     - 0
     - 34
     - 186
   * - Electrical report: slew (1.0 ns), capacitance, fanout violators
     - 416, 36, 16
     - 203, 35, 21
     - 286, 36, 15

The fanout list holds no clock buffer of the tree stage any more. One clock net is left over the
limit, ``clkbuf_5_13__f_core_clk_in`` with 9 loads, because the antenna repair of global route
put four diodes on it beside its five buffers. The other 14 are data nets, among them the three
BIST fan-out buffers of 16 that r27 had too.

The add tree's latest pin got 0.59 ns later from the tree stage to global route, and the core
tree's 0.62 ns, where r27 lost 0.16 ns and gained 0.10 ns. Both latest pins hang below the
macro tree, which the tree builder keeps for the SRAM clock pins and the clock gates. The slow
step on each path is a leaf buffer in the channel of row 0 (y 1,633 um) whose parent stands in
the channel below row 2 (y 1,075 um), across two macro rows where only Metal5 is free. These are
the capture clock paths of ``report_checks`` on ``7_grt.odb`` (global-route parasitics, slow
corner, early derate):

.. code-block:: text

     4    0.435    0.070    0.165   14.458 ^ clkbuf_3_7__f_add_clk_in/X (sg13g2_buf_16)
     4    0.167    0.184    0.955   15.413 ^ clkbuf_leaf_22_add_clk_in/X (sg13g2_buf_8)
     1    0.006    0.039    0.281   15.694 ^ clock_split_buffer_68/X (sg13g2_buf_8)
     1    0.018    0.131    0.196   15.890 ^ u_core.u_es_write.g_row[1].g_macro[1].u_gate.u_icg/GCLK (sg13g2_slgcp_1)

     6    0.494    0.091    0.158    9.877 ^ clkbuf_5_11__f_core_clk_in/X (sg13g2_buf_16)
     4    0.147    0.170    0.979   10.856 ^ clkbuf_leaf_42_core_clk_in/X (sg13g2_buf_8)
     1    0.007    0.034    0.180   11.035 ^ clock_split_buffer_40/X (sg13g2_buf_8)
     1    0.020    0.141    0.201   11.237 ^ u_core.g_ram[0].u_es_ram.u_read_gate.u_icg/GCLK (sg13g2_slgcp_1)

r27's tree has the same kind of crossing (``clknet_3_7__leaf_add_clk_in`` from (674, 1075) to
(1,302, 1,635)), so it is not new with this run. Here the leaf in channel 0 also drives, through
two split buffers, the clock gate of a row 1 macro back in channel 1, across row 1 again. The
placement estimate of the tree stage does not see the detours, so it read 3.07 and 2.63 ns.

Detailed route
--------------

Detailed routing started at 01:35 from ``7_grt.odb`` at three threads, with
``scripts/clock_insertion.py``, ``scripts/check_trunks.py``, the extraction and the first
round's func repair queued behind it. Pin access took 14.5 minutes. The first three
optimization iterations took 21 to 29 minutes each, against under 6 minutes for r25 at twelve
threads, and the run had not ended when this record was written:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22870.
   [INFO DRT-0199]   Number of violations = 6227.
   [INFO DRT-0199]   Number of violations = 5395.
   [INFO DRT-0199]   Number of violations = 211.
   [INFO DRT-0195] Start 4th optimization iteration.

.. list-table::
   :header-rows: 1

   * - Violations after iteration
     - r25
     - This run
   * - 0th
     - 21,524
     - 22,870
   * - 1st
     - 5,287
     - 6,227
   * - 2nd
     - 4,687
     - 5,395
   * - 3rd
     - 174
     - 211
   * - 4th
     - 5
     - 36 at 80% of it, at 03:23

r25 ended with no violation after its 11th iteration and 20 antenna nets (``ANT-0002``). This
run follows r25 within 6 to 21% at every iteration so far, so the fenced add side and its extra
Metal4 demand look routable, but that rests on the iterations seen. The run then stopped in its 4th
iteration without writing a database, so none of its routed figures exists.

What failed or went unchecked
-----------------------------

- The add insertion fails at global route, 3.660 ns against 3.5, and the core tree is 0.39 ns
  later than in r27. The cause is the macro tree's leaf nets that cross macro rows, and it is
  not fixed here. The steering registers of row 0 also left their channel in this placement.
- One clock net is over the fanout limit again after global route, through four antenna
  diodes. The fanout step runs before the diodes exist.
- Hold on the add inputs was not judged on its own. The registers now sit at their pads on the
  early branch, but the add paths were read only in the stage totals.
- The fanout step adds a level to the whole core register tree. Its effect on core hold
  padding was read only in the buffer counts.
- Detailed routing stopped in its 4th iteration without a database. The routed insertion, the
  trunk rule, the final violation and antenna counts and the routed timing before repair were
  not read.
- The step was judged against r25 and r27 only at the stage reports and on one placement. The
  fixed register places and the fanout step were not tried on another placement.
