# HOMUX

HOMUX is a stand-alone STS-48/STM-16 higher-order multiplexer with pointer generation on IHP
SG13G2. It takes 48 STS-1 or STS-Nc payloads from a 32-bit telecom add bus at 77.76 MHz, retimes
each through an elastic store in one of twelve two-port SRAMs, generates a new pointer for every
STS-1, and builds the STS-48 line frame at 116.64 MHz, three bytes per cycle. A gearbox hands the
frame to the transmit clock, and a 32-bit SDR line bus with a forwarded clock drives an external
serializer at 2,488.32 Mb/s. An SPI port gives access to the concatenation map, the fill
thresholds, the pointer and parity counters, and the memory BIST.

![Routed HOMUX layout with seal ring and fill](doc/images/homux_routed.png)

The design is **not signed off**. The last whole sign-off run (r13 in runs/, on the third layout
pass r12) ended SIGNOFF FAIL. The fourth pass (r14) was rebuilt by make from a clean checkout,
and a fourth, hold-only repair round (r16) finished it. A partial sign-off run on that database
(r16: timing, routing and antenna) meets setup and hold in both modes at every corner, with no
capacitance or fanout miss. Still open there: one SRAM BIST address pin over its slew limit, and
one clock pin at 179 ps against 150 ps at typical. Every miss stands in `signoff/pending` with
its figure. The whole run (LVS, DRC, gate simulation, power, IR and the rest) was not repeated
on the fourth pass; on r12 those checks passed. The picture is the r12 GDS, drawn by
flow/image.py; doc/images/homux_placed.png shows the placed design and
doc/images/homux_ir_map.png the IR map at 1.25 times the workload's power.

## Targets and results

Figures are from the whole sign-off run r13 (on r12) unless the run column names another. Rows
that name r14 or r16 are from the fourth pass, its hold-only round and its partial sign-off run. The flow's own routed
timing scales the extracted capacitance by 1.12 and 0.88 at the slow and fast corners, as the
sign-off does, and gives the same setup and hold figures.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Line rate | 2,488.32 Mb/s | 2,488.32 Mb/s | r13, goal `bench_line_mbps` |
| Setup, slow corner, 5% OCV, extracted | >= 0 | met, worst 0.032 ns (-0.453 ns on 3 endpoints in r13) | r16 |
| Hold, all corners and both modes | >= 0 | met (-0.011 ns on 1 endpoint before the hold-only round, r15) | r16 |
| Port budgets and skew at port registers | pass | pass, tx port registers within 0.17 ns of their mean | r13 |
| Clock-pin slew at the typical corner | <= 150 ps | 179 ps on 1 of 10,670 clock pins (188 ps on 5 in r13) | r16 |
| Slew, capacitance and fanout, all corners | within Liberty's | one SRAM BIST address pin at 0.791 ns against 0.595 in slew; capacitance and fanout pass | r16 |
| Clock insertion from each pad, slow, extracted | <= 3.5 ns | core 3.36, tx 2.01, add 3.751 ns | r16, `scripts/clock_insertion.py` |
| Transmit insertion to the line launching flops | <= 3.0 ns | 2.01 ns | r16 |
| Clock trunks at twice width and spacing | on routed nets | add and tx pass; 2.1 um of `core_clk_in` at default width | r16, `scripts/check_trunks.py` |
| Routing on Metal1 to Metal5, no open, short or marker | pass | pass | r16 |
| Antennas | none | none by the sign-off on r16; none in r12's GDS by the kit's deck without the off-connection diode credit, run by hand with the edits that `make check-antenna-strict` makes | r16; r12 |
| Static IR drop at the workload's power | <= 1.6% per rail | pass | r13 |
| Static IR drop at 1.25 x the workload's power | <= 2% per rail | VDD 0.42%, VSS 0.32% | r13, `scripts/ir_map.py` |
| Supply EM, 70% of half the LEF DC limit | < 100% | VDD wires 53.5%, vias 6.0%; VSS wires 63.0%, vias 4.5%; pad straps under 2.5% | r13, `scripts/em_report.py` |
| Power on the workload | reported | 97.8 mW | r13 |
| Memory BIST on all 12 SRAMs, final netlist | pass | pass | r16, `make check-bist-final` |
| Scan shift through every chain, final netlist | pass | 32 chains, 10,670 flops | r16, `make check-scan-final` |
| Read pipeline depth | 5 core cycles | 5 on every lane | `make check-pipeline` |
| Core utilization, placed design | <= 52% | 49.6% (2,800 um die) | `make check-floorplan` |
| Standard cells (planned 31,000; COUNTER_WIDTH 12) | nearest 31,000 | 47,154 logic cells | runs/cell_count.rst |
| Bench coverage | 90% lines and branches | 99.4% lines, 98.0% branches | r13 |
| Bench mutants | 85% / 70% caught | 30 of 30 / 20 of 20 | r13 |
| LVS with seal ring and fill | clean | clean | r13 |
| DRC with seal ring and fill | clean | clean on the main deck, densities, wells and extra rules; 1,130 Pad.fR markers where bond pads meet their I/O cells, which sign-off does not count | r13 |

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

