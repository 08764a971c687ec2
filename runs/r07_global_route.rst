Global route on Metal2 to Metal5
================================

Global routing ran on the clock-tree database of run r06, with the layer adjustments of the
placement stage (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5). Before the
router, 1,056 ``sg13g2_antennanp`` diodes are placed at the SRAM inputs and beside every gate
that an SRAM output drives, because the macro's abstract gives the router no antenna values.

Pins on the pad ports
---------------------

The first attempt stopped in pin access:

.. code-block:: text

   [ERROR DRT-0302] Unsupported multiple pins on bterm add_clk

Every port carries two TopMetal2 pins, one on the pad's own pin and one on its bond pad. The
stage now merges them into one pin with both shapes, so the layout is unchanged.

Overflow over the macro rows
----------------------------

The second attempt routed with overflow after 50 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          382691        124945           32.65%             1 /  1 /  4
   Metal3          714622        228554           31.98%             3 /  0 / 19
   Metal4          941087        154597           16.43%             1 /  1 / 20
   Metal5         1233902        163506           13.25%             3 /  1 / 106
   Total          3272302        671602           20.52%             8 /  3 / 149

The congestion map put all 129 overflowing cells in two places, at the west ends of the
middle and bottom macro rows (x 504 to 648 um) and at their east ends (x 2,109 to 2,167 um),
inside the SRAM outlines. 85 of them had no capacity at all, and every net through them was a
clock net of the add or core tree. Over an SRAM, Metal5 carries a 2 um supply strap every
6 um and Metal4 is blocked by the macro's own supply pins, so a routing cell keeps one or two
tracks, and a derating of 0.15 rounds that down to none. The route stage therefore derates
Metal4 and Metal5 by nothing, and keeps 0.65 and 0.5 on Metal2 and Metal3:

.. code-block:: text

   Metal2          382691        127769           33.39%             0 /  0 /  0
   Metal3          714622        214996           30.09%             0 /  0 /  0
   Metal4         1174618        151957           12.94%             0 /  0 /  0
   Metal5         1502467        150177           10.00%             0 /  0 /  0
   Total          3774398        644899           17.09%             0 /  0 /  0

Timing at global route
----------------------

On the routed estimates, setup was far worse than after the tree:

.. code-block:: text

   7_1_grt: core_clk  WNS   -2.141 ns  TNS    -38.135 ns  failing 50
   7_1_grt: add_clk   WNS   -4.372 ns  TNS   -297.317 ns  failing 259

The worst add path ran from ``a_col[6]`` through a ``sg13g2_nor4_1`` and a ``sg13g2_nor3_1``
that took 4.7 and 5.7 ns into long wires, behind the ``sg13g2_buf_1`` chains that placement
repair had left. ``repair_design`` found 107 slew, 35 fanout and 13 capacitance violations
and inserted 167 buffers, and setup repair then left only the line outputs. Hold repair added
403 buffers, and after the incremental route the add paths had lost their gain again:

.. code-block:: text

   7_grt: core_clk  WNS   -0.375 ns  TNS     -0.375 ns  failing 1
   7_grt: add_clk   WNS   -1.091 ns  TNS    -14.209 ns  failing 29

The stage now ends with a second setup pass with a 0.1 ns margin. Run on the saved database of
this run, it met both clocks in about a minute, and detailed routing started from that
result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derated 0.15
     - Not derated
     - Second setup pass
   * - Overflow
     - 149
     - 0
     - 0
   * - core_clk WNS (ns)
     - not timed
     - -0.375
     - 0.000
   * - add_clk WNS (ns)
     - not timed
     - -1.091
     - 0.000
   * - Hold, slow (ns)
     - not timed
     - 0.000
     - 0.000

The antenna repair on the global routes found 224 violations and cleared them with 132
jumpers and 223 diodes.

Not checked
-----------

The line bus is dont-touched during repair and was not timed in this two-corner session. The
second setup pass was run on the saved database, not by a fresh run of the whole stage.
