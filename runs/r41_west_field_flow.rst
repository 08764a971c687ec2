West field in main's flow
=========================

The add clock missed its 3.5 ns insertion limit in every build of main's flow (4.005 ns on r38's
final database), because the placer spreads each add pointer slot over more than a millimetre
of the logic field. The west field of r27 to r37 fixed that, but its flow stood on a working
branch that is gone. This run puts it back into main's flow as readable steps that find the
units' cells by name, and judges it at global route. It also hangs the line launch registers
and the forwarded clock's driver on one branch of the transmit pad, for the line bus hold that
r37 missed at the fast corner.

It ran on r38's power-grid database, whose inputs are those of main, at four threads on a
machine shared with r40 and the repair-round work.

Placement
---------

``flow/place.tcl`` sorts the add side into boxes by register name (each add pointer slot with
its write slot, the write map with the lane and w1 registers, and the H1 delay line), and lets
each synthesized gate whose loads all lie in one box join it, four levels back. The boxes are
sized from their cell area at a fill of 0.60 and stacked in a field 320 um wide below the
lowest macro row, with the H1 box in the west strip beside that row. Each box is a fence
(``dbRegion`` with a ``dbGroup``) during global placement only. The add input registers stand
beside their pads, held during global placement with their pad nets kept from buffering.

Three things stopped the first tries:

- Fences given the region alone, without a group, were ignored by the placer (only
  ``Region name: top-level`` in the log), and the slots spread over 866 um as before.
- Empty fences over the channel mouths stopped the placer at its first step:

  .. code-block:: text

     [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

  The mouths now get their soft blockages after global placement, as in r27.
- The placer's timing repair crashed on the add reset net, which spans every fence:

  .. code-block:: text

     [CRITICAL RSZ-2008] buffering pin _72264_/X: wire step options empty

  The 34 nets of over 200 pins are now kept from its buffering. Design repair buffers them
  after the fences are lifted.

.. code-block:: text

   place: west field from 1080.0 down to 126.769 um
   place: box map, 788 cells, 29999 um2 in 300.0 by 166.7 um
   place: box slot_0, 66 cells, 2947 um2 in 150.0 by 32.7 um
   [INFO GPL-1001] Global placement finished at iteration 1102

.. list-table::
   :header-rows: 1

   * - Figure, placed
     - r38 (main)
     - This run
   * - ``add_pointer`` slot half-perimeter, median and max (um)
     - not measured (r25: 1,319 and 1,536)
     - 139 and 167
   * - ``es_write`` slot half-perimeter, median and max (um)
     - not measured (r25: 276 and 521)
     - 72 and 127
   * - Pointer slot to its write slot, median (um)
     - not measured (r25: 1,195)
     - 69
   * - Utilization, placed (``make check-floorplan``)
     - 50.3%
     - 51.7%, limit 52%
   * - Core setup after placement, ideal clocks
     - met
     - -0.034 ns on 7 endpoints

The placer's timing repair added 4.6% of area inside and around the fences, so the placed
utilization is 1.4 points above r38's and 0.3 points inside the 52% limit.

Clock trees
-----------

``flow/cts.tcl`` now builds the add trunk root and the add input branch before the trees. The
rest of the trunk's loads are sorted into zones (the field, each channel up to the middle of
the macro row above it, and the west strip), and each zone gets a tap in the west strip, which
the trunk reaches without crossing a macro row. The builder runs with ``-clk_nets`` on the core
and transmit pads, the taps and every clock gate's output.

.. code-block:: text

   cts: add_clk zone channel_0, 47 sinks on a tap at (70, 1045) um
   cts: add_clk zone channel_1, 29 sinks on a tap at (70, 1355) um
   cts: add_clk zone channel_2, 12 sinks on a tap at (70, 1665) um
   cts: add_clk zone field, 150 sinks on a tap at (70, 668) um
   cts: add_clk zone west, 53 sinks on a tap at (70, 1167) um

The forwarded clock's driver now hangs on a root buffer beside the transmit pad, and the 33 line
launch registers hang on the same root behind one ``sg13g2_dlygate4sd3_1`` and a leaf level. The
output pad rises about 0.43 ns slower than it falls at the fast corner, so with the registers
and the driver on one leaf the line bus read -0.327 ns of hold at the fast corner (r38's
placement, placement parasitics). With the delay cell it read 0.180 ns, and a change of the tree
above the root now moves both sides together.

The line outputs are no longer timed in the flow's repair sessions (``set_false_path`` there,
not in the sign-off constraints). With two corners loaded the forwarded clock takes its latency
from the other corner, these paths read -1.5 ns, and ``repair_timing`` at global route stayed in
its first iteration on them for over 20 minutes until the run was stopped. The one-corner port
timing judges them instead.

