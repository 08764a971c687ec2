Pad ring currents and the EM report
===================================

The EM report of r17 ended with a pad filler's Metal3 VSS pin at 116% of the derated limit,
listed but not judged, because the report took it at the filler's 1 um width where the pad
ring's rail is 18 um wide. This run finds out whether the sign-off's current files send core
supply current along the pad ring's rails, and judges them.

No current files of r17 were kept, so the final stage (``flow/final.tcl``) was run on the
database of the third repair round of a rebuild of the flow (its ``8_eco3.odb``, read as
``8_eco4.odb``), and ``signoff run signoff/homux.toml --only ir`` judged that database, running
the workload for power itself.
This is not the database that r17 signed off, but it has the same grid and nearly the same cells
(68,468 against 68,481, 55% utilization), and its power and drop agree with r17:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 772 s
           note: the pads' own current is left out
           note: static, with ideal supplies: VDD at the 5 points of power.sources; VSS at the 10 points of power.sources
   drop/VDD  0.33633 % (at most 1.6), 4.04 mV at clkbuf_leaf_111_core_clk_in (1574.36, 949.232)
   drop/VSS  0.2565 % (at most 1.6), 3.08 mV at clkbuf_6_30_0_core_clk_in_regs (1451.96, 937.137)

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r20
   * - Power on the workload
     - 98.3 mW (pads 50.0)
     - 98.3 mW (pads 50.0, SRAMs 3.8, cells 44.5)
   * - Drop at 1.25 times power, ``scripts/ir_map.py``
     - VDD 5.045 mV, VSS 3.848 mV
     - VDD 5.045 mV, VSS 3.848 mV

What the current files show
---------------------------

The core ring is joined to the pad ring's rails over nearly every pad. The grid script removes
the strap wires that pdngen lands on pads other than the core supply pads, but their TopVia2
arrays (95 on VDD, 100 on VSS) and their TopMetal2 pin shapes stay, and the sign-off turns pin
shapes into wires. The IR analysis joins the Metal3, Metal4, Metal5 and TopMetal1 rails of each
I/O cell at that cell's terminal node, which the current file does not list. So most of the core
current runs along the pad ring's rails before it reaches the ring.

The straps from the north and south core supply pads do not reach the core ring at all. They
are drawn on TopMetal2 like the ring's north and south sides: the VDD straps end 2 um short of
the VDD ring (at y 326.32 um against 328.32 um on the south edge), and the VSS straps end
outside the VDD ring, which lies between them and the VSS ring. This is so in the power-grid
database already. No current crosses the north and south edges, and the supply of those pads
reaches the core along the pad ring's rails and the straps of the west and east edges.

.. list-table:: Current into the core ring, summed over the straps that cross the pad row's inner edge
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Core current
     - 40.25 mA
     - 40.25 mA
   * - Through the straps over the core supply pads
     - 9.6 mA
     - 13.3 mA
   * - Through the straps over other pads, after the pad ring's rails
     - 30.6 mA
     - 26.9 mA
   * - West and east edges
     - 18.9 and 21.4 mA
     - 18.6 and 21.6 mA
   * - North and south edges
     - 0
     - 0
   * - Largest current in a pad ring rail segment
     - 5.78 mA, TopMetal1
     - 3.37 mA, TopMetal1

The filler pin therefore carries core current as a piece of the rail. The segment rated at
116.2% in r17, and again by the old report on these files, runs 40.5 um along the east pad row's
VSS Metal3 rail, from the 1 um filler ``IO_FILL_IO_EAST_11_5`` to the middle of the next pad,
and carries 0.81 mA.

The EM report
-------------

``scripts/em_report.py`` now reads the supply pins of the kit's I/O cells from the kit's I/O LEF
at run time and checks that the database holds the same shapes. A supply shape that reaches a
side edge of its cell, or a corner's core-side edge, is a piece of the rail, drawn as wide as it
runs along that edge: 18 um on Metal3, Metal5 and TopMetal1, and 15.8 um on Metal4. Every
segment that rail pieces cover over its whole length is judged at the narrowest width drawn
along it, and every via array standing on the rail is reported as a pad ring via. Pins of cells,
SRAMs and pads are judged as well, and every rail's report names its worst segment and via.

