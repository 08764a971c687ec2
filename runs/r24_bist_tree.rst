SRAM fan-out trees kept from the resizer
========================================

r23 found the planned SRAM fan-out trees gone at global route, and 47 SRAM BIST pins over their
slew limit. The timing-driven placer and the design repair had removed the planned buffers and
buffered the nets again. The placement script also collected a macro's pins into a flat list,
so that each macro buffer took one pin and the rest of the macro's pins stayed on the source
net.

The trees' own nets are now dont_touch from placement to the end of global route, and a macro's
pins are kept per macro. Keeping the buffers themselves from the resizer stopped the placer
(``RSZ-3006 Failed to insert buffer before loads for net u_core.bist_wr_en``), so only the nets
are held, and global route lifts the hold around each SRAM diode that it connects
(``ODB-0373`` otherwise). This run went from the power grid of r23 through global route, at
three threads, from a copy of the flow at commit b2eb6f8.

After placement the trees stood as planned, for example:

.. code-block:: text

   u_core.g_ram\[6\].u_es_ram.u_sram/A_BIST_ADDR[5] net sram_fanout_net_83 pin at 1556.215 1755.45
      sram_fanout_83 sg13g2_buf_4 at 1551.575 1738.43 loads 2
        sram_fanout_80 sg13g2_buf_8 at 1257.826 1735.384 loads 4
          u_core.u_mbist.addr_q\[5\]_reg sg13g2_sdfrbpq_1 at 1236.698 1388.312 loads 4

.. list-table:: Global route, against the Liberty limits
   :header-rows: 1

   * - Figure
     - r23, second build
     - This run
   * - Overflow
     - 0
     - 0
   * - SRAM input pins over their slew limit
     - 47, up to 1.62 ns against 0.60
     - 2, ``g_ram[10]`` ``B_REN`` and ``B_MEN`` at 0.72 ns
   * - Fanout violators
     - 10
     - 38
   * - Clock pins over 130 ps, typical
     - 1, 370.6 ps
     - 10, worst 207.9 ps
   * - Core insertion (ns)
     - 2.668
     - 2.633
   * - Add insertion (ns)
     - 3.618
     - 3.363
   * - Setup, core, add and tx
     - met
     - met

The BIST pins now meet their limit at global route. The two pins left over are the read enables
of one macro, a net of one row that the tree does not cover. Of the 38 fanout violators, 24 are
macro buffers with 16 loads: their eight SRAM pins and the eight antenna diodes that global
route puts beside those pins. The other 14, with 9 to 28 loads, are buffers of the placer and
of design repair, against 10 such in r23. The flow now gives a macro buffer four pins, so that it drives
eight loads; that change has not yet been taken to global route. The clock-pin slews are on add
pointer slot leaves and the add input branch, which the post-route rounds list and strengthen;
they did not run on this database.
