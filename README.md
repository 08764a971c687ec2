# HOMUX

HOMUX is a stand-alone STS-48/STM-16 higher-order multiplexer with pointer generation on IHP
SG13G2. It takes 48 STS-1 or STS-Nc payloads from a 32-bit telecom add bus at 77.76 MHz, retimes
each through an elastic store in one of twelve two-port SRAMs, generates a new pointer for every
STS-1, and builds the STS-48 line frame at 116.64 MHz, three bytes per cycle. A gearbox hands the
frame to the transmit clock, and a 32-bit SDR line bus with a forwarded clock drives an external
serializer at 2,488.32 Mb/s. An SPI port gives access to the concatenation map, the fill
thresholds, the pointer and parity counters, and the memory BIST.

![Routed HOMUX layout with seal ring and fill, r57](doc/images/homux_routed_r57.png)

The IR map of r57 at 1.25 times the workload's power is doc/images/homux_ir_map_r57.png.

## Status

Release 1.2 (VERSION 0x02) is the design in `rtl/`. Its layout is r57, `make signoff` of commit
caed44b from a fresh clone with an empty build folder (runs/r57_release_1_2_sram_diodes.rst). The
sign-off gave SIGNOFF PASS with `--record`, every own check and fault case passed (the strict
antenna check with 0 markers), and `signoff run signoff/homux.toml --release` on the same build
gave SIGNOFF PASS. Commit caed44b is tagged `v1.2.1`, and runs/signoff.csv holds r57's recorded
figures. The RTL is that of r53 (tag `v1.2`, commit 5255696); r53's layout breaks the kit's
antenna rule, read with a diode counted only from the metal that joins it, on one SRAM address
input (g_ram[2] B_ADDR[7], 229 against 200 on Metal3), so its GDS is not for tape-out. Release
1.1 (tag `v1.1`, commit 8b46160, r46) stays signed off for parts that read VERSION 0x01; its
figures are in runs/r46_release_run.rst.

Release 1.2 changes these at the ports and registers (HOMUX Interface):

| Change | Where | Release 1.1 |
|---|---|---|
| A `tx_clk` stop of any length without a reset ends with every head re-centred, path AIS and a re-lock with one NDF; no overwritten entry leaves as data | section Stopped transmit clock | a stop over about 11.5 us sent overwritten bytes as data |
| ALARM at 0x000B, bit 0 OVERFILL, set by a reading head's fill above 120 and cleared by writing 1 | section ALARM | no such register |
| VERSION reads 0x02 | section Registers | 0x01 |
| During ADD_RESET every head sends path AIS from the end of its written entries at the latest, until it re-locks with one NDF | section Resets | up to about 57 old bytes a head sent as data |
| The measurement uses FILL_LOW and FILL_HIGH limited to 15 to 113, so any pair inside the safe band carries steady traffic | section Fill thresholds | a threshold near 8 or 120 re-centred steady traffic |

Release 1.2 is laid out by a new run of the flow and not as an ECO on release 1.1's database.
ECO 1's patch and layout scripts stay in `eco/` outside the build and CI; they run at commit
dda1ac0 (eco/README.rst, runs/eco1_layout_r46.rst).

Open items:

- The router's antenna check leaves out each SRAM input's wiring inside the macro: on r56's
  first repair round it read 145.4 on Metal3 for g_ram[2] B_ADDR[7], where the layout measures
  228 to 229 with the macro's own 82.4. The sign-off's antenna check reads the router's view.
  Only the strict check on the GDS judges these inputs, and it gives no margin;
  `make sram-antenna-report` estimates one for each input (worst 135.2 in r57).
- The input diodes sit beside their pins, but the router still joins most of them through
  Metal4 (it leaves a pin on Metal2, jogs on Metal3 and drops to the row on Metal4), so what a
  pin reaches on Metal3 before that drop counts in full. Nothing in the flow bounds it; in r57
  the largest such piece is 11.1 um2 (g_ram[6] B_BIST_ADDR[6], estimate 128.9).
- The SRAM clock inputs and the pads' inputs get no diode from the flow. In r57 the strict check
  found no marker on them, and the worst clock input's estimate is 135.2 (g_ram[9] B_BIST_CLK).
