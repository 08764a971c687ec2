Repair rounds timed on their own wires
======================================

In r38 each post-route repair round ended with setup met on its own report, and each reroute
after it took that away. The second round began from add_clk -1.386 ns on 51 endpoints, and
the third from add_clk -4.112 ns on 82 endpoints and core_clk -1.045 ns on 90. Three setup rounds
and a hold round were needed to end clean. This run finds the cause on r38's databases, changes
the repair stage, and runs the new rounds on r38's detailed route.

Cause
-----

The worst path at the start of r38's third round runs from ``add_capture`` ``a_m[3]`` to
``add_pointer`` ``g_slot[23].slot_inc_reg``. It was timed twice at the slow corner: on
8_eco2_shift.odb, the second round's database before its reroute, with the parasitics that the
round read (8_eco's extraction, read here after the round's changes rather than before them), and
on 8_eco2.odb with its own extraction. Arrival went from 13.676 to 19.038 ns and slack from 1.260
to -4.112 ns. The clock path moved by 21 ps. Every net of the path that the round did not touch
kept its route unchanged, no cell moved in the reroute, and no net on the path carries a
non-default rule. The loss sits in the nets that the round made:

.. list-table::
   :header-rows: 1

   * - Driver
     - Made by
     - Load before / after (pF)
     - Delay before / after (ns)
     - Routed net after (um)
   * - ``fanout30404`` buf_1
     - second round, design repair (fanout)
     - 0.011 / 0.755
     - 0.364 / 3.102
     - 4,281 for a 968 um pin box
   * - ``hold30257`` dlygate4sd3_1
     - second round, hold repair
     - 0.146 / 0.145
     - 1.288 / 2.191
     - 732, input slew 0.11 / 4.87 ns
   * - ``fanout30405`` buf_1
     - second round, design repair (fanout)
     - 0.020 / 0.321
     - 0.301 / 1.540
     - 1,692 for a 479 um pin box
   * - ``place16668`` buf_2
     - placement, now driving ``fanout30404`` alone
     - 0.305 / 0.007
     - 0.736 / 0.178
     - 30

The round's session had no parasitics for a net that it made. The extraction was read by net
name, and the repair found nothing to estimate the rest with:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0038] Inserted 9 buffers in 6 nets.

The kit's Liberty selects no wire-load model, so each new net was timed with its pin loads alone,
and design repair chose buf_1 for a fanout split of a net that crosses all three macro rows. The
split net ``net30403`` runs from above macro row 0 (die y 2,319 um) to below row 2 (die y
1,396 um), and the reroute gave it 4,281 um, 2,207 of them on Metal3, where the single net that
it came from had 1,533 um. The driver of that old net was timed on the old net's extracted
0.305 pF, although it then drove one pin. The core path at the same start (-1.045 ns into the track
gate of ``ptr_gen`` ``g_head[26]``) passes ``fanout30406``, another buf_1 of the same repair,
at 1.96 ns. The first reroute's add_clk miss (-1.386 ns) passes six delay cells of the first
round's hold repair, up to 1.42 ns each, whose nets were timed the same way.

The reroute itself did what the guides asked. The incremental global route gave the new nets
their length, and the detailed router followed it. Why ``net30403`` took four times its pin box
was not examined further.

Fix
---

``flow/eco.tcl`` now removes the fill and starts the incremental global route before it reads
the parasitics, estimates every net from its global route, and then reads the extraction of
each corner over the estimates. A net that the repair does not touch keeps its extracted
parasitics, and one that it makes or changes is timed on its incremental global route, which is
the route that the detailed router follows. On 8_route.odb the global-route estimate alone read
a worst slack of -0.424 ns where the extraction read -0.400. The placer must be loaded by
``check_placement`` first: with global-route parasitics the resizer legalizes each inserted
buffer, and ``insert_buffer`` stopped with a floating-point fault in
``dpl::Opendp::pointOffMacro`` without it.

``make eco ECO_ROUNDS=2`` runs two rounds, and the final stage then reads ``8_eco2.odb``. The
default stays at the four rounds of r38 until the open electrical items below are closed:

