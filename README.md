# HOMUX

HOMUX is a stand-alone STS-48/STM-16 higher-order multiplexer with pointer generation on IHP
SG13G2. It takes 48 STS-1 or STS-Nc payloads from a 32-bit telecom add bus at 77.76 MHz, retimes
each through an elastic store in one of twelve two-port SRAMs, generates a new pointer for every
STS-1, and builds the STS-48 line frame at 116.64 MHz, three bytes per cycle. A gearbox hands the
frame to the transmit clock, and a 32-bit SDR line bus with a forwarded clock drives an external
serializer at 2,488.32 Mb/s. An SPI port gives access to the concatenation map, the fill
thresholds, the pointer and parity counters, and the memory BIST.

![Routed HOMUX layout with seal ring and fill](doc/images/homux_routed.png)

The design is **not signed off**. The last whole sign-off run, r17, judged the final database of
the fourth-pass flow (rebuilt byte for byte from a fresh clone of commit 232544e by `make
signoff` in r18) and ended SIGNOFF OPEN: 27 checks pass, and electrical and clocks are open,
each with one failing pin under its row of `signoff/pending`. One SRAM BIST address pin slews at
0.791 ns against 0.595, and one clock pin at 179 ps against 150 ps at the typical corner. Setup
and hold are met in both modes at every corner, and LVS, DRC, gate simulation, power and IR
pass. Two of the project's own checks fail, with rows of their own: the add clock's insertion
(3.751 ns against 3.5) and 2.1 um of the core clock's trunk at the default width.

The flow has since been changed before routing to meet those items at their cause, and no
sign-off run has judged the design that it now builds. The SRAM BIST fan-out gets a buffer per
macro row and per macro, design repair holds every net to 1.0 ns of slew at placement and at
global route, the tree's repeaters stand 600 um apart, the add trunk ends at a root buffer on
its pad, the clock trunks are routed onto the pads' Metal2 pins from the first detailed route,
and each post-route round also strengthens the clock nets over 130 ps at the typical corner and
the SRAM inputs over 0.5 ns, in place of a separate fifth round. The power grid joins each core
supply pad to its own ring side (runs/r21_pad_straps.rst). Fences for the add pointer in the
west strip overflowed global routing and were lifted (runs/r22_preroute_trials.rst). A rebuild
with these changes (runs/r23_rebuild.rst) reached detailed routing with no violations, the core
trunk at the rule's width and the core tree at 2.627 ns of insertion, but the add tree at 4.065
ns, and with one repair round and a hold round its final routed timing failed setup by 1.483 ns
on 139 add endpoints and 0.825 ns on 3 core endpoints, with hold met. With the SRAM fan-out
trees kept from the resizer (runs/r24_bist_tree.rst), global route left 2 SRAM pins over their
slew limit, against 47. The picture is the r18 GDS of the fourth-pass design, drawn by
flow/image.py (`make images`). doc/images/homux_placed.png is the placed design of r24, drawn
the same way, with the channel mouths kept clear; doc/images/homux_ir_map.png is the r18 IR map
at 1.25 times the workload's power, drawn by scripts/ir_map.py.

## Targets and results

