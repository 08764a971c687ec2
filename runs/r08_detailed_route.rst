Detailed route of the first clean global route
==============================================

Detailed routing started from the global route of run r07 after its second setup pass, with
zero overflow and setup met at both corners. The rows were filled with ``sg13g2_fill_8`` to
``sg13g2_fill_1`` before routing (159,727 cells, no decap cells), and the router ran on
Metal2 to Metal5 with four threads and at most 64 iterations.

The first attempt stopped at once, because this OpenROAD release no longer takes the layer
range on ``detailed_route``:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now sets the range with ``set_routing_layers`` and passes none to the router.

Routing
-------

Pin access took 8 minutes and the whole route 54 minutes. The router converged in five
iterations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
   * - initial route
     - 21,856
   * - 1
     - 5,115
   * - 2
     - 4,690
   * - 3
     - 79
   * - 4
     - 0

The routed wire is 4,742 mm long: 1,025 mm on Metal2, 1,577 mm on Metal3, 1,074 mm on Metal4
and 1,066 mm on Metal5, with nothing on Metal1 or the top metals. The antenna check then
found 21 nets (28 pins) over the limit. The repair inserted 57 diodes, and the second route
left 678 markers after its initial pass and was still iterating when this record was written.
The figures below are from the routed database before that repair (``8_1_route.odb``).

Routed timing
-------------

Parasitics were extracted with the platform's RCX rules, and each mode and corner was timed
in a session of its own:

.. code-block:: text

   func  slow   setup core_clk  WNS   -1.962 ns  TNS    -23.250 ns  failing 48
   func  slow   setup add_clk   WNS   -0.034 ns  TNS     -0.034 ns  failing 1
   func  slow   hold  add_clk   WNS   -0.357 ns  TNS     -4.478 ns  failing 29
   func  fast   hold  add_clk   WNS   -0.386 ns  TNS    -18.941 ns  failing 142
   func  fast   hold  core_clk  WNS   -0.019 ns  TNS     -0.034 ns  failing 3
   shift fast   hold  add_clk   WNS   -0.486 ns  TNS    -19.650 ns  failing 146

``tx_clk`` and ``line_clk`` met setup and hold in both modes at both corners. The worst core
path runs from a write-pointer synchronizer (``g_lane[2].u_es_lane.g_slot[13].u_wptr_sync``)
through a ``sg13g2_xor2_1`` that takes 3.81 ns into the fill comparison of ``es_lane``. At
global route the same paths met, so the routed wires of a few long nets are the cause, and a
post-route repair with the extracted parasitics (``repair_design``, ``repair_timing``, an
incremental route) is the next step. The stage has none yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Detailed route
   * - core_clk setup WNS, slow (ns)
     - 0.000
     - -1.962
   * - add_clk setup WNS, slow (ns)
     - 0.000
     - -0.034
   * - add_clk hold WNS, fast (ns)
     - -0.068
     - -0.386
   * - Router markers
     - not routed
     - 0

Clock checks
------------

``scripts/check_trunks.py`` on the routed database found the ``clock_trunk`` rule on all three
pad nets, and every routed segment at the rule's width except the router's tapers into pins:

.. code-block:: text

   PASS core_clk_in: 1061.0 um routed, 0.0 um narrower than the rule beyond 4 pin tapers of up to 1.92 um
   PASS add_clk_in: 890.9 um routed, 0.0 um narrower than the rule beyond 3 pin tapers of up to 1.92 um
   PASS tx_clk_in: 1022.1 um routed, 0.0 um narrower than the rule beyond 4 pin tapers of up to 1.89 um

Note that the check accepts default-width pieces of up to 2 um and does not confirm that each
one ends on a pin.

``scripts/clock_insertion.py`` on the extracted wires failed the add clock:

.. code-block:: text

   PASS core_clk: 7852 clock pins, insertion 1.861 to 3.083 ns (limit 3.500)
   FAIL add_clk: 2811 clock pins, insertion 0.774 to 5.016 ns (limit 3.500), latest u_core.u_add_pointer.g_slot[11].slot_dec_reg/CLK
   PASS tx_clk line launch: 33 flops, insertion up to 1.828 ns (limit 3.000)

The clock gate of that slot (``sg13g2_slgcp_1``) drives 0.22 pF of routed wire to the root
buffer of its own subtree, which the tree builder placed at the centre of the slot's
registers, far from the gate. Its output slews at 1.38 ns and takes 1.03 ns, while the
whole add tree stayed under 3.2 ns at global route. The fix belongs in the tree stage: place each gated subtree's root
beside its gate, or buffer the gate output there, and check the gate nets' length before
routing. Every SRAM read clock still arrives before its read registers (1.93 to 2.46 ns).

Not checked
-----------

The result of the antenna repair and second route, DRC of the GDS, LVS, the post-route
timing repair and the sign-off run. The add clock misses its insertion limit on this database,
as shown above. The GDS was streamed from this database with seal ring and
metal fill, but without Activ and GatPoly fill, so the density rules on those layers will fail.
