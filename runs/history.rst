History since release 1.0
=========================

This is the history of the builds from release 1.0 to release 1.2, moved here from the
README. Each run has its own record in this folder, and runs/table.rst lists them all.

Release 1.0
-----------

HOMUX 1.0 hands over, for the die as routed in r25:

- the GDS with seal ring and fill,
- an abstract LEF of the die and Liberty timing models at the slow, typical and fast corners,
- the final netlist, the SPEF of each corner, and the SDC of the ``func`` and ``shift`` modes,
- the pinout (HOMUX Pinout, checked against the release database by ``make check-pinout``) and the
  integration notes (HOMUX Integration Notes).

runs/r25_release.rst lists each file with its size and checksum. The release run built the GDS,
the netlist, the abstract and the slow and fast models. The typical model, the corner SPEFs and
the shift SDC come from ``make views`` of a later commit, run on the release build; the models that
both made are the same byte for byte.

What stays open in 1.0, each with its row in ``signoff/pending``:

- Capacitance at four SRAM read data outputs and one buffer, left by the last repair round's
  reroute. The flow's repair rounds now resize or buffer such drivers, which no build has routed.
- The add clock's insertion, 3.637 ns against 3.5. Its latest pins are add pointer slots spread
  over the die. Fencing the slots with their write slots into a west field gave 2.909 ns at
  global route (r27), which is not yet routed or in the flow.
- 2.1 um of the add trunk at the default width, between its two root buffers' pins. The flow now
  hangs the add input branch on the root buffer, so that the trunk ends at one pin, which no
  build has routed.
- Supply EM: two standard cells' Metal1 VSS pins carry 132.1% of the derated limit
  (``u_core.u_frame_gen.g_lane[0].g_slot[5].value[5]_reg`` at (2443.2, 1466.9) um, 0.120 mA over
  0.26 um), beside a VSS grid wire at 91.1%, in the east of the logic field. On r17's grid the
  worst VSS wire read 57.6%. The cause has not been examined.

The commits after a03464d change the flow only in these repairs and in the views, so ``make
signoff`` on main no longer builds release 1.0; ``git checkout v1.0`` does. The IR map
(doc/images/homux_ir_map.png) is drawn by scripts/ir_map.py from the ``--release`` run's voltage
files at 1.25 times the workload's power.

Since release 1.0
-----------------

- The supply rails end at the core edge. Joined to the core ring, they carried current between
  the ring and the last strap beside the side pads, which failed the EM report at 132.1%
  (runs/r31_rails_core_edge.rst).
- The elastic store writes a head only while the add side holds its pointer. After an add reset,
  a justification in the acquisition time corrupted one SPE and caused a second NDF
  (runs/r32_write_gate.rst, case 28 of the HOMUX Design Review).
- The add pointer lapses after three frames of path AIS and takes a justification only after three
  quiet frames. A head leaving path AIS with a new pointer sent without NDF was decoded against its
  stale pointer (runs/r33_pointer_lapse.rst, case 29). Both RTL changes were reviewed, and the
  review's cases are in the HOMUX Design Review. Both are in r36.
- The spi run of the bench waits the interface's 12 frames for the re-lock after a reset, which
  closes the gate simulation miss of r34 (runs/r36_make_signoff.rst).
- The BIST write data gets a buffer per macro between its row buffer and the buffers of each
  run of four pins, and the runs take the pins from west to east. In r36 one row buffer drove
  sixteen run buffers, and one run joined pins at both ends of a macro, so four ``A_BIST_DIN`` pins
  of ``g_ram[9]`` slewed at 0.7675 ns against 0.5952. r38 passes every slew, capacitance and fanout
  limit (runs/r38_make_signoff.rst).
- After the clock trees, an SRAM whose read clock is not 0.15 ns ahead of its read registers has
  its clock pins moved up one tree level. In r38 no SRAM needed it, and the read clock order
  passed on the final database with 0.317 ns to spare at least.
- The late_tx run was checked on the RTL with a temporary probe, and it does write every store
  past the safe band before the reads start. The add source starts each path with NDF, so the add
  side holds every pointer from 42.5 us, and 129 entries have reached each store when ``tx_clk``
  starts at 63.0 us. Every fill passed 120 at 61.8 us. The run now counts the entries sent to each
  store and fails if any store has 121 or fewer when ``tx_clk`` starts. With ``tx_clk`` started 10 us
  earlier the run fails, where the bench without the check passed (runs/bench_time.rst).
