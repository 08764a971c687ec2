# Four-state reset check

import argparse
import json
import os
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [
    ROOT / "tests/clock_cells.sv",
    KIT / "sg13g2_io/verilog/sg13g2_io.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
TESTBENCH = ROOT / "tests/xcheck_tb.sv"

parser = argparse.ArgumentParser(description="Check in Icarus that no output of the RTL is unknown after reset.")
parser.add_argument("--design", default="design.json", help="design description with the RTL file list")
parser.add_argument("--out", default="build/xcheck", help="build folder")
parser.add_argument("--check-before-reset", action="store_true",
                    help="check from the first nanosecond, before reset is asserted; the run must then fail")
parser.add_argument("--timeout", type=int, default=1200, help="limit of each tool run, s")
arguments = parser.parse_args()

start = time.monotonic()
out = Path(arguments.out).resolve()
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"FAIL {message}")
    print(f"xcheck: FAIL after {time.monotonic() - start:.0f} s")
    sys.exit(1)


def run(name, command, log):
    print(f"xcheck: {name}")
    began = time.monotonic()
    lines = []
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
            lines.append(line.rstrip())
            if line.startswith("xcheck_tb:") or "rror" in line:
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
        watchdog.cancel()
    if time.monotonic() - began >= arguments.timeout:
        fail(f"{name}: no end after {arguments.timeout} s, see {log}")
    if process.returncode != 0:
        print("\n".join(f"  {line}" for line in lines[-15:]))
        fail(f"{name}: exit code {process.returncode}, see {log}")
    print(f"xcheck: {name} took {time.monotonic() - began:.0f} s")
    return lines


# Collect the sources
design = json.loads(Path(arguments.design).read_text())
sources = [TESTBENCH, *MODELS, *(ROOT / name for name in design["files"])]
for source in sources:
    if not source.is_file():
        fail(f"no file {source}")
print(f"xcheck: {len(design['files'])} RTL files of {design['top']}")

# Compile
image = out / "xcheck.vvp"
image.unlink(missing_ok=True)
run("compiling with Icarus", ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(image),
    *[str(source) for source in sources]], out / "compile.log")
if not image.is_file():
    fail(f"Icarus wrote no {image}")

# Simulate
plusargs = ["+check_before_reset"] if arguments.check_before_reset else []
lines = run("simulating", ["vvp", "-n", str(image), *plusargs], out / "simulate.log")

# Judge by the testbench's own verdict
verdicts = [line for line in lines if line.startswith("xcheck_tb: PASS") or line.startswith("xcheck_tb: FAIL,")]
unknown = [line for line in lines if line.startswith("xcheck_tb: FAIL ")]
elapsed = time.monotonic() - start
if len(verdicts) != 1:
    fail(f"the testbench gave {len(verdicts)} verdicts, see {out / 'simulate.log'}")
if unknown or not verdicts[0].startswith("xcheck_tb: PASS"):
    print(f"xcheck: FAIL, {len(unknown)} outputs unknown, in {elapsed:.0f} s")
    sys.exit(1)
print(f"xcheck: PASS in {elapsed:.0f} s")
