# HOMUX

HOMUX is a stand-alone STS-48/STM-16 higher-order multiplexer with pointer generation on IHP
SG13G2. It takes 48 STS-1 or STS-Nc payloads from a 32-bit telecom add bus at 77.76 MHz, retimes
each through an elastic store in one of twelve two-port SRAMs, generates a new pointer for every
STS-1, and builds the STS-48 line frame at 116.64 MHz, three bytes per cycle. A gearbox hands the
frame to the transmit clock, and a 32-bit SDR line bus with a forwarded clock drives an external
serializer at 2,488.32 Mb/s. An SPI port gives access to the concatenation map, the fill
thresholds, the pointer and parity counters, and the memory BIST.

![Routed HOMUX layout with seal ring and fill](doc/images/homux_routed_r42.png)

The IR map of r43 at 1.25 times the workload's power is doc/images/homux_ir_map_r43.png.

## Status

HOMUX is **not signed off**. Release 1.1 was to be the build of one commit, rebuilt by `make
signoff` from a fresh clone with an empty build folder. That run, r42, built commit 50de344 to
the GDS and the views and met every timing, clock insertion and port target on its final
database, with the add clock at 2.150 ns against 3.5 (runs/r42_release_run.rst). Its sign-off
stopped on the final netlist, where two clock cells of the transmit branch share their names
with their nets. The final stage now renames them, and r43, a trial on r42's repaired database,
ran the whole sign-off (runs/r43_final_rename.rst). It failed electrical on five clock nets
over the fanout limit of 8, and the project's trunk check failed on 2.1 um of the transmit
trunk. Both are fixed in the tree stage and judged at global route (r44 and r45,
runs/r44_clock_fanout_trunk.rst). `signoff/pending` is empty for the next release run, `make
signoff` of main from a fresh clone, so that either miss fails it if it comes back.

The flow puts the add side into a west field below the macro rows, gives the add clock one tap
per zone in the west strip, and hangs the line launch registers and the forwarded clock's driver
on one branch of the transmit trunk (runs/r41_west_field_flow.rst). The picture above is r42's
GDS, drawn by flow/image.py. r40 rebuilt main as it stood before the west field; its sign-off
passed 26 checks and was stopped during DRC (runs/r40_fallback_rebuild.rst).

Open items beyond the release run:

- ECO 1 (release 1.2), a stopped `tx_clk` that ends in a re-centre: its specification, model,
  review (cases 37 to 41 of the HOMUX Design Review), RTL and bench patch, layout script and
  sign-off configuration are in. On r40's database the changed netlist passed equivalence, the
  frozen check, scan shift and BIST, but the change brought in 4,050 gates and its detailed route
  was stopped at 27,612 violations (runs/eco1_layout_dev.rst). It has not run on release 1.1's
  database, and `make signoff` leaves it out.
- An add reset in traffic can send old bytes as data (case 37 of the HOMUX Design Review, found
  while writing ECO 1). It is in release 1.1's RTL as well, and no fix has been made.
- The bench takes 80 to 84 s against sign-off's 40 s aim (runs/bench_time.rst).
- The two timed repair rounds of r39 are behind `ECO_ROUNDS=2`, because they left one net over
  the fanout limit and one at its capacitance limit on r38's route.
