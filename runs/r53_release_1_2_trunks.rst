Release 1.2 run with the trunk taper stage
==========================================

r53 is ``make signoff`` of commit 5255696 from a fresh clone with an empty build folder, started
at 16:05 and ended at 19:26 with exit status 0. The sign-off gave SIGNOFF PASS with ``--record``,
and every own check and fault case passed, ``check-trunks`` included. ``signoff run
signoff/homux.toml --release`` then ran on the same build folder (section Release bars). It is
release 1.2: the RTL, bench and documents of r51 (runs/r51_release_1_2.rst), laid out by main's
flow with one new stage.

The trunk miss of r49 and r51
-----------------------------

Both runs failed ``check-trunks`` on the core trunk alone:

.. code-block:: text

   FAIL core_clk_in: 1214.6 um routed, 4.2 um narrower than the rule beyond 4 pin tapers of up to 1.56 um
     narrow Metal3 from (1399.97, 321.30) to (1402.08, 321.30) um
     narrow Metal2 from (1549.92, 1109.64) to (1549.92, 1111.74) um

The routed wire of core_clk_in on r51's 8_route.odb (decoded path by path) shows what the
router draws where a net with a non-default rule meets a pin. From the pin's access point it
draws default-width segments, and the rule's width begins where its search grid leaves a box
around that point. Out of the core clock pad, the wire runs 1.47 um up the pad's Metal2 pin to a
via, then 2.105 um east on Metal3 (1399.975 to 1402.080 um) before the rule begins. Into
clkbuf_regs_0_/A, it runs 0.48 um of jog and then 2.10 um up Metal2 (1109.64 to 1111.74 um). Both
2.1 um runs end five tracks of the 0.42 um Metal3 pitch, or five grid points of the 0.48 um
Metal2 pitch, from the access point, where nothing else on the search grid fell in between.
Near other pins, other grid points (other access points, off-track pin coordinates) fall in the
box, and the tapers come out shorter: the records give 1.47 to 1.92 um on passing runs and 2.10
um on every failing one (r18, r23, r25, r43, r49, r51). Whether a run passes the check's 2.0 um
allowance therefore depends on the grid near each trunk pin. The router has no setting for the
taper (``detailed_route`` has none, and its taper switch is not exposed to Tcl).

The mend
--------

flow/trunk_tapers.py runs after the detailed route and after the route of each of the four
repair rounds, since each round reroutes the trunks. On every trunk it takes each default-width
segment longer than ``trunk_taper_keep`` (1.5 um, flow/settings.tcl) whose one end joins the
rule's wire, keeps 1.5 um at the default width from the pin end, and draws the rest at the
rule's width. It widens a segment only where no shape of another net, cell or blockage on the
layer lies within the rule's spacing (0.42 um) of the new width, and otherwise reports the
segment and leaves it. It then runs the router's design-rule check over each widened segment on
the changed database and on the unchanged one, and fails on any new marker that names another
net, a cell or a blockage.

On r51's final database the stage widened six segments and left none; ``check-trunks`` then
passed with tapers of up to 1.50 um, and its triple-width fault case still failed. A KLayout
space and width check of the three trunks' merged Metal2 and Metal3 wire (0.21 and 0.20 um),
read from r51's final database before and after the stage, found nothing in either.

In r53 the stage widened the same six segments after the detailed route and after each repair
round (reports/8_route_tapers.txt, 8_eco_tapers.txt to 8_eco4_tapers.txt):

.. code-block:: text

   core_clk_in Metal3 (1399.97, 321.30) to (1402.08, 321.30): 2.10 um, the last 0.60 um widened to 0.40 um
   core_clk_in Metal2 (1595.04, 1275.96) to (1595.04, 1274.40): 1.56 um, the last 0.06 um widened
   core_clk_in Metal2 (1549.92, 1109.64) to (1549.92, 1111.74): 2.10 um, the last 0.60 um widened
   add_clk_in Metal2 (378.72, 2428.44) to (378.72, 2430.12): 1.68 um, the last 0.18 um widened
   add_clk_in Metal2 (367.98, 2480.10) to (367.98, 2478.42): 1.68 um, the last 0.18 um widened
   tx_clk_in Metal2 (2431.97, 319.83) to (2431.97, 321.72): 1.89 um, the last 0.39 um widened

The router's check found one new marker, a Metal Spacing marker between two shapes of tx_clk_in
alone at (2431.78, 321.52) to (2431.875, 321.92) um, where the unchanged wire already had one to
321.82 um: the router checks the trunk's taper and its wide jog as separate shapes, though they
overlap in the drawn metal. The sign-off DRC, which reads the merged metal, passed.

Probes of the stage
-------------------

