Die size from the first placement
=================================

The plan sets a 2,700 um die from the pad ring and leaves the final size to the first
synthesis. The requirements fix the die at whichever is larger, the pad ring or 52%
utilization of the core.

Cause
-----

With the 2,700 um die the rows inside the core ring are 1,990 um square (3.956 mm2). After
scan replacement, timing-driven placement and design repair the cells took 1.188 mm2 and the
twelve SRAMs 1.062 mm2:

.. code-block:: text

   FAIL  utilization at most 52%: 56.9% (1.188 mm2 cells, 1.062 mm2 macros, 3.956 mm2 core)

So the die is not pad-limited. At 52% the cells and macros need 2.25 / 0.52 = 4.33 mm2 of
rows, that is a 2,081 um core, before the clock tree and hold buffers are added.

Fix
---

The die grows by 100 um to 2,800 um. The pad row is then 2,160 um long, the pads stand 6 um
apart with 8 um at each corner, and the rows inside the ring are 2,090 um square (4.360 mm2).
The macro rows keep their coordinates from the core's lower-left corner, so the 100 um fall
to the logic field above the top macro row and to the east strip.

.. code-block:: text

   PASS  utilization at most 52%: 51.5% (1.183 mm2 cells, 1.062 mm2 macros, 4.360 mm2 core)

The larger core lengthened the wires between the read lanes and ``ptr_gen``, and the worst
core path (``es_lane`` ``fg_head`` to the SRAM read address) went from 0.000 to -0.479 ns.
A ``repair_timing -setup`` step after ``repair_design`` brought it to -0.083 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2,700 um die
     - 2,800 um die
     - 2,800 um die, setup repair
   * - Utilization
     - 56.9%
     - 51.5%
     - 51.5%
   * - core_clk WNS (ns)
     - 0.000
     - -0.479
     - -0.083
   * - core_clk TNS (ns)
     - 0.000
     - -2.049
     - -0.092
   * - line_clk WNS (ns), ideal clocks
     - -1.524
     - -1.513
     - -0.327

Open
----

The margin to 52% is 0.5 points, and the tree, hold repair and timing repair after it will
use some of it. A shorter ``COUNTER_WIDTH`` would also win area, but that is a choice for the
specification. The pad ring's DRC, which fixes the least filler, has not been run.
