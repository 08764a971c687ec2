Clock trees from the pads
=========================

The first tree was built on the placed database of run r05 with the kit's fanout limit of 8
(``-sink_clustering_size 8``), ``sg13g2_buf_4`` and ``sg13g2_buf_8`` in the tree, a
``sg13g2_buf_16`` root and 100 um between buffers. The add input registers were then moved
onto their own branch, and each pad's net to the first buffer level was given the
``clock_trunk`` rule of twice the default width and spacing. Setup and hold were repaired
with both corners loaded, and hold again in the shift mode.

Insertion delay
---------------

``scripts/clock_insertion.py`` on this tree, at the slow corner with placement parasitics:

.. code-block:: text

   PASS core_clk: 7852 clock pins, insertion 2.112 to 3.388 ns (limit 3.500)
   FAIL add_clk: 2811 clock pins, insertion 1.083 to 3.742 ns (limit 3.500), latest u_core.u_add_pointer.h1_delay[158]_reg/CLK
   PASS tx_clk line launch: 33 flops, insertion up to 2.568 ns (limit 3.000)

The latest add registers hang behind the clock gate of ``add_pointer``'s H1 delay bank. The
tree reached that gate through seven buffers and then added eight more below it, because a
100 um distance puts two or three repeaters on every upper branch, at about 0.13 ns each. The
transmit tree for 55 flops was ten levels deep for the same reason.

At 200 um between buffers the levels fell and every clock met its limit with margin:

.. list-table::
   :header-rows: 1

   * - Insertion at slow (ns)
     - 100 um
     - 200 um
   * - core_clk, latest pin
     - 3.388
     - 3.030
   * - add_clk, latest pin
     - 3.742
     - 3.183
   * - add input registers
     - 1.083
     - 1.083
   * - tx_clk, line launching flops
     - 2.568
     - 2.227

Every SRAM read clock (``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``) arrives 0.5 to 0.6 ns before
its earliest read register, because the tree builder puts the macro pins on a shallower tree
of their own.

Add input branch
----------------

The 38 add input registers are found by their D pins on the add pads. They are sorted along
the west and north edges, away from the clock pad in the north-west corner, and hang in
groups of eight on five ``sg13g2_buf_8`` leaves below one ``sg13g2_buf_16`` at the pad, so
their clock arrives 1.08 ns after the pad instead of about 2.4 ns. Four tree buffers that the
move left without loads are removed. Note that the registers fed by the input registers now
capture up to 2.1 ns after they launch, so the hold padding moves from the pads to those
paths.

Forwarded clock with two corners
--------------------------------

With the slow and fast views in one session, ``line_clk`` took its latency from the fast
corner while its data ran at the slow one:

.. code-block:: text

   0.10   12.96 ^ u_pad_tx_clk/p2c (sg13g2_IOPadIn)        (in a slow-corner path)
  -1.35   slack (VIOLATED)                                  line_data[29]

The same session reported -1.99 ns of hold on every line output at the fast corner. The
repair sessions therefore hold the line output nets with ``set_dont_touch``, and the line
bus is judged in sessions with one corner loaded. The shift session first ran without that
guard and put two ``sg13g2_dlygate4sd3_1`` on ``line_fp``, which cost 0.52 ns of setup there.
With the guard in both sessions, the one-corner figures on the tree database are:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Fast
   * - line_data setup (ns)
     - 1.34
     - 2.65
   * - line_data hold (ns)
     - 1.23
     - 0.44
   * - shift hold, worst (ns)
     - 0.06
     - 0.05

Tie cells
---------

Synthesis maps every constant to one ``sg13g2_tiehi`` (2,193 pins, most of them the
``RESET_B`` of flops without reset) and one ``sg13g2_tielo`` (1,921 pins, most on SRAM
inputs). Both break the fanout limit of 8 and cross the whole die. ``repair_tie_fanout`` now
runs before the tree and gave 1,856 tie-high and 960 tie-low cells beside their loads.

Results
-------

After repair all three clocks met setup with placement parasitics at the slow corner, and
hold was met at both corners. Utilization rose from 49.6% to 53%, of which the tree, the
737 hold buffers and the 2,816 tie cells are most.

Not checked
-----------

Placement parasitics only. The recovery paths of the reset synchronizers and the
``check-constraints`` target were not rerun on this database.
