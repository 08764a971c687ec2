# HOMUX

HOMUX is a stand-alone STS-48/STM-16 higher-order multiplexer with pointer generation on IHP
SG13G2. It takes 48 STS-1 or STS-Nc payloads from a 32-bit telecom add bus at 77.76 MHz, retimes
each through an elastic store in one of twelve two-port SRAMs, generates a new pointer for every
STS-1, and builds the STS-48 line frame at 116.64 MHz, three bytes per cycle. A gearbox hands the
frame to the transmit clock, and a 32-bit SDR line bus with a forwarded clock drives an external
serializer at 2,488.32 Mb/s. An SPI port gives access to the concatenation map, the fill
thresholds, the pointer and parity counters, and the memory BIST.

![Routed HOMUX layout with seal ring and fill](doc/images/homux_routed.png)

HOMUX is **not signed off**. The latest whole run, r38, rebuilt main from a fresh clone and
ended **SIGNOFF PASS** with all 29 checks passed (sign-off step from commit d0d1fa1,
runs/r38_make_signoff.rst). One of the project's own checks still fails: the add clock's
insertion delay is 4.005 ns against its 3.5 ns limit, which stands in `signoff/pending` with the
attempts made on it. Every other own check passes on r38's final database, including the SRAM read
clock order that failed in r36.

Release 1.0 is the design that commit a03464d builds, tagged `v1.0`, and its release run r25
ended SIGNOFF FAIL on capacitance at five pins (runs/r25_release.rst). The picture above is the
release run's GDS, drawn by flow/image.py (`make images`). The GDS of r38, drawn the same way, is
doc/images/homux_routed_r38.png, and its IR map at 1.25 times the workload's power, drawn by
scripts/ir_map.py from the sign-off's voltage files, is doc/images/homux_ir_map_r38.png. Those of
r36 are kept beside them.

## Since release 1.0

- The supply rails end at the core edge. Joined to the core ring, they carried current between
  the ring and the last strap beside the side pads, which failed the EM report at 132.1%
  (runs/r31_rails_core_edge.rst).
- The elastic store writes a head only while the add side holds its pointer. After an add reset,
  a justification in the acquisition time corrupted one SPE and caused a second NDF
  (runs/r32_write_gate.rst, case 28 of the HOMUX Design Review).
- The add pointer lapses after three frames of path AIS and takes a justification only after three
  quiet frames. A head leaving path AIS with a new pointer sent without NDF was decoded against its
  stale pointer (runs/r33_pointer_lapse.rst, case 29). Both RTL changes were reviewed, and the
  review's cases are in the HOMUX Design Review. Both are in r36.
- The spi run of the bench waits the interface's 12 frames for the re-lock after a reset, which
  closes the gate simulation miss of r34 (runs/r36_make_signoff.rst).
- The BIST write data gets a buffer per macro between its row buffer and the buffers of each
  run of four pins, and the runs take the pins from west to east. In r36 one row buffer drove
  sixteen run buffers, and one run joined pins at both ends of a macro, so four `A_BIST_DIN` pins
  of `g_ram[9]` slewed at 0.7675 ns against 0.5952. r38 passes every slew, capacitance and fanout
  limit (runs/r38_make_signoff.rst).
- After the clock trees, an SRAM whose read clock is not 0.15 ns ahead of its read registers has
  its clock pins moved up one tree level. In r38 no SRAM needed it, and the read clock order
  passed on the final database with 0.317 ns to spare at least.
- The late_tx run was checked on the RTL with a temporary probe, and it does write every store
  past the safe band before the reads start. The add source starts each path with NDF, so the add
  side holds every pointer from 42.5 us, and 129 entries have reached each store when `tx_clk`
  starts at 63.0 us. Every fill passed 120 at 61.8 us. The run now counts the entries sent to each
  store and fails if any store has 121 or fewer when `tx_clk` starts. With `tx_clk` started 10 us
  earlier the run fails, where the bench without the check passed (runs/bench_time.rst).
- late_tx then stops `tx_clk` in traffic until every store holds 123 to 126 entries, so that
  reading heads pass the top of the safe band. Every head re-centres, sends path AIS and re-locks
  with one NDF, as the specification requires, and the run fails if the stop falls short of the
  band. It adds 385 us of chip time to the run (runs/bench_time.rst).
