# ECO 1 layout change

import os
import re
import subprocess
import sys
import time
from collections import defaultdict

import odb
from openroad import Design, Tech

started = time.time()


def progress(message):
    print(f"eco1: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"eco1: FAIL {message}", flush=True)
    sys.exit(1)


out = os.environ["OUT"]
start_db = os.environ["START_DB"]
start_synth = os.environ["START_SYNTH"]
start_chains = os.environ["START_CHAINS"]
start_spef = os.environ["START_SPEF"]
target_db = os.environ["TARGET_DB"]
synth = f"{out}/1_synth.v"

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


# Read both corners and the start database
tcl("source flow/settings.tcl")
tcl("define_corners slow fast")
tcl("foreach lib $slow_libs { read_liberty -corner slow $lib }")
tcl("foreach lib $fast_libs { read_liberty -corner fast $lib }")
tcl(f"read_db {start_db}")
block = design.getBlock()
database = design.getDb()
progress(f"read {start_db}, {len(block.getInsts())} instances")

tcl("set_routing_layers -signal $signal_layers -clock $clock_layers")
tcl("foreach {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")

SEQUENTIAL = ("sg13g2_df", "sg13g2_sdf", "sg13g2_dlh", "sg13g2_dll", "sg13g2_slgcp", "sg13g2_lgcp", "sg13g2_sighold")
TIES = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
MAX_FANOUT = 8


def kind(master_name):
    master = database.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    if master.isBlock() or master.isPad() or master_name.startswith(SEQUENTIAL):
        return "leaf"
    if master_name in TIES:
        return "tie"
    return "gate"


def function(master_name):
    return re.sub(r"_\d+$", "", master_name)


directions = {}

# Read each cell's function from the slow Liberty
LIBERTY = tcl("lindex $slow_libs 0")
FUNCTIONS = {}
liberty_text = open(LIBERTY).read()
cell_starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', liberty_text)]
for index, (begin, cell) in enumerate(cell_starts):
    end = cell_starts[index + 1][0] if index + 1 < len(cell_starts) else len(liberty_text)
    for pin, text in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', liberty_text[begin:end]):
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        FUNCTIONS[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")


def output_pins(master_name):
    if master_name not in directions:
        master = database.findMaster(master_name)
        directions[master_name] = {mterm.getName(): mterm.getIoType() for mterm in master.getMTerms()}
    return [pin for pin, io in directions[master_name].items() if io == "OUTPUT"]


def input_pins(master_name):
    output_pins(master_name)
    return [pin for pin, io in directions[master_name].items() if io == "INPUT"]


# Read a synthesized netlist
INSTANCE = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13|bondpad)\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for match in ASSIGN.finditer(text):
            self.alias[plain(match.group(1))] = plain(match.group(2))
        for match in INSTANCE.finditer(text):
            master, name = match.group(1), plain(match.group(2))
            pins = {pin: self.resolve(plain(net)) for pin, net in CONNECTION.findall(match.group(3))}
            self.cells[name] = (master, pins)
            outputs = output_pins(master)
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.ids = {}
        self.supports = {}
        self.truths = {}
        progress(f"read {path}, {len(self.cells)} cells, {len(self.alias)} assignments")

    def rename(self, old, new):
        master, pins = self.cells.pop(old)
        self.cells[new] = (master, pins)
        for pin, net in pins.items():
            if self.drivers.get(net) == (old, pin):
                self.drivers[net] = (new, pin)
            else:
                self.loads[net] = [(new if name == old else name, load_pin) for name, load_pin in self.loads[net]]
        self.ids = {}
        self.supports = {}
        self.truths = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


# Give every net a number for its structure back to registers, pads and macros. The numbering is
# common to both netlists, so equal numbers mean equal logic.
structures = {}


def number(key):
    if key not in structures:
        structures[key] = len(structures)
    return structures[key]


SUPPORT_LIMIT = 16
BIG = None


def support(netlist, net):
    if net in netlist.supports:
        return netlist.supports[net]
    found = frozenset()
    if re.fullmatch(r"1'[hb]([01])", net):
        found = frozenset()
    elif net not in netlist.drivers:
        found = frozenset([("port", net)])
    else:
        name, pin = netlist.drivers[net]
        master, pins = netlist.cells[name]
        role = kind(master)
        if role == "leaf":
            found = frozenset([("leaf", name, pin)])
        elif role == "gate":
            for input_pin in input_pins(master):
                part = support(netlist, pins[input_pin])
                if part is BIG:
                    found = BIG
                    break
                found = found | part
            if found is not BIG and len(found) > SUPPORT_LIMIT:
                found = BIG
    netlist.supports[net] = found
    return found


def projections(count):
    size = 1 << count
    patterns = []
    for index in range(count):
        block_ = 1 << index
        pattern = ((1 << block_) - 1) << block_
        length = 2 * block_
        while length < size:
            pattern |= pattern << length
            length *= 2
        patterns.append(pattern)
    return patterns, (1 << size) - 1


def evaluate(netlist, net, values, mask):
    if net in values:
        return values[net]
    if re.fullmatch(r"1'[hb]([01])", net):
        return mask if net[-1] == "1" else 0
    name, pin = netlist.drivers[net]
    master, pins = netlist.cells[name]
    if kind(master) == "tie":
        result = mask if TIES[master] else 0
    elif kind(master) == "leaf":
        raise KeyError(f"{name}/{pin} is outside the support")
    else:
        inputs = {input_pin: evaluate(netlist, pins[input_pin], values, mask) for input_pin in input_pins(master)}
        result = eval(FUNCTIONS[(master, pin)], {}, inputs) & mask
    values[net] = result
    return result


def truth(netlist, net, leaves):
    cache_key = (net, leaves)
    if cache_key not in netlist.truths:
        patterns, mask = projections(len(leaves))
        values = {}
        for leaf, pattern in zip(leaves, patterns):
            if leaf[0] == "port":
                values[leaf[1]] = pattern
            else:
                values[netlist.cells[leaf[1]][1][leaf[2]]] = pattern
        netlist.truths[cache_key] = evaluate(netlist, net, values, mask)
    return netlist.truths[cache_key]


def structure(netlist, net):
    if net in netlist.ids:
        return netlist.ids[net]
    if re.fullmatch(r"1'[hb]([01])", net):
        key = ("const", int(net[-1]))
    elif net not in netlist.drivers:
        key = ("port", net)
    else:
        name, pin = netlist.drivers[net]
        master, pins = netlist.cells[name]
        role = kind(master)
        if role == "leaf":
            key = ("leaf", name, pin)
        elif role == "tie":
            key = ("const", TIES[master])
        else:
            inputs = tuple((input_pin, structure(netlist, pins[input_pin])) for input_pin in sorted(input_pins(master)))
            key = ("gate", function(master), pin, inputs)
            # Match logic that synthesis built another way by its truth table, where the support is small
            if key not in structures and netlist is patched:
                leaves = support(patched, net)
                if leaves is not BIG:
                    ordered = tuple(sorted(leaves))
                    table = truth(patched, net, ordered)
                    for candidate in start_by_support.get(leaves, []):
                        if truth(start, candidate, ordered) == table:
                            netlist.ids[net] = start.ids[candidate]
                            return netlist.ids[net]
    netlist.ids[net] = number(key)
    return netlist.ids[net]


def roots(netlist):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if kind(master) != "leaf":
            continue
        for pin in input_pins(master):
            if pin in pins:
                found[(name, pin)] = structure(netlist, pins[pin])
    return found


sys.setrecursionlimit(100000)
start = Netlist(start_synth)
patched = Netlist(synth)
start_roots = roots(start)
start_by_support = defaultdict(list)
for net in start.ids:
    if net in start.drivers and kind(start.cells[start.drivers[net][0]][0]) == "gate":
        leaves = support(start, net)
        if leaves is not BIG:
            start_by_support[leaves].append(net)
progress(f"{len(start_by_support)} supports of up to {SUPPORT_LIMIT} leaves in the start netlist")
patched_roots = roots(patched)

# Take a register that synthesis merged into another of the same inputs under its start name.
# Which of the merged registers keeps its name can change between runs (three lanes' r0_j kept lane
# 2's name in one and a ptr_gen register's in the other).
def inputs_of(roots_, name):
    return tuple(sorted((pin, value) for (owner, pin), value in roots_.items() if owner == name))


gone = sorted({name for name, _ in start_roots} - {name for name, _ in patched_roots})
fresh = {}
for name in sorted({name for name, _ in patched_roots} - {name for name, _ in start_roots}):
    fresh.setdefault((patched.cells[name][0], inputs_of(patched_roots, name)), name)
renamed = 0
for name in gone:
    twin = fresh.pop((start.cells[name][0], inputs_of(start_roots, name)), None)
    if twin is not None:
        patched.rename(twin, name)
        print(f"  {twin} is {name} of the start")
        renamed += 1
if renamed:
    start_by_support = defaultdict(list, {leaves: nets for leaves, nets in start_by_support.items()})
    patched_roots = roots(patched)

# Prove which nets of the two netlists are equal. Both netlists' logic goes into one network
# whose inputs are the registers, pads and macros by name, and ABC's fraig merges every pair of
# nodes that it proves equal. Synthesis of the patched RTL maps much unchanged logic another way,
# so structure alone would take about a tenth of the design for changed.
def leaf_of(netlist, net):
    if re.fullmatch(r"1'[hb]([01])", net):
        return ("const", int(net[-1]))
    if net not in netlist.drivers:
        return ("port", net)
    name, pin = netlist.drivers[net]
    master = netlist.cells[name][0]
    if kind(master) == "tie":
        return ("const", TIES[master])
    if kind(master) == "leaf":
        return ("leaf", name, pin)
    return None


covers = {}


def cover(master, pin):
    if (master, pin) not in covers:
        pins = sorted(input_pins(master))
        rows = []
        for value in range(1 << len(pins)):
            inputs = {name: (value >> index) & 1 for index, name in enumerate(pins)}
            if eval(FUNCTIONS[(master, pin)], {}, inputs) & 1:
                rows.append("".join(str((value >> index) & 1) for index in range(len(pins))) + " 1")
        covers[(master, pin)] = (pins, rows)
    return covers[(master, pin)]


signals = {}


def signal(name):
    if name not in signals:
        signals[name] = f"s{len(signals)}"
    return signals[name]


def blif_name(tag, netlist, net):
    leaf = leaf_of(netlist, net)
    if leaf is None:
        return signal((tag, net))
    if leaf[0] == "const":
        return signal(("const", leaf[1]))
    return signal(leaf)


blif = f"{out}/eco1_miter.blif"
outputs = []
lines = []
leaves_used = set()
for tag, netlist in (("start", start), ("patched", patched)):
    for net, (name, pin) in netlist.drivers.items():
        master, pins = netlist.cells[name]
        if kind(master) != "gate":
            continue
        inputs, rows = cover(master, pin)
        names = []
        for input_pin in inputs:
            names.append(blif_name(tag, netlist, pins[input_pin]))
            leaf = leaf_of(netlist, pins[input_pin])
            if leaf is not None and leaf[0] != "const":
                leaves_used.add(leaf)
        output = signal((tag, net))
        lines.append(f".names {' '.join(names)} {output}")
        lines.extend(rows)
        outputs.append(output)
with open(blif, "w") as handle:
    handle.write(".model miter\n")
    handle.write(".inputs " + " ".join(signal(leaf) for leaf in sorted(leaves_used)) + "\n")
    handle.write(".outputs " + " ".join(f"o_{name}" for name in outputs) + "\n")
    handle.write(f".names {signal(('const', 0))}\n.names {signal(('const', 1))}\n1\n")
    handle.write("\n".join(lines) + "\n")
    for name in outputs:
        handle.write(f".names {name} o_{name}\n1 1\n")
    handle.write(".end\n")
progress(f"wrote {blif}, {len(outputs)} nets of both netlists over {len(leaves_used)} registers, pads and macros")

merged = f"{out}/eco1_miter_fraig.blif"
result = subprocess.run(["yosys-abc", "-c", f"read_blif {blif}; strash; fraig -C 1000; write_blif {merged}"],
                        capture_output=True, text=True)
if result.returncode != 0 or not os.path.isfile(merged):
    print(result.stdout[-2000:], result.stderr[-2000:])
    fail("ABC did not merge the two netlists")
progress("ABC merged the two netlists")

# Read the node and polarity that drives each output
drivers_of = {}
constants = {}
current = None
for line in open(merged).read().replace("\\\n", " ").splitlines():
    if line.startswith(".names"):
        fields = line.split()[1:]
        current = fields[-1]
        drivers_of[current] = [fields[:-1], []]
    elif current is not None and line and not line.startswith("."):
        drivers_of[current][1].append(line.split())
    elif line.startswith("."):
        current = None


def representative(name):
    polarity = 1
    for _ in range(1000):
        if name not in drivers_of:
            return (name, polarity)
        inputs, rows = drivers_of[name]
        if not inputs:
            return ("const", polarity if rows else 1 - polarity)
        if len(inputs) == 1 and len(rows) == 1 and rows[0][1] == "1" and rows[0][0] in ("0", "1"):
            if rows[0][0] == "0":
                polarity = 1 - polarity
            name = inputs[0]
            continue
        return (name, polarity)
    fail(f"loop of buffers at {name}")


def net_class(tag, netlist, net):
    leaf = leaf_of(netlist, net)
    if leaf is not None:
        return leaf
    return representative(f"o_{signals[(tag, net)]}")


start_roots = {key: net_class("start", start, start.cells[key[0]][1][key[1]]) for key in start_roots}
patched_roots = {key: net_class("patched", patched, patched.cells[key[0]][1][key[1]]) for key in patched_roots}

# Find the changed registers, clock gate enables, macro and pad inputs
changed = sorted(key for key, value in patched_roots.items() if start_roots.get(key) != value)
removed = sorted({name for name, _ in start_roots} - {name for name, _ in patched_roots})
added = sorted({name for name, _ in patched_roots} - {name for name, _ in start_roots})
if removed:
    fail(f"{len(removed)} registers or macros of the start are gone: {', '.join(removed)}")
by_module = defaultdict(int)
for name, pin in changed:
    by_module[".".join(part for part in name.split(".")[:2])] += 1
progress(f"{len(changed)} changed inputs of registers, gates, pads and macros, {len(added)} new registers")
for module, count in sorted(by_module.items()):
    print(f"  {module}: {count}")
for name in added:
    print(f"  new: {name} ({patched.cells[name][0]})")
with open(f"{out}/reports/eco1_changed_inputs.txt", "w") as report:
    for name, pin in changed:
        report.write(f"{name}/{pin}\n")

# Note every gate of the start netlist by the node that it was merged into
start_gates = {}
for net, (name, pin) in start.drivers.items():
    master = start.cells[name][0]
    if kind(master) == "gate":
        start_gates.setdefault(net_class("start", start, net), (name, pin, master))


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(name):
    return block.findInst(database_name(name))


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def loads_of(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna")]


# Collect the gates of the patched netlist that the changed inputs need. A gate whose structure
# the start netlist has, and whose cell the database still holds, is used where it stands.
reused = {}
new_gates = []
new_nets = set()


def collect(net):
    if net in new_nets or net in reused:
        return
    if net in patched.drivers:
        name, pin = patched.drivers[net]
        master = patched.cells[name][0]
        if kind(master) != "gate":
            return
        class_ = net_class("patched", patched, net)
        if class_ in start_gates:
            start_name, start_pin, start_master = start_gates[class_]
            inst = find_inst(start_name)
            if inst is not None and function(inst.getMaster().getName()) == function(start_master):
                reused[net] = inst.findITerm(start_pin)
                return
        new_nets.add(net)
        new_gates.append(name)
        for input_pin in input_pins(master):
            collect(patched.cells[name][1][input_pin])


for name, pin in changed:
    collect(patched.cells[name][1][pin])
progress(f"{len(new_gates)} new gates, {len(reused)} gates of the start used again")

# Create the new registers as scan flops and the new gates
new_insts = {}
for name in added:
    master = patched.cells[name][0]
    if not master.startswith("sg13g2_df"):
        fail(f"new instance {name} is a {master}, not a flop")
    scan_master = database.findMaster("sg13g2_s" + master[len("sg13g2_"):])
    if scan_master is None:
        fail(f"no scan twin of {master}")
    new_insts[name] = odb.dbInst_create(block, scan_master, database_name(name))
for index, name in enumerate(new_gates):
    master = database.findMaster(patched.cells[name][0])
    new_insts[name] = odb.dbInst_create(block, master, f"eco1_{index}")
created_nets = {}
for index, net in enumerate(sorted(new_nets)):
    created_nets[net] = odb.dbNet_create(block, f"eco1_net_{index}")
    name, pin = patched.drivers[net]
    new_insts[name].findITerm(pin).connect(created_nets[net])
for name in added:
    for pin in output_pins(patched.cells[name][0]):
        net = patched.cells[name][1].get(pin)
        if net is not None and patched.loads.get(net):
            created_nets[net] = odb.dbNet_create(block, f"eco1_net_{len(created_nets)}")
            new_insts[name].findITerm(pin).connect(created_nets[net])

# Place each new cell at the mean of the pins that it joins, a few rounds over
position = {}


def fixed_place(net):
    if net in reused:
        return centre(reused[net].getInst())
    key = leaf_of(patched, net)
    if key is not None and key[0] == "leaf" and key[1] not in new_insts:
        inst = find_inst(key[1])
        if inst is None:
            fail(f"no instance {key[1]} in the database")
        return centre(inst)
    return None


neighbours = defaultdict(list)
changed_set = set(changed)
for name in list(new_gates) + added:
    master, pins = patched.cells[name]
    for pin, net in pins.items():
        if pin in ("CLK", "RESET_B"):
            continue
        if pin in input_pins(master):
            if net in patched.drivers and patched.drivers[net][0] in new_insts:
                neighbours[name].append(("new", patched.drivers[net][0]))
            else:
                place = fixed_place(net)
                if place is not None:
                    neighbours[name].append(("fixed", place))
        else:
            for load_name, load_pin in patched.loads.get(net, []):
                if load_name in new_insts:
                    neighbours[name].append(("new", load_name))
                elif (load_name, load_pin) in changed_set or net in new_nets:
                    inst = find_inst(load_name)
                    if inst is not None:
                        neighbours[name].append(("fixed", centre(inst)))
core = block.getCoreArea()
middle = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
for name in new_insts:
    fixed = [place for what, place in neighbours[name] if what == "fixed"]
    position[name] = tuple(sum(axis) / len(fixed) for axis in zip(*fixed)) if fixed else middle
for _ in range(30):
    for name in new_insts:
        places = [place if what == "fixed" else position[place] for what, place in neighbours[name]]
        if places:
            position[name] = tuple(sum(axis) / len(places) for axis in zip(*places))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Take a copy of a net behind buffers where the net itself has its fanout already
def copies(net):
    found = [net]
    queue = [net]
    while queue:
        current = queue.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal() or not iterm.getInst().getMaster().getName().startswith("sg13g2_buf_"):
                continue
            output = iterm.getInst().findITerm("X").getNet()
            if output is not None and output not in found:
                found.append(output)
                queue.append(output)
    return found


# A clock goes onto a leaf net of its tree, whatever the fanout of its root
def nearest_copy(net, place):
    clock = net.getSigType() == "CLOCK"
    if not clock and len(loads_of(net)) < MAX_FANOUT:
        return net
    best = None
    for candidate in copies(net):
        loads = loads_of(candidate)
        if not loads or len(loads) >= MAX_FANOUT:
            continue
        if clock and not all(iterm.getMTerm().getName() == "CLK" and iterm.getInst().getMaster().getName().startswith("sg13g2_sdf")
                             for iterm in loads):
            continue
        spread = min(distance(centre(iterm.getInst()), place) for iterm in loads)
        if best is None or spread < best[0]:
            best = (spread, candidate)
    return best[1] if best else net


ties = []
touched = set()


def database_net(net, place):
    if net in created_nets:
        return created_nets[net]
    if net in reused:
        target = reused[net].getNet()
        if target is None:
            fail(f"used gate {reused[net].getInst().getName()} drives nothing")
        return nearest_copy(target, place)
    key = leaf_of(patched, net)
    if key is None:
        fail(f"net {net} has no new gate and no gate of the start")
    if key[0] == "const":
        tie = odb.dbInst_create(block, database.findMaster("sg13g2_tiehi" if key[1] else "sg13g2_tielo"), f"eco1_tie_{len(ties)}")
        tie_net = odb.dbNet_create(block, f"eco1_tie_net_{len(ties)}")
        tie.findITerm("L_HI" if key[1] else "L_LO").connect(tie_net)
        ties.append(tie)
        tie_places[tie.getName()] = place
        return tie_net
    if key[0] != "leaf":
        fail(f"net {net} is driven by nothing the database holds ({key[0]})")
    inst = find_inst(key[1])
    iterm = inst.findITerm(key[2])
    if iterm.getNet() is None:
        fail(f"{key[1]}/{key[2]} drives no net in the database")
    return nearest_copy(iterm.getNet(), place)


tie_places = {}

# Join the new gates' inputs
for name in new_gates:
    master, pins = patched.cells[name]
    for pin in input_pins(master):
        target = database_net(pins[pin], position[name])
        new_insts[name].findITerm(pin).connect(target)
        touched.add(target.getName())

# Move each changed input onto its new logic, and note what it leaves
left = []
for name, pin in changed:
    inst = new_insts.get(name) or find_inst(name)
    if inst is None:
        fail(f"no instance {name} in the database")
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    net = patched.cells[name][1][pin]
    target = database_net(net, position.get(name, centre(inst)))
    if old is not None and old.getName() == target.getName():
        continue
    if old is not None:
        iterm.disconnect()
        left.append(old)
    iterm.connect(target)
    touched.add(target.getName())
progress(f"{len(changed)} inputs moved onto the new logic, {len(ties)} tie cells")

# Join the new flops' scan enable to a copy of the scan_en net beside them
scan_enable = block.findInst("u_pad_scan_en").findITerm("p2c").getNet()
for name in added:
    target = nearest_copy(scan_enable, position[name])
    new_insts[name].findITerm("SCE").connect(target)
    touched.add(target.getName())
    print(f"  {name}: clock {new_insts[name].findITerm('CLK').getNet().getName()}, scan enable {target.getName()}")


# Sweep the gates that no longer drive anything, with their antenna diodes
removed_cells = []
queue = [net.getName() for net in left]
while queue:
    net = block.findNet(queue.pop())
    if net is None:
        continue
    if loads_of(net) or net.getBTerms():
        touched.add(net.getName())
        continue
    driver = None
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("sg13g2_antenna"):
            removed_cells.append(inst.getName())
            odb.dbInst_destroy(inst)
        elif iterm.isOutputSignal():
            driver = inst
    if driver is None or kind(driver.getMaster().getName()) == "leaf":
        touched.add(net.getName())
        continue
    inputs = [iterm.getNet().getName() for iterm in driver.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"]
    removed_cells.append(driver.getName())
    odb.dbInst_destroy(driver)
    touched.discard(net.getName())
    odb.dbNet_destroy(net)
    queue.extend(inputs)
progress(f"swept {len(removed_cells)} dead gates and their antenna diodes")

# Put the new flops into the core_clk chain whose link passes nearest to them
scan_max_length = int(tcl("set scan_max_length"))
chains = []
for line in open(start_chains).read().splitlines():
    if line.strip():
        index, domain, length, names = line.split("\t")
        chains.append([domain, names.split()])
flop_place = [sum(axis) / len(added) for axis in zip(*(position[name] for name in added))]
best = None
for index, (domain, names) in enumerate(chains):
    if domain != "core_clk" or len(names) + len(added) > scan_max_length:
        continue
    for link in range(len(names) - 1):
        if "stage1_q" in names[link]:
            continue
        spread = distance(centre(find_inst(names[link])), flop_place) + distance(centre(find_inst(names[link + 1])), flop_place)
        if best is None or spread < best[0]:
            best = (spread, index, link)
if best is None:
    fail("no core_clk chain has room for the new flops")
_, chain_index, link = best
names = chains[chain_index][1]
scan_input = find_inst(names[link + 1]).findITerm("SCD")
previous = scan_input.getNet()
scan_input.disconnect()
touched.add(previous.getName())
for name in added:
    new_insts[name].findITerm("SCD").connect(previous)
    output = new_insts[name].findITerm("Q")
    if output.getNet() is None:
        output.connect(odb.dbNet_create(block, f"eco1_net_{name.split('.')[-1]}"))
    previous = output.getNet()
    touched.add(previous.getName())
scan_input.connect(previous)
names[link + 1:link + 1] = added
progress(f"chain {chain_index}: {', '.join(added)} between {names[link]} and {names[link + len(added) + 1]}, "
         f"{len(names)} flops")
with open(f"{out}/reports/scan_chains.txt", "w") as report:
    for index, (domain, chain) in enumerate(chains):
        report.write(f"{index}\t{domain}\t{len(chain)}\t{' '.join(chain)}\n")

# Clear the fill cells around each new cell, and place it there
fill_reach = design.micronToDBU(8.0)
row_reach = design.micronToDBU(4.0)
placed = [(inst, position.get(name, middle)) for name, inst in new_insts.items()]
placed += [(tie, tie_places[tie.getName()]) for tie in ties]
fill_boxes = []
for inst, (x, y) in placed:
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    x = min(max(int(x - width / 2), core.xMin()), core.xMax() - width)
    y = min(max(int(y - height / 2), core.yMin()), core.yMax() - height)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    fill_boxes.append((x - fill_reach, y - row_reach, x + width + fill_reach, y + height + row_reach))
bucket = design.micronToDBU(50.0)
fill_cells = defaultdict(list)
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sg13g2_fill"):
        box = inst.getBBox()
        fill_cells[(box.xMin() // bucket, box.yMin() // bucket)].append(inst)
cleared = 0
for left_x, bottom, right_x, top in fill_boxes:
    for column in range(left_x // bucket - 1, right_x // bucket + 1):
        for row in range(bottom // bucket - 1, top // bucket + 1):
            kept = []
            for inst in fill_cells.get((column, row), []):
                box = inst.getBBox()
                if box.xMax() > left_x and box.xMin() < right_x and box.yMax() > bottom and box.yMin() < top:
                    odb.dbInst_destroy(inst)
                    cleared += 1
                else:
                    kept.append(inst)
            fill_cells[(column, row)] = kept
progress(f"{len(placed)} new cells placed by their pins, {cleared} fill cells cleared around them")

# Legalize the new cells alone, with every other cell locked
locked = []
new_names = {inst.getName() for inst, _ in placed}
for inst in block.getInsts():
    if inst.getPlacementStatus() == "PLACED" and inst.getName() not in new_names:
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
moved = sum(distance(centre(inst), place) for inst, place in placed) / max(len(placed), 1)
progress(f"legalized, mean move {moved / 1000:.1f} um")

# Take the wires off every net whose pins changed, and route them again
for inst, _ in placed:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() in ("SIGNAL", "CLOCK"):
            touched.add(iterm.getNet().getName())
rerouted = 0
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        rerouted += 1
tcl("global_connect")
tcl("check_placement -verbose")
progress(f"wires removed from {rerouted} nets, {len(touched)} nets touched")

with open(f"{out}/reports/eco1_changes.txt", "w") as report:
    report.write(f"changed inputs\t{len(changed)}\n")
    report.write(f"new registers\t{len(added)}\t{' '.join(added)}\n")
    report.write(f"new gates\t{len(new_gates)}\n")
    report.write(f"tie cells\t{len(ties)}\n")
    report.write(f"gates used again\t{len(reused)}\n")
    report.write(f"removed cells\t{len(removed_cells)}\t{' '.join(removed_cells)}\n")
    report.write(f"touched nets\t{len(touched)}\n")
    report.write(f"scan chain\t{chain_index}\n")

design.writeDb(target_db)
progress(f"wrote {target_db}")
