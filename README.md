# HOMUX

HOMUX is a stand-alone STS-48/STM-16 higher-order multiplexer with pointer generation on IHP
SG13G2. It takes 48 STS-1 or STS-Nc payloads from a 32-bit telecom add bus at 77.76 MHz, retimes
each through an elastic store in one of twelve two-port SRAMs, generates a new pointer for every
STS-1, and builds the STS-48 line frame at 116.64 MHz, three bytes per cycle. A gearbox hands the
frame to the transmit clock, and a 32-bit SDR line bus with a forwarded clock drives an external
serializer at 2,488.32 Mb/s. An SPI port gives access to the concatenation map, the fill
thresholds, the pointer and parity counters, and the memory BIST.

![Routed HOMUX layout, first pass](doc/images/homux_routed.png)

The design is **not signed off**. The first full layout pass reached a detailed route with no
router marker and a GDS with seal ring and metal fill (runs/r08_detailed_route.rst), but the
routed timing, the add clock's insertion delay and the antenna repair are not closed yet, and
the whole sign-off run has not been made (see Status). The picture is that routed GDS with its
seal ring, before metal fill, drawn by flow/image.py and copied to doc/images/;
doc/images/homux_placed.png shows the placed design.

## Targets and results

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Line rate | 2,488.32 Mb/s | 2,488.32 Mb/s | bench `+test=workload` (`bench_line_mbps`) |
| Core clock setup, slow corner, 5% OCV, placed, ideal clocks | WNS >= -0.43 ns | 0.000 ns (no failing path) | runs/table.rst, r05 |
| Add and transmit clocks, placed | WNS >= 0 | 0.000 ns (no failing path) | runs/table.rst, r05 |
| Line bus output delay 8.4 ns against `line_clk` | slack >= 0 | -0.347 ns (ideal clocks; judged after the tree) | runs/table.rst, r05 |
| Core utilization | <= 52% | 49.6% (2,800 um die) | runs/table.rst, r05 |
| Standard cells (planned 31,000; COUNTER_WIDTH 12) | nearest 31,000 | 47,154 logic cells | runs/cell_count.rst |
| Scan chains | <= 32 chains, <= 400 flops | 32 chains, longest 349 flops | runs/table.rst, r05 |
| Hold, slow and fast, after the tree | >= 0 | met at global route except 6 add_pointer endpoints at fast (-0.068 ns) | runs/r07_global_route.rst |
| Clock insertion from each pad, slow, placement parasitics | <= 3.5 ns | core 3.030, add 3.183 ns | runs/r06_clock_trees.rst |
| Transmit insertion to the line launching flops | <= 3.0 ns | 2.227 ns | runs/r06_clock_trees.rst |
| Line bus setup and hold against `line_clk`, one corner | >= 0 | setup 1.34 / hold 1.23 ns slow, 2.65 / 0.44 ns fast | runs/r06_clock_trees.rst |
| Global route overflow, Metal2 to Metal5 | 0 | 0 | runs/r07_global_route.rst |
| Detailed route, Metal2 to Metal5 | no marker | 0 markers after four iterations | runs/r08_detailed_route.rst |
| Setup after routing, extracted, slow corner | >= 0 | core_clk -1.962 ns (48 endpoints), add_clk -0.034 ns; tx and line met | runs/r08_detailed_route.rst |
| Hold after routing, extracted | >= 0 | add_clk -0.386 ns fast, -0.357 ns slow; core_clk -0.019 ns fast; tx and line met | runs/r08_detailed_route.rst |
| Clock insertion after routing, slow corner | <= 3.5 ns | core 3.083 ns, add 5.016 ns (miss), tx line launch 1.828 ns | runs/r08_detailed_route.rst |
| Sign-off placement, macros, grid on the routed database | pass | pass | runs/r09_layout_checks.rst |
| Sign-off routing and antenna on the routed database | pass | no open, short or rule violation; 82 port pins on TopMetal2 fail top_layer; 21 antenna nets before the unfinished repair | runs/r09_layout_checks.rst |
| Static IR drop at 1.25 x peak power | <= 2% per rail | not analysed yet | - |
| Supply EM at peak current | < 70% of half the LEF DC limit | not analysed yet | - |
| Clock trunks at twice width and spacing | on routed nets | rule on all three pad nets, routed at its width | runs/r08_detailed_route.rst |
| DRC and LVS with seal ring and fill | clean | not run yet | - |
| Scan shift through every chain | pass | 32 chains, 10,670 flops pass on the placed netlist (`make check-scan`) | CI |
| Memory BIST on all 12 SRAMs | pass | passes in RTL simulation (`+test=bist`); final netlist not run | bench |
| Bench coverage | 90% lines and branches | 99.4% lines, 98.0% branches | CI (`signoff --only coverage`) |
| Bench mutants | 85% / 70% caught | 29 of 30 / 19 of 20 | CI (`signoff --only mutants`) |

