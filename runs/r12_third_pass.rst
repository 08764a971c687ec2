Third full pass
===============

The flow was run again from synthesis with the fixes that the sign-off run r11 called for: the
scan-out multiplexers select on ``scan_en``, the tree stage splits far clock sinks onto buffers
of their own and checks the clock gates' reach on legal places, the repair rounds time with the
corners' wire capacitance (1.12 and 0.88 of the extracted figure, as the sign-off scales it), the
SRAM inputs are buffered at 0.5 ns of slew against their 0.6 ns limit, the clock trunks are
rerouted onto their pads' Metal2 pins with antenna repair right after detailed routing, and
flow/fill.py fills Metal2 to Metal5 over the rows.

Placement and tree
------------------

Placement met the core, add and transmit clocks with ideal clocks, at 50% utilization.
The tree stage buffered two clock gates whose subtree roots legalization had left 280 um away,
and split 501 clock nets whose sinks lay beyond 100 um of their driver, with 846 buffers. On
placement wires at the typical corner, the clock pins over 150 ps fell from 203 (the r10 tree)
to one, an add input register on its own branch at 225 ps.

Global and detailed route
-------------------------

Global routing had no overflow, and after its repair every clock met setup. The router converged
in six iterations in 23 minutes at eight threads (21,564, 5,204, 4,697, 101, 1 and 0 markers),
with 4,743 mm of wire.

.. code-block:: text

   7_grt: core_clk  WNS    0.000 ns  TNS      0.000 ns  failing 0
   7_grt: add_clk   WNS    0.000 ns  TNS      0.000 ns  failing 0
   7_grt: hold fast WNS   -2.254 ns  failing 35

The 33 line outputs in the fast hold figure are judged in one-corner sessions, as before.

Repair rounds
-------------

On the extracted wires at 1.12 of their capacitance, the first round started from a core clock
2.26 ns short on 84 endpoints, mostly reset and read-address nets that placement had buffered with
``sg13g2_buf_1`` chains over long wires. It buffered 361 groups of slow loads and 180 weak
drivers, and left the core clock 1.1 ns short on 22 endpoints by the estimate of the new wires.

The second round stopped twice in the detailed router with a connectivity error (DRT-0206). The
router's own output named ``core_clk_in``: it had ripped up part of the trunk near its first
buffer, and the trunk still ended on the pad pin's Metal3 stub, which the pad's layout does not
join to its Metal2 pin. Pin swaps that the repair made on cells it did not resize were a second
hazard, since their nets kept wires to the old pins. The trunk stage now runs right after
detailed routing and the rounds keep the trunks dont_touch, and each round reroutes the nets of
every cell whose connections changed. In this build the trunk reroute was applied to the first
round's database, which had been made before the change.

.. code-block:: text

   8_eco2_func_before: core_clk  WNS   -0.339 ns  TNS     -0.341 ns  failing 2
   8_eco2_func_before: hold slow WNS   -0.222 ns  failing 2

After two rounds the flow's routed timing, one mode and corner per session on the scaled wires,
met every clock except ``add_clk``, 0.225 ns short on ten ``add_pointer`` slot-pointer endpoints
behind one ``add_capture`` register whose output took 3.24 ns. A third round with setup repair
buffered two weak drivers, with eight new or resized cells in all.

The split buffers were named like their nets, so the SPEF reader took each net's nodes for the
buffer's pins and dropped them (STA-1652), and every repair round saw those 846 clock nets
without their wires. The tree stage now names them apart. In this build the buffers were renamed
on the third round's database before the final stage, so the final parasitics and the sign-off
run see every clock net.

Final timing and own checks
---------------------------

With every clock net's wires in the parasitics, the flow's routed timing met every clock in both
modes at both corners but one: the core clock misses setup by 0.453 ns on three endpoints at the
slow corner, all from one ``es_lane`` register (``r2_j[1]``, lane 2) whose ``sg13g2_sdfrbpq_1``
output takes 2.62 ns to drive the parity flags of all three lanes. Hold is met everywhere. The
sign-off run r13 gave the same figure (-0.4534 ns, 3 endpoints), so the flow's corner-scaled
extraction now agrees with the sign-off's.

.. code-block:: text

   func  slow   setup core_clk  WNS   -0.453 ns  TNS     -0.906 ns  failing 3

The project's own checks on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock insertion, slow corner, extracted (limit 3.5 ns)
     - core 3.42 ns, tx 2.03 ns (line launch 2.03 against 3.0), add 3.64 ns at
       ``add_pointer`` ``h1_delay[110]``: fails, against 4.99 ns in r10
   * - Clock trunks at twice width and spacing
     - add and tx pass; ``core_clk_in`` has 2.1 um of default-width wire beyond
       its pin tapers, from the reroute of the third round: fails
   * - Scan shift through all 32 chains of the final netlist
     - pass, 10,670 flops
   * - Memory BIST on all 12 SRAMs of the final netlist
     - pass, 49.4 us
   * - Fault cases (tight insertion limit, triple-width trunk rule)
     - both caught

Not done in this build
----------------------

The build deviates from a clean ``make`` at four points, each made as the flow was mended during
the run: round 1 ran before the rounds rerouted the nets of pin-swapped cells, the trunk reroute
was applied to round 1's database instead of the detailed route's, round 2's routing ran before
each round routed the trunks afresh, and the split buffers were renamed on round 3's database.
A clean rebuild from the committed scripts was not run, so its figures will differ slightly.
