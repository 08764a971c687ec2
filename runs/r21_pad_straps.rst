Ring-to-pad straps
==================

An electromigration study of a routed database of the earlier grid found that no ring-to-pad
strap on the north and south edges reached the core ring, so the north pad pair and the two
south pairs fed nothing into the core. The earlier grid hid this because it also joined the ring
over every other pad. The grid of commit 7201722 joins the ring to the ten core supply pads
alone, and this run rebuilt it through the power-grid stage and traced every strap on those pads.

Cause
-----

The ring's west and east sides are on TopMetal1 and its north and south sides on TopMetal2, each
layer in its own direction. pdngen drew every pad strap on TopMetal2 and stops a strap 2 um, the
TopMetal2 spacing, short of a ring side on the same layer, so a VDD strap on the south edge ends
at y = 326.32 um against the ring's 328.32 um, and on the north edge at 2,470.88 um against
2,468.88 um. A VSS strap ends at the same place, outside the VDD ring, whose TopMetal2 side lies
between it and the VSS ring and cannot be crossed on that layer. On the west and east edges the
TopMetal2 straps cross the TopMetal1 sides and drop TopVia2 arrays onto them, as intended.

pdngen also made no strap on a VDD pad's own pin. Each VDD pad got a VSS strap on its VSS rail,
and each VSS pad a VDD strap on its VDD rail and a VSS strap on its own rail, 5 VDD and 10 VSS
straps in all. The VDD current of every pad pair therefore had to pass through the pad ring's
abutted rails into the VSS pad before it reached a strap. The sign-off feed points were the
middles of all 15 straps, 9 of which were not joined to the ring. ``-connect_to_pad_layers``,
on the ring or on the grid, left the straps unchanged.

Fix
---

``flow/pdn.tcl`` no longer asks pdngen for pad straps, and so no longer detaches the other pads'
rail pins while pdngen runs. After pdngen, the script finds each core supply pad, its own pin and
the two ring sides beside it, and draws one 20 um strap (``pad_strap_width``) of the pad's net
from that pin to the ring side of the same net:

.. list-table::
   :header-rows: 1

   * - Pad
     - Edges
     - Layer
     - At the pad
     - At the ring
   * - VDD
     - west, east
     - TopMetal2
     - on the pad's TopMetal2 pin
     - TopVia2 array onto the TopMetal1 side
   * - VDD
     - north, south
     - TopMetal2
     - on the pad's TopMetal2 pin
     - on the TopMetal2 side
   * - VSS
     - west, east
     - TopMetal2
     - TopVia2 array onto the TopMetal1 rail
     - TopVia2 array onto the TopMetal1 side
   * - VSS
     - north, south
     - TopMetal1
     - on the TopMetal1 rail
     - TopVia2 array onto the TopMetal2 side

The VDD pad's TopMetal2 pin lies over the pad's own TopVia2 array, so the strap meets it on
TopMetal2 and adds no via there. Each strap sits in the widest stretch of its pin that is clear
of the grid's other shapes on its layer, and the script stops if that stretch is narrower than
the strap. ``flow/power_sources.py`` now reads TopMetal1 straps too, and the sign-off feed points
were replaced with its new output.

Checks
------

The power-grid log has no PDN or PSM warning or error, and ends with:

.. code-block:: text

   pad strap: g_pad_core_supply\[1\].u_pad_vss VSS on TopMetal1 with 1 TopVia2 arrays
   pad strap: g_pad_core_supply\[2\].u_pad_vdd VDD on TopMetal2 with 1 TopVia2 arrays
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The earlier grid's log has the same two lines, so ``check_power_grid`` did not find the fault.
A query of both databases listed, for each
core supply pad, the straps that land on it and what joins each end:

.. list-table::
   :header-rows: 1

   * - Pad
     - Before: straps (joined at the ring)
     - Own pin joined to own ring, before
     - After: strap
     - Own pin joined to own ring, after
   * - west VDD
     - VSS (yes)
     - no
     - VDD, TopMetal2
     - yes
   * - west VSS
     - VDD (yes), VSS (yes)
     - yes
     - VSS, TopMetal2
     - yes
   * - north VDD
     - VSS (no)
     - no
     - VDD, TopMetal2
     - yes
   * - north VSS
     - VDD (no), VSS (no)
     - no
     - VSS, TopMetal1
     - yes
   * - east VDD
     - VSS (yes)
     - no
     - VDD, TopMetal2
     - yes
   * - east VSS
     - VDD (yes), VSS (yes)
     - yes
     - VSS, TopMetal2
     - yes
   * - south VDD, x = 1,016 um
     - VSS (no)
     - no
     - VDD, TopMetal2
     - yes
   * - south VSS, x = 1,102 um
     - VDD (no), VSS (no)
     - no
     - VSS, TopMetal1
     - yes
   * - south VDD, x = 1,704 um
     - VSS (no)
     - no
     - VDD, TopMetal2
     - yes
   * - south VSS, x = 1,790 um
     - VDD (no), VSS (no)
     - no
     - VSS, TopMetal1
     - yes

Each new strap is at least the layer's spacing from every other shape on its layer (1.64 um on
TopMetal1, 2.0 um on TopMetal2), and each new TopVia2 array is at least 2 um from any other.

As an estimate of what the straps gain, ``analyze_power_grid`` ran on both power-grid databases
with 10,132 standard cells set on every fourth row at 20 um steps and 100 mW shared evenly among
them, fed at the points of ``flow/power_sources.py`` on each database. This is not the sign-off
figure, which needs the placed design and the workload's power.

.. list-table::
   :header-rows: 1

   * - Net
     - Before
     - After
   * - VDD, worst drop
     - 18.0 mV (1.50%)
     - 4.73 mV (0.39%)
   * - VSS, worst drop
     - 11.5 mV (0.95%)
     - 5.60 mV (0.47%)

Fed at the west and east VDD points alone, the earlier grid also drops 18.0 mV, so its three
north and south VDD feed points carried nothing.

The flow then ran through placement on the new grid. The constraint check found no open supply
pin in either mode, and the floorplan check passed (49.6% utilization).

Not checked
-----------

The grid has not been routed, so the electromigration report, DRC and LVS of the full chip have
not run on it, and the sign-off has not judged the new feed points.
