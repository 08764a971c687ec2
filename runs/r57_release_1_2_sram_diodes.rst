Release 1.2 run with the SRAM input diodes beside their pins
============================================================

r57 is ``make signoff`` of commit caed44b from a fresh clone with an empty build folder, started
at 14:29 and ended at 18:16 with exit status 0. The sign-off gave SIGNOFF PASS with
``--record``, and every own check and fault case passed, the strict antenna check with 0 markers
included. ``signoff run signoff/homux.toml --release`` then ran on the same build folder and gave
SIGNOFF PASS (section Release bars). It is release 1.2: the RTL, bench and
documents of r53 (runs/r53_release_1_2_trunks.rst), laid out by main's flow with the SRAM input
diodes placed beside their pins.

The antenna fault of r53
------------------------

Read strictly, the kit's antenna rule counts a diode, or a driver's diffusion, only from the metal
that joins it to the gate, and holds every gate to the without-diode limit of 200. On r53's
layout one net breaks it:

.. code-block:: text

   u_core.g_ram[2].u_es_ram.u_sram/B_ADDR[7] (net net18899): 229 on Metal3, against 200

The own strict check passed r53 with 0 markers, because it still held a gate with any diode on
its net to the kit's with-diode limit of 20000. The sign-off's antenna check passed too: it reads
the router's view, and the router's check leaves out the input's wiring inside the macro, which
the macro's abstract gives as ANTENNAMAXAREACAR 82.4 on Metal2 for this pin. ``check_antennas
-net net18899 -verbose`` on the database of the first repair round of r56 (a rebuild of 71b8b70,
r53's flow, stopped in its fourth repair round) gives 145.42 on Metal3 for this pin; with the
macro's 82.4 that is 228, the layout's figure.

The routed wire of net18899 on that database shows why the diode did not help. Global routing
had put each SRAM input's diode two keep-outs (20 um) below the macro and left it to the
legalizer. The router left the pin on Metal2, ran on Metal3 and joined the diode through
Metal4, so the pin's Metal3 (29.1 um2) counted in full up to Metal4.

The mend
--------

- flow/sram_diodes.tcl: placement keeps the two rows below each macro's keep-out free with a
  hard blockage, set after global placement like the channel mouths' soft ones. Global routing
  lifts the blockage and puts each driven SRAM input's diode there under its pin: the inputs are
  dealt to the two rows in turn in pin order, and each row is packed with overlapping diodes
  gathered round the mean of their pins. Global routing still puts a diode beside each gate that
  an SRAM output drives.
- scripts/antenna_strict.py: the deck's diode flag is set to 0, so every gate is held to Ant.b,
  and a diode still clears each layer from the metal that joins it upwards; this is the reading
  above. Each marker is listed with its cell, place and cumulative ratio. A second fault GDS
  has the first one's gate on a 2,500 um2 Metal1 plate with a 1 um2 diode that only Metal2 joins
  to the plate: the check fails it on every metal (ratio 19,230.8), and the check before this
  change passed it (0 markers), since the diode then gave the gate the 20000 limit.
- scripts/sram_antenna_report.py (``make sram-antenna-report``) estimates the strict ratio of
  every driven SRAM input from a routed database: the macro's own ratio, plus each layer's
  routed area on the pin's piece of net while no diode or driver is on it. On r56's first repair
  round it gives 228.0 for g_ram[2] B_ADDR[7] and nothing else at 200 or more (next 156.2); the
  strict check had found that net alone on r53's layout. Each pin counts with its own gate
  area, so inputs that share a piece of net read higher than the layout's figure.

Diodes and the estimate in r57
------------------------------

Global routing placed 1,056 diodes on SRAM pins, 864 of them on driven inputs in the reserved
rows (reports of 7_grt). On the floorplan of caed44b, before the fan-out trees, the 864 input
diodes lay within about 7 um of their pins in x and 10 to 14 um below them. The router still
leaves most pins on Metal2, jogs on Metal3 and drops to the row on Metal4, so a diode usually
joins at Metal4; what the diode's place changes is how little Metal3 a pin reaches before that
drop. scripts/sram_antenna_report.py, the script of ``make sram-antenna-report``, run by hand on
r57's final database after the build (912 driven inputs, the clock inputs included):

.. code-block:: text

   sram_antenna_report: 912 driven SRAM inputs, worst estimate 135.2, 0 at 200 or more, 0 at 150 or more
     135.2 u_core.g_ram\[9\].u_es_ram.u_sram/B_BIST_CLK net clknet_leaf_37_core_clk_in: Metal2 open 1.1 um2; Metal3 open 0.8 um2; Metal4 open 20.9 um2; Metal5 joined 32.3 um2
     128.9 u_core.g_ram\[6\].u_es_ram.u_sram/B_BIST_ADDR[6] net sram_fanout_net_98: Metal2 open 0.5 um2; Metal3 open 11.1 um2; Metal4 joined 9.7 um2; Metal5 joined 0.0 um2
     114.0 u_core.g_ram\[3\].u_es_ram.u_sram/B_BIST_ADDR[1] net sram_fanout_net_29: Metal2 open 1.2 um2; Metal3 open 9.4 um2; Metal4 joined 6.8 um2; Metal5 joined 0.0 um2

The same script on r56's databases, which use r53's diode placement, gave 156.6 on 8_route and
228.0 from the first repair round on; r57 gave 109.8 on 8_route and 135.2 from the first repair
round on. The worst input is a BIST clock, which has no diode of its own; the worst signal
input is 128.9, where the two BIST address pins of one macro share a Metal3 run along its edge.

Flow
----

Placement met every clock but the one-corner line outputs (core_clk WNS 0.000 ns), as in r53.
The core clock before each repair round (reports/8_eco*_func_before_timing.txt):

.. code-block:: text

   8_eco   core_clk  WNS   -0.787 ns  failing 112
   8_eco2  core_clk  WNS   -1.153 ns  failing 372
   8_eco3  core_clk  WNS    0.000 ns  failing 0
   8_eco4  core_clk  WNS    0.000 ns  failing 0

The first round's reroute left more to repair than in r53 (-1.153 against 0.000 before round
two), and the second round met it. The final stage met setup and hold in both modes at both
corners. The trunk taper stage widened six segments after each route.

