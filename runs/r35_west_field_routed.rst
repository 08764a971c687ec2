West field on main's flow, routed
=================================

The west field of r30 was merged with main's flow of r34 (branch ``west-field-merge``, commit
7903fac), with the add input branch hung on the add trunk's root buffer and kept out of the add
clock's zones. ``make signoff`` ran from that commit in its own build folder at a lower priority
than r34, and was stopped in its repair rounds to give r34 the machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - r34 (main's flow)
     - This run
   * - Overflow at global route
     - 0
     - 0
   * - Add insertion, global route (ns)
     - 0.856 to 3.557
     - 0.681 to 2.445
   * - Core insertion, global route (ns)
     - 1.500 to 2.607
     - 1.283 to 2.557
   * - Worst typical clock-pin slew, global route
     - 133.7 ps
     - 87.6 ps, none over 130 ps
   * - Detailed route
     - 0 violations
     - 0 violations
   * - Add, core and tx insertion, detailed route before repair (ns)
     - 4.074, 2.708, 1.607
     - 2.374, 2.493, 0.992
   * - Core setup before the first repair round
     - -1.337 ns
     - -0.501 ns

Global placement again reverted one fenced region to an earlier snapshot (GPL-0999, overflow
0.194), as in r30. The routed add insertion is 1.1 ns under the limit, against 0.57 ns over it
for main's flow.

What failed or went unchecked
-----------------------------

- The repair rounds, the final stage, the GDS and the sign-off did not run.
- The trunk rule was not checked on the routed wires.
- The flow is not on main.
