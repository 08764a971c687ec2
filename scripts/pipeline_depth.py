# Read pipeline depth check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [
    ROOT / "tests/clock_cells.sv",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
TESTBENCH = ROOT / "tests/pipeline_depth_tb.sv"
TOP = "pipeline_depth_tb"

parser = argparse.ArgumentParser(
    description="Check in Verilator that a read takes five core_clk cycles from issue to the gearbox write.")
parser.add_argument("--design", default="design.json", help="design description with the RTL file list")
parser.add_argument("--out", default="build/pipeline_depth", help="build folder")
parser.add_argument("--fault", action="store_true",
                    help="add a register on the read address in a copy of es_ram; the check must then fail")
parser.add_argument("--min-reads", type=int, default=20000, help="reads checked through to the gearbox per lane")
parser.add_argument("--max-frames", type=int, default=12, help="line frames simulated before giving up")
parser.add_argument("--timeout", type=int, default=900, help="limit of each tool run, s")
arguments = parser.parse_args()

start = time.monotonic()
out = Path(arguments.out).resolve()
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"FAIL {message}")
    print(f"pipeline_depth: FAIL after {time.monotonic() - start:.0f} s")
    sys.exit(1)


def run(name, command, log, echo):
    print(f"pipeline_depth: {name}", flush=True)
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
            if echo(line):
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
        watchdog.cancel()
    if time.monotonic() - began >= arguments.timeout:
        fail(f"{name}: no end after {arguments.timeout} s, see {log}")
    if process.returncode != 0:
        print("\n".join(f"  {line}" for line in lines[-15:]))
        fail(f"{name}: exit code {process.returncode}, see {log}")
    print(f"pipeline_depth: {name} took {time.monotonic() - began:.0f} s", flush=True)
    return lines


# Collect the RTL below the pad ring
design = json.loads(Path(arguments.design).read_text())
rtl = []
for name in design["files"]:
    path = ROOT / name
    if not path.is_file():
        fail(f"no file {path}")
    if re.search(rf"^\s*module\s+{design['top']}\b", path.read_text(), re.MULTILINE):
        continue
    rtl.append(path)
for source in [TESTBENCH, *MODELS]:
    if not source.is_file():
        fail(f"no file {source}")
print(f"pipeline_depth: {len(rtl)} RTL files below {design['top']}")

# Register the read address at the macro in a copy of es_ram
if arguments.fault:
    copy = out / "fault_rtl"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    copied = []
    for path in rtl:
        shutil.copy(path, copy / path.name)
        copied.append(copy / path.name)
    rtl = copied

    wrapper = copy / "es_ram.sv"
    if not wrapper.is_file():
        fail("no es_ram.sv in the RTL list, so the fault cannot be placed")
    text = wrapper.read_text()
    text, pins = re.subn(r"(\.B_ADDR\s*\()rd_addr(\))", r"\1rd_addr_late\2", text)
    text, macros = re.subn(r"^(\s*)(RM_IHPSG13_2P_512x16_c2_bm_bist\s+u_sram)",
                           r"\1logic [8:0] rd_addr_late;\n\n"
                           r"\1always_ff @(posedge core_clk) begin\n"
                           r"\1  rd_addr_late <= rd_addr;\n"
                           r"\1end\n\n\1\2", text, flags=re.MULTILINE)
    if pins != 1 or macros != 1:
        fail(f"fault not placed in {wrapper} ({pins} B_ADDR connections, {macros} macros found, 1 of each expected)")
    wrapper.write_text(text)
    print(f"pipeline_depth: fault placed, B_ADDR of every macro now comes from a register on rd_addr in {wrapper}")

# Compile
objects = out / "fault_obj" if arguments.fault else out / "obj"
binary = objects / f"V{TOP}"
binary.unlink(missing_ok=True)
run("compiling with Verilator",
    ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
     f"-I{ROOT / 'tb'}", "--top-module", TOP, "-Mdir", str(objects),
     *[str(source) for source in [TESTBENCH, *MODELS, *rtl]]],
    out / ("fault_compile.log" if arguments.fault else "compile.log"),
    lambda line: line.startswith("%Error"))
if not binary.is_file():
    fail(f"Verilator wrote no {binary}")

# Simulate
log = out / ("fault_simulate.log" if arguments.fault else "simulate.log")
lines = run("simulating", [str(binary), f"+min_reads={arguments.min_reads}", f"+max_frames={arguments.max_frames}"],
            log, lambda line: line.startswith(f"{TOP}:") or line.startswith("%Error"))

# Judge by the testbench's own verdict
verdicts = [line for line in lines if re.match(rf"{TOP}: (PASS|FAIL),", line)]
failures = [line for line in lines if line.startswith(f"{TOP}: FAIL")]
elapsed = time.monotonic() - start
if len(verdicts) != 1:
    fail(f"the testbench gave {len(verdicts)} verdicts, see {log}")
if failures or not verdicts[0].startswith(f"{TOP}: PASS"):
    print(f"pipeline_depth: FAIL, {verdicts[0].split(', ', 1)[1]}, in {elapsed:.0f} s")
    sys.exit(1)
print(f"pipeline_depth: PASS, {verdicts[0].split(', ', 1)[1]}, in {elapsed:.0f} s")
