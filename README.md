# HOMUX

HOMUX is a stand-alone STS-48/STM-16 higher-order multiplexer with pointer generation on IHP
SG13G2. It takes 48 STS-1 or STS-Nc payloads from a 32-bit telecom add bus at 77.76 MHz, retimes
each through an elastic store in one of twelve two-port SRAMs, generates a new pointer for every
STS-1, and builds the STS-48 line frame at 116.64 MHz, three bytes per cycle. A gearbox hands the
frame to the transmit clock, and a 32-bit SDR line bus with a forwarded clock drives an external
serializer at 2,488.32 Mb/s. An SPI port gives access to the concatenation map, the fill
thresholds, the pointer and parity counters, and the memory BIST.

![Routed HOMUX layout with seal ring and fill](doc/images/homux_routed.png)

The design is **not signed off**. The whole sign-off run on the routed, filled GDS (run r11 in
runs/, from commit 8461cea) ended SIGNOFF FAIL on gatesim, antenna, drc, slack, clocks,
electrical and record, with 23 checks passed. The pending list was completed while that run was
going, and every miss now stands in `signoff/pending` with its figure. The picture is that GDS, drawn by flow/image.py; doc/images/homux_placed.png
shows the placed design and doc/images/homux_ir_map.png the IR map at 1.25 times the workload's power.

## Targets and results

Figures are from the whole sign-off run r11 on the final database unless the run column names
another. The flow's own figures (runs r10) come from the platform's RCX rules without the
sign-off's 1.12 capacitance factor at the slow corner.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Line rate | 2,488.32 Mb/s | 2,488.32 Mb/s | r11, goal `bench_line_mbps` |
| Setup, slow corner, 5% OCV, extracted | >= 0 | -0.339 ns, 37 of 22,858 endpoints (ptr_gen, add_pointer, es_lane read addresses) | r11 |
| Hold, all corners and both modes | >= 0 | -0.312 ns at slow, one add_pointer scan path; met elsewhere | r11 |
| Port budgets and skew at port registers | pass | pass, with the add input registers' offset declared | r11 |
| Clock-pin slew at the typical corner | <= 150 ps | 467 ps, 342 of 10,670 clock pins over | r11 |
| Slew and capacitance, all corners | within Liberty's | 56 pins over at slow (SRAM BIST address inputs up to 0.89 ns against 0.60) | r11 |
| Clock insertion from each pad, slow, extracted | <= 3.5 ns | core 3.02, tx 1.83, add 4.99 ns (two gated subtrees) | r10, `scripts/clock_insertion.py` |
| Transmit insertion to the line launching flops | <= 3.0 ns | 1.83 ns | r10 |
| Clock trunks at twice width and spacing | on routed nets | all three pad nets at the rule's width | r10, `scripts/check_trunks.py` |
| Routing on Metal1 to Metal5, no open, short or marker | pass | pass (82 port pins on Metal5) | r11 |
| Antennas | none | one net, `tx_clk_in` on Metal3, ratio 220 against 200 | r11 |
| Static IR drop at the workload's power | <= 1.6% per rail | 0.32% (3.8 mV, VDD) | r11 |
| Static IR drop at 1.25 x the workload's power | <= 2% per rail | VDD 0.40%, VSS 0.30% | r11, `scripts/ir_map.py` |
| Supply EM, 70% of half the LEF DC limit | < 100% | wires 65%, vias 5.8%; 308 pad-ring resistors unrated | r11, `scripts/em_report.py` |
| Power on the workload | reported | 96.7 mW, of which 50.0 mW in the pads (round-1 database) | r11 |
| Memory BIST on all 12 SRAMs, final netlist | pass | pass | `make check-bist-final` |
| Scan shift through every chain, final netlist | pass | 32 chains, 10,670 flops | `make check-scan-final` |
| Read pipeline depth | 5 core cycles | 5 on every lane | `make check-pipeline` |
| Core utilization, placed design | <= 52% | 49.6% (2,800 um die) | r10, `make check-floorplan` |
| Standard cells (planned 31,000; COUNTER_WIDTH 12) | nearest 31,000 | 47,154 logic cells | runs/cell_count.rst |
| Bench coverage | 90% lines and branches | 99.4% lines, 98.0% branches | r11 |
| Bench mutants | 85% / 70% caught | 30 of 30 / 20 of 20 | r11 |
| LVS with seal ring and fill | clean | clean | r11 |
| DRC with seal ring and fill | clean | main deck and wells clean; Metal2 to Metal5 window density fails in 7 windows each | r11 |

