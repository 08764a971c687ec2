# Netlist memory BIST

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
IO_MODELS = KIT / "sg13g2_io/verilog/sg13g2_io.v"
SRAM_CELL = "RM_IHPSG13_2P_512x16_c2_bm_bist"
SRAM_MODELS = [
    KIT / f"sg13g2_sram/verilog/{SRAM_CELL}.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
TESTBENCH = ROOT / "tests/netlist_bist_tb.sv"
MACROS = 12
THREADS = 4

parser = argparse.ArgumentParser(description="Run the memory BIST over SPI on a gate-level netlist of homux in Icarus.")
parser.add_argument("netlist", help="Verilog netlist, or an OpenROAD database to write one from")
parser.add_argument("--out", default="build/netlist_bist", help="build folder")
parser.add_argument("--break-macro", type=int, default=None, metavar="INDEX",
                    help="give this SRAM a data bit stuck at 1 in a copy of the netlist; the run must then fail")
parser.add_argument("--stuck-bit", type=int, default=0, metavar="BIT", help="data bit that --break-macro holds at 1")
parser.add_argument("--timeout", type=int, default=1800, help="limit of each tool run, s")
arguments = parser.parse_args()

start = time.monotonic()
out = Path(arguments.out).resolve()


def fail(message):
    print(f"FAIL {message}")
    print(f"netlist_bist: FAIL after {time.monotonic() - start:.0f} s")
    sys.exit(1)


def run(name, command, log, show=lambda line: False):
    print(f"netlist_bist: {name}", flush=True)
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
            if show(line):
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
        watchdog.cancel()
    if time.monotonic() - began >= arguments.timeout:
        fail(f"{name}: no end after {arguments.timeout} s, see {log}")
    if process.returncode != 0:
        print("\n".join(f"  {line}" for line in lines[-15:]))
        fail(f"{name}: exit code {process.returncode}, see {log}")
    print(f"netlist_bist: {name} took {time.monotonic() - began:.0f} s", flush=True)
    return lines


# Write the netlist from a database
netlist = Path(arguments.netlist)
if not netlist.is_file():
    fail(f"no netlist {netlist}")
label = f"break_macro_{arguments.break_macro}" if arguments.break_macro is not None else netlist.stem
work = out / label
work.mkdir(parents=True, exist_ok=True)
if netlist.suffix == ".odb":
    written = work / f"{netlist.stem}.v"
    written.unlink(missing_ok=True)
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {netlist.resolve()}\nwrite_verilog {written}\n")
    run(f"writing {written.name} from {netlist}", ["openroad", "-threads", str(THREADS), "-exit", "-no_init", str(script)],
        work / "write_netlist.log")
    if not written.is_file():
        fail(f"OpenROAD wrote no {written}")
    netlist = written
text = netlist.read_text()

# Find the top and the twelve SRAMs
if not re.search(r"^\s*module\s+homux\s*\(", text, re.M):
    fail(f"{netlist} has no module homux")
instance = re.compile(r"^(\s*)" + SRAM_CELL + r"(\s+)(\\\S+|\w+)(\s*\()", re.M)
found = list(instance.finditer(text))
indexes = {}
for match in found:
    name = match.group(3).lstrip("\\")
    index = re.search(r"g_ram\[(\d+)\]", name)
    if not index:
        fail(f"SRAM {name} has no g_ram index in its name")
    indexes[int(index.group(1))] = match
if sorted(indexes) != list(range(MACROS)) or len(found) != MACROS:
    fail(f"{len(found)} instances of {SRAM_CELL} with indexes {sorted(indexes)}, expected 0 to {MACROS - 1}")
scan_flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", text, re.M))
clock_gates = len(re.findall(r"^\s*sg13g2_slgcp_\d\s", text, re.M))
print(f"netlist_bist: {netlist.name} holds {MACROS} SRAMs, {scan_flops} scan flops and {clock_gates} clock gates")

# Break one SRAM in a copy of the netlist
sources = [TESTBENCH, *STDCELL_MODELS, IO_MODELS, *SRAM_MODELS]
if arguments.break_macro is not None:
    if arguments.break_macro not in indexes:
        fail(f"no macro {arguments.break_macro}")
    if not 0 <= arguments.stuck_bit < 16:
        fail(f"no data bit {arguments.stuck_bit}")
    broken_cell = f"{SRAM_CELL}_stuck"
    match = indexes[arguments.break_macro]
    victim = match.group(3).lstrip("\\")
    text = text[:match.start()] + match.group(1) + broken_cell + "".join(match.group(2, 3, 4)) + text[match.end():]
    netlist = work / f"{label}.v"
    netlist.write_text(text)

    # Wrap the kit model and hold one bit of port B's read data at 1
    model = SRAM_MODELS[0].read_text()
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", model, re.M)
    names = [name for _, _, name in ports]
    if "B_DOUT" not in names:
        fail(f"no B_DOUT port in {SRAM_MODELS[0]}")
    lines = [f"module {broken_cell} ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append("  wire [15:0] model_dout;")
    connections = ", ".join(f".{name}(model_dout)" if name == "B_DOUT" else f".{name}({name})" for name in names)
    lines.append(f"  {SRAM_CELL} u_model ({connections});")
    lines.append(f"  assign B_DOUT = model_dout | 16'h{1 << arguments.stuck_bit:04x};")
    lines.append("endmodule")
    wrapper = work / f"{broken_cell}.v"
    wrapper.write_text("\n".join(lines) + "\n")
    sources.append(wrapper)
    print(f"netlist_bist: macro {arguments.break_macro} ({victim}) has B_DOUT[{arguments.stuck_bit}] stuck at 1")

# Stub the bond pads, which have a layout and no function
if re.search(r"^\s*bondpad_70x70\s", text, re.M):
    stubs = work / "bondpads.v"
    stubs.write_text("module bondpad_70x70 (inout pad);\nendmodule\n")
    sources.append(stubs)
sources.append(netlist)
for source in sources:
    if not Path(source).is_file():
        fail(f"no file {source}")

# Compile with Icarus
# The kit's cell models give edge-sensitive ifnone paths, which Icarus reports with "sorry" and drops.
# They are timing paths only, so they are counted and every other such line fails the run.
image = work / "netlist_bist.vvp"
image.unlink(missing_ok=True)
lines = run(f"compiling {netlist.name} with Icarus", ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "netlist_bist_tb",
            "-o", str(image), *[str(Path(source).resolve()) for source in sources]], work / "compile.log")
if not image.is_file():
    fail(f"Icarus wrote no {image}")
ifnone = [line for line in lines if "sorry: ifnone with an edge-sensitive path is not supported" in line]
others = [line for line in lines if line not in ifnone]
for line in others:
    print(f"  {line}")
if any("error" in line.lower() or "sorry" in line.lower() for line in others):
    fail(f"Icarus reported errors or unsupported constructs, see {work / 'compile.log'}")
print(f"netlist_bist: {len(ifnone)} ifnone timing paths dropped, {len(others)} other compiler messages")

# Simulate, showing the bench's progress
lines = run("running the BIST over SPI", ["vvp", "-n", str(image)], work / "simulate.log",
            show=lambda line: line.startswith(("netlist_bist_tb:", "macro", "FAIL")))

# Judge by the bench's verdict and by every macro
verdicts = [line for line in lines if line.startswith(("netlist_bist_tb: PASS", "netlist_bist_tb: FAIL"))]
passed = {int(match.group(1)) for match in (re.match(r"macro\s+(\d+): pass$", line) for line in lines) if match}
failed = {int(match.group(1)) for match in (re.match(r"FAIL macro (\d+):", line) for line in lines) if match}
elapsed = time.monotonic() - start
if len(verdicts) != 1:
    fail(f"the bench gave {len(verdicts)} verdicts, see {work / 'simulate.log'}")
if arguments.break_macro is not None:
    flagged = "flagged alone" if failed == {arguments.break_macro} else f"not flagged alone, flags on {sorted(failed)}"
    print(f"netlist_bist: broken macro {arguments.break_macro} {flagged}")
if verdicts[0].startswith("netlist_bist_tb: PASS") and passed == set(range(MACROS)) and not failed:
    print(f"netlist_bist: PASS, {MACROS} SRAMs of {netlist.name} in {elapsed:.0f} s")
    sys.exit(0)
missing = set(range(MACROS)) - passed - failed
print(f"netlist_bist: FAIL, macros failing {sorted(failed)}, unreported {sorted(missing)}, after {elapsed:.0f} s")
sys.exit(1)