Sign-off
--------

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 54 s
   PASS  slack        36 of 36 items passed, 352 s
   PASS  lvs          21 of 21 items passed, 1118 s
   PASS  drc          3 of 3 items passed, 3648 s
   SIGNOFF PASS homux: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_line_mbps=2488.3 synth_cells=48621 power_mw=100.07 setup_slack_ns=0.13721 hold_slack_ns=0.051739

Clock-pin slew at the typical corner 79.108 ps; IR drop VDD 0.242%, VSS 0.282%; coverage 99.4%
of lines and 98.4% of branches; mutants 30 of 30 and 20 of 20 caught; worst fanout 3 of 8; the
bench's runs took 74 s.

Own checks
----------

Every own check passed and every fault case failed as it must:

.. code-block:: text

   PASS core_clk: 7854 clock pins, insertion 1.281 to 3.154 ns (limit 3.500), latest u_core.g_ram[5].u_es_ram.read_q[14]_reg/CLK
   PASS add_clk: 3003 clock pins, insertion 0.602 to 2.332 ns (limit 3.500), latest u_core.g_ram[5].u_es_ram.u_sram/B_CLK
   PASS tx_clk: 55 clock pins, insertion 0.888 to 1.674 ns (limit 3.500), latest u_core.u_line_out.line_data[21]_reg/CLK
   PASS tx_clk line launch: 33 flops, insertion up to 1.674 ns (limit 3.000)
   PASS core_clk_in: 1219.4 um routed, 0.0 um narrower than the rule beyond 10 pin tapers of up to 1.50 um
   PASS add_clk_in: 62.4 um routed, 0.0 um narrower than the rule beyond 2 pin tapers of up to 1.50 um
   PASS tx_clk_in: 756.6 um routed, 0.0 um narrower than the rule beyond 2 pin tapers of up to 1.50 um
   scan_shift: PASS, 32 chains and 10864 flops of final.v in 62 s
   netlist_bist: PASS, 12 SRAMs of final.v in 35 s (BIST_DONE after 49.4 us)
   pipeline_depth: PASS, 3248683 checks passed, 0 failed, in 17 s
   xcheck: PASS in 2 s
   antenna_strict: 31 rules, 0 markers
   check-antenna-strict-fault: a gate without a diode and a gate whose diode only Metal2 joins caught
   PASS VDD worst wire: 38.6% of the derated limit on Metal1
   PASS VSS worst wire: 50.7% of the derated limit on Metal1
   PASS VDD: worst drop 3.626 mV, 0.302% of 1.200 V at 1.25 times the run's power
   PASS VSS: worst drop 4.236 mV, 0.353% of 1.200 V at 1.25 times the run's power

The core clock's insertion rose from r53's 2.641 ns to 3.154 ns, at g_ram[5]'s read registers,
within the 3.5 ns limit; every SRAM's read clock still comes before its first read register
(closest g_ram[8], 1.820 ns against 2.313 ns). Worst via array 5.7%, worst cell pin 65.4% (VDD),
pad straps 6.9% to 8.4%.

Port margins (``make port-timing`` on this build): add bus 2.702 ns setup and 1.238 ns hold,
line bus 1.558 and 0.120 ns, ``spi_miso`` 4.626 ns.

The picture doc/images/homux_routed_r57.png is this build's GDS, drawn by ``make images``, and
doc/images/homux_ir_map_r57.png is this build's IR map at 1.25 times the workload's power
(``make ir-map``).

Release bars
------------

``signoff run signoff/homux.toml --release -j 12 --out build/signoff/release`` on the build
folder, started at 18:25 once ``make signoff`` had written runs/signoff.csv, ended at 18:42:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 803 s
   PASS  drc          3 of 3 items passed, 1008 s
   PASS  lvs          21 of 21 items passed, 1078 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS homux: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

runs/signoff.csv holds the figures that this build's ``--record`` wrote. Commit caed44b is
tagged ``v1.2.1``.

CI
--

``.ci/run`` on a fresh clone of 3422d01 (this build's flow with this record) with an empty HOME
passed (exit status 0) in about 13 minutes.