- late_tx then stops ``tx_clk`` in traffic until every store holds 123 to 126 entries, so that
  reading heads pass the top of the safe band. Every head re-centres, sends path AIS and re-locks
  with one NDF, as the specification requires, and the run fails if the stop falls short of the
  band. It adds 385 us of chip time to the run (runs/bench_time.rst).
- The west field with one clock tap per zone brought the add clock to 2.374 ns on detailed routes
  (runs/r30_west_field_channels.rst, runs/r35_west_field_routed.rst) and to 2.069 ns at global
  route on main's RTL, and to 2.154 ns on that run's final database, where every clock check
  passes (runs/r37_west_field_main.rst). It is not on main, because that database misses line
  bus hold by 0.145 ns at the fast corner and its sign-off had not finished. Its flow stood on a
  working branch that never landed and is not in this repository, so the run records are all
  that is kept of it.

Status
------

The release run r25 is the first whole sign-off of the flow that the closure work since r17
built. Against r17 (the fourth pass), it closed the SRAM BIST address slew with a planned buffer
tree per macro row, the clock-pin slew with repair of the clock nets in every round, and the
core trunk, which is now held to its pad's pin from global route on. The add tree is 0.11 ns
faster (3.637 against 3.751 ns), and the four repair rounds took 132 minutes against 129, with
no separate trunk stage (runs/r25_release.rst). The power grid joins each core supply pad to its
own ring side (runs/r21_pad_straps.rst), and the EM report judges the pad ring's rails at their
drawn width (runs/r20_pad_ring_em.rst).

Trials for the add tree since r23, judged before routing:

- Clock gate clones for spread registers made the add tree later (runs/r26_gate_clones.rst).
- The add pointer's slots fenced with their write slots into a west field reached 2.909 ns at
  global route with no overflow and no clock pin over 130 ps (runs/r27_west_field.rst). Its flow
  stood on a working branch that is not in this repository. The add input registers left their pads there, and the H1
  gated root drives 32 loads, so it is not yet in the flow.
- With those two fixed (runs/r28_west_field_routed.rst), global route read the add tree at
  3.660 ns, because a leaf net of the macro tree crosses two macro rows on Metal5. Its detailed
  route stopped in its 4th iteration without a database.

Since release 1.0, r36 (runs/r36_make_signoff.rst) was the first whole sign-off of main. It
closed the capacitance misses, the add trunk (the add input branch hangs on the trunk's root
buffer) and supply EM (the rails end at the core edge), and failed only on the slew at four BIST
data inputs. r38 (runs/r38_make_signoff.rst) closed that slew with a buffer per macro on the BIST
write data and gave SIGNOFF PASS. It took about two hours from a clean clone to the GDS and
views, beside bench simulations, and 78 minutes for the sign-off run.

Open beyond the rows of ``signoff/pending``:

- The cell count is 48,444 synthesized cells at ``COUNTER_WIDTH`` 12 in r38 against the planned
  31,000 (runs/cell_count.rst for the breakdown of r25). Utilization is 50.3% at placement,
  and the repair rounds add cells; r25 reached 55% after repair, above the 52% that fixed the
  die, and the final figure of r38 was not read.
- The bench's runs took 181 s in all in r38 against sign-off's 40 s aim. The sign-off now
  simulates the clock gate with the project's latch model in tests/clock_cells.sv, compared with
  the kit's cell model, and two runs are a frame shorter. Back to back on a loaded machine the
  runs took 80 to 84 s against 137 to 143 s before, so the aim is still missed
  (runs/bench_time.rst). The runs need 20.5 ms of chip time in all. The sign-off's help names
  ``[sim] models`` for the project's own cells, delay lines and oscillators, so gate simulation of
  the clock gate rests on the project's comparison. CI itself took 13.1 minutes in a rehearsal
  of d0d1fa1 from a fresh clone with an empty HOME, within the 20 aimed at.
- The worst VSS pin in r38's EM report carries 91.5% of the derated limit, 0.0833 mA in the
  Metal1 VSS pin of the core clock buffer ``clkbuf_6_55__f_core_clk_in_regs``. It passes, but the
  worst pin has moved between runs (97.0% in r31, 44.3% at an SRAM pin in r36, 91.5% here), and
  the cause of the spread was not examined.