- The west field with one clock tap per zone brought the add clock to 2.374 ns on detailed routes
  (runs/r30_west_field_channels.rst, runs/r35_west_field_routed.rst) and to 2.069 ns at global
  route on main's RTL, and to 2.154 ns on that run's final database, where every clock check
  passes (runs/r37_west_field_main.rst). It is not on main, because that database misses line
  bus hold by 0.145 ns at the fast corner and its sign-off had not finished. Its flow stood on a
  working branch that never landed and is not in this repository, so the run records are all
  that is kept of it.

## Release 1.0

HOMUX 1.0 hands over, for the die as routed in r25:

- the GDS with seal ring and fill,
- an abstract LEF of the die and Liberty timing models at the slow, typical and fast corners,
- the final netlist, the SPEF of each corner, and the SDC of the `func` and `shift` modes,
- the pinout (HOMUX Pinout, checked against the release database by `make check-pinout`) and the
  integration notes (HOMUX Integration Notes).

runs/r25_release.rst lists each file with its size and checksum. The release run built the GDS,
the netlist, the abstract and the slow and fast models. The typical model, the corner SPEFs and
the shift SDC come from `make views` of a later commit, run on the release build; the models that
both made are the same byte for byte.

What stays open in 1.0, each with its row in `signoff/pending`:

- Capacitance at four SRAM read data outputs and one buffer, left by the last repair round's
  reroute. The flow's repair rounds now resize or buffer such drivers, which no build has routed.
- The add clock's insertion, 3.637 ns against 3.5. Its latest pins are add pointer slots spread
  over the die. Fencing the slots with their write slots into a west field gave 2.909 ns at
  global route (r27), which is not yet routed or in the flow.
- 2.1 um of the add trunk at the default width, between its two root buffers' pins. The flow now
  hangs the add input branch on the root buffer, so that the trunk ends at one pin, which no
  build has routed.
- Supply EM: two standard cells' Metal1 VSS pins carry 132.1% of the derated limit
  (`u_core.u_frame_gen.g_lane[0].g_slot[5].value[5]_reg` at (2443.2, 1466.9) um, 0.120 mA over
  0.26 um), beside a VSS grid wire at 91.1%, in the east of the logic field. On r17's grid the
  worst VSS wire read 57.6%. The cause has not been examined.

The commits after a03464d change the flow only in these repairs and in the views, so `make
signoff` on main no longer builds release 1.0; `git checkout v1.0` does. The IR map
(doc/images/homux_ir_map.png) is drawn by scripts/ir_map.py from the `--release` run's voltage
files at 1.25 times the workload's power.

## Targets and results

