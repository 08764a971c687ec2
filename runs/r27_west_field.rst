Add side in the west field
==========================

In r23 the add clock reached 3.618 ns at global route and 4.065 ns routed, and r25 repeats it
(3.185 ns at the tree stage, 3.289 ns at global route, both at ``add_pointer`` ``g_slot[18]``).
The latest pins are add pointer slot registers, because the placer spreads each slot over more
than a millimetre. The fences of r22 made the slots compact but overflowed global routing by
31,130, since the write side (``es_write``) stayed in the south-west of the logic field and the
fenced unit's nets to it crossed the macro rows, where only Metal5 is free and Metal5 runs
horizontally. This trial fences the add pointer again and puts the write side beside it.

It ran from a copy of the flow on the power grid database of r25, at three threads, and was
judged at placement, at the tree stage and at global route.

What goes where
---------------

Every slot ``s`` of ``add_pointer`` (25 registers and its clock gate) shares one box with slot
``s`` of ``es_write`` (14 write pointer registers and its clock gate), because the slot's
``slot_inc`` and ``slot_dec`` registers enable that write pointer's advance. The lane multiplexers
of the write side read them as well, and the write pointers go on as Gray code to the read lanes.
The write map copies, the lane head and data registers and the ``w1`` stage (``head_copy``,
``member_copy``, ``g_lane[l]``, ``w1_*``, 415 registers) form one box. They take the core map from
``spi_regs`` in the south-west of the logic field, select among all 48 write pointers, and drive
the write data to the three channels, so they sit between the slots and the macro rows. The H1
delay line of the add pointer forms one box. Gates that feed one box alone join it, as in r22.

The write steering registers of each macro (``g_row[g].g_macro[r]``, 21 cells) drive only that
macro's write pins. They were first fenced into a box in the channel rows below their macro, but
those 22-cell boxes stopped the placer (below). Left free, they land in their channel anyway.

The west strip beside the macro rows is 140 um of rows (the macro halo takes 10 um). The fenced
groups hold 173,000 um2 of cells, which would fill the strip's 240,000 um2 of rows to 72% before
the shared gates, the add capture and the repair buffers. The boxes therefore stand in a west
field of x 20 to 300 um below the macro rows, with the H1 box in the strip beside macro row 2:

.. list-table::
   :header-rows: 1

   * - Box
     - Place (um, from the core corner)
     - Cells
   * - Write map, lanes and ``w1``
     - x 20 to 300, y 898 to 1,080
     - 831
   * - H1 delay line
     - x 20 to 140, y 1,080 to 1,261
     - 215
   * - Slots 2k and 2k+1
     - x 20 to 160 and 160 to 300, 34 um a pair, down to y 75
     - 63 to 69 each

The boxes are sized from their cell area at 0.58, and a 20 um column at the core edge stays free
for the add input registers beside their pads. Slots 4w to 4w+3 share an H2 word, so the pointer
multiplexers of one lane pair boxes two rows apart. As in r22, the wide reset and enable nets
are kept from the placer's buffering and the fences are lifted after global placement.

Getting the placer through
--------------------------

Five attempts failed before the placement converged:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.
   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  259 overflow: 0.247 HPWL: 2642483855

1. The placer adds the four soft blockages over the channel mouths to the fixed area of every
   fence (100 dummy cells, 90,901 um2 in each), so each fence had negative free area (``Utilization:
   -67.838 %``) and no step was possible. The mouths are now kept clear during global placement by
   empty exclusive regions over the same boxes, and the soft blockages are made after it, for
   legalization and later stages.
2. The 22-cell boxes in the channels kept an overflow of 0.67 from the first iteration and the
   placer diverged (GPL-0307). Sized at 0.3 in place of 0.5, they stopped it again. They were
   dropped.
3. With the west boxes alone at 0.65, the slot boxes converged first and then oscillated, and the
   placer stopped at iteration 260, reverting to a snapshot in which the design's overflow was
   still 0.82. That placement was stopped in legalization. The same revert (GPL-0323 at iteration
   252) is in the log of r22's third trial, whose legalization did not finish in 30 minutes.
4. With the boxes at 0.55 the lowest slot pair reached 28 um below the core, and the run was
   stopped.

The converged run sizes the boxes at 0.58, so that the placer's timing repair (7.1% more area)
still fits them, and bounds the density penalty step with ``-max_phi_coef 1.02``. It took 1,101
iterations to an overflow of 0.0998, against 472 for r25, and the placement stage took 15
minutes. The tree stage took 3.5 minutes and global route with its repair 24.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - This trial
   * - ``add_pointer`` slot half-perimeter, median and max (um)
     - 1,319 and 1,536
     - 127 and 156
   * - ``es_write`` slot half-perimeter, median and max (um)
     - 276 and 521
     - 72 and 109
   * - Pointer slot to its write slot, centre to centre, median (um)
     - 1,195
     - 62
   * - Write map, lanes and ``w1``, centre (um)
     - (739, 659)
     - (172, 980)
   * - ``es_lane`` 0 to 2, centres (um)
     - about (1,210, 780)
     - about (610, 520)
   * - Global placement HPWL (m), iterations
     - 2.771, 472
     - 2.876, 1,101
   * - Design area after repair
     - 2,170,826 um2, 50%
     - 2,220,219 um2, 51%
   * - Core setup after placement (ns)
     - met
     - -0.015 on one endpoint

The write steering registers of each row lie in their own channel without a fence (row 0 at y
1,639 to 1,654, row 1 at 1,363 to 1,382, row 2 at 1,060 to 1,075 um, 10th to 90th percentile).
The core-side read lanes followed the write pointers' Gray code west. The pictures of the placed
add side, doc/images/add_side_r27.png for this trial and doc/images/add_side_r25.png for r25,
are drawn by scripts/placed_groups.py, which also prints the spreads above (slots blue and red,
H1 cyan, write map orange, channel registers green, read lanes olive, add capture purple).