Global route
------------

.. code-block:: text

   Total          3808435        691549           18.16%             0 /  0 /  0
   core_clk  WNS    0.000 ns  TNS      0.000 ns  failing 0
   add_clk   WNS    0.000 ns  TNS      0.000 ns  failing 0
   tx_clk    WNS    0.000 ns  TNS      0.000 ns  failing 0
   clock_slew_typ: 10886 clock pins, worst 217.6 ps, 1 over 130 ps
   PASS core_clk: 7852 clock pins, insertion 1.120 to 3.112 ns (limit 3.500)
   PASS add_clk: 3003 clock pins, insertion 0.722 to 2.800 ns (limit 3.500)
   PASS tx_clk: 55 clock pins, insertion 0.935 to 1.959 ns (limit 3.500)

Port timing on the global routes, one corner a session (``SOURCE_DB=7_grt.odb make`` style run of
``flow/port_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Bus, check
     - r25, final database (ns)
     - This run, global route (ns)
   * - Add bus setup, slow
     - 2.319
     - 2.787
   * - Add bus hold, fast
     - 1.219
     - 1.132
   * - Line bus setup, slow
     - 1.999
     - 0.943
   * - Line bus hold, fast
     - 0.076
     - 0.437

.. list-table::
   :header-rows: 1

   * - Figure, global route
     - r38 (main)
     - This run
   * - Overflow
     - 0
     - 0
   * - Add insertion (ns)
     - 0.925 to 3.733
     - 0.722 to 2.800, and 0.721 to 2.389 with the new guard
   * - Core insertion, latest (ns)
     - 2.928
     - 3.112, and 2.677 with the new guard
   * - Transmit insertion to the line launch registers (ns)
     - 1.790
     - 1.959
   * - Worst typical clock-pin slew
     - 387.0 ps, 6 over 130 ps
     - 217.6 ps, 1 over 130 ps
   * - Setup after the global-route repair
     - core_clk -0.001 ns on 1
     - met

The one clock pin over 130 ps was an SRAM read clock that the read-clock guard had moved three
levels up the core tree, onto a level-2 buffer. The guard moved all three of ``g_ram[10]``'s
pins with ``B_CLK``, but judged ``B_BIST_CLK``, which hung on another net and stayed late, so it
kept moving. On the global routes two SRAMs also read late against their read registers:

.. code-block:: text

   FAIL u_core.g_ram[6].u_es_ram.u_sram/B_CLK at 2.800104 ns, after its earliest read register at 2.675 ns
   FAIL u_core.g_ram[8].u_es_ram.u_sram/B_CLK at 2.477819 ns, after its earliest read register at 2.399 ns

``g_ram[6]``'s read clock was 0.339 ns ahead at the tree stage and 0.125 ns behind on the global
routes. Its clock hangs on a split buffer below a leaf whose net reaches 0.313 pF. The guard now
moves each pin on its own and asks for 0.5 ns of margin on the placement estimate. The tree stage and global route were then
run again on the same placement:

.. code-block:: text

   cts: u_core.g_ram\[6\].u_es_ram.u_sram/B_CLK at 2.310157 ns, earliest read register 2.649 ns, moved from clock_split_63 to clknet_leaf_47_core_clk_in
   cts: 20 SRAM read clock moves
   clock_slew_typ: 10886 clock pins, worst 339.7 ps, 4 over 130 ps
   PASS core_clk: 7852 clock pins, insertion 1.156 to 2.677 ns (limit 3.500)
   PASS add_clk: 3003 clock pins, insertion 0.721 to 2.389 ns (limit 3.500)
   PASS tx_clk: 55 clock pins, insertion 0.940 to 1.961 ns (limit 3.500)
   checked u_core.g_ram[6].u_es_ram.u_sram: read clocks 1.544 ns, 16 read registers from 2.357 ns

Every SRAM read clock is now 0.47 ns or more ahead of its read registers on the global routes.
The four clock nets over 130 ps are leaf and level-5 buffers that took SRAM clock pins; the
repair rounds strengthen such nets after routing, as they did for r38's six.

The add tree is 1.3 ns shorter than r38's at global route and meets the 3.2 ns aimed at there.
doc/images/add_side_west_field.png draws the placed add side with the add clock tree, from this
run's global-route database (``scripts/placed_groups.py``: pointer slots blue, write slots red,
write map orange, H1 cyan, channel registers green, read lanes olive, add capture purple, clock
nets black).

What failed or went unchecked
-----------------------------

- The core tree was not zoned.
- The port timing and the stage's setup lines above are from the run before the guard change.
- The placed utilization is 51.7%, close to the 52% limit, and the figure after repair was not
  read in this run.
- No detailed route, extraction or sign-off ran on this placement. The routed figures are those
  of the release run that follows.