- The trunk taper stage (`flow/trunk_tapers.py`) runs the router's design-rule check over each
  segment that it widens, and its comment and the Makefile present that check as a guard. Probes
  on r51's database showed that the check reads the trunk at the default width and sees neither
  a blockage beside nor one over a widened segment; the stage's own search for shapes within the
  rule's spacing, which refused the first probe, and the sign-off DRC are what guard the widened
  wire (runs/r53_release_1_2_trunks.rst).
- Review cases 40 and 41 of the HOMUX Design Review are minor and have no fix.
- The bench's runs took 74 s in r57 against sign-off's 40 s aim.
- The late_tx run restarts its stop inside the band at counts of up to 119, beyond the 114 that
  the documents promise, and passes at its own frame phase. The model's stop inside the band
  (tests/test_model.py) restarts at 118 and re-centres no head, so the model does not show the
  swing of the fill within a frame that case 39 found in the RTL.
- The two threshold tests depend on where the measurement falls in the fill's swing, which the
  frame phase of their runs sets; on the RTL without the limits they fail about 2 and 3.7 frames
  before their runs end (runs/bench_add_reset_thresholds.rst).
- With FILL_LOW above FILL_HIGH, a head adjusts at every measurement that its hold-off allows.
  Traffic never re-centres, and the documents do not ask you to keep FILL_LOW at or below
  FILL_HIGH.
- The two timed repair rounds of r39 are behind `ECO_ROUNDS=2`, because they left one net over
  the fanout limit and one at its capacitance limit on r38's route.
- A VDD strap at each core edge is proposed in runs/em_report.rst and has not been built.

runs/history.rst keeps the history from release 1.0 (tag `v1.0`, commit a03464d) to this one.

## Targets and results

