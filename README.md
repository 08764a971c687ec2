# HOMUX

HOMUX is a stand-alone STS-48/STM-16 higher-order multiplexer with pointer generation on IHP
SG13G2. It takes 48 STS-1 or STS-Nc payloads from a 32-bit telecom add bus at 77.76 MHz, retimes
each through an elastic store in one of twelve two-port SRAMs, generates a new pointer for every
STS-1, and builds the STS-48 line frame at 116.64 MHz, three bytes per cycle. A gearbox hands the
frame to the transmit clock, and a 32-bit SDR line bus with a forwarded clock drives an external
serializer at 2,488.32 Mb/s. An SPI port gives access to the concatenation map, the fill
thresholds, the pointer and parity counters, and the memory BIST.

![Placed HOMUX layout](doc/images/homux_placed.png)

The design is **not signed off**. It is placed on its floorplan at the real clocks. Clock trees,
routing, GDS and the whole sign-off run are the next work (see Status).

## Targets and results

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Line rate | 2,488.32 Mb/s | 2,488.32 Mb/s | bench `+test=workload` (`bench_line_mbps`) |
| Core clock setup, slow corner, 5% OCV, placed, ideal clocks | WNS >= -0.43 ns | RESULT_CORE_WNS | runs/RESULT_PLACE_RUN |
| Add and transmit clocks, placed | WNS >= 0 | RESULT_ADD_TX | runs/RESULT_PLACE_RUN |
| Line bus output delay 8.4 ns against `line_clk` | slack >= 0 | RESULT_LINE (ideal clocks; judged after the tree) | runs/RESULT_PLACE_RUN |
| Core utilization | <= 52% | RESULT_UTIL | runs/RESULT_PLACE_RUN |
| Standard cells (planned 31,000; COUNTER_WIDTH 12) | nearest 31,000 | RESULT_CELLS logic cells | runs/cell_count.rst |
| Scan chains | <= 32 chains, <= 400 flops | 32 chains, longest RESULT_CHAIN | runs/RESULT_PLACE_RUN |
| Hold, slow and fast | >= 0 | not repaired yet | - |
| Clock insertion from each pad | <= 3.5 ns | not built yet | - |
| Static IR drop at 1.25 x peak power | <= 2% per rail | not analysed yet | - |
| Supply EM at peak current | < 70% of half the LEF DC limit | not analysed yet | - |
| Clock trunks at twice width and spacing | on routed nets | not routed yet | - |
| DRC and LVS with seal ring and fill | clean | not run yet | - |
| Scan shift and BIST on the final netlist | pass | BIST passes in RTL simulation (`+test=bist`) | - |

## Status

Closed: the specification, the reference model, the full RTL (all 12 SRAMs and 48 slots), the
self-checking testbench (12 runs, all passing), the constraints for both modes, and the flow
through placement with scan chains stitched.

Open, each listed in signoff/pending or below with its figure:

RESULT_OPEN

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with mutants beside the flow through placement, then the constraint, floorplan and early sign-off checks and the model tests. CI runs it through `.ci/run`. |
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
