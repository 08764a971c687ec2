Release 1.2 run
===============

r51 is ``make signoff`` of commit a0cd62b from a fresh clone with an empty build folder, started
at 09:17 and ended at 14:22 with exit status 2 (check-trunks). It is release 1.2: release 1.1's RTL
with ECO 1's change, the restart of every head during an add reset and the fill thresholds limited
to 15 to 113, with the bench tests of both mends. It differs from r49 (a7b78fe) in the bench, the
documents and one flow setting: the SRAM read-clock guard of the tree stage reaches 400 um instead
of 350 um.

Flow
----

Synthesis gave 48,539 standard cells. Global route ended with no overflow, with core_clk at
-0.063 ns on one endpoint and 18 ps of fast hold on two. The guard now moved g_ram[10]'s
A_BIST_CLK from clock_split_63 onto clknet_leaf_45_core_clk_in, whose driver lies 356 um away.
The repair rounds started from these figures:

.. code-block:: text

   8_eco   core_clk  WNS   -0.833 ns  failing 102
   8_eco2  core_clk  WNS    0.000 ns  failing 0
   8_eco3  core_clk  WNS   -0.645 ns  failing 197
   8_eco4  core_clk  WNS    0.000 ns  failing 0

The reroute of the second round left 197 endpoints failing, worst on a path from lane 2's
r3_slot to the track gate of head 20 through two long fanout buffers (0.91 and 1.23 ns); the
third round's repair met it again, and the fourth, for hold alone, started with setup met. The
final stage met setup and hold in both modes at both corners.

Sign-off
--------

.. code-block:: text

   PASS  lvs          21 of 21 items passed, 1674 s
   PASS  drc          3 of 3 items passed, 4667 s
   SIGNOFF PASS homux: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: synth_cells=48621 power_mw=99.794 setup_slack_ns=0.089868 hold_slack_ns=0.051781

Own checks
----------

Every own check and fault case passed except ``check-trunks``:

.. code-block:: text

   checked u_core.g_ram[10].u_es_ram.u_sram: read clocks 1.640 ns, 15 read registers from 2.164 ns
   clock_insertion: 0 failures
   FAIL core_clk_in: 1214.6 um routed, 4.2 um narrower than the rule beyond 4 pin tapers of up to 1.56 um
     narrow Metal3 from (1399.97, 321.30) to (1402.08, 321.30) um
     narrow Metal2 from (1549.92, 1109.64) to (1549.92, 1111.74) um
   scan_shift: PASS, 32 chains and 10864 flops of final.v in 68 s
   netlist_bist: PASS, 12 SRAMs of final.v in 44 s
   PASS VDD worst wire: 46.1% of the derated limit on Metal1
   PASS VSS worst wire: 41.1% of the derated limit on Metal1
   PASS VDD: worst drop 3.666 mV, 0.306% of 1.200 V at 1.25 times the run's power
   PASS VSS: worst drop 4.201 mV, 0.350% of 1.200 V at 1.25 times the run's power

The two narrow runs of the core trunk are the same as in r49 (runs/r49_release_1_2_trial.rst)
and stand in signoff/pending.

Port margins (``make port-timing`` on this build): add bus 2.700 ns setup and 1.233 ns hold,
line bus 1.566 and 0.123 ns, ``spi_miso`` 4.759 ns.

Not run
-------

``signoff run signoff/homux.toml --release`` was not run on this build, since the pending row of
``check-trunks`` leaves an item open, and the release bars allow none.
