Release 1.1 run
===============

This run is release 1.1. It is ``make signoff`` of commit 8b46160 from a fresh clone with an
empty build folder, started at 09:05 and ended at 12:05 with exit status 0. The sign-off gave
SIGNOFF PASS with ``--record``, and every own check and fault case passed. ``signoff run
signoff/homux.toml --release`` on the same build folder, after the recorded figures were
written, gave SIGNOFF PASS as well. The flow was the whole of main's flow with
the four default repair rounds. No stage was run by hand and no file moved between commits.

What changed since r42
----------------------

Commit 8b46160 differs from r42's 50de344 in the tree and final stages only:

- 63a9183: the final stage renames any cell whose name equals a net's, which stopped r42's
  sign-off (runs/r43_final_rename.rst).
- 397dec2: the tree stage holds every clock net to 8 loads, which r43 failed on five nets.
- 9275667: the transmit trunk ends at its own root buffer, which r43's trunk check failed on
  (runs/r44_clock_fanout_trunk.rst).
- 8b46160: the SRAM read-clock guard moves a pin only onto a net whose driver lies within 350 um
  of it. On r45's global routes two far moves onto level-5 nets of the core tree slewed at 768
  and 510 ps at the typical corner. In this run the guard made 15 moves and refused 4 (631, 629,
  488 and 428 um), and the worst clock-pin slew at global route was 286 ps.
- 8b46160 also emptied ``signoff/pending``, so that either of r43's misses would fail this run
  if it came back.

Flow
----

Global route ended with no overflow and setup met. The detailed route ended with no violation.
The four repair rounds started from these figures:

.. code-block:: text

   8_eco   core_clk  WNS   -0.441 ns  failing 63     add_clk   WNS   -0.401 ns  failing 120
   8_eco2  core_clk  WNS   -1.191 ns  failing 15     add_clk   WNS    0.000 ns  failing 0
   8_eco3  core_clk  WNS   -0.763 ns  failing 56     add_clk   WNS    0.000 ns  failing 0
   8_eco4  core_clk  WNS    0.000 ns  failing 0      add_clk   WNS    0.000 ns  failing 0

The final stage's own timing met setup and hold in both modes at both corners. Utilization was
51.7% placed (check-floorplan) and 57% on the final database (report_design_area).

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          21 of 21 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 4027 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_line_mbps=2488.3 synth_cells=48444 die_area_um2=7.84e+06 core_area_um2=4.3597e+06
     cell_area_um2=1.4029e+06 wire_length_um=5.0759e+06 power_mw=99.756 period_ns=8.5734
     setup_slack_ns=0.050582 hold_slack_ns=0.051008 timed_endpoints=55928 exceptions=49
     excepted_endpoints=2962 max_delays_ns=31.433
   SIGNOFF PASS homux: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

lock is not applicable because the clone has no lock folder beside it. The electrical check's
worst fanout is 6 against 8, and its worst slew at the fast corner is 0.188 ns on an SRAM's
``B_REN``. The sign-off's IR drop is 0.245% on VDD and 0.263% on VSS at the workload's
99.76 mW.

Own checks on the final database
--------------------------------

.. code-block:: text

   PASS core_clk: 7852 clock pins, insertion 1.178 to 2.943 ns (limit 3.500)
   PASS add_clk: 3003 clock pins, insertion 0.596 to 2.163 ns (limit 3.500)
   PASS tx_clk: 55 clock pins, insertion 0.875 to 1.723 ns (limit 3.500)
   PASS tx_clk line launch: 33 flops, insertion up to 1.723 ns (limit 3.000)
   PASS core_clk_in: 1170.1 um routed, 0.0 um narrower than the rule beyond 4 pin tapers of up to 1.89 um
   PASS add_clk_in: 62.4 um routed, 0.0 um narrower than the rule beyond 2 pin tapers of up to 1.68 um
   PASS tx_clk_in: 757.6 um routed, 0.0 um narrower than the rule beyond 3 pin tapers of up to 1.89 um
   PASS VDD: worst drop 3.670 mV, 0.306% of 1.200 V at 1.25 times the run's power, limit 2%
   PASS VSS: worst drop 3.949 mV, 0.329% of 1.200 V at 1.25 times the run's power, limit 2%
   PASS VDD worst wire: 34.3% of the derated limit on Metal1
   PASS VSS worst wire: 53.5% of the derated limit on Metal1
   PASS VDD worst via: 4.8% of the derated limit on TopVia2
   PASS VSS worst via: 5.7% of the derated limit on TopVia2