- ``8_eco`` repairs the electrical limits, setup to 0.15 ns, hold, and setup again to 0.15 ns
  without removing buffers. With its new nets timed, the round's hold repair showed what it
  cost: 83 delay cells on shared segments of the add paths left 42 add_clk endpoints at up to
  -0.399 ns.
- ``8_eco2`` repairs the fanout that the first round's antenna diodes add, then setup on its own
  extraction without removing buffers, and then hold, so that the last change to any path is a
  hold repair.

The run's own flow also held each clock's final routed setup to the start of each round in
make. That comparison failed, as it must, on r38's first and second reroutes, but it is not on
main, since the default four rounds do not meet it by design.

.. code-block:: text

   eco check: core_clk  setup WNS  -0.051 ns at the start,  -1.045 ns final
   eco check: add_clk   setup WNS  -1.386 ns at the start,  -4.112 ns final
   eco check: tx_clk    setup WNS   0.000 ns at the start,   0.000 ns final
   eco check: final setup worse than at the start

Runs on r38's detailed route
----------------------------

Both runs started from a copy of r38's 8_route.odb in this branch's build folder, with its own
extraction, at four threads and six for detailed routing, on a machine loaded to 20 to 25.

The first run had the global-route timing and the two rounds, but repaired to the 0.05 ns setup
margin and repaired no setup in the hold round. Its first version, without the setup repair
after the hold repair, showed the 42 add_clk endpoints at -0.399 ns and was stopped in its
reroute. With that repair the round ended with add_clk met (worst 0.18 ns on global routes), and
its reroute left 11 add_clk endpoints at up to -0.109 ns. The worst one is reached through the
nets of ``place20489`` and ``place20487``, which were rerouted because ``place20487`` was resized,
and came back at 873.9 and 858.5 um where they had 779.5 and 822.5. A round that repairs hold
alone cannot recover such a miss, so that run was stopped in its second reroute and the hold
round now repairs setup first.

The second run has the repair margin of 0.15 ns and the setup repair in the hold round
(6280319). Its make still held the second round's start to the first round's, which failed on
add_clk (0.000 to -0.094 ns) and removed 8_eco2.odb after the round had finished. A hard link
kept the database, and the final stage ran on it with the check of c9bf6cf, which passed. Its
routed timing met in every mode and corner, but the electrical report at the slow corner listed
six drivers over the fanout limit of 8 (9 to 13 loads), where r38 had none. All six nets came
out of the first reroute with antenna diodes past the limit (``place22311`` drives five flops
and eight diodes). In r38 the second round's design repair found six fanout violations and its
final report had none. The hold round now runs design repair first (a6ed354), and the second
round ran again on the same first round, which is the table below.

Setup at the slow corner and hold at both corners, in func mode, from the rounds' own reports.
The new nets are timed on their global routes after the repair, and every net is extracted
after the reroute. The fast-corner hold count includes the 33 line outputs, which these
two-corner sessions misjudge and the one-corner final sessions pass, as in r38.

.. list-table::
   :header-rows: 1

   * - Round
     - Figure
     - Before repair
     - After repair
     - After reroute
   * - 8_eco
     - core_clk setup (ns)
     - -0.219 on 1
     - met, worst 0.17
     - met
   * -
     - add_clk setup (ns)
     - met
     - met, worst 0.18
     - -0.094 on 7
   * -
     - tx_clk setup
     - met
     - met
     - met
   * -
     - hold, slow and fast (ns)
     - -0.211 on 1, -2.424 on 112
     - met, 33 line outputs
     - met, 35
   * - 8_eco2
     - core_clk setup (ns)
     - met
     - met
     - met
   * -
     - add_clk setup (ns)
     - -0.094 on 7
     - met
     - met
   * -
     - tx_clk setup
     - met
     - met
     - met
   * -
     - hold, slow and fast (ns)
     - met, 35
     - met, 33 line outputs
     - met, worst 0.15 and 0.04 (final sessions)

