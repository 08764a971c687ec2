Clock fanout and the transmit trunk, at global route
====================================================

r43 failed electrical on five clock nets over the fanout limit and the project's trunk check on
the transmit trunk. Both fixes change the tree stage, so both were judged at global route on
r42's placement, whose inputs are unchanged. r44 has the fanout step alone (397dec2) and r45 adds
the transmit trunk root (9275667). The synthesis to placement stamps of r45 were set to main's
text by hand, because the settings file, an input of every stage, changed only in the trunk
clock list that the tree stage reads.

.. code-block:: text

   cts: held 5 clock nets to 8 loads with 12 buffers
   cts: tx_clk trunk ends at a root buffer by its pad, driving 56 loads

.. list-table::
   :header-rows: 1

   * - Figure, global route
     - r41 (50de344's flow)
     - r44 (fanout step)
     - r45 (and transmit trunk root)
   * - Clock nets over 8 loads (tree stage)
     - 5
     - 0
     - 0
   * - Overflow
     - 0
     - 0
     - 0
   * - Setup after the global-route repair
     - met
     - met
     - met
   * - Core, add, tx insertion, latest (ns)
     - 2.677, 2.389, 1.961
     - 2.945, 2.388, 1.961
     - 3.124, 2.410, 2.261
   * - SRAM read clocks after a read register
     - 0
     - 0
     - 0
   * - Worst typical clock-pin slew, pins over 130 ps
     - 339.7 ps, 4
     - 617.3 ps, 4
     - 768.0 ps, 5
   * - Line bus setup and hold, slow and fast (ns)
     - 0.943 and 0.437
     - not run
     - 0.944 and 0.437

The trunk root adds 0.3 ns to the transmit tree, within its 3.0 ns limit to the line launch
registers, and the line bus margins stay as they were, since the root drives the line branch
and the tree's root alike.

What failed or went unchecked
-----------------------------

- Neither change has been routed or signed off.
- The clock pins over 130 ps are SRAM read clock pins that the read-clock guard moved onto
  level-5 nets of the core tree (``clknet_5_26__leaf_core_clk_in`` at 768 ps in r45). The SRAM's
  clock pins allow 0.595 ns at the slow corner. On r42's final database the same kind of net
  read 344 ps after the repair rounds and passed sign-off's electrical check, but on r45's
  estimates it may not. A buffer beside the macro for moved pins, in place of the move onto a
  far net, has not been tried.
- The core tree's latest pin moved from 2.677 to 3.124 ns, a spi_regs register, which leaves
  0.38 ns to the limit at global route. Its path was not read.