Every figure below is from r57 (release 1.2), `make signoff` of caed44b, on its final database.
The flow's own routed timing scales the extracted capacitance by 1.12 and 0.88 at the slow and
fast corners, as the sign-off does.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Line rate | 2,488.32 Mb/s | 2,488.3 Mb/s | goal `bench_line_mbps` |
| Setup, slow corner, 5% OCV, extracted | >= 0 | met, worst 0.137 ns | sign-off `slack` |
| Hold, all corners and both modes | >= 0 | met, worst 0.052 ns | sign-off `slack` |
| Port budgets and skew at port registers | pass | pass; margins: add bus 2.702 ns setup and 1.238 ns hold, line bus 1.558 and 0.120 ns, `spi_miso` 4.626 ns; line launch skew 0.303 ns (at most 0.5) | sign-off `slack`, `clocks`; `make port-timing` |
| Clock-pin slew at the typical corner | <= 150 ps | 79.11 ps at the worst register clock pin | sign-off `clocks` |
| Slew, capacitance and fanout, all corners | within Liberty's | pass; worst fanout 3 of 8 | sign-off `electrical` |
| Clock insertion from each pad, slow, extracted | <= 3.5 ns | core 3.154, add 2.332, tx 1.674 ns | `make check-clocks` |
| Transmit insertion to the line launching flops | <= 3.0 ns | 1.674 ns | `make check-clocks` |
| SRAM read clock no later than its read registers | each SRAM | all 12; closest g_ram[8], read clocks at 1.820 ns and its first read register at 2.313 ns | `make check-clocks` |
| Clock trunks at twice width and spacing | on routed nets | pass on all three trunks; pin tapers of up to 1.50 um (allowance 2.0 um) | `make check-trunks` |
| Routing on Metal1 to Metal5, no open, short or marker | pass | pass | sign-off `routing` |
| Antennas | none | none by the sign-off; 0 markers on every rule by the kit's deck with a diode counted only from the metal that joins it and every gate held to the without-diode limit; worst SRAM input estimate 135.2 of 200 | sign-off `antenna`, `make check-antenna-strict`, `make sram-antenna-report` |
| Static IR drop at the workload's power | <= 1.6% per rail | VDD 0.242%, VSS 0.282% | sign-off `ir` |
| Static IR drop at 1.25 x the workload's power | <= 2% per rail | VDD 0.302%, VSS 0.353% | `make ir-map` |
| Supply EM, 70% of half the LEF DC limit | < 100% | worst VDD wire 38.6%, worst VSS wire 50.7%, worst via 5.7%; worst cell pin 65.4%, a solver artefact that lumps a cell's current on one finger (runs/em_report.rst); pad straps 6.9% to 8.4% | `make check-em` |
| Power on the workload | reported | 100.07 mW | sign-off `power` |
| Bench run time | 40 s aimed at by sign-off | 74 s | sign-off `bench` |
| Memory BIST on all 12 SRAMs, final netlist | pass | pass; BIST_DONE 49.4 us after BIST_START | `make check-bist-final` |
| Scan shift through every chain, final netlist | pass | 32 chains, 10,864 flops, longest 373 | `make check-scan-final` |
| Read pipeline depth | 5 core cycles | 5 on every lane | `make check-pipeline` |
| Core utilization, placed design | <= 52% | 51.8% placed, 56.5% routed (2,800 um die) | `make check-floorplan`, sign-off `placement` |
| Standard cells (planned 31,000; COUNTER_WIDTH 12) | nearest 31,000 | 48,621 synthesized cells | sign-off `size`, runs/cell_count.rst |
| Bench coverage | 90% lines and branches | 99.4% lines, 98.4% branches | sign-off `coverage` |
| Bench mutants | 85% / 70% caught | 100% / 100% | sign-off `mutants` |
| LVS with seal ring and fill | clean | clean | sign-off `lvs` |
| DRC with seal ring and fill | clean | clean | sign-off `drc` |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutants beside the flow through placement, then the constraint, floorplan and early sign-off checks, the scan shift and memory BIST simulations of the placed netlist, the read pipeline depth check, the four-state reset check (each with its fault case) and the model tests. CI runs it through `.ci/run`. |
| `make` | Synthesis, floorplan with pads and macros, scan flops, power grid, placement and scan stitching into `build/flow/`. |
| `make cts grt route eco final gds` | Clock trees, global routing (which first puts a diode beside each driven SRAM input, in the two rows that placement keeps free below each macro, `flow/sram_diodes.tcl`, and also reports slew, capacitance and fanout violators, the clock-pin slew at the typical corner and the insertion on its parasitics), detailed routing with the clock trunks held to their pads' Metal2 pins, after each detailed route the trunk taper stage (every default-width run of a clock trunk longer than 1.5 um keeps 1.5 um at its pin and is drawn at the trunk's width beyond, `flow/trunk_tapers.py`), three rounds of post-route repair and a fourth for hold alone (or two timed rounds with `ECO_ROUNDS=2`, runs/r39_eco_reroute.rst), each strengthening the clock nets over 130 ps at the typical corner and repairing drivers over their capacitance limit, the final database with parasitics and routed timing, and the GDS with seal ring and fill. |
| `make views` | Hand-off views in `build/flow/views/`: abstract LEF, a Liberty timing model and the SPEF of each corner (slow, typical, fast), the netlist, and the SDC of each mode. `make manifest` lists the GDS and the views with their sizes and checksums. |
| `make signoff` | Rebuilds everything to GDS, runs the whole sign-off with `--record` (twelve checks at a time) with the project's layout checks beside it and its supply checks after it, and fails if any of them failed. |
| `make check-clocks`, `check-trunks`, `check-scan-final`, `check-bist-final`, `check-em`, `ir-map`, `check-antenna-strict` | The own checks on the routed design, the sign-off run's current and voltage files, and the GDS (the kit's antenna deck with a diode counted only from the metal that joins it, and every gate held to the without-diode limit); each has a `-fault` target or case that must fail. |
| `make sram-antenna-report` | A report, not a check: the estimated strict antenna ratio of every driven SRAM input on the final database, worst first, in `build/flow/reports/sram_antenna.txt`. |
| `make pinout`, `check-pinout`, `port-timing` | The pinout table (HOMUX Pinout) from the pad table, its check against the routed database (with `check-pinout-fault`), and the setup and hold margins of the add, line and SPI buses at their pads. |
| `signoff run signoff/homux.toml` | The sign-off. Only SIGNOFF PASS is signed off. `-D flow=NAME` judges a copy kept under `build/NAME`. |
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
| `eco/` | ECO 1's patch and layout scripts on release 1.1's database, kept outside the build and CI; they run at commit dda1ac0 (eco/README.rst) |
| `runs/` | The table of runs, the record of each run that decided something, and the history since release 1.0 (runs/history.rst) |
