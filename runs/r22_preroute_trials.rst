Pre-route trials: add pointer fences, BIST fan-out and tree repeaters
======================================================================

The sign-off runs r17 and r18 left the add clock's insertion (3.751 ns against 3.5), the
clock-pin slew of one ``add_pointer`` slot (179 ps against 150 at the typical corner) and the
slew of one SRAM BIST address pin (0.791 ns against 0.595) open, and the four post-route rounds
did most of their work on slews and loads. These trials moved that work before routing and
were judged at placement, at the tree stage and at global route, on the databases of the r19
rebuild up to the power grid. They ran from copies of the flow at four threads, three at a time.

Baseline
--------

The r19 rebuild (the fourth-pass flow) gives these figures at the slow corner, from
``scripts/clock_insertion.py`` and ``flow/clock_slew_typ.tcl`` on its own databases:

.. list-table::
   :header-rows: 1

   * - Stage
     - Core insertion (ns)
     - Add insertion (ns)
     - Clock-pin slew, typical
   * - Tree (placement parasitics)
     - 3.292
     - 3.326
     - not measured
   * - Global route (its parasitics)
     - 3.528
     - 3.570
     - 238.8 ps worst, 5 pins over 130 ps

The slots of the add pointer spread widely. Over its 48 slots the half-perimeter of each slot's
26 cells has a median of 1,075 um and a maximum of 1,452 um, and each slot's gated clock
subtree spreads with them.

Add pointer fences
------------------

Global placement fenced ``u_add_pointer`` into the west strip by the add pads, x 0 to 150 um of
the core, as the plan's core regions give it. Synthesis keeps the unit's name on its registers
only, so the script found its gates by their loads.

1. One fence for the whole unit (3,462 cells) kept the strip, but each slot still spread over
   about 400 um of it (median 537 um).
2. One box a slot and one for the shared logic, stacked down the strip, brought each slot to a
   median of 115 um (129 um at most). The timing-driven placer then stopped on the add reset's
   2,787 loads (``RSZ-2008 buffering pin _70257_/X: wire step options empty``), so the wide nets
   were kept from its buffering. Only 22 gates fed one box alone, and about 2,000 shared gates
   were placed at the mouths of the channels beside the strip.
3. The same boxes with those shared gates added to the box of most of their loads held 3,462
   cells down to 858 um. Legalization after design repair had not finished after 30 minutes in
   the dense strip, and the trial was stopped.

Trial 2 was taken to global route. The write side (``es_write``) stayed where the placer put it,
in the south-west of the logic field, and the fenced unit's routes to it and to the channels
overflowed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          382660        128726           33.64%             1 /  5 / 2837
   Metal3          714653        227499           31.83%             5 /  1 / 767
   Metal4         1174618        247182           21.04%             1 /  9 / 25824
   Metal5         1502467        185648           12.36%            10 /  1 / 1702
   Total          3774398        789055           20.91%            17 / 16 / 31130
   [INFO GRT-0018] Total wirelength: 7354468 um

Nearly all of the overflow is vertical demand over the macro rows, where Metal2 and Metal4 are
blocked, and the wirelength is 19% over the baseline's 6.19 m. The flow's own global route had
not removed it after 34 extra iterations (85 minutes), and was stopped. The fences were lifted
from the flow. Placing the add pointer in the west strip needs the write side in the channels
as well, which was not tried.

Tree repeaters and the add trunk
--------------------------------

On trial 2's placement the tree stage gave:

.. list-table::
   :header-rows: 1

   * - Tree
     - Core insertion (ns)
     - Add insertion (ns)
     - Core WNS after tree repair (ns)
   * - Repeaters every 200 um, root buffers on the core and add pads
     - 3.482
     - 3.400
     - -0.516
   * - Repeaters every 400 um
     - 3.115
     - 3.152
     - 0.000
   * - Repeaters every 600 um
     - 3.106
     - 3.013
     - 0.000

Each repeater level of the upper tree costs about 0.14 ns, and at 200 um the core tree had ten
levels. The flow now places them 600 um apart. A root buffer on the core pad's inner edge made
the core tree slower: the pad reached the tree's root in 0.57 ns without it and 0.80 ns with
it, so only the add trunk ends at a root buffer. None of these trials reached global route
before they were stopped, so their clock-pin slews at the typical corner were not measured.

What the flow keeps
-------------------

- A buffer per macro row and one per eight pins of a macro on each net that reaches SRAMs in
  more than one row (195 buffers on the 13 BIST nets).
- Design repair at placement and global route holds every net to 1.0 ns at the slow corner.
- Tree repeaters 600 um apart, and a root buffer on the add pad's inner edge.
- The clock pads' pin stubs blocked from global route on, in place of the trunk stage.
- Two post-route rounds that strengthen the clock nets over 130 ps at the typical corner and
  the SRAM inputs over 0.5 ns, in place of four rounds and the fifth.

The rebuild with these changes is r23.