The flow of this trial is on the branch ``west-field`` (commit 85da375), not on main, until it
has been routed.

Tree stage
----------

From ``scripts/clock_insertion.py`` on ``6_cts.odb`` (placement parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - This trial
   * - Add insertion (ns)
     - 0.698 to 3.185, at ``add_pointer`` ``g_slot[18]``
     - 1.481 to 3.072, at ``es_write`` ``g_row[0].g_macro[2]``
   * - Core insertion (ns)
     - 1.504 to 2.679
     - 1.501 to 2.763
   * - Clock nets split beyond 100 um, buffers
     - 507, 861
     - 423, 596
   * - Hold buffers, func and shift
     - 1,033 and 123
     - 738 and 161
   * - Setup after tree repair
     - met
     - met

No slot is the latest add pin any more. The latest is a channel register of row 0, 1.6 mm east of
the add pad. The earliest add pins moved from 0.63 to 1.34 ns (``add_capture`` ``pad_data[9]``),
because the add input registers left their pads. They followed the capture registers to the west
end of the channel between macro rows 1 and 2, and the leaves of their short branch now stand at
y 1,210 to 1,482 um and up to x 1,462 um, where r25 had them along the west and north edges
(y 881 to 2,049 um). The tree stage found 37 add input registers where r25 found 38, probably
because design repair buffered the pad net of one register placed far from its pad.

Global route
------------

Global routing converged after 8 extra iterations (7 for r25):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   Metal1               0             0            0.00%             0 /  0 /  0
   Metal2          382691        131063           34.25%             0 /  0 /  0
   Metal3          714619        211711           29.63%             0 /  0 /  0
   Metal4         1174618        189403           16.12%             0 /  0 /  0
   Metal5         1502467        138113            9.19%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          3774395        670290           17.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6364209 um

Metal4 demand rose from 148,980 to 189,403 and the wirelength from 6.154 to 6.364 m (3.4%), but
no gcell overflows. The stage's own lines, against r25:

.. code-block:: text

   core_clk  WNS    0.000 ns  TNS      0.000 ns  failing 0
   add_clk   WNS    0.000 ns  TNS      0.000 ns  failing 0
   tx_clk    WNS    0.000 ns  TNS      0.000 ns  failing 0
   clock_slew_typ: 10694 clock pins, worst 129.2 ps, 0 over 130 ps
   PASS core_clk: 7852 clock pins, insertion 1.525 to 2.861 ns (limit 3.500), latest u_core.g_ram[6].u_es_ram.read_q[13]_reg/CLK
   PASS add_clk: 2811 clock pins, insertion 1.433 to 2.909 ns (limit 3.500), latest u_core.u_es_write.g_row[0].g_macro[3].macro_data[6]_reg/CLK
   PASS tx_clk: 55 clock pins, insertion 1.021 to 1.177 ns (limit 3.500), latest u_core.u_gearbox.u_sync_wr_ptr.stage2_q[0]_reg/CLK

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - This trial
   * - Add insertion (ns)
     - 0.655 to 3.289, at ``add_pointer`` ``g_slot[18]``
     - 1.433 to 2.909, at ``es_write`` ``g_row[0].g_macro[3]``
   * - Core insertion (ns)
     - 1.477 to 2.708
     - 1.525 to 2.861
   * - Transmit insertion (ns)
     - 1.532 to 1.910
     - 1.021 to 1.177
   * - Worst clock-pin slew, typical
     - 589.2 ps, 6 pins over 130 ps
     - 129.2 ps, none over 130 ps
   * - Overflow, wirelength
     - 0, 6.154 m
     - 0, 6.364 m
   * - Setup after repair, core, add and transmit
     - met
     - met
   * - Electrical report: slew (1.0 ns), capacitance, fanout violators
     - 416, 36, 16
     - 203, 35, 21

The add tree is 0.38 ns faster at global route and meets the 3.2 ns aimed at there. The slew
violators fell by half, most of them scan-enable pins of the spread slots in r25. Capacitance is
on the output pads alone, as before. The fanout list now holds clock buffers: the H1 delay
line's gated root drives 32 loads (``clkbuf_0_u_core.u_add_pointer.h1_clk``) and four core
leaf buffers 16 each, where r25's list held two slot subtree buffers of 10. The line clock and
fast-corner hold lines read as in r25 (``line_clk`` -0.393 ns on 16 against -0.516 ns on 33,
hold fast -2.558 ns on 41 against -2.338 ns on 40), which come from judging the forwarded clock
with both corners loaded.

The fenced add side is worth routing. Before that, the add input registers need to be held
beside their pads (a fence or fixed places in the free column), and the clock fanout violators
need a look, since sign-off checks the Liberty limit of 8 on clock nets too.

What failed or went unchecked
-----------------------------

- The channel boxes for the write steering registers stopped the placer and were dropped. The
  registers land in their channels without them in this run, which another placement need not
  repeat.
- The add input registers left their pads for the channel between macro rows 1 and 2, so their
  branch is 0.7 ns later and one register dropped off it. Add-input hold after routing was not
  judged. The capture and input registers were not fenced in this trial.
- The core tree gained 0.15 ns at global route, and the read lanes moved about 600 um west. The
  core side's timing was judged only at the stage reports.
- The placer needed a bounded penalty step, which also applies to the rest of the design, and
  took twice the iterations. Its effect on placement without fences was not measured.
- Setup and hold were judged only as the stage reports give them. No detailed route, extraction
  or sign-off run judged this placement.