Figures from the placement row come from the run recorded as r05 in runs/table.rst, and the
clock-tree and global-route figures from runs r06 and r07. Slacks of 0.000 mean that no path
fails; the flow reports the worst negative slack.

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

Closed: the specification, the reference model, the full RTL (all 12 SRAMs and 48 slots), the
self-checking testbench (12 runs, all passing, with coverage and mutants in CI), the
constraints for both modes, the flow through placement with scan chains stitched, and a first
clock-tree, routing and GDS pass.

Open:

- The first detailed route (r08) has no router marker, but post-route timing repair is not
  scripted yet: core_clk misses setup by 1.96 ns on the write-pointer synchronizer to fill
  paths of `es_lane`, and add_clk misses hold by up to 0.39 ns. The add clock's insertion
  reaches 5.0 ns, because the tree builder put the root of each gated subtree far from its
  clock gate. The antenna repair of the routed wires was still running when this revision
  was made, and the GDS puts pins on datatype 2 where KLayout's DRC wants 20. So the whole sign-off run (gate simulation, equivalence, crossings, extracted
  timing in both modes, power, IR drop, DRC and LVS) has not been made, and no
  `signoff/pending` list exists yet; every check of that run is open. The GDS has no Activ
  and GatPoly fill, so the density rules will fail on those layers.
- The IR map at 1.25 times peak power and the per-rail electromigration report need the
  sign-off run's voltage and current files, and their scripts are not written yet. The ring,
  strap and SRAM grid sizes are estimates from an assumed 150 mW.
- Utilization is 49.6% at placement but 54% after the tree, the 2,816 tie cells and hold
  repair, above the 52% that fixed the die.
- The bench runs take about 270 s of processor time against the 40 s that sign-off aims at,
  because Verilator slows down on the 714 clock gates. Mutants and gate simulation are slow
  as a result, and CI takes about 26 minutes against the 20 minutes aimed at.
- Per-tributary counter wrap is not simulated (ADD_PARITY_COUNT wraps in `+test=spi`).
  Two mutants survive, both flops without reset that load 0 while in reset, which no port
  can show.
- The pad ring's DRC, which fixes the least filler between pads, has not been run.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutants beside the flow through placement, then the constraint, floorplan and early sign-off checks, the scan shift simulation, the four-state reset check and the model tests. CI runs it through `.ci/run`. |
| `make cts grt route final gds` | Clock trees, global and detailed routing, the final database with parasitics and routed timing, and the GDS with seal ring and metal fill. |
| `make check-clocks` | Insertion delay from each clock pad and the trunk rule on the routed database. |
| `make` | Synthesis, floorplan with pads and macros, scan flops, power grid, placement and scan stitching into `build/flow/`. |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets. |
| `signoff run signoff/homux.toml` | The sign-off. Only SIGNOFF PASS is signed off. |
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
| `flow/` | Synthesis, floorplan, pad ring, macros, scan, power grid and placement scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the locked limits, and the pending list |
| `doc/` | Specification, interface, integration notes and the design review table |
| `runs/` | The table of runs and the record of each run that decided something |
