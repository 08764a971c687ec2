Clock gate clones for the spread add pointer slots
==================================================

In r23 the add clock reached 3.618 ns at global route and 4.065 ns routed, against 3.2 and 3.5.
The latest pins were add pointer slot registers. Each slot has one clock gate, and the placer
spreads most slots widely. On the r23 placement, 36 of the 48 slots span 1,250 to 1,550 um in
half-perimeter and the other 12 about 400 um. The tree builder gives each gate its own subtree,
which starts at the gate and spreads again to the registers, and on r18's worst add path that
subtree took 0.95 ns at global route.

Change tried
------------

A step ahead of the tree builder cloned each clock gate whose registers span more than 600 um.
It split the registers in two along the longer side of their box until each group held at most
8 registers within 200 um, and gave every group after the first its own copy of the gate, with
the same enable and test inputs, at the group's centre. It then legalized. The sign-off's
equivalence check accepts cloned gates.

The trial ran from a copy of the flow on the r23 placement (commit 1255aaa) at three threads,
beside the release run. It was judged at the tree stage with placement parasitics.

A first version cloned every gate whose registers spread beyond 100 um. That made 1,984 copies
of 599 gates, and setup repair after the tree stopped on the utilization limit
(``RSZ-0025 max utilization reached``). The second cloned the 38 gates over 600 um into 379
copies: the 36 slots, the H1 capture gate (192 registers over 2,170 um) and the write map gate.

Result
------

The latest register clock pin of each unit at the slow corner, from the tree stage's database:

.. list-table::
   :header-rows: 1

   * - Unit
     - r23 (ns)
     - Gate clones (ns)
   * - ``add_pointer`` slots
     - 3.125
     - 3.281
   * - ``es_write`` row registers
     - 2.851
     - 3.463
   * - ``add_pointer`` H1 registers
     - 2.939
     - 3.017
   * - SRAM write clocks (add)
     - 2.174
     - 2.948
   * - Core clock, all pins
     - 2.769
     - 2.948

The clones made every branch of the add tree later, the slots included. The upper tree then
had 379 more sinks spread over the same area, so it gained a level, and the slot registers
still lie over a millimetre apart, far from the add pad. The subtree below a gate is not where
the time goes. The distance from the north-west add pad to registers placed across the die is.
The clones were not taken further and are not in the flow.

What it shows
-------------

- The add tree stays late while add-domain logic sits across the die. The floorplan's west strip
  for the add pointer (the fences of r22) remains the change at the cause, and it needs the
  write side in the channels to route.
- The r23 routed failure has a second cause besides the insertion. Its first repair round fixed
  12 hold misses at the slow corner that come from the add tree's skew (0.66 to 4.07 ns over
  the domain). Four of its delay cells (``hold29990`` to ``hold29993``, 2.9 ns together) went on
  gates shared with the broadcast from ``add_capture`` to the slots. Before rerouting, the
  round's estimate read -0.294 ns. After rerouting and extraction it read -1.463 ns on 137
  endpoints, with those delay cells on the worst path. Hold repair in the repair rounds needs a
  setup margin that covers the reroute, which the flow does not yet give it.
