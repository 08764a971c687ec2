# Scan shift simulation

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IO_MODELS = KIT / "sg13g2_io/verilog/sg13g2_io.v"
SRAM_MODELS = [
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CLOCK_CELLS = ROOT / "tests/clock_cells.sv"
TESTBENCH = ROOT / "tests/scan_shift_tb.sv"
THREADS = 4

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
parser.add_argument("netlist", help="Verilog netlist, or an OpenROAD database to write one from")
parser.add_argument("chains", nargs="?", default="build/flow/reports/scan_chains.txt", help="chain report of the stitching step")
parser.add_argument("--out", default="build/scan", help="build folder")
parser.add_argument("--cut-chain", type=int, default=None, metavar="INDEX",
                    help="tie the scan input of the middle flop of this chain low in a copy of the netlist; the run must then fail")
parser.add_argument("--seed", type=int, default=1, help="seed of the random part of the pattern")
parser.add_argument("--timeout", type=int, default=1800, help="limit of each tool run, s")
arguments = parser.parse_args()

start = time.monotonic()
out = Path(arguments.out).resolve()


def fail(message):
    print(f"FAIL {message}")
    print(f"scan_shift: FAIL after {time.monotonic() - start:.0f} s")
    sys.exit(1)


def run(name, command, log, stream=False):
    print(f"scan_shift: {name}")
    began = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        except OSError as error:
            fail(f"{name}: {error}")

        # Kill a run that hangs, whether or not it still prints
        watchdog = threading.Timer(arguments.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            handle.write(line)
            if stream:
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
        watchdog.cancel()
    if time.monotonic() - began >= arguments.timeout:
        fail(f"{name}: no end after {arguments.timeout} s, see {log}")
    if process.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        print("\n".join(f"  {line}" for line in tail))
        fail(f"{name}: exit code {process.returncode}, see {log}")
    print(f"scan_shift: {name} took {time.monotonic() - began:.0f} s")


# Read the chain report
report = Path(arguments.chains)
if not report.is_file():
    fail(f"no chain report {report}")
chains = []
for line in report.read_text().splitlines():
    if not line.strip():
        continue
    fields = line.split("\t")
    if len(fields) != 4:
        fail(f"{report}: unreadable line starting {line[:60]!r}")
    index, domain, length, names = int(fields[0]), fields[1], int(fields[2]), fields[3].split()
    if index != len(chains) or length != len(names) or length == 0:
        fail(f"{report}: chain {index} is out of order, empty or miscounted")
    chains.append((domain, names))
if not chains or len(chains) > 32:
    fail(f"{report}: {len(chains)} chains, expected 1 to 32")
longest = max(len(names) for _, names in chains)
total = sum(len(names) for _, names in chains)
print(f"scan_shift: {len(chains)} chains, {total} flops, longest {longest}")

# Write the netlist from a database
netlist = Path(arguments.netlist)
if not netlist.is_file():
    fail(f"no netlist {netlist}")
label = f"cut_chain_{arguments.cut_chain}" if arguments.cut_chain is not None else netlist.stem
work = out / label
work.mkdir(parents=True, exist_ok=True)
if netlist.suffix == ".odb":
    written = work / f"{netlist.stem}.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {netlist.resolve()}\nwrite_verilog {written.resolve()}\n")
    run(f"writing {written.name} from {netlist}", ["openroad", "-threads", str(THREADS), "-exit", "-no_init", str(script)],
        work / "write_netlist.log")
    if not written.is_file():
        fail(f"OpenROAD wrote no {written}")
    netlist = written
text = netlist.read_text()

# Match the scan flops of the netlist against the report
instance = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\(", re.M)
flops = {match.group(2).lstrip("\\") for match in instance.finditer(text)}
reported = {name for _, names in chains for name in names}
if len(reported) != total:
    fail(f"{report}: {total - len(reported)} flops appear in more than one chain")
missing = reported - flops
unchained = flops - reported
if missing:
    fail(f"{len(missing)} reported flops are not in the netlist, e.g. {sorted(missing)[0]}")
if unchained:
    fail(f"{len(unchained)} scan flops of the netlist are in no chain, e.g. {sorted(unchained)[0]}")
print(f"scan_shift: every one of the {len(flops)} scan flops is in exactly one chain")

# Cut one chain in a copy of the netlist
if arguments.cut_chain is not None:
    if not 0 <= arguments.cut_chain < len(chains):
        fail(f"no chain {arguments.cut_chain}")
    names = chains[arguments.cut_chain][1]
    victim = names[len(names) // 2]
    pattern = re.compile(r"(\\" + re.escape(victim) + r" \s*\([^;]*?\.SCD\()[^)]*\)", re.S)
    text, count = pattern.subn(r"\g<1>1'b0)", text, count=1)
    if count != 1:
        fail(f"scan input of {victim} not found")
    netlist = work / f"{label}.v"
    netlist.write_text(text)
    print(f"scan_shift: chain {arguments.cut_chain} cut at {victim}, flop {len(names) // 2 + 1} of {len(names)}")

# Model the standard cells from the Liberty
# Leave out the clock gate, which read_liberty cannot model, and the buffer, since both come from tests/clock_cells.sv.
cells = work / "cells.v"
run("standard cell models from the Liberty", ["yosys", "-q", "-p",
    f"read_liberty -ignore_miss_func {STDCELL_LIBERTY}; delete sg13g2_slgcp_1 sg13g2_buf_8; write_verilog -noattr {cells.resolve()}"],
    work / "cells.log")

# Stub the bond pads, which have a layout and no function
with open(cells, "a") as handle:
    handle.write("\nmodule bondpad_70x70 (inout pad);\nendmodule\n")

# Build the simulator, unless its sources are unchanged
sources = [TESTBENCH, CLOCK_CELLS, cells, IO_MODELS, *SRAM_MODELS, netlist]
for source in sources:
    if not Path(source).is_file():
        fail(f"no file {source}")
digest = hashlib.md5()
for source in sources:
    digest.update(Path(source).read_bytes())
build = work / "obj"
binary = build / "Vscan_shift_tb"
stamp = build / "sources.md5"
if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
    print(f"scan_shift: {binary} is up to date")
else:
    stamp.unlink(missing_ok=True)
    # The kit's input pads declare pad as an inout, which Verilator reports as an assignment to
    # an input port of the netlist (ASSIGNIN). The model never drives it, so the error is waived.
    run(f"building {netlist.name} with Verilator", [
        "verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
        "--Mdir", str(build.resolve()), "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-ASSIGNIN", "-Wno-TIMESCALEMOD", *[str(Path(source).resolve()) for source in sources]],
        work / "build.log")
    stamp.write_text(digest.hexdigest())

# Make a walking pattern then random bits for every chain, longer than the longest chain
generator = random.Random(arguments.seed)
walking = [0] * 8 + [1] + [0] * 8 + [1] * 8 + [0] + [1] * 8
length = longest + 64
patterns = [walking + [generator.getrandbits(1) for _ in range(length - len(walking))] for _ in chains]
cycles = length + longest
stimulus = work / "stimulus.hex"
with open(stimulus, "w") as handle:
    for cycle in range(cycles):
        word = 0
        if cycle < length:
            for index, pattern in enumerate(patterns):
                word |= pattern[cycle] << index
        handle.write(f"{word:08x}\n")

# Shift
response = work / "response.hex"
response.unlink(missing_ok=True)
run(f"shifting {length} bits through every chain", [str(binary.resolve()), f"+stimulus={stimulus.resolve()}",
    f"+response={response.resolve()}", f"+cycles={cycles}"], work / "shift.log", stream=True)
words = [int(line, 16) for line in response.read_text().split()] if response.is_file() else []
if len(words) != cycles:
    fail(f"{len(words)} response words for {cycles} cycles")

# Compare each line_data bit with its chain's pattern, one chain length later
failures = 0
for index, (domain, names) in enumerate(chains):
    observed = [(word >> index) & 1 for word in words]
    delay = len(names)
    wrong = [bit for bit in range(length) if observed[delay + bit] != patterns[index][bit]]
    if not wrong:
        print(f"chain {index:2d}: {domain}, {delay} flops, {length} bits shifted through")
        continue
    failures += 1
    found = [shift for shift in range(1, cycles - length + 1) if observed[shift:shift + length] == patterns[index]]
    arrival = f"the pattern arrives after {found[0]} cycles" if found else "the pattern never arrives"
    print(f"FAIL chain {index:2d}: {domain}, {delay} flops, {len(wrong)} of {length} bits wrong from bit {wrong[0]}, {arrival}")

elapsed = time.monotonic() - start
if failures:
    print(f"scan_shift: FAIL, {failures} of {len(chains)} chains after {elapsed:.0f} s")
    sys.exit(1)
print(f"scan_shift: PASS, {len(chains)} chains and {total} flops of {netlist.name} in {elapsed:.0f} s")