Figures are from the whole sign-off run r17 (on the final database of r16) unless the run
column names another. They describe the fourth-pass design, not the one that the flow now
builds. The flow's own routed timing scales the extracted capacitance by 1.12 and
0.88 at the slow and fast corners, as the sign-off does, and gives the same setup and hold
figures.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Line rate | 2,488.32 Mb/s | 2,488.32 Mb/s | r17, goal `bench_line_mbps` |
| Setup, slow corner, 5% OCV, extracted | >= 0 | met, worst 0.032 ns (-0.453 ns on 3 endpoints in r13) | r17 |
| Hold, all corners and both modes | >= 0 | met, worst 0.052 ns | r17 |
| Port budgets and skew at port registers | pass | pass, tx port registers within 0.13 ns of their mean | r17 |
| Clock-pin slew at the typical corner | <= 150 ps | 179 ps on 1 of 10,670 clock pins (188 ps on 5 in r13) | r17 |
| Slew, capacitance and fanout, all corners | within Liberty's | one SRAM BIST address pin at 0.791 ns against 0.595 in slew; capacitance and fanout pass | r17 |
| Clock insertion from each pad, slow, extracted | <= 3.5 ns | core 3.36, tx 2.01, add 3.751 ns | r18, `scripts/clock_insertion.py` |
| Transmit insertion to the line launching flops | <= 3.0 ns | 2.01 ns | r18 |
| Clock trunks at twice width and spacing | on routed nets | add and tx pass; 2.1 um of `core_clk_in` at default width | r18, `scripts/check_trunks.py` |
| Routing on Metal1 to Metal5, no open, short or marker | pass | pass | r17 |
| Antennas | none | none by the sign-off, and none by the kit's deck without credit for a diode off the gate's own connection (`make check-antenna-strict`, 31 rules) | r17 |
| Static IR drop at the workload's power | <= 1.6% per rail | VDD 0.34%, VSS 0.26% | r17 |
| Static IR drop at 1.25 x the workload's power | <= 2% per rail | VDD 0.42%, VSS 0.32% | r17, `scripts/ir_map.py` |
| Supply EM, 70% of half the LEF DC limit | < 100% | VDD wires 54.0%, vias 6.0%; VSS wires 57.6%, vias 4.5%; pad straps under 2.5% | r17, `scripts/em_report.py` |
| Power on the workload | reported | 98.3 mW, of which pads 50.0 and clock 17.9 | r17 |
| Memory BIST on all 12 SRAMs, final netlist | pass | pass | r18, `make check-bist-final` |
| Scan shift through every chain, final netlist | pass | 32 chains, 10,670 flops | r18, `make check-scan-final` |
| Read pipeline depth | 5 core cycles | 5 on every lane | `make check-pipeline` |
| Core utilization, placed design | <= 52% | 49.6% (2,800 um die) | `make check-floorplan` |
| Standard cells (planned 31,000; COUNTER_WIDTH 12) | nearest 31,000 | 47,154 logic cells | runs/cell_count.rst |
| Bench coverage | 90% lines and branches | 99.4% lines, 98.0% branches | r17 |
| Bench mutants | 85% / 70% caught | 30 of 30 / 20 of 20 | r17 |
| LVS with seal ring and fill | clean | clean | r17 |
| DRC with seal ring and fill | clean | clean on the main deck, densities, wells and extra rules; 1,130 Pad.fR markers where bond pads meet their I/O cells, which sign-off does not count | r17 |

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

Closed on the fourth pass: the whole sign-off run (r17), which ended SIGNOFF OPEN with every
failing item under its row of `signoff/pending`; the GDS and hand-off views of the final
database; the strict antenna check, the EM report, the IR map and the layout picture; and
`make signoff` end to end from a fresh clone (r18), which rebuilt r16's design byte for byte, so
the round-1 database that r14 kept made no difference.

Added since:

- The power grid joins the ring to the ten core supply pads alone, each by one strap of its own
  net to its own ring side, so no strap, TopVia2 array or port shape is left over the other
  pads (runs/r21_pad_straps.rst). pdngen's straps had stopped short of the ring's TopMetal2
  sides, and the north and south pads fed nothing. The new grid has been built through global
  route only, not yet routed to a GDS or checked for DRC and LVS.
- The EM report judges the pad ring's rails at the width that the kit's I/O cells draw them,
  and every pin, so no line is left unjudged (runs/r20_pad_ring_em.rst, on the earlier grid).
  The plan derives the grid's widths from the measured power (HOMUX Specification, Sizes and
  margins, Power grid).
- The pre-route changes above (r22 to r24) and the RTL freeze at commit 4a0e072 (HOMUX
  Specification, RTL freeze).

Open (each miss of the sign-off runs and of the own scripts has its row in `signoff/pending`):

- Both open sign-off pins and both failing own checks stand as r17 and r18 measured them, on the
  fourth-pass design. The design that the flow now builds has been taken into its repair rounds
  at most, and not to the GDS or through any sign-off run.
