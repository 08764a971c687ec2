Supply rails end at the core edge
=================================

The EM report on the release run's current files (r25) failed on VSS. Two Metal1 items read
132.1% of the derated limit, 0.1202 mA across the 0.26 um VSS pin fingers of
``u_core.u_frame_gen.g_lane[0].g_slot[5].value[5]_reg`` and ``_36531_`` at (2443.24, 1466.94)
um, and the VSS rail beside them read 91.1%. Both lie at the east edge of the logic field, 5.7
um from the core ring.

Cause
-----

The grid joined every Metal1 follow-pin rail to the east and west sides of the core ring. The
east VSS pad's strap meets the ring at y 1,474 to 1,494 um, so the ring there is at the net's
lowest voltage, and the last TopMetal1 strap, 36 um inside the core, is higher. Each rail
between them is a parallel path, and it carried current from the strap to the ring that no
cell on it draws. Across the core edge the VSS rails carried 2.96 mA into the east ring side
and 1.72 mA into the west, and the VDD rails 2.25 and 1.15 mA. The east VSS rails from y 1,406
to 1,610 um carried 50 to 140 uA each, where a rail in the interior carries a few uA.

The solver adds to the figure. Its netlist, written by ``write_pg_spice`` after the same
``analyze_power_grid`` call, holds one node for each cell's supply pin, joined by 1 mOhm links
to every rail node under the pin's shapes. The current file leaves those 399,942 links out.
The rail current therefore crosses each cell through its pin node and rejoins the drawn metal
at a pin finger, which is why the file shows it on a finger and why the rail current jumps
between 1e-12 and 9e-5 A from segment to segment. The failing node has 0.011 uA in and 120.2
uA out in the current file, and the flop itself draws 0.12 uA:

.. code-block:: text

   Metal1,2443.1300,1466.6400,Metal1,2443.2400,1466.9350,1.148e-08
   Metal1,2443.2400,1466.9350,Metal1,2443.3900,1466.2000,1.202e-04
   Metal1,2443.3900,1466.2000,Metal1,2443.5000,1466.6400,1.202e-04
   Metal1,2443.5000,1466.6400,Metal1,2448.9250,1466.6400,1.202e-04

   R851376 ITermNode_Metal1_2435463_1466942 Node_Metal1_2443240_1466935 R=1.000000e-03

The links also make the rail conduct better than drawn. Solved alone between the strap and the
ring, the rail at y 1,466.64 um is 14.6 Ohm in the solver's model against 23.4 Ohm for a plain
0.44 um rail through the same stacks, so the drawn rail would carry about 0.6 times the
current. That estimate comes from a local solve only. The report judges the current on the
pin finger at 0.26 um, where the drawn metal that carries it is the 0.44 um rail (78.1% at that
width). The report's width rule was left as it is, and the current that needs no cell was
removed at the grid.

Change
------

flow/pdn.tcl no longer extends the Metal1 rails to the core ring (commit 9a82a68). The ring
now meets the grid through the TopMetal1 and TopMetal2 straps only. Run on the scan database,
the changed script ends the rails at the core edge (x 355.20 to 2,444.64 um) and drops the 552
VDD and 554 VSS ring stacks. Inside the core the grid is the same shape for shape.

The change was judged before the rebuild on a copy of the release run's routed database with
only that edit, by the sign-off run's own VDD and VSS analysis with the database path changed,
and the unchanged scripts/em_report.py. The same method on the unedited copy gives the release
run's files byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release grid (r25)
     - Rails end at the core edge
   * - VSS worst item
     - 132.1%, pin finger at (2443.24, 1466.94), fail
     - 97.0%, pin finger of ``clkbuf_5_14__f_core_clk_in`` at (1128.54, 1195.03)
   * - VSS Metal1 items over the limit
     - 2
     - 0
   * - VSS worst grid wire
     - 91.1%
     - 64.8%
   * - VDD worst item, worst grid wire
     - 62.4%, 40.9%
     - 62.4%, 43.8%
   * - VSS Metal1 peak in the edge strips (x under 420 or over 2,300 um)
     - 140.3 uA, 407 segments over 50 uA
     - 46.4 uA, none over 50 uA
   * - Worst drop of an edge cell, VSS and VDD
     - 2.42 and 2.14 mV
     - 2.24 and 2.67 mV
   * - EM report failures
     - 3
     - 0

The new worst VSS item stood at 96.8% before and did not move. It is the own current of a
buf_16 clock buffer (121.6 uW, 88 uA to the strap at x 1,122.5 um), judged again on a pin
finger, and it reads 57% at the rail's width. Edge cells lose the ring as a second feed. Their
worst VDD drop rises from 2.14 to 2.67 mV, against 19.2 mV. The 4.7 mA that the VSS rails
carried into the ring moves to the straps, which stay under 10% of their limits.

What failed or went unchecked
-----------------------------

- The figures above come from the routed database with only the grid edited. A rebuild of
  commit 9a82a68 by ``make signoff`` from a fresh clone reached global route with no overflow
  and was stopped at the start of detailed routing, to give the machine to the rebuild of the
  next RTL change (r34), which carries the same grid. An earlier rebuild of 1eef4fc, without
  the change, was stopped in global route for the same reason. The grid's EM and IR figures on
  routed wires are those of r34.
- With the change, the VSS solution dissipates less in the grid (93.4 against 96.9 uW) and its
  worst drop falls from 3.34 to 3.22 mV, which removing metal cannot do with the same sources
  and loads. The solver's netlist stopped with ``map::at`` before its current sources, so where
  they differ was not found. VDD moves the expected way.
- A strap pair at each core edge, more stacks near the edges and wider rails were not run.
- The 97.0% item passes with little margin on the pin-finger width.