- The read-clock guard moved SRAM clock pins onto level-5 nets of the core tree, which slewed at
  up to 768 ps at the typical corner on r45's global routes, against the SRAM pins' 0.595 ns at
  the slow corner (344 ps on r42's final database, which passed). The guard now moves a pin only
  onto a net whose driver is within 350 um of it; this has not been routed yet.
- The worst real supply wire is a VDD rail at 57.0% beside the add clock's root buffers in the
  north-west corner, where the rails end at the core edge. A VDD strap at each core edge is
  proposed in runs/em_report.rst and has not been built.

runs/history.rst keeps the history from release 1.0 (tag `v1.0`, commit a03464d) to this one.

## Targets and results

Each figure names the run and commit that made it. r43 is the sign-off of r42's database (50de344) through main's final stage of 63a9183. The flow's own routed timing scales the
extracted capacitance by 1.12 and 0.88 at the slow and fast corners, as the sign-off does.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Line rate | 2,488.32 Mb/s | 2,488.3 Mb/s | r43 (63a9183 on r42's database), goal `bench_line_mbps` |
| Setup, slow corner, 5% OCV, extracted | >= 0 | met, worst 0.055 ns | r43 (63a9183 on r42's database) |
| Hold, all corners and both modes | >= 0 | met, worst 0.052 ns | r43 |
| Port budgets and skew at port registers | pass | pass in r43 (slack, clocks); margins on r42's final database: add bus 2.686 ns setup and 1.229 ns hold, line bus 1.587 and 0.127 ns (r25: 2.319 and 1.219, 1.999 and 0.076) | r42 (50de344), `make port-timing` |
| Clock-pin slew at the typical corner | <= 150 ps | pass, 111.8 ps at the worst register clock pin; SRAM read clock pins up to 344 ps by the flow's check | r43, r42 |
| Slew, capacitance and fanout, all corners | within Liberty's | fails: five clock nets over the fanout limit of 8 (32 and 16 loads); fixed in the tree stage (397dec2), judged at global route in r44, not routed; slew and capacitance pass | r43, r44 |
| Clock insertion from each pad, slow, extracted | <= 3.5 ns | core 2.836, add 2.150, tx 1.538 ns; every SRAM read clock ahead of its read registers (r38: add 4.005 ns, failed) | r42 (50de344), `scripts/clock_insertion.py` |
| Transmit insertion to the line launching flops | <= 3.0 ns | 1.538 ns | r42 (50de344) |
| Clock trunks at twice width and spacing | on routed nets | core and add pass; `tx_clk_in` fails, 2.1 um narrower than the rule; fixed by a transmit trunk root (9275667), judged at global route in r45, not routed | r43, `scripts/check_trunks.py` |
| Routing on Metal1 to Metal5, no open, short or marker | pass | pass | r43 |
| Antennas | none | none by the sign-off; none (0 markers on every rule) by the kit's deck without credit for a diode off the gate's own connection | r43, `make check-antenna-strict` |
| Static IR drop at the workload's power | <= 1.6% per rail | VDD 0.258%, VSS 0.279% | r43, sign-off `ir` |
| Static IR drop at 1.25 x the workload's power | <= 2% per rail | VDD 0.322%, VSS 0.349% | r43, `scripts/ir_map.py` |
| Supply EM, 70% of half the LEF DC limit | < 100% | pass, worst VDD wire 35.5%, worst VSS wire 44.8%, worst via 5.6%; worst cell pin 75.8%, a solver artefact that lumps a cell's current on one finger (runs/em_report.rst); pad straps 7.0% to 8.3% | r43, `scripts/em_report.py` |
| Power on the workload | reported | 99.5 mW | r43 |
| Bench run time | 40 s aimed at by sign-off | 94 s in r43; 80 to 84 s back to back on a loaded machine in runs/bench_time.rst (181 s in r38) | r43, cd9470d |
| Memory BIST on all 12 SRAMs, final netlist | pass | pass | r43, `make check-bist-final` |
| Scan shift through every chain, final netlist | pass | 32 chains, 10,862 flops | r43, `make check-scan-final` |
| Read pipeline depth | 5 core cycles | 5 on every lane | r43, `make check-pipeline` |
| Core utilization, placed design | <= 52% | 51.7% placed, 57% after repair (2,800 um die) | r42 (50de344), `make check-floorplan`, `report_design_area` |
| Standard cells (planned 31,000; COUNTER_WIDTH 12) | nearest 31,000 | 48,444 synthesized cells | r43, runs/cell_count.rst |
| Bench coverage | 90% lines and branches | pass | r43 |
| Bench mutants | 85% / 70% caught | pass | r43 |
| LVS with seal ring and fill | clean | clean | r43 |
| DRC with seal ring and fill | clean | clean | r43 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutants beside the flow through placement, then the constraint, floorplan and early sign-off checks, the scan shift and memory BIST simulations of the placed netlist, the read pipeline depth check, the four-state reset check (each with its fault case) and the model tests. CI runs it through `.ci/run`. |
| `make` | Synthesis, floorplan with pads and macros, scan flops, power grid, placement and scan stitching into `build/flow/`. |
| `make cts grt route eco final gds` | Clock trees, global routing (which also reports slew, capacitance and fanout violators, the clock-pin slew at the typical corner and the insertion on its parasitics), detailed routing with the clock trunks held to their pads' Metal2 pins, three rounds of post-route repair and a fourth for hold alone (or two timed rounds with `ECO_ROUNDS=2`, runs/r39_eco_reroute.rst), each strengthening the clock nets over 130 ps at the typical corner and repairing drivers over their capacitance limit, the final database with parasitics and routed timing, and the GDS with seal ring and fill. |
| `make views` | Hand-off views in `build/flow/views/`: abstract LEF, a Liberty timing model and the SPEF of each corner (slow, typical, fast), the netlist, and the SDC of each mode. `make manifest` lists the GDS and the views with their sizes and checksums. |
| `make signoff` | Rebuilds everything to GDS, runs the whole sign-off with `--record` (twelve checks at a time) with the project's layout checks beside it and its supply checks after it, and fails if any of them failed.  |
| `make check-clocks`, `check-trunks`, `check-scan-final`, `check-bist-final`, `check-em`, `ir-map`, `check-antenna-strict` | The own checks on the routed design, the sign-off run's current and voltage files, and the GDS (the kit's antenna deck without credit for a diode off the gate's own connection); each has a `-fault` target or case that must fail. |
| `make pinout`, `check-pinout`, `port-timing` | The pinout table (HOMUX Pinout) from the pad table, its check against the routed database (with `check-pinout-fault`), and the setup and hold margins of the add, line and SPI buses at their pads. |
| `signoff run signoff/homux.toml` | The sign-off. Only SIGNOFF PASS is signed off. `-D flow=NAME` judges a copy kept under `build/NAME`. |
| `make eco1-src`, `eco1-layout` to `eco1-signoff` | ECO 1 for release 1.2: its RTL and bench patch (eco/) applied to a copy in `build/eco1/src`, and its layout change on release 1.1's final database (eco/README.rst). |
| `python3 -m pytest -q tests` | The reference model's tests. |

Each flow stage saves a database in `build/flow/` and reruns only when the content of its
inputs changes.

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP
SG13G2 PDK under `$PDK_ROOT` with the OpenROAD flow platform under `$FLOW_HOME`. No PDK file is
copied into the repository.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `homux` holds the pad ring and `homux_core` |
| `tb/` | The top-level testbench |
| `model/` | The Python reference model |
| `tests/` | Model tests and the generated tables in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | The layout flow, from synthesis to the GDS and the hand-off views |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the locked limits, and the pending list when something is open |
| `doc/` | Specification, interface, integration notes and the design review table |
| `eco/` | ECO 1's RTL and bench patch |
| `runs/` | The table of runs, the record of each run that decided something, and the history since release 1.0 (runs/history.rst) |