Each probe ran on a copy of r51's final database with one Metal2 blockage planted beside the
Metal2 taper into clkbuf_regs_0_/A:

- Blockage at (1550.25, 1110.80) to (1550.45, 1111.40) um, 0.13 um from the widened wire: the
  stage left that segment as routed ("1 shapes within 0.42 um of the rule's width, first
  blockage"), widened the other five, and ``check-trunks`` then failed on the 2.1 um segment.
- The same blockage with the stage's neighbour search switched off (a copy of the script outside
  the repository): the stage widened the segment and the router's check found no new marker.
- Blockage at (1550.05, 1110.80) to (1550.20, 1111.40) um, overlapping the widened wire, with
  the neighbour search switched off: again no new marker. A check of the unchanged database
  with a blockage over only the wide part of one of the router's own rule segments found nothing
  either.

So the router's design-rule check, as the stage runs it, reads the trunk's wire at the default
width and does not see the rule's width: its run in the stage does not guard the widened
segments. What guards them is the stage's own neighbour search at the rule's spacing, seen to
refuse in the first probe, and the sign-off DRC of the GDS. The stage's comment and the step in
the Makefile still describe the router's check as a guard; that is listed in the README's open
items.

Flow
----

Every stage before the detailed route gave r51's figures (synthesis 48,539 cells, global route
with no overflow). The repair rounds started from r51's figures too:

.. code-block:: text

   8_eco   core_clk  WNS   -0.833 ns  failing 102
   8_eco2  core_clk  WNS    0.000 ns  failing 0
   8_eco3  core_clk  WNS   -0.645 ns  failing 197
   8_eco4  core_clk  WNS    0.000 ns  failing 0

The final stage met setup and hold in both modes at both corners.

Sign-off
--------

.. code-block:: text

   PASS  lvs          21 of 21 items passed, 1800 s
   PASS  drc          3 of 3 items passed, 5150 s
   SIGNOFF PASS homux: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_line_mbps=2488.3 synth_cells=48621 power_mw=99.794 setup_slack_ns=0.089856 hold_slack_ns=0.051781

Own checks
----------

Every own check passed and every fault case failed as it must:

.. code-block:: text

   PASS core_clk: 7854 clock pins, insertion 1.147 to 2.641 ns (limit 3.500)
   PASS add_clk: 3003 clock pins, insertion 0.596 to 2.145 ns (limit 3.500)
   PASS tx_clk: 55 clock pins, insertion 0.882 to 1.667 ns (limit 3.500)
   PASS tx_clk line launch: 33 flops, insertion up to 1.667 ns (limit 3.000)
   clock_insertion: 0 failures
   PASS core_clk_in: 1214.6 um routed, 0.0 um narrower than the rule beyond 6 pin tapers of up to 1.50 um
   PASS add_clk_in: 62.4 um routed, 0.0 um narrower than the rule beyond 2 pin tapers of up to 1.50 um
   PASS tx_clk_in: 756.6 um routed, 0.0 um narrower than the rule beyond 2 pin tapers of up to 1.50 um
   check_trunks: 0 failures
   scan_shift: PASS, 32 chains and 10864 flops of final.v in 66 s
   netlist_bist: PASS, 12 SRAMs of final.v in 42 s
   pipeline_depth: PASS, 3248683 checks passed, 0 failed, in 25 s
   xcheck: PASS in 3 s
   antenna_strict: 31 rules, 0 markers
   PASS VDD worst wire: 46.1% of the derated limit on Metal1
   PASS VSS worst wire: 41.1% of the derated limit on Metal1
   PASS VDD: worst drop 3.666 mV, 0.306% of 1.200 V at 1.25 times the run's power
   PASS VSS: worst drop 4.201 mV, 0.350% of 1.200 V at 1.25 times the run's power

Port margins (``make port-timing`` on this build): add bus 2.700 ns setup and 1.233 ns hold,
line bus 1.566 and 0.123 ns, ``spi_miso`` 4.759 ns.

The picture doc/images/homux_routed_r53.png is this build's GDS, drawn by ``make images``, and
doc/images/homux_ir_map_r53.png is this build's IR map at 1.25 times the workload's power
(``make ir-map``).

Release bars
------------

``signoff run signoff/homux.toml --release -j 12 --out build/signoff/release`` on the build
folder, started at 19:27 once ``make signoff`` had written runs/signoff.csv, ended at 20:03:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1096 s
   PASS  drc          3 of 3 items passed, 1394 s
   PASS  lvs          21 of 21 items passed, 1800 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS homux: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

runs/signoff.csv holds the figures that this build's ``--record`` wrote. Commit 5255696 is
tagged ``v1.2``.

CI
--

``.ci/run`` on a fresh clone of 5255696 with an empty HOME passed in about 17 minutes.