The same figures from r38's four rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair, core and add setup (ns)
     - After repair, its own report
     - After reroute, core and add setup (ns)
   * - 8_eco
     - -0.219 on 1, met
     - add_clk -0.183 on 19
     - -0.051 on 1, -1.386 on 51
   * - 8_eco2
     - -0.051 on 1, -1.386 on 51
     - met
     - -1.045 on 90, -4.112 on 82
   * - 8_eco3
     - -1.045 on 90, -4.112 on 82
     - met
     - met
   * - 8_eco4, hold
     - met
     - met
     - met

The first reroute still takes seven add_clk endpoints, which the round left at 0.18 ns or more,
to as low as -0.094 ns, where r38's went to -1.386, and the hold round repairs them on extracted
wires. Its
own reroute left every clock met, as the final stage measured it.

Final stage
-----------

``flow/final.tcl`` and ``flow/final_timing.tcl`` ran on the second round's database through
``make final`` with ``OUT`` at this branch's build folder. Worst slack from each session's
``report_worst_slack``:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - r38, setup and hold (ns)
     - This run, setup and hold (ns)
   * - func slow
     - 0.16, 0.13
     - 0.13, 0.15
   * - func fast
     - 3.13, 0.05
     - 3.12, 0.04
   * - shift slow
     - 5.54, 0.13
     - 5.54, 0.15
   * - shift fast
     - 6.87, 0.05
     - 6.90, 0.04

Every clock meets setup and hold in both modes at both corners, and the final stage's checks
pass:

.. code-block:: text

   eco check: core_clk  setup WNS   0.000 ns at the start,   0.000 ns final
   eco check: add_clk   setup WNS  -0.094 ns at the start,   0.000 ns final
   eco check: tx_clk    setup WNS   0.000 ns at the start,   0.000 ns final
   eco check: core_clk  setup WNS  -0.219 ns at the start,   0.000 ns final
   eco check: add_clk   setup WNS   0.000 ns at the start,   0.000 ns final
   eco check: tx_clk    setup WNS   0.000 ns at the start,   0.000 ns final

The electrical report at the slow corner lists 72 violators against r38's 70. The two new ones
are ``fanout30399`` (a buf_2 of the hold round's design repair, 9 loads against 8, the ninth an
antenna diode of the hold round's own antenna repair) and ``place22410`` at its capacitance
limit of 0.30 pF (-0.00 slack). The other 70 are the same pins as in r38.

Run time
--------

r38's four rounds took 60 minutes, from 18:50 to 19:50, with twelve threads for detailed
routing. Here the first round took 36 minutes and the second 25, with six threads on a loaded
machine, so the two rounds took as long as r38's four. Routing and antenna repair took 32 and
21 of those minutes, and each round needed a second antenna pass. The two rounds rerouted 2,596
and 645 nets, against 2,893, 2,129, 686 and 4 in r38. The final stage took 2 minutes.

What failed or was not checked
------------------------------

- The first reroute still moves add_clk setup by 0.27 ns or more on its worst endpoint (from 0.18
  ns or more to -0.094), so the first round alone does not meet the aim that a reroute leaves
  setup no worse than its round's start. Nets rerouted only because a cell on them changed came
  back up to 12% longer on the worst path of the first run, which the session does not see. The
  repair margin of 0.15 ns did not absorb the loss (-0.109 ns with 0.05). Why ``net30403``
  took four times its pin box in r38 was not found.
- Two electrical items that r38 passed are open: ``fanout30399`` at 9 loads against 8 and
  ``place22410`` at its capacitance limit. The hold round's antenna repair adds diodes after its
  design repair, so a net can leave the round over the fanout limit again. Sign-off is expected
  to fail electrical on them until the stage handles diodes on a buffered net.
- No sign-off run, GDS, antenna check of the GDS, clock insertion or trunk check was made on this
  database.
- Fast-corner hold ends at 0.04 ns in both modes, against 0.05 in r38 and the repair's hold
  margin of 0.05.
- The later setup rounds' procedures (spare hold buffer removal and driver strengthening) do not
  run with ``ECO_ROUNDS=2``.
- The release run r42 uses the default four rounds, so this stage has not been run on the
  west field's database.