.. list-table:: The EM report on r20's current files
   :header-rows: 1

   * - Item
     - Before
     - After
   * - VSS segment across ``IO_FILL_IO_EAST_11_5``
     - 116.2% on Metal3 at 1 um, not judged (102.1% on Metal4, 116.2% on Metal5)
     - 6.5% on Metal3, judged at the rail's 18 um
   * - Worst pad ring rail segment
     - not reported
     - VDD 7.8%, VSS 6.7%
   * - Worst pad ring via
     - counted with the grid vias
     - VDD 6.0%, VSS 2.3%
   * - Worst cell pin
     - not judged
     - VDD 77.0%, VSS 87.1%, on Metal1
   * - Worst grid wire and via
     - VDD 54.0% and 6.0%, VSS 57.6% and 4.5%
     - VDD 54.0% and 4.8%, VSS 57.6% and 4.5%, because the VDD via at 6.0% stands on the pad ring

``make check-em`` on these files (``SIGNOFF_IR=build/signoff/hem_ir/ir``, at two threads):

.. code-block:: text

   em_report: VDD: 1714 resistors lie on the pad ring's rails and carry up to 5.7810 mA, and 95 via arrays join those rails to the ring straps
   PASS VDD worst segment: 77.0% of the derated limit on Metal1 at (2353.260, 1674.540)-(2353.455, 1675.040) um, 0.2695 of 0.3500 mA/um, 0.0701 mA over 0.260 um (pin VDD of _49893_)
   PASS VDD worst via: 6.0% of the derated limit on TopVia2 at (2511.000, 1465.995) um, 0.2107 of 3.5000 mA/cut, 11.3770 mA over 54 cuts (via6_7_18000_13330_6_9_1960_1960, 8 resistors, on rail vdd of g_pad_core_supply\[2\].u_pad_vss)
   PASS VDD worst pad ring rail: 7.8% of the derated limit on Metal4 at (2512.100, 1314.000)-(2512.100, 1356.500) um, 0.0549 of 0.7000 mA/um, 0.8677 mA over 15.800 um (rail vdd of g_pad_line_data\[11\].u_pad)
   PASS VDD worst pad ring via: 6.0% of the derated limit on TopVia2 at (2511.000, 1465.995) um, 0.2107 of 3.5000 mA/cut, 11.3770 mA over 54 cuts (via6_7_18000_13330_6_9_1960_1960, 8 resistors, on rail vdd of g_pad_core_supply\[2\].u_pad_vss)
   em_report: VSS: 1769 resistors lie on the pad ring's rails and carry up to 3.3740 mA, and 100 via arrays join those rails to the ring straps
   PASS VSS worst segment: 87.1% of the derated limit on Metal1 at (2443.735, 1723.975)-(2443.870, 1723.680) um, 0.3048 of 0.3500 mA/um, 0.0793 mA over 0.260 um (pin VSS of u_core.u_frame_gen.g_lane\[0\].g_slot\[8\].value\[5\]_reg)
   PASS VSS worst via: 4.5% of the derated limit on TopVia2 at (2453.640, 1351.720) um, 0.1589 of 3.5000 mA/cut, 1.5890 mA over 10 cuts (via6_7_10000_5000_2_5_1960_1960, 1 resistor)
   PASS VSS worst pad ring rail: 6.7% of the derated limit on Metal4 at (2489.900, 1314.000)-(2489.900, 1356.500) um, 0.0469 of 0.7000 mA/um, 0.7417 mA over 15.800 um (rail vss of g_pad_line_data\[11\].u_pad)
   PASS VSS worst pad ring via: 2.3% of the derated limit on TopVia2 at (2491.000, 1492.655) um, 0.0794 of 3.5000 mA/cut, 4.2854 mA over 54 cuts (via6_7_18000_13330_6_9_1960_1960, 10 resistors, on rail vss of g_pad_core_supply\[2\].u_pad_vss)
   em_report: 0 failures

``make check-em-fault`` still fails the corrupt current files (an unknown header, a short line
and an unknown layer) and the limits tightened a thousand times:

.. code-block:: text

   check-em-fault, ir-map-fault: corrupt inputs and tightened limits caught

Not covered
-----------

The sign-off feeds each rail at the point where a ring strap lands on the pad ring, so the
stretch of rail from a core supply pad's own cell to that point is in no current file. The
current files do not list the joins between a cell's rail layers either, so no via inside an
I/O cell is judged. The other sign-off checks were not run on this database, and the straps that
end short of the ring are reported but not changed.