Each figure names the run that made it. The flow's own
routed timing scales the extracted capacitance by 1.12 and 0.88 at the slow and fast corners,
as the sign-off does.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Line rate | 2,488.32 Mb/s | 2,488.3 Mb/s | r38 (d0d1fa1), goal `bench_line_mbps` |
| Setup, slow corner, 5% OCV, extracted | >= 0 | met, worst 0.162 ns | r38 (d0d1fa1) |
| Hold, all corners and both modes | >= 0 | met, worst 0.051 ns | r38 (d0d1fa1) |
| Port budgets and skew at port registers | pass | pass in r38 (d0d1fa1); r25's add bus margins 2.319 ns setup and 1.219 ns hold, line bus 1.999 and 0.076 ns | r25, `make port-timing` |
| Clock-pin slew at the typical corner | <= 150 ps | pass (128.8 ps worst by the flow's check in the fourth repair round) | r38 (d0d1fa1) |
| Slew, capacitance and fanout, all corners | within Liberty's | pass (r36 failed at four `A_BIST_DIN` pins of `g_ram[9]`, 0.7675 ns against 0.5952) | r38 (d0d1fa1) |
| Clock insertion from each pad, slow, extracted | <= 3.5 ns | core 2.711, tx 1.686, add 4.005 ns (fails); every SRAM read clock ahead of its read registers; add 2.154 ns on the west field's final database of r37, whose flow did not land | r38 (d0d1fa1), r37, `scripts/clock_insertion.py` |
| Transmit insertion to the line launching flops | <= 3.0 ns | 1.686 ns | r38 (d0d1fa1) |
| Clock trunks at twice width and spacing | on routed nets | pass, `add_clk_in` 0.0 um narrower than the rule | r38 (d0d1fa1), `scripts/check_trunks.py` |
| Routing on Metal1 to Metal5, no open, short or marker | pass | pass | r38 (d0d1fa1) |
| Antennas | none | none by the sign-off; none (0 markers on every rule) by the kit's deck without credit for a diode off the gate's own connection | r38 (d0d1fa1), `make check-antenna-strict` |
| Static IR drop at the workload's power | <= 1.6% per rail | VDD 0.246%, VSS 0.274% | r38 (d0d1fa1), sign-off `ir` |
| Static IR drop at 1.25 x the workload's power | <= 2% per rail | VDD 0.308%, VSS 0.343% | r38 (d0d1fa1), `scripts/ir_map.py` |
| Supply EM, 70% of half the LEF DC limit | < 100% | pass, worst VDD 57.0%, worst VSS 91.5% (a clock buffer's Metal1 pin; 44.3% in r36, 132.1% in r25) | r38 (d0d1fa1), `scripts/em_report.py` |
| Power on the workload | reported | 98.0 mW | r38 (d0d1fa1) |
| Memory BIST on all 12 SRAMs, final netlist | pass | pass | r38 (d0d1fa1), `make check-bist-final` |
| Scan shift through every chain, final netlist | pass | 32 chains, 10,862 flops | r38 (d0d1fa1), `make check-scan-final` |
| Read pipeline depth | 5 core cycles | 5 on every lane | r38 (d0d1fa1), `make check-pipeline` |
| Core utilization, placed design | <= 52% | 50.3% (2,800 um die) | r38 (d0d1fa1), `make check-floorplan` |
| Standard cells (planned 31,000; COUNTER_WIDTH 12) | nearest 31,000 | 47,158 logic cells | r25, runs/cell_count.rst |
| Bench coverage | 90% lines and branches | pass | r38 (d0d1fa1) |
| Bench mutants | 85% / 70% caught | pass | r38 (d0d1fa1) |
| LVS with seal ring and fill | clean | clean | r38 (d0d1fa1) |
| DRC with seal ring and fill | clean | clean | r38 (d0d1fa1) |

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

The release run r25 is the first whole sign-off of the flow that the closure work since r17
built. Against r17 (the fourth pass), it closed the SRAM BIST address slew with a planned buffer
tree per macro row, the clock-pin slew with repair of the clock nets in every round, and the
core trunk, which is now held to its pad's pin from global route on. The add tree is 0.11 ns
faster (3.637 against 3.751 ns), and the four repair rounds took 132 minutes against 129, with
no separate trunk stage (runs/r25_release.rst). The power grid joins each core supply pad to its
own ring side (runs/r21_pad_straps.rst), and the EM report judges the pad ring's rails at their
drawn width (runs/r20_pad_ring_em.rst).

Trials for the add tree since r23, judged before routing:

- Clock gate clones for spread registers made the add tree later (runs/r26_gate_clones.rst).
- The add pointer's slots fenced with their write slots into a west field reached 2.909 ns at
  global route with no overflow and no clock pin over 130 ps (runs/r27_west_field.rst). Its flow
  stood on a working branch that is not in this repository. The add input registers left their pads there, and the H1
  gated root drives 32 loads, so it is not yet in the flow.
- With those two fixed (runs/r28_west_field_routed.rst), global route read the add tree at
  3.660 ns, because a leaf net of the macro tree crosses two macro rows on Metal5. Its detailed
  route stopped in its 4th iteration without a database.

Since release 1.0, r36 (runs/r36_make_signoff.rst) was the first whole sign-off of main. It
closed the capacitance misses, the add trunk (the add input branch hangs on the trunk's root
buffer) and supply EM (the rails end at the core edge), and failed only on the slew at four BIST
data inputs. r38 (runs/r38_make_signoff.rst) closed that slew with a buffer per macro on the BIST
write data and gave SIGNOFF PASS. It took about two hours from a clean clone to the GDS and
views, beside bench simulations, and 78 minutes for the sign-off run.

Open beyond the rows of `signoff/pending`:

- The cell count is 48,444 synthesized cells at `COUNTER_WIDTH` 12 in r38 against the planned
  31,000 (runs/cell_count.rst for the breakdown of r25). Utilization is 50.3% at placement,
  and the repair rounds add cells; r25 reached 55% after repair, above the 52% that fixed the
  die, and the final figure of r38 was not read.
- The bench's runs took 181 s in all in r38 against sign-off's 40 s aim. The sign-off now
  simulates the clock gate with the project's latch model in tests/clock_cells.sv, compared with
  the kit's cell model, and two runs are a frame shorter. Back to back on a loaded machine the
  runs took 80 to 84 s against 137 to 143 s before, so the aim is still missed
  (runs/bench_time.rst). The runs need 20.5 ms of chip time in all. The sign-off's help names
  `[sim] models` for the project's own cells, delay lines and oscillators, so gate simulation of
  the clock gate rests on the project's comparison. CI itself took 13.1 minutes in a rehearsal
  of d0d1fa1 from a fresh clone with an empty HOME, within the 20 aimed at.
- The worst VSS pin in r38's EM report carries 91.5% of the derated limit, 0.0833 mA in the
  Metal1 VSS pin of the core clock buffer `clkbuf_6_55__f_core_clk_in_regs`. It passes, but the
  worst pin has moved between runs (97.0% in r31, 44.3% at an SRAM pin in r36, 91.5% here), and
  the cause of the spread was not examined.
- Each repair round's reroute left the next round new setup misses, up to 4.1 ns on add paths
  before the third round of r38. The rounds closed them, but the cause was not examined.
- A `tx_clk` that stops without a reset for longer than about 11.5 us overruns every elastic
  store without an alarm. The seven-bit fill wraps back into the safe band, so no head
  re-centres, and in a 20 us trial every head sent overwritten bytes as data. The specification
  has no rule for this case, and it contradicts the HOMUX Interface's table of collisions, which
  says that a write and a read of one SRAM address cannot happen (runs/bench_time.rst). A fix is
  an RTL change that needs its own review, and none was made. late_tx covers a stop of 9.3 us, which leaves
  every fill between 121 and 127.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutants beside the flow through placement, then the constraint, floorplan and early sign-off checks, the scan shift and memory BIST simulations of the placed netlist, the read pipeline depth check, the four-state reset check (each with its fault case) and the model tests. CI runs it through `.ci/run`. |
| `make` | Synthesis, floorplan with pads and macros, scan flops, power grid, placement and scan stitching into `build/flow/`. |
| `make cts grt route eco final gds` | Clock trees, global routing (which also reports slew, capacitance and fanout violators, the clock-pin slew at the typical corner and the insertion on its parasitics), detailed routing with the clock trunks held to their pads' Metal2 pins, three rounds of post-route repair and a fourth for hold alone, each strengthening the clock nets over 130 ps at the typical corner and repairing drivers over their capacitance limit, the final database with parasitics and routed timing, and the GDS with seal ring and fill. |
| `make views` | Hand-off views in `build/flow/views/`: abstract LEF, a Liberty timing model and the SPEF of each corner (slow, typical, fast), the netlist, and the SDC of each mode. `make manifest` lists the GDS and the views with their sizes and checksums. |
| `make signoff` | Rebuilds everything to GDS, runs the whole sign-off with `--record` (twelve checks at a time) with the project's layout checks beside it and its supply checks after it, and fails if any of them failed. In r38 it took about two hours from a clean clone to the GDS and views, beside bench simulations, and 78 minutes for the sign-off run. |
| `make check-clocks`, `check-trunks`, `check-scan-final`, `check-bist-final`, `check-em`, `ir-map`, `check-antenna-strict` | The own checks on the routed design, the sign-off run's current and voltage files, and the GDS (the kit's antenna deck without credit for a diode off the gate's own connection); each has a `-fault` target or case that must fail. |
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
| `signoff/` | Sign-off configuration, the locked limits, and the pending list |
| `doc/` | Specification, interface, integration notes and the design review table |
| `runs/` | The table of runs and the record of each run that decided something |