Closed in this revision: the fourth pass was rebuilt by make from a clean checkout (r14, with one
kept database, below); the add input registers hang on eight leaf buffers, so the branch root
meets the fanout limit; the repair rounds from the second on give weak drivers a stronger size
or a buffer, so setup and capacitance pass in the sign-off's timing group and slew misses fell
from 11 pins to one; a fourth repair round repairs hold alone, so hold is met at every corner;
and a strict antenna check of the GDS joined the own checks.

Open (each miss of the sign-off runs and of the own scripts has its row in `signoff/pending`):

- The whole sign-off run was not made on the fourth pass; r13 on r12 is the last one, and LVS,
  DRC, gate simulation, power, IR, equivalence, crossings, coverage and mutants were last judged
  there. `make signoff` was not run end to end, and the GDS and views of the r16 database were
  not written.
- One SRAM BIST address pin slews at 0.791 ns against 0.595 at the slow corner.
- One clock pin slews at 179 ps against 150 ps at the typical corner, in an `add_pointer` slot
  subtree whose registers spread over 800 um. Strengthening the clock buffers in the repair
  rounds was tried and taken out: with it and the driver strengthening in one round, the
  incremental global route did not finish (runs/r14_fourth_pass.rst).
- The add clock's insertion is 3.745 ns against 3.5 ns, at `add_pointer`; the add tree's root
  sits near the die centre, 1.1 mm from the pad.
- The trunk reroute leaves 2.1 um of `core_clk_in` at the default width, in r12 and r14 alike.
- The r14 build kept round 1's database when the last edit changed only the later rounds, and
  rewrote the repair stage's content stamp (runs/r14_fourth_pass.rst).
- The strict antenna check, the EM report, the IR map and the layout picture were not run on
  the fourth pass; their figures are from r12 and r13.
- The cell count is 47,154 logic cells at `COUNTER_WIDTH` 12 against the planned 31,000
  (runs/cell_count.rst), and utilization grows from 49.6% at placement to 55% after the tree
  and repair, above the 52% that fixed the die.
- The bench takes about 200 s in all (r13) against sign-off's 40 s aim, because Verilator slows
  on the 714 clock gates, so gate simulation and mutants are slow.
- The grid script removes the ring-to-pad strap wires over signal pads and fillers, but their
  TopMetal2 port shapes and TopVia2 arrays stay (one array sits at the `add_par` pad). LVS is
  clean, so nothing is shorted, but the shapes carry no current and were not looked at further.
- The EM report does not judge pin shapes. The worst is a pad filler's Metal3 supply pin at 115%
  of the derated limit, taken at the filler's 1 um width where the pad ring's bus is 18 um wide.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutants beside the flow through placement, then the constraint, floorplan and early sign-off checks, the scan shift and memory BIST simulations of the placed netlist, the read pipeline depth check, the four-state reset check (each with its fault case) and the model tests. CI runs it through `.ci/run`. |
| `make` | Synthesis, floorplan with pads and macros, scan flops, power grid, placement and scan stitching into `build/flow/`. |
| `make cts grt route trunk eco final gds` | Clock trees, global and detailed routing, the clock trunks' reroute onto their pads' Metal2 pins, three rounds of post-route repair and a fourth for hold alone, the final database with parasitics and routed timing, and the GDS with seal ring and fill. |
| `make views` | Hand-off views in `build/flow/views/`: abstract LEF, a Liberty timing model per corner, netlist, SPEF and SDC. |
| `make signoff` | Rebuilds everything to GDS, runs the whole sign-off with `--record` (twelve checks at a time) and then the project's own checks, and fails if any of them failed. |
| `make check-clocks`, `check-scan-final`, `check-bist-final`, `check-em`, `ir-map`, `check-antenna-strict` | The own checks on the routed design, the sign-off run's current and voltage files, and the GDS (the kit's antenna deck without credit for a diode off the gate's own connection); each has a `-fault` target or case that must fail. |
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