Scan shift through every chain and memory BIST of the final netlist, pipeline depth, four-state,
the strict antenna deck (0 markers on every rule) and the floorplan check passed as well, and
each fault case was caught: a tight insertion limit, a triple-width trunk rule, a cut chain, a
broken SRAM, an extra address register, unknown outputs, an unprotected gate, and corrupt EM and
IR inputs with a narrow pad strap. The worst supply pin reads 44.0% (VDD) and 60.6% (VSS); the
EM report's note on cell pins (runs/em_report.rst) applies to them.

Port margins
------------

From ``make port-timing`` on the final database, one corner loaded at a time:

.. list-table::
   :header-rows: 1

   * - Bus
     - r25, setup and hold (ns)
     - r42, setup and hold (ns)
     - This run, setup and hold (ns)
   * - Add bus
     - 2.319 and 1.219
     - 2.686 and 1.229
     - 3.317 and 1.232
   * - Line bus
     - 1.999 and 0.076
     - 1.587 and 0.127
     - 1.584 and 0.130
   * - ``spi_miso``, setup
     - 5.576
     - 4.663
     - 4.682

Release bars
------------

``signoff run signoff/homux.toml --release -j 10 --out build/signoff/release`` on the build
folder, started at 12:14 once ``make signoff`` had written runs/signoff.csv, ended at 12:34:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1142 s
   PASS  lvs          21 of 21 items passed, 1142 s
   PASS  rtl          6 of 6 items passed, 1189 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS homux: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

A first ``--release`` run, started at 11:03 beside the recording run, failed ``record`` alone
(cell area 1.4029e+06 against the recorded 1.3686e+06, wire length 5.0759e+06 against
4.864e+06), because it compared the build with r38's figures in the checkout's runs/signoff.csv
before the recording run had written this build's. The release bars are applied after
``--record``, as above.

Views and manifest
------------------

``make views`` ran inside ``make signoff``, one corner a session. ``make manifest`` on the
build gave:

.. code-block:: text

   final.gds 179429282 6167513173bb242036a0b44310c2b62be16ce2b7342224e88a10acca92fd6cb1
   views/homux.lef 632089 5118cc319cbb86d7051532062525b8b10e6798324f7072525b261625e225007e
   views/homux.v 16244028 ce48fe73192ddc12d126fd1867800047f1cdd3db44aafcc2c4d736652cd1157a
   views/homux_fast.lib 61628 2a55339f21f7a7be8c965446fb5edc2d7dd089badedcdbda5f732e029f22d1e8
   views/homux_fast.spef 82851364 be5e73eacc335d12031b33ff8f60cf31eae5d24437a2f5622a4b21f11fa9ca28
   views/homux_func.sdc 202067 68a05e34c31257322e0e19ed51c988bf772b52ffa37d7d171d10494c79863cc2
   views/homux_shift.sdc 200399 c41faacd4e727b19e1fe23376eccf59fa888aec354522c9fbe173e42f7a5edee
   views/homux_slow.lib 61628 c7f25922480716ade565277b1d51025284c89f287c10bc26279c9e37a5f7260f
   views/homux_slow.spef 82851364 381f90b8543bdd3d5a1ed550c886c3ac7c700d8d83a91d7627cf4cda631278b2
   views/homux_typ.lib 61626 47b68f947d74c4b4b02146154cecd9d6da8faffa166132f35d345ced4d721cd9
   views/homux_typ.spef 82851361 f6d10975b65588f52508548425aa1fd686c1f1b6f9cdaab5d0554c3171c17865

The picture doc/images/homux_routed_r46.png is this build's GDS, drawn by ``make images``
(flow/image.py).

What this run does not cover
----------------------------

- ECO 1 is not in release 1.1, and ``make signoff`` does not build it.
- Case 37 of the HOMUX Design Review (an add reset in traffic can send old bytes as data) is in
  release 1.1's RTL, unfixed.
- The bench's runs took 69 s in all in this sign-off, against its 40 s aim ("over 40 s makes
  gatesim and mutants slow").