- Each repair round's reroute left the next round new setup misses, up to 4.1 ns on add paths
  before the third round of r38. The rounds closed them, but the cause was not examined.
- A ``tx_clk`` that stops without a reset for longer than about 11.5 us overruns every elastic
  store without an alarm. The seven-bit fill wraps back into the safe band, so no head
  re-centres, and in a 20 us trial every head sent overwritten bytes as data. The specification
  has no rule for this case, and it contradicts the HOMUX Interface's table of collisions, which
  says that a write and a read of one SRAM address cannot happen (runs/bench_time.rst). A fix is
  an RTL change that needs its own review, and none was made. late_tx covers a stop of 9.3 us, which leaves
  every fill between 121 and 127.

Release 1.1
-----------

Release 1.1 is r46 (runs/r46_release_run.rst), ``make signoff`` of 8b46160 from a fresh clone,
tagged ``v1.1``: SIGNOFF PASS with ``--record`` and with ``--release``, and every own check
passing. On the way there, r41 brought the west field into main's flow, r42 (50de344) built the
first one-commit release candidate and stopped in sign-off on a cell named as its net, r43 ran
the whole sign-off on r42's repaired database and failed on five clock nets over the fanout
limit and a narrow transmit trunk, and r44 and r45 judged the fixes of both at global route.
r46 added a reach limit to the SRAM read-clock guard, since r45's far moves had slewed at
768 ps.

From release 1.1 to release 1.2
-------------------------------

ECO 1 was first built as a patch and a layout change on release 1.1's final database. The
routed change missed core_clk by 22.463 ns on r46's database and the flow's timing repair could
not run on it (runs/eco1_layout_r46.rst), and two faults of the patched RTL were found: old store
bytes sent as data after an add reset, and fill thresholds near the ends of the safe band that
re-centred steady traffic. Release 1.2 therefore carries ECO 1's change and both mends in rtl/,
with a bench test for each mend (runs/bench_add_reset_thresholds.rst), and is laid out by a new
run of the flow. The ECO's scripts stay in eco/ and run at commit dda1ac0. r49 was the first
layout of release 1.2 and gave SIGNOFF PASS with two own checks failing
(runs/r49_release_1_2_trial.rst).
r51 (runs/r51_release_1_2.rst) met the SRAM read-clock check by a longer guard reach and still
failed the trunk check on two 2.1 um default-width tapers of the core trunk, as r18, r23, r25 and
r43 had failed it on other trunks: the router ends a taper five grid points from the pin's access
point, which on the 0.42 um track pitch can pass the check's 2.0 um allowance. The trunk taper
stage now draws every trunk segment beyond 1.5 um from its pin at the rule's width, and r53
(runs/r53_release_1_2_trunks.rst) passed every own check with it.
The strict antenna check then learnt to count a diode only from the metal that joins it and to
hold every gate to the without-diode limit, which r53's layout breaks on one SRAM address input
(229 against 200 on Metal3): its diode lay two keep-outs below the macro and joined the pin only
through Metal4. Placement now keeps two rows free below each macro for the input diodes, and r57
(runs/r57_release_1_2_sram_diodes.rst), tagged v1.2.1, passed every own check with 0 strict
antenna markers.

Die size
--------

The requirements fix the die by the pad ring or by 52% core utilization, whichever is larger.
The pad ring alone needs 2,640 um (25 pads of 80 um and two 180 um corners per edge, plus
140 um of bond pad and seal ring on each side), or 2,700 um with fillers between the pads
(7.29 mm2). The placed design (r05) has 1.103 mm2 of standard cells and 1.062 mm2 of SRAMs,
which at 52% need 4.16 mm2 of rows, a 2,040 um square, and so a die of about 2,750 um once the
35 um core-ring margin, the 180 um pads and the 140 um bond-pad and seal-ring band are added
on each side. The die is therefore not pad-limited. It is 2,800 um (7.84 mm2), which leaves
room for the clock trees, tie cells and hold buffers: the 2,700 um die gave 56.9% at
placement (runs/r03_die_2800.rst), the 2,800 um die gives 49.6% at placement and 54% after
the tree and global-route repair.
