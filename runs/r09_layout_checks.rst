Sign-off layout checks on the first route
=========================================

The layout group of the sign-off was run on the routed database and GDS of run r08
(``build/flow/first_route/final.odb``, before the antenna repair and its second route), with
``signoff run signoff/homux.toml --only placement,macros,grid,routing,antenna``. This is not a
whole sign-off run, and the other groups were not run.

Results
-------

.. code-block:: text

   PASS  placement    3 of 3 items passed, 35 s
   PASS  macros       7 of 7 items passed, 109 s
   PASS  grid         11 of 11 items passed, 112 s
   FAIL  antenna      0 of 1 items passed, 112 s
           fail nets: 21 nets break an antenna rule: _06401_ on Metal4 at place17435/A (ratio 264.34, at most 200.00), ...
   FAIL  routing      5 of 6 items passed, 536 s
           fail top_layer: 82 nets above Metal5: add_clk on TopMetal2 at 368.000 2658.500 um, add_data[0] on TopMetal2 at 141.500 1056.000 um, ...
   figures: die_area_um2=7.84e+06 core_area_um2=4.3597e+06 cell_area_um2=1.2865e+06 wire_length_um=4.742e+06

Every instance is legally placed, the twelve SRAMs reach the grid and agree with their views,
and each of VDD, VSS, IOVDD and IOVSS is in one piece and fed. The routing has no open, short
or rule violation on its 64,122 signal nets.

Findings
--------

The 21 antenna nets are the ones that the route stage's antenna repair was working on when the
run was stopped (57 diodes inserted, second route unfinished), so the next full run of the
route stage is expected to clear them.

The 82 nets above Metal5 are the 82 signal ports. Each port's pin was made on TopMetal2, on the
pad's own pin and on its bond pad. The pad pin of ``sg13g2_IOPad*`` has shapes on Metal2 to
TopMetal2, so the port pins can be made on Metal5 or below instead, which keeps every signal
net within Metal1 to Metal5 as the requirements ask. The pad stage will make that change in
the next run; no wire of the router is above Metal5.

Not checked
-----------

DRC and LVS of the GDS, timing with the sign-off's own extraction, power, IR drop, and the
function and logic groups on the routed netlist.