## Die size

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

## Status

Closed in this revision: the full layout flow from synthesis to a filled GDS with seal ring under
`make`, with three rounds of post-route repair on the extracted wires and a reroute of the clock
trunks onto their pads' Metal2 pins; the whole sign-off run in both modes at all corners; the IR
map and the per-rail EM report from that run's files; memory BIST and scan shift on the final
netlist; and a check of its own for the read pipeline depth.

Open (each miss of the sign-off run and of the own scripts has its row in `signoff/pending`):

- Setup misses by 0.339 ns on 37 endpoints at the slow corner, and one `add_pointer` scan
  path misses hold by 0.312 ns. The flow's own extraction meets setup, because it lacks
  sign-off's 1.12 capacitance factor; the post-route repair should time with it.
- Clock-pin slew at the typical corner reaches 467 ps against 150 ps on 342 pins, behind the
  weak `sg13g2_slgcp_1` clock gates and long leaf nets, and the add clock's insertion is
  4.99 ns against 3.5 ns through two gated subtrees whose roots sit 257 and 281 um from their
  gates. Both need a new tree: a reach check after legalization, a buffer after every gate.
- 56 pins exceed their slew limit at the slow corner, mostly the SRAMs' BIST address inputs,
  and 14 exceed 300 fF.
- One antenna: `tx_clk_in` on Metal3, ratio 220 against 200, left by the trunk reroute.
- Gate simulation of the final netlist fails `+test=upstream_ndf`, because the scan-out
  multiplexers select on `test_mode` instead of `scan_en`. The fix changes placement.
- DRC: the main deck and the well rules are clean, but the Metal2 to Metal5 window density
  (M2Fil.h to M5Fil.h) fails in seven 800 um windows each over the logic, where the kit's
  metal fill leaves the placed rows empty. A fill of its own for those layers is the fix.
- The EM report rates every grid wire and via (worst 65% and 5.8% of the derated limit) but
  fails on 308 pad-ring resistors that it cannot match to a database shape.
- The cell count is 47,154 logic cells at `COUNTER_WIDTH` 12 against the planned 31,000
  (runs/cell_count.rst), and utilization grows from 49.6% at placement to 54% after the tree
  and repair, above the 52% that fixed the die.
- The bench takes 163 s in all (r11) against sign-off's 40 s aim, because
  Verilator slows on the 714 clock gates, so gate simulation and mutants are slow.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutants beside the flow through placement, then the constraint, floorplan and early sign-off checks, the scan shift and memory BIST simulations of the placed netlist, the read pipeline depth check, the four-state reset check (each with its fault case) and the model tests. CI runs it through `.ci/run`. |
| `make` | Synthesis, floorplan with pads and macros, scan flops, power grid, placement and scan stitching into `build/flow/`. |
| `make cts grt route trunk eco final gds` | Clock trees, global and detailed routing, the clock trunks' reroute onto their pads' Metal2 pins, three rounds of post-route repair, the final database with parasitics and routed timing, and the GDS with seal ring and fill. |
| `make views` | Hand-off views in `build/flow/views/`: abstract LEF, a Liberty timing model per corner, netlist, SPEF and SDC. |
| `make signoff` | Rebuilds everything to GDS, runs the whole sign-off and then the project's own checks, and fails if any of them failed. |
| `make check-clocks`, `check-scan-final`, `check-bist-final`, `check-em`, `ir-map` | The own checks on the routed design and the sign-off run's current and voltage files; each has a `-fault` target or case that must fail. |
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
| `signoff/` | Sign-off configuration, the locked limits, and the pending list |
| `doc/` | Specification, interface, integration notes and the design review table |
| `runs/` | The table of runs and the record of each run that decided something |