- The add clock's insertion is 4.065 ns on the routed wires of r23 (3.618 ns at its global route,
  3.363 ns at r24's), against 3.5 at sign-off and the 3.2 ns aimed at for global route. Its
  latest sinks are add pointer slots, whose registers spread over a median of 1,025 um, so a
  slot's subtree below its clock gate takes about 1.06 ns, and each upper level with repeaters
  600 um apart takes 0.42 to 0.58 ns. Fencing the add pointer into the west strip made the slots
  compact (115 um) but overflowed global routing, because the write side stayed in the logic
  field (r22). Moving the write side into the channels with it was not tried. The upper levels
  of the add tree are not held to the channels.
- Clock pins over 130 ps at the typical corner: 8 on r23's detailed route (worst 175.8 ps),
  which its first repair round strengthened, and 10 at r24's global route (worst 207.9 ps), on
  add pointer slot leaves and the add input branch. No sign-off run has judged them.
- After the first repair round of r23 and its reroute, add setup fails by 1.463 ns on 137
  endpoints (core by 0.825 ns on 3). The broadcast from the add capture registers to the spread
  slots runs through chains of buf_1 placement buffers and the round's hold buffers, and the
  reroute lengthened it. The second round of that build repaired hold alone. The flow now runs
  three repair rounds and a hold round again, as the fourth-pass flow did, which has not been
  run on the new design.
- The core trunk meets its rule on r23's detailed route. The add trunk, now the 70 um from the
  pad to its root buffers, has 2.1 um at the default width into those buffers' pins, so the
  trunk check still fails, on `add_clk_in`.
- 24 SRAM macro buffers drove 16 loads at r24's global route, their pins and the antenna diodes
  beside them. The flow now gives a macro buffer four pins, which has not yet been taken to
  global route.
- The cell count is 47,154 logic cells at `COUNTER_WIDTH` 12 against the planned 31,000
  (runs/cell_count.rst), and utilization grows from 49.6% at placement to 55% after the tree
  and repair, above the 52% that fixed the die.
- The bench's runs take about 150 s in all against sign-off's 40 s aim (147 s against 219 s
  before, back to back on a shared machine). Verilator evaluates all 714 clock gates at every
  time step, so the time follows the number of clock edges and frames. The runs now put every
  edge on a core_clk edge and stop when their checks are done, and most of what is left is the
  design's lock and re-lock time (runs/bench_time.rst). Gate simulation and mutants stay slow,
  and the new clock duty cycle has not yet run on a netlist. CI took 24.6 minutes in a
  rehearsal from a fresh clone with an empty HOME, against the 20 aimed at; its flow through
  placement is now its longest part.
- When a re-lock follows resets of several domains at once (the bist, spi and concat runs), 8 to
  12 slots first send an NDF with a pointer one byte off, then wrong SPEs, and correct the
  pointer with a second NDF two or three frames later. The single-domain reset runs show none.
  The bench relaxes its checks during a re-lock, so it passes. This was seen while shortening
  the runs and has not been examined further.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutants beside the flow through placement, then the constraint, floorplan and early sign-off checks, the scan shift and memory BIST simulations of the placed netlist, the read pipeline depth check, the four-state reset check (each with its fault case) and the model tests. CI runs it through `.ci/run`. |
| `make` | Synthesis, floorplan with pads and macros, scan flops, power grid, placement and scan stitching into `build/flow/`. |
| `make cts grt route eco final gds` | Clock trees, global routing (which also reports slew, capacitance and fanout violators, the clock-pin slew at the typical corner and the insertion on its parasitics), detailed routing with the clock trunks held to their pads' Metal2 pins, three rounds of post-route repair and a fourth for hold alone, each strengthening the clock nets over 130 ps at the typical corner, the final database with parasitics and routed timing, and the GDS with seal ring and fill. |
| `make views` | Hand-off views in `build/flow/views/`: abstract LEF, a Liberty timing model per corner, netlist, SPEF and SDC. |
| `make signoff` | Rebuilds everything to GDS, runs the whole sign-off with `--record` (twelve checks at a time) with the project's layout checks beside it and its supply checks after it, and fails if any of them failed. With the fourth-pass flow it took 335 minutes from a fresh clone (r18). |
| `make check-clocks`, `check-trunks`, `check-scan-final`, `check-bist-final`, `check-em`, `ir-map`, `check-antenna-strict` | The own checks on the routed design, the sign-off run's current and voltage files, and the GDS (the kit's antenna deck without credit for a diode off the gate's own connection); each has a `-fault` target or case that must fail. |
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
