Supply EM report on r38: cell pins, worst wire and via, pad straps
===================================================================

The EM report (``scripts/em_report.py``) reads the sign-off's current file of each rail, one line
per resistor of the solver's mesh, and rates every resistor against the derated limit at the width
of the drawn shape under it. This record reads r38's files with it, explains why its worst cell
pin moves from run to run, and changes two of its lines. The report now prints the worst drawn
wire and the worst via array of each rail, and it judges the strap of each core supply pad, where
its pad strap line judged the bond pads' port shapes.

Both versions ran in r38's build folder on the current files of its sign-off and its final
database, at two threads, in 39 s before and 44 s after:

.. code-block:: text

   openroad -python -threads 2 -exit scripts/em_report.py build/signoff/homux/ir \
     --database build/flow/final.odb

Cell pins
---------

A cell's supply pin is a piece of the Metal1 rail across the cell and a row of 0.26 um fingers.
The solver joins every shape of the pin to one pin node by 1 mOhm links (r31 read them in the
solver's netlist), puts the cell's whole current on that node, and leaves the links out of the
current file. The cell's current therefore enters the drawn metal at the one finger node that is
nearest the via stack in the solver's model, and the report judges that current at the finger's
0.26 um. A pin line judges a cell's lumped current, not the current of one finger.

The worst VSS pin of r38 is of this kind. ``clkbuf_6_55__f_core_clk_in_regs`` is a buf_16 at x
1,524.48 to 1,536.48 um, with twelve VSS fingers, and draws 103.4 uW on the workload, 86.2 uA.
Its westmost finger node takes in 83.28 uA from the missing link and passes it down to the rail,
which carries it 22 um west to the VSS strap's stack at x 1,502.8 um. The rail under the other
eleven fingers carries under 3 uA. The file cannot tell the cell's own current from that of cells
further east passing through its pin node. These are the VSS current file's lines at the finger:

.. code-block:: text

   Metal1,1523.4450,1428.8400,Metal1,1524.7400,1428.8400,8.328e-05
   Metal1,1524.7400,1428.8400,Metal1,1524.8000,1429.3350,8.328e-05
   Metal1,1524.8000,1429.3350,Metal1,1525.0000,1428.5320,5.531e-08
   Metal1,1525.0700,1428.8400,Metal1,1525.7600,1428.8400,5.531e-08
   Metal1,1525.7600,1428.8400,Metal1,1526.0200,1428.8400,2.674e-06

On silicon the cell's current divides over its fingers, so the 91.5% is not a current density in
any drawn shape. The drawn metal that carries all of it is the 0.44 um rail beside the cell. The
report's own worst VSS wire is that rail, at 54.1%. A one-dimensional estimate of the drawn rail
gives nearly the same figure. It spreads the current of each of the 30 cells on that rail between
the stacks at x 1,502.8 and 1,578.4 um over the cell's width, with the power that the sign-off
gave each cell, and takes both stacks as ideal.

.. list-table:: The worst VSS pin of r38 and the rail beside it
   :header-rows: 1

   * - Item
     - Current
     - Width
     - Share of the limit
   * - Westmost finger, as the current file gives it
     - 83.3 uA
     - 0.26 um
     - 91.5%
   * - Rail between the cell and the stack, current file
     - 83.3 uA
     - 0.44 um
     - 54.1%
   * - Rail at the west stack, one-dimensional estimate
     - 88.3 uA
     - 0.44 um
     - 57.4%

The worst pin is not a hot spot, and the grid needs no change for it. It moves with placement for
three reasons:

- It follows the cells with the largest current, which are the buf_16 clock buffers of 60 to
  100 uA. The clock trees and the repair rounds place them anew in every run.
- The share of a cell's current that leaves by one finger depends on the stacks on either side
  and on its neighbours. The links bridge the rail under every cell, so a rail full of cells
  conducts better than drawn (r31 solved one rail at 14.6 Ohm against 23.4 Ohm drawn). The
  83.3 uA on the finger of ``clkbuf_6_55__f_core_clk_in_regs`` is 97% of its current, where a
  plain rail would take 63% of it west.
- A cell whose links bridge a stretch of rail carries the current of the cells beyond it through
  its pin node. Such a cell needs no current of its own to head the list.

.. list-table:: Worst VSS pin by run
   :header-rows: 1

   * - Run
     - Share
     - Pin
     - Current on the finger
   * - r31
     - 97.0%
     - ``clkbuf_5_14__f_core_clk_in``, buf_16
     - its own, 88 uA of 101 uA
   * - r36
     - 44.3%
     - ``u_core.g_ram[11].u_es_ram.u_sram_25551``
     - 40.3 uA. Cells of that name are tie cells in r38, which draw next to nothing, so the
       current passed through its pin node
   * - r38
     - 91.5%
     - ``clkbuf_6_55__f_core_clk_in_regs``, buf_16
     - 83.3 uA, near its whole 86.2 uA

A pin line fails once 0.091 mA leaves a cell by one finger (0.35 mA/um times 0.26 um). The
buf_16 of r31 drew 121.6 uW, so a placement that sends most of such a cell's current one way can
fail the report on a figure that is not a density in any shape. The report now prints a note
under each rail's worst pin line that says what it judges. The rating itself was not changed.

Worst wire and via
------------------

The report keeps every other line that it printed and adds two for each rail: the worst drawn supply
wire (grid, straps, ring and the pad ring's rails, without cell pins and port shapes) and the worst
via array, its summed current spread over its cuts. On r38 they read:

.. code-block:: text

   PASS VDD worst wire: 57.0% of the derated limit on Metal1 at (379.900, 2422.980)-(382.080, 2422.980) um, 0.1995 of 0.3500 mA/um, 0.0878 mA over 0.440 um (wire)
   PASS VDD worst via array: 5.0% of the derated limit on TopVia2 at (2466.640, 1408.420) um, 0.1743 of 3.5000 mA/cut, 8.7163 mA over 50 cuts (pad_strap_via_10000_20000, 9 resistors)
   PASS VSS worst wire: 54.1% of the derated limit on Metal1 at (1519.505, 1428.840)-(1520.395, 1428.840) um, 0.1893 of 0.3500 mA/um, 0.0833 mA over 0.440 um (wire)
   PASS VSS worst via array: 5.6% of the derated limit on TopVia2 at (2453.640, 1502.920) um, 0.1960 of 3.5000 mA/cut, 1.9600 mA over 10 cuts (via6_7_10000_5000_2_5_1960_1960, 1 resistor)

The worst VDD wire is a real density in a real shape. The add clock's trunk and branch roots,
two buf_16 cells of 26.7 and 61.1 uA, sit on one VDD rail at x 368.16 to 380.16 um in the north-west
corner. The rails end at the core edge (r31), and the first VDD strap stands at x 404.1 um, so
the 87.8 uA of both cells has one way out, 24 um east along the 0.44 um rail. No attribution is
involved, since all of it crosses the rail at the cells' east edge. r36 had its worst VDD wire on
the same segment at 48.5%. The VDD rails run 51.4 um from the west core edge and 72.4 um from the
east edge to their last stack, where the VSS rails run 13.6 and 34.6 um.

Pad straps
----------

The old pad strap line judged every segment on a port shape of the net. The sign-off turns the
net's pins into wires and feeds each rail at one point on each pad strap, so the only port shapes
that no other wire covers are the 70 um bond pads, on the far side of the feed point. The line
read 0.0000 mA on both rails:

.. code-block:: text

   PASS VDD worst pad strap: 0.0% of the derated limit on TopMetal2 at (105.000, 1400.000)-(115.000, 1400.000) um, 0.0000 of 5.6000 mA/um, 0.0000 mA over 70.000 um (port VDD)

The report now finds the strap of each core supply pad as ``flow/pdn.tcl`` draws it, the one wire
of the pad's net over the pad that also lies over a ring side of that net. It takes the feed point
in the middle of the strap's stretch over the pad, as ``flow/power_sources.py`` does for the
sign-off, and sums the current of every resistor on the strap that crosses a line across it,
at every place between the feed point and the ring side. The largest sum is judged at the strap's
drawn width. The TopVia2 array that joins the strap to a ring side on the other layer is judged
in the same line. The straps of each rail must carry the solver's whole rail current, taken from
its log, within 2%, so a feed point that lies off its strap fails the report. On r38 the five
straps of each rail carry 39.993 mA of 40.000 mA.

.. list-table:: Pad straps of r38, 20 um wide
   :header-rows: 1

   * - Pad
     - Edge
     - Layer
     - Current (mA)
     - Strap
     - TopVia2 array onto the ring
   * - ``g_pad_core_supply[0].u_pad_vdd``
     - west
     - TopMetal2
     - 6.664
     - 6.0%
     - 3.8%, 50 cuts
   * - ``g_pad_core_supply[1].u_pad_vdd``
     - north
     - TopMetal2
     - 9.030
     - 8.1%
     - none, lands on the ring's TopMetal2 side
   * - ``g_pad_core_supply[2].u_pad_vdd``
     - east
     - TopMetal2
     - 8.717
     - 7.8%
     - 5.0%, 50 cuts
   * - ``g_pad_core_supply[3].u_pad_vdd``
     - south
     - TopMetal2
     - 7.306
     - 6.5%
     - none
   * - ``g_pad_core_supply[4].u_pad_vdd``
     - south
     - TopMetal2
     - 8.276
     - 7.4%
     - none
   * - ``g_pad_core_supply[0].u_pad_vss``
     - west
     - TopMetal2
     - 7.842
     - 7.0%
     - 4.5%, 50 cuts
   * - ``g_pad_core_supply[1].u_pad_vss``
     - north
     - TopMetal1
     - 7.744
     - 7.4%
     - 4.4%, 50 cuts
   * - ``g_pad_core_supply[2].u_pad_vss``
     - east
     - TopMetal2
     - 9.418
     - 8.4%
     - 5.4%, 50 cuts
   * - ``g_pad_core_supply[3].u_pad_vss``
     - south
     - TopMetal1
     - 7.270
     - 6.9%
     - 4.2%, 50 cuts
   * - ``g_pad_core_supply[4].u_pad_vss``
     - south
     - TopMetal1
     - 7.719
     - 7.4%
     - 4.4%, 50 cuts

The sum across the strap matters where the solver meshes a strap with parallel resistors. Beside
the east VDD strap's via array two resistors carry 1.960 and 6.757 mA side by side, and a rating
per resistor at the full width would see only the larger.

``make check-em-fault`` now also writes a copy of the final database with the strap of
``g_pad_core_supply[4].u_pad_vdd`` drawn 1 um wide (``tests/power/narrow_strap.py``), runs the
report on it with the same current files, and fails unless the report fails on that strap's line.
The whole target ran on r38's data in 1 min 43 s at two threads, with ``OUT`` set to a folder that holds r38's
final database and ``SIGNOFF_IR`` to its sign-off's current files:

.. code-block:: text

   narrow_strap: g_pad_core_supply[4].u_pad_vdd VDD strap on TopMetal2 narrowed from 20.000 to 1.000 um, 1 pin shapes with it, written to build/r38/em_fault/narrow_strap.odb
   FAIL VDD pad strap of g_pad_core_supply\[4\].u_pad_vdd: 147.8% of the derated limit on TopMetal2 at (1744.000, 311.500) um, 8.2760 of 5.6000 mA/um, 8.2760 mA over 1.000 um
   check-em-fault, ir-map-fault: corrupt inputs, tightened limits and a narrow pad strap caught

The report before this change, run on the same copy, still passed its pad strap line at 0.0%, and
the target failed with it (``the report failed without a failing line for the strap``). The
corrupt files and the tightened limit still fail.

Before and after
----------------

.. list-table:: The report on r38's files
   :header-rows: 1

   * - Line
     - Before
     - After
   * - VDD worst segment, worst via
     - 57.0%, 5.0%
     - 57.0%, 5.0%
   * - VSS worst segment, worst via
     - 91.5% (pin), 5.6%
     - 91.5% (pin), 5.6%
   * - Worst wire, VDD and VSS
     - not printed (grid wire 57.0% and 54.1%)
     - 57.0% and 54.1%
   * - Worst via array, VDD and VSS
     - not printed
     - 5.0% and 5.6%
   * - Pad strap, VDD
     - one line, 0.0%, 0.0000 mA, bond pad port
     - five lines, 6.0% to 8.1%, 6.664 to 9.030 mA
   * - Pad strap, VSS
     - one line, 0.0%, 0.0000 mA, bond pad port
     - five lines, 6.9% to 8.4%, 7.270 to 9.418 mA
   * - Pad straps against the rail current
     - not checked
     - 39.993 of 40.000 mA on each rail
   * - Failures
     - 0
     - 0

Grid change for the next build
------------------------------

The change below is proposed and not in ``flow/pdn.tcl``. It adds one VDD strap on TopMetal1
just inside each core edge, so that no VDD rail end is fed from one side over more than 7.6 um.
It goes after the two ``add_pdn_stripe`` commands of the core grid:

.. code-block:: tcl

   add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -nets VDD \
     -offset 4.3 -pitch 2077.5 -number_of_straps 2 -extend_to_core_ring

Run on r38's scan database with a copy of the script, pdngen drew the two straps at x 357.0 to
362.0 and 2,434.5 to 2,439.5 um, each with 276 rail stacks, and ``check_power_grid`` found both
nets connected with no warning. pdngen leaves out a strap that stands 2.6 um or less from a VSS
strap, or overlaps one, without a message. It drew no west strap at offsets of 6.0, 17.0 and
20.8 um, so any other offset must be checked in the power-grid database.

With r38's placement, the one-dimensional estimate puts the add clock roots' rail at 60.5 uA,
39.3%. For the present grid it gives 87.8 uA, 57.0%, the current file's own figure. Each new strap also costs a column of stacks through Metal2 to Metal5,
like every other strap, in the west and east strips. The chip's worst real wire would then be
the VSS rail beside ``clkbuf_6_55__f_core_clk_in_regs`` at 54.1%. A single buf_16 beside its
stack puts its whole current in one rail whatever the strap pitch, and halving the TopMetal1
pitch lowers that rail only from 57.4% to 49.9% by the same estimate.

Not run or not examined
-----------------------

- The proposed grid was not routed, solved or checked for DRC. Its figure is the
  one-dimensional estimate on r38's placement, which takes the stacks as ideal.
- The current of a single finger on silicon was not found, since the cells' internal layout was
  not read. The pin lines still judge the lumped current and can fail on it.
- r36's current files were not read. The reading of its worst pin rests on the cell's name.
- The narrow strap case changes the database and keeps the current files of the 20 um strap,
  so it checks that the report takes the width from the database. The solver was not rerun on it.
- The feed points are derived from the database, not read from the sign-off's own source list.
  The check against the rail current is what ties the two together.
