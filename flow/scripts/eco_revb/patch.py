import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from model import Model, fraig, register_name  # noqa: E402
from netlist import Aig, base_name, read_def, read_liberty, read_verilog  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--reva", required=True, help="netlist of the routed revision A database")
parser.add_argument("--revb", required=True, help="synthesized revision B netlist")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed revision A database")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--reach", type=float, default=15.0)
parser.add_argument("--cut", help="revision B nets that the late part reads as inputs (regular expression)")
parser.add_argument("--late-level", type=int, default=8, help="logic level from which a revision A net is late")
parser.add_argument("--timing", help="revision A arrivals at SS (reva_timing.tcl), with which the late part is mapped")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
work = os.path.join(arguments.out, "work")
os.makedirs(work, exist_ok=True)
started = time.time()
report = []


def log(text):
    print(text, flush=True)
    report.append(text)


liberty = read_liberty(arguments.liberty)
reva = read_verilog(arguments.reva)
revb = read_verilog(arguments.revb)


# REGISTER CORRESPONDENCE
# Registers match by name. Synthesis can lay a register array out in words of
# another width in each revision (u_arbiter.ahead), and such an array is matched
# by flat bit index instead.
def register_names(cells):
    return {register_name(instance) for master, instance, pins in cells if re.match(r"^(DFFHQN|SDFH)", base_name(master))}


names_a = register_names(reva[1])
names_b = register_names(revb[1])


def arrays(names):
    members = collections.defaultdict(dict)
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]\[(\d+)\]$", name)
        if match:
            members[match.group(1)][name] = (int(match.group(2)), int(match.group(3)))
    return members


renamed = {}
arrays_a = arrays(names_a)
arrays_b = arrays(names_b)
for array in set(arrays_a) & set(arrays_b):
    widths = []
    for members in (arrays_a[array], arrays_b[array]):
        widths.append(max(inner for outer, inner in members.values()) + 1)
    if widths[0] == widths[1]:
        continue
    flat_a = {outer * widths[0] + inner: name for name, (outer, inner) in arrays_a[array].items()}
    for name, (outer, inner) in arrays_b[array].items():
        if outer * widths[1] + inner in flat_a:
            renamed[name] = flat_a[outer * widths[1] + inner]
matched = (names_a & names_b) - set(renamed) - set(renamed.values())
new_registers = sorted(names_b - matched - set(renamed))
log(f"registers: {len(names_a)} in revision A, {len(names_b)} in revision B, "
    f"{len(renamed)} matched by array index, {len(new_registers)} new")


revision_b_name = {name_a: name_b for name_b, name_a in renamed.items()}


def override_literal(model_b, source):
    # source: (revision B net, polarity), ("sink", register) for a register's next
    # state in revision B, or ("const", value)
    if source[0] == "const":
        return source[1]
    if source[0] == "sink":
        return model_b.next_state(revision_b_name.get(source[1], source[1]))[0]
    return model_b.net(source[0]) ^ source[1]


def build(overrides=None):
    # overrides: revision A net -> the source that drives it instead
    aig = Aig()
    states = {}
    model_b = Model(aig, "B", *revb, liberty, states, rename=renamed)
    held = {f"reg:{name}": 0 for name in new_registers}
    model_b0 = Model(aig, "B0", *revb, liberty, states, held, rename=renamed)
    literals = {net_a: override_literal(model_b, source) for net_a, source in (overrides or {}).items()}
    model_a = Model(aig, "A", *reva, liberty, states, overrides=literals)
    return aig, model_a, model_b, model_b0


def sink_key(key):
    # sinks of revision B named as in revision A
    if key.startswith("reg:") and key[4:] in renamed:
        return "reg:" + renamed[key[4:]]
    return key


# FUNCTIONAL MATCHING
# Both revisions, and revision B with its new registers held at 0, go into one
# AIG, which ABC sweeps. Nets that end on one node are equal. At 0 the new
# registers are at reset (the open rows count only once open_valid is set), so
# revision B must then equal revision A everywhere.
def match(overrides=None, with_nets=True):
    aig, model_a, model_b, model_b0 = build(overrides)
    sinks_a = model_a.sinks()
    sinks_b = {sink_key(k): v for k, v in model_b.sinks().items()}
    sinks_b0 = {sink_key(k): v for k, v in model_b0.sinks().items()}
    keys_a = sorted(sinks_a)
    keys_b = sorted(sinks_b)
    outputs = [sinks_a[k] for k in keys_a] + [sinks_b[k] for k in keys_b] + [sinks_b0[k] for k in keys_b]
    nets_a = nets_b = []
    if with_nets:
        nets_a = sorted(n for n in set(model_a.driver) | set(model_a.literal) if not n.startswith("1'b"))
        nets_b = sorted(n for n in set(model_b.driver) | set(model_b.literal) if not n.startswith("1'b"))
        outputs += [model_a.net(n) for n in nets_a] + [model_b.net(n) for n in nets_b] + [model_b0.net(n) for n in nets_b]
    literals, fanins = fraig(aig, outputs, os.path.join(work, "match"))
    position = 0
    result = {"aig": aig, "fanins": fanins, "inputs": len(aig.inputs), "names": aig.input_names,
              "model_a": model_a, "model_b": model_b}
    for field, keys in (("sink_a", keys_a), ("sink_b", keys_b), ("sink_b0", keys_b),
                        ("net_a", nets_a), ("net_b", nets_b), ("net_b0", nets_b)):
        result[field] = dict(zip(keys, literals[position:position + len(keys)]))
        position += len(keys)
    return result


def changed_sinks(result):
    return sorted(k for k, v in result["sink_b"].items()
                  if k not in result["sink_a"] or result["sink_a"][k] != v)


result = match()
differ_b0 = [k for k, v in result["sink_b0"].items() if k in result["sink_a"] and result["sink_a"][k] != v]
log(f"revision B with its new registers at reset differs from revision A at {len(differ_b0)} points")
for key in differ_b0[:20]:
    log(f"  {key}")
changed = changed_sinks(result)
log(f"compare points: {len(result['sink_a'])} in revision A, {len(result['sink_b'])} in revision B, {len(changed)} changed or new")


def groups(keys):
    count = collections.Counter(re.sub(r"\[\d+\]", "[]", k) for k in keys)
    return [f"  {value:5d} {key}" for key, value in sorted(count.items())]


for line in groups(changed):
    log(line)


# PATCH CONES
def fanout_nets(model, nets):
    # revision A nets in the combinational fan-out of the given nets, the nets included
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin in model.loads.get(net, []):
            if index == "assign":
                stack.append(pin)
                continue
            master, instance, pins = model.cells[index]
            kind = base_name(master)
            if re.match(r"^(DFFHQN|SDFH|ICG)", kind) or kind.startswith("fakeregfile"):
                continue
            stack += [n for p, n in pins.items() if p in liberty.get(kind, {"outputs": {}})["outputs"]]
    return seen


def drive_strength(model, net):
    source = model.driver.get(net)
    if source is None or source[0] == "assign":
        return 0.0
    match = re.search(r"x(\d+)(?:p(\d+))?", base_name(model.cells[source[0]][0]))
    return float(f"{match.group(1)}.{match.group(2) or 0}") if match else 0.0


def logic_levels(model):
    level = {}

    def walk(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in level:
                stack.pop()
                continue
            source = model.driver.get(net)
            if source is None:
                level[net] = 0
                stack.pop()
                continue
            if source[0] == "assign":
                if source[1] in level:
                    level[net] = level[source[1]]
                    stack.pop()
                else:
                    stack.append(source[1])
                continue
            master, instance, pins = model.cells[source[0]]
            kind = base_name(master)
            if re.match(r"^(DFFHQN|SDFH|ICG|TIE)", kind) or kind.startswith("fakeregfile"):
                level[net] = 0
                stack.pop()
                continue
            fanins = [pins[pin] for pin in liberty.get(kind, {"inputs": []})["inputs"] if pin in pins]
            pending = [fanin for fanin in fanins if fanin not in level]
            if pending:
                stack += pending
                continue
            level[net] = 1 + max((level[fanin] for fanin in fanins), default=0)
            stack.pop()
        return level[start]

    return walk


def boundary(result, excluded):
    # node -> (revision A net, polarity) for every net that the patch may read. An
    # input port's own net is read only where no buffered copy of it exists,
    # because every port must drive a buffer alone. Of equal nets, the earliest one
    # with a driver of x4 or more is read, else the one with the strongest driver,
    # so that the patch's load slows revision A little. A buffer tree such as the
    # reset's is thereby tapped near its root.
    ports = result["model_a"].ports
    level_of = logic_levels(result["model_a"])
    nodes = {}
    for net, literal in result["net_a"].items():
        if net in excluded or net.startswith("clknet") or literal >> 1 == 0:
            continue
        node = literal >> 1
        drive = drive_strength(result["model_a"], net)
        rank = (ports.get(net) == "input", drive < 4, level_of(net) if drive >= 4 else 0, -drive, len(net), net)
        if node not in nodes or rank < nodes[node][2]:
            nodes[node] = (net, literal & 1, rank)
    return {node: (net, polarity) for node, (net, polarity, rank) in nodes.items()}


def patch_targets(result, overrides_b):
    # literal that each patched point must take: re-driven nets, then register inputs
    targets = {}
    for net_a, source in overrides_b.items():
        if source[0] == "const":
            targets[f"net:{net_a}"] = source[1]
        elif source[0] == "sink":
            targets[f"net:{net_a}"] = result["sink_b"][f"reg:{source[1]}"]
        else:
            targets[f"net:{net_a}"] = result["net_b"][source[0]] ^ source[1]
    return targets


# PATCH POINTS
# The register-level patch rebuilds every changed register's input. The smaller
# patch re-drives the revision A nets whose role a changed revision B net takes
# (its value with the new registers at reset is that net's). Candidates are tried
# by how many changed points they reach, and kept when they fix some without
# breaking others.
def counterparts(result):
    by_node = collections.defaultdict(list)
    for net, literal in result["net_a"].items():
        if not net.startswith("clknet"):
            by_node[literal >> 1].append((net, literal & 1))
    pairs = []
    for net_b, literal in result["net_b"].items():
        cofactor = result["net_b0"][net_b]
        if literal == cofactor or cofactor >> 1 == 0:
            continue
        for net_a, polarity in by_node.get(cofactor >> 1, []):
            pairs.append((net_a, net_b, polarity ^ (cofactor & 1)))
    return pairs


def sink_reach(model):
    # changed points that each revision A net reaches through logic, memoized
    sinks_of_net = collections.defaultdict(set)
    for index, (master, instance, pins) in enumerate(model.cells):
        kind = base_name(master)
        if re.match(r"^(DFFHQN|SDFH)", kind):
            sinks_of_net[pins["D"]].add(f"reg:{register_name(instance)}")
            sinks_of_net[pins["CLK"]].add(f"reg:{register_name(instance)}")
        elif kind.startswith("fakeregfile"):
            for pin, net in pins.items():
                sinks_of_net[net].add(f"macro:{instance}/{pin}")
    for name, kind in model.ports.items():
        if kind == "output":
            sinks_of_net[name].add(f"port:{name}")
    memo = {}

    def reach(start):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in memo and not expanded:
                continue
            nexts = []
            for index, pin in model.loads.get(net, []):
                if index == "assign":
                    nexts.append(pin)
                    continue
                master, instance, pins = model.cells[index]
                kind = base_name(master)
                if re.match(r"^(DFFHQN|SDFH)", kind) or kind.startswith("fakeregfile"):
                    continue
                outputs = liberty.get(kind, {"outputs": {}})["outputs"]
                nexts += [n for p, n in pins.items() if p in outputs or p == "GCLK"]
            if not expanded:
                memo[net] = frozenset()
                stack.append((net, True))
                stack += [(n, False) for n in nexts if n not in memo]
            else:
                total = set(sinks_of_net.get(net, ()))
                for n in nexts:
                    total |= memo.get(n, frozenset())
                memo[net] = frozenset(total)
        return memo[start]

    return reach


overrides_b = {}
remaining = set(k for k in changed if k in result["sink_a"])
reach = sink_reach(result["model_a"])
candidates = counterparts(result)
log(f"patch point candidates: {len(candidates)}")
scored = sorted(((len(reach(net_a) & remaining), net_a, net_b, polarity) for net_a, net_b, polarity in candidates),
                key=lambda row: (-row[0], row[1]))
tried = set()
for count, net_a, net_b, polarity in scored:
    if count == 0 or not remaining or net_a in tried or not reach(net_a) & remaining:
        continue
    tried.add(net_a)
    trial_overrides = dict(overrides_b)
    trial_overrides[net_a] = (net_b, polarity)
    trial = match(trial_overrides, with_nets=False)
    left = set(k for k in changed_sinks(trial) if k in trial["sink_a"])
    if len(left) < len(remaining) and not (left - remaining):
        overrides_b = trial_overrides
        log(f"  re-drive {net_a} with revision B net {net_b}{' inverted' if polarity else ''}: "
            f"{len(remaining)} to {len(left)} changed points")
        remaining = left

# REGISTERS RE-DRIVEN AT THEIR INPUT
# A register that no re-driven net fixes has its D pin moved to a new net, which
# the patch drives with revision B's next state. When revision B clocks it every
# cycle and revision A through a clock gate, the gate's enable pin moves to a tie
# net, which is allowed only where the gate clocks no other register.
model_a = result["model_a"]
clocked = collections.defaultdict(set)
for name, index in model_a.registers.items():
    clocked[tuple(model_a.clock_enable(model_a.cells[index][2]["CLK"])[1])].add(name)
fallback = dict(overrides_b)
moved = []
remaining_registers = {key[4:] for key in remaining if key.startswith("reg:")}
for name in sorted(remaining_registers):
    index = model_a.registers[name]
    instance, pins = model_a.cells[index][1], model_a.cells[index][2]
    net = f"eco_revb_d_{len(moved)}"
    moved.append({"instance": instance, "pin": "D", "net": net})
    fallback[net] = ("sink", name)
    enable, gates = model_a.clock_enable(pins["CLK"])
    enable_b = result["model_b"].next_state(revision_b_name.get(name, name))[1]
    if gates and enable_b == 1:
        if len(gates) != 1 or not clocked[tuple(gates)] <= remaining_registers:
            raise SystemExit(f"{name}: its clock gate {gates} clocks registers that revision B leaves alone")
        if any(entry["instance"] == gates[0] for entry in moved):
            continue
        net = f"eco_revb_enable_{len(moved)}"
        moved.append({"instance": gates[0], "pin": "ENA", "net": net})
        fallback[net] = ("const", 1)
if moved:
    cell_index = {instance: index for index, (master, instance, pins) in enumerate(reva[1])}
    for entry in moved:
        reva[1][cell_index[entry["instance"]]][2][entry["pin"]] = entry["net"]
    trial = match(fallback, with_nets=False)
    left = set(k for k in changed_sinks(trial) if k in trial["sink_a"])
    log(f"  move {len(moved)} register and clock gate pins to patch nets: {len(remaining)} to {len(left)} changed points")
    overrides_b = fallback
    remaining = left
    result["model_a"] = trial["model_a"]
if remaining:
    for line in groups(remaining):
        log(line)
    raise SystemExit(f"{len(remaining)} changed points are not reached by a re-driven net or register input")

# PATCH FUNCTIONS
# Targets are the re-driven nets and the new registers' next state, the hold of a
# clock-gated register included, because spare flops hang on ungated leaves.
excluded = fanout_nets(result["model_a"], overrides_b)
available = boundary(result, excluded)
targets = patch_targets(result, overrides_b)
for name in new_registers:
    key = sink_key(f"reg:{name}")
    targets[f"reg:{name}"] = result["sink_b"][key]

input_names = result["names"]


def source_of(node, stops=None):
    # revision A net (or a new register's QN net, or a cut net) and polarity that give an AIG node
    if stops and node in stops:
        return stops[node]
    if node in available:
        return available[node]
    if 0 < node <= result["inputs"]:
        name = input_names[node - 1]
        if name.startswith("reg:") and name[4:] in new_registers:
            return (f"state:{name[4:]}", 1)
    return None


def extract(targets, stops=None):
    # cone of the targets down to available nodes; returns (inputs, cone nodes)
    fanins = result["fanins"]
    inputs = {}
    nodes = []
    seen = set()
    for literal in targets.values():
        stack = [(literal >> 1, False)]
        while stack:
            node, expanded = stack.pop()
            if node == 0 or node in seen and not expanded:
                continue
            source = source_of(node, stops)
            if source is not None:
                inputs[node] = source
                seen.add(node)
                continue
            if node <= result["inputs"]:
                raise SystemExit(f"patch reads {input_names[node - 1]}, which revision A does not give")
            if expanded:
                nodes.append(node)
                continue
            seen.add(node)
            stack.append((node, True))
            a, b = fanins[node]
            stack += [(a >> 1, False), (b >> 1, False)]
    return inputs, nodes


def write_patch_aig(path, targets, inputs, nodes):
    # inputs are named i<k> and outputs o<k>; returns the net of each input and the target of each output
    patch = Aig()
    literal = {0: 0}
    order = sorted(inputs)
    for position, node in enumerate(order):
        net, polarity = inputs[node]
        literal[node] = patch.add_input(f"i{position}") ^ polarity
    fanins = result["fanins"]
    for node in nodes:
        a, b = fanins[node]
        literal[node] = patch.land(literal[a >> 1] ^ (a & 1), literal[b >> 1] ^ (b & 1))
    names = sorted(targets)
    outputs = [literal[targets[name] >> 1] ^ (targets[name] & 1) for name in names]
    patch.write(path, outputs, [f"o{position}" for position in range(len(names))])
    return [inputs[node][0] for node in order], names


# MAPPING ONTO THE SPARE TYPES
# ABC maps the patch for depth with a library of the spare types only, every cell
# at the same delay. The early part takes every input as arriving at once. The
# late part is given the arrival of each input (section Arrivals of the late part)
# and is mapped without the choice and don't-care steps, which drop them. A type
# that runs short costs double in the next round.
GENLIB = {
    "INVx1": ("Y=!A;", ["A"]),
    "BUFx2": ("Y=A;", ["A"]),
    "NAND2x1": ("Y=!(A*B);", ["A", "B"]),
    "NOR2x1": ("Y=!(A+B);", ["A", "B"]),
    "AOI21x1": ("Y=!(A1*A2+B);", ["A1", "A2", "B"]),
    "OAI21x1": ("Y=!((A1+A2)*B);", ["A1", "A2", "B"]),
    "AOI22x1": ("Y=!(A1*A2+B1*B2);", ["A1", "A2", "B1", "B2"]),
    "XOR2x1": ("Y=A*!B+!A*B;", ["A", "B"]),
    "XNOR2x1": ("Y=A*B+!A*!B;", ["A", "B"]),
}


def map_patch(aig_path, costs, stem, arrivals=None):
    genlib = os.path.join(work, f"{stem}.genlib")
    with open(genlib, "w") as stream:
        for cell, (function, pins) in GENLIB.items():
            stream.write(f"GATE {cell} {costs[cell]:.2f} {function}\n")
            for pin in pins:
                stream.write(f"PIN {pin} UNKNOWN 1 999 1 0 1 0\n")
        stream.write("GATE ZERO 0 Y=CONST0;\nGATE ONE 0 Y=CONST1;\n")
    blif = os.path.join(work, f"{stem}.blif")
    if arrivals is None:
        script = f"read_library {genlib}; read {aig_path}; strash; dch -f; map; mfs; map; write_blif {blif}"
    else:
        plain = os.path.join(work, f"{stem}_logic.blif")
        subprocess.run(["yosys-abc", "-q", f"read {aig_path}; write_blif {plain}"], check=True, capture_output=True)
        timed = os.path.join(work, f"{stem}_timed.blif")
        with open(plain) as source:
            text = source.read()
        head, tail = text.split("\n.outputs", 1)
        declared = head.replace("\\\n", " ").split(".inputs", 1)[1].split()
        if sorted(declared) != sorted(arrivals):
            raise SystemExit(f"{plain}: its inputs are not the late part's inputs")
        lines = "".join(f".input_arrival {name} {arrivals[name]:.2f} {arrivals[name]:.2f}\n" for name in declared)
        with open(timed, "w") as stream:
            stream.write(f"{head}\n{lines}.outputs{tail}")
        script = f"read_library {genlib}; read {timed}; strash; map; write_blif {blif}"
    subprocess.run(["yosys-abc", "-q", script], check=True, capture_output=True)
    return read_mapped(blif)


def stand_in_inverters(gates):
    # Inverters run short first, so a NAND2 or NOR2 spare with both inputs joined
    # stands in for those beyond the spare count.
    spare_left = {cell: spare_count.get(cell, 0) - count for cell, count in count(gates).items()}
    extra = count(gates)["INVx1"] - spare_count.get("INVx1", 0)
    result = []
    for cell, pins in gates:
        if cell == "INVx1" and extra > 0:
            stand_in = max(("NAND2x1", "NOR2x1"), key=lambda kind: spare_left.get(kind, 0))
            if spare_left.get(stand_in, 0) > 0:
                spare_left[stand_in] -= 1
                extra -= 1
                result.append((stand_in, {"A": pins["A"], "B": pins["A"], "Y": pins["Y"]}))
                continue
        result.append((cell, pins))
    return result


def read_mapped(path):
    # gates, and outputs that the mapping gives as another net or a constant
    gates = []
    aliases = {}
    inputs = []
    outputs = []
    with open(path) as stream:
        lines = stream.read().replace("\\\n", " ").splitlines()
    position = 0
    while position < len(lines):
        fields = lines[position].split()
        position += 1
        if not fields:
            continue
        if fields[0] == ".inputs":
            inputs += fields[1:]
        elif fields[0] == ".outputs":
            outputs += fields[1:]
        elif fields[0] == ".gate":
            pins = dict(field.split("=", 1) for field in fields[2:])
            if fields[1] in ("ZERO", "ONE"):
                aliases[pins["Y"]] = fields[1]
            else:
                gates.append((fields[1], pins))
        elif fields[0] == ".names":
            cover = lines[position].split() if position < len(lines) and not lines[position].startswith(".") else []
            if len(fields) == 3 and cover == ["1", "1"]:
                aliases[fields[2]] = fields[1]
                position += 1
            elif len(fields) == 2:
                aliases[fields[1]] = "ONE" if cover == ["1"] else "ZERO"
                position += 1 if cover else 0
            else:
                raise SystemExit(f"unmapped logic in {path}: {' '.join(fields)}")
    return inputs, outputs, gates, aliases


def count(gates):
    return collections.Counter(cell for cell, pins in gates if cell in GENLIB)


# SPARES IN THE DATABASE
places, spares, port_places = read_def(arguments.def_file)
spare_count = {kind: len(names) for kind, names in spares.items()}
log("spares in the database: " + ", ".join(f"{kind} {spare_count[kind]}" for kind in sorted(spare_count)))

# REGISTER-LEVEL PATCH
# Every changed or new register's next state, rebuilt down to revision A nets.
register_targets = {key: result["sink_b"][key] for key in changed}
available_all = boundary(result, set())
saved = available
available = available_all
inputs, nodes = extract(register_targets)
available = saved
write_patch_aig(os.path.join(work, "register_patch.aig"), register_targets, inputs, nodes)
costs = {cell: 1.0 for cell in GENLIB}
_, _, gates, _ = map_patch(os.path.join(work, "register_patch.aig"), costs, "register_patch")
register_cells = count(gates)
log(f"register-level patch: {len(register_targets)} points, {len(nodes)} AIG nodes, "
    f"{sum(register_cells.values())} cells and {len(new_registers)} flops")

# PATCH-POINT PATCH
inputs, nodes = extract(targets)
log(f"patch: {len(overrides_b)} re-driven nets, {len(new_registers)} new registers, {len(nodes)} AIG nodes, "
    f"{len(inputs)} revision A nets read")


# LATE LOGIC
# ABC takes every input as arriving at once, so a late revision A net (the grant)
# can end up deep in the patch. Revision B therefore keeps, as nets, the terms that
# the late nets only select (the cut nets). They are mapped with the early logic,
# and every point that reads both a late net and a cut net is mapped apart from
# it, with the cut nets as inputs, so that nothing but the select follows the late
# net. Other points that read a late net (the open rows' hold muxes) stay with the
# early logic, where ABC shares less of the grant.
cut_pattern = re.compile(arguments.cut) if arguments.cut else None
cuts = {}
for net_b, literal in sorted(result["net_b"].items()):
    node = literal >> 1
    if cut_pattern and cut_pattern.search(net_b) and node != 0 and node not in available and node not in cuts:
        cuts[node] = (f"eco_revb_cut_{len(cuts)}", 0)
level_of = logic_levels(result["model_a"])
late_nets = sorted({net for net, polarity in available.values()
                    if not net.startswith("state:") and level_of(net) >= arguments.late_level})
late_nodes = {node for node, (net, polarity) in available.items() if net in late_nets}

stage_targets = {"early": {}, "late": {}}
for name, literal in targets.items():
    cone_inputs, _ = extract({name: literal}, cuts)
    stage = "late" if cone_inputs.keys() & late_nodes and cone_inputs.keys() & cuts.keys() else "early"
    stage_targets[stage][name] = literal
used_cuts = set()
if stage_targets["late"]:
    late_inputs, _ = extract(stage_targets["late"], cuts)
    used_cuts = {node for node in late_inputs if node in cuts}
for node in sorted(used_cuts):
    stage_targets["early"][f"cut:{cuts[node][0]}"] = node << 1
stages = []
for stage in ("early", "late"):
    if not stage_targets[stage]:
        continue
    stage_inputs, stage_nodes = extract(stage_targets[stage], cuts if stage == "late" else {})
    path = os.path.join(work, f"patch_{stage}.aig")
    input_nets, output_targets = write_patch_aig(path, stage_targets[stage], stage_inputs, stage_nodes)
    stages.append((stage, path, input_nets, output_targets))
    log(f"{stage} part: {len(stage_targets[stage])} points, {len(stage_nodes)} AIG nodes, {len(stage_inputs)} inputs")
log(f"late nets: {len(late_nets)} at logic level {arguments.late_level} or more")
log(f"cut nets: {len(used_cuts)} of {len(cuts)} read by the late part")

# Types with one spare a cluster cost half again as much, so that the patch leans
# on the types that every cluster holds several of and finds them nearer.
fewest = min(spare_count.get(cell, 0) for cell in GENLIB)
costs = {cell: 1.5 if spare_count.get(cell, 0) <= fewest else 1.0 for cell in GENLIB}
# ARRIVALS OF THE LATE PART
# The late part's inputs arrive, in units of one patch gate with its wire (50 ps
# at SS), when revision A's routed netlist has them, a new register's output with
# the median clock-to-output arrival of revision A's registers, and a cut net one
# unit after its latest input for each gate of its early mapping. The latest of
# them, the grant and the deepest cut nets (900 to 1050 ps), then enter the select
# at its last gates.
GATE_PS = 50.0
reva_arrival = {}
if arguments.timing:
    with open(arguments.timing) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"{arguments.timing}: unparsed line {line.strip()}")
            values = [float(value) for value in fields[1:3] if value not in ("-", "-Inf", "Inf", "inf", "-inf")]
            if values:
                reva_arrival[fields[0]] = max(values)
    outputs_q = sorted(value for pin, value in reva_arrival.items() if pin.endswith("/QN"))
    if not outputs_q:
        raise SystemExit(f"{arguments.timing}: no register outputs")
    register_arrival = outputs_q[len(outputs_q) // 2]


def net_arrival(net):
    # revision A net at SS, in ps, following assigns to the driver
    if net.startswith("state:"):
        return register_arrival
    source = model_a.driver.get(net)
    for _ in range(100):
        if source is None or source[0] != "assign":
            break
        source = model_a.driver.get(source[1])
    if source is not None and source[0] != "assign":
        return reva_arrival.get(f"{model_a.cells[source[0]][1]}/{source[1]}")
    # a port: the earliest arrival at its loads, or 0 where revision A leaves it open
    values = [reva_arrival.get(f"{model_a.cells[index][1]}/{pin}") for index, pin in model_a.loads.get(net, [])
              if index != "assign"]
    values = [value for value in values if value is not None]
    if values:
        return min(values)
    return 0.0 if reva[0].get(net) == "input" else None


def late_arrivals(early_stage, early_mapped, input_nets):
    # in gate units by input name of the late part's AIG (i<k>)
    early_inputs, early_outputs, gates, aliases = early_mapped if early_mapped else ([], [], [], {})
    arrival = {}
    for position, net in enumerate(early_stage[2] if early_stage else []):
        value = net_arrival(net)
        if value is None:
            raise SystemExit(f"no revision A arrival for {net}, an input of the early part")
        arrival[f"i{position}"] = value / GATE_PS
    driver = {pins["Y"]: pins for cell, pins in gates}

    def at(net):
        for _ in range(100):
            if net not in aliases or aliases[net] in ("ZERO", "ONE"):
                break
            net = aliases[net]
        if aliases.get(net) in ("ZERO", "ONE"):
            return 0.0
        if net not in arrival:
            pins = driver[net]
            arrival[net] = 1.0 + max(at(other) for pin, other in pins.items() if pin != "Y")
        return arrival[net]

    cut_arrival = {target[4:]: at(f"o{position}") for position, target in enumerate(early_stage[3] if early_stage else [])
                   if target.startswith("cut:")}
    result_arrivals = {}
    for position, net in enumerate(input_nets):
        if net in cut_arrival:
            result_arrivals[f"i{position}"] = cut_arrival[net]
        else:
            value = net_arrival(net)
            if value is None:
                raise SystemExit(f"no revision A arrival for {net}, an input of the late part")
            result_arrivals[f"i{position}"] = value / GATE_PS
    return result_arrivals


sys.setrecursionlimit(20000)
for attempt in range(6):
    mapped = []
    for stage, path, input_nets, output_targets in stages:
        arrivals = None
        if stage == "late" and arguments.timing:
            early = [position for position, entry in enumerate(stages) if entry[0] == "early"]
            arrivals = late_arrivals(stages[early[0]] if early else None, mapped[early[0]] if early else None,
                                     input_nets)
            if attempt == 0:
                with open(os.path.join(work, "late_arrivals.json"), "w") as stream:
                    json.dump({input_nets[int(name[1:])]: round(value * GATE_PS, 1)
                               for name, value in sorted(arrivals.items())}, stream, indent=1)
                latest = max(arrivals, key=arrivals.get)
                log(f"late part mapped with arrivals: {len(arrivals)} inputs, latest "
                    f"{input_nets[int(latest[1:])]} at {arrivals[latest] * GATE_PS:.0f} ps")
        mapped.append(map_patch(path, costs, f"patch_{stage}", arrivals))
    joined = stand_in_inverters([gate for part in mapped for gate in part[2]])
    position = 0
    for part in mapped:
        part[2][:] = joined[position:position + len(part[2])]
        position += len(part[2])
    cells = count(joined)
    short = [cell for cell in cells if cells[cell] > spare_count.get(cell, 0)]
    log(f"mapping {attempt}: " + ", ".join(f"{cell} {cells[cell]}" for cell in sorted(cells))
        + f" ({sum(cells.values())} cells)" + (f", short of {' '.join(short)}" if short else ""))
    if not short:
        break
    for cell in short:
        costs[cell] *= 2.0
if short:
    raise SystemExit("the patch does not fit the spares")

# PATCH NETS
# Mapped inputs are revision A nets, cut nets or new registers' QN nets (the spare
# flops' QN nets, named once the flops are chosen). A re-driven net or a cut net
# takes the output of the gate that computes it; one that the mapping gives as
# another net or a constant gets a buffer or a tie cell of its own, because its
# old driver is cut off.
internal = 0
patch_cells = []
register_inputs = {}


def stage_cells(input_nets, output_targets, gates, aliases):
    global internal
    net_name = {f"i{position}": net for position, net in enumerate(input_nets)}
    gate_of = {pins["Y"]: index for index, (cell, pins) in enumerate(gates)}
    for position, target in enumerate(output_targets):
        source = f"o{position}"
        if target.startswith(("net:", "cut:")) and source in gate_of and source not in aliases:
            net_name[source] = target[4:]
    for cell, pins in gates:
        if pins["Y"] not in net_name:
            net_name[pins["Y"]] = f"eco_revb_{internal}"
            internal += 1

    def resolve(net):
        seen = 0
        while net in aliases and aliases[net] not in ("ZERO", "ONE") and seen < 100:
            net = aliases[net]
            seen += 1
        if aliases.get(net) in ("ZERO", "ONE"):
            return aliases[net]
        return net_name[net]

    patch_cells.extend({"type": cell, "pins": {pin: resolve(net) for pin, net in pins.items()}} for cell, pins in gates)
    for position, target in enumerate(output_targets):
        value = resolve(f"o{position}")
        if target.startswith(("net:", "cut:")):
            net = target[4:]
            if value == net:
                continue
            if value in ("ZERO", "ONE"):
                patch_cells.append({"type": "TIEHIx1" if value == "ONE" else "TIELOx1",
                                    "pins": {"H" if value == "ONE" else "L": net}})
            else:
                patch_cells.append({"type": "BUFx2", "pins": {"A": value, "Y": net}})
        elif reva[0].get(value) == "input":
            patch_cells.append({"type": "BUFx2", "pins": {"A": value, "Y": f"eco_revb_{internal}"}})
            register_inputs[target[4:]] = f"eco_revb_{internal}"
            internal += 1
        else:
            register_inputs[target[4:]] = value


select_cells = set()
for (stage, path, input_nets, output_targets), (mapped_inputs, mapped_outputs, gates, aliases) in zip(stages, mapped):
    first = len(patch_cells)
    stage_cells(input_nets, output_targets, gates, aliases)
    if stage == "late":
        select_cells |= {id(entry) for entry in patch_cells[first:]}

# CLONED INVERTERS
# ABC shares one inverter of a late net among every point that needs the inverse,
# and that x1 cell then drives them all over long wires. Each load of such an
# inverter gets a clone of its own, from INVx1, NAND2x1 or NOR2x1 spares.
inverter_loads = collections.defaultdict(list)
for entry in patch_cells:
    for pin, net in entry["pins"].items():
        if pin not in ("Y", "H", "L"):
            inverter_loads[net].append((entry, pin))
clones = 0
for entry in list(patch_cells):
    pins = entry["pins"]
    inverts = entry["type"] == "INVx1" or (entry["type"] in ("NAND2x1", "NOR2x1") and pins["A"] == pins["B"])
    if not inverts or pins["A"] not in late_nets:
        continue
    for load, pin in inverter_loads[pins["Y"]][1:]:
        load["pins"][pin] = f"eco_revb_{internal}"
        patch_cells.append({"type": "INVx1", "pins": {"A": pins["A"], "Y": f"eco_revb_{internal}"}})
        if id(entry) in select_cells:
            select_cells.add(id(patch_cells[-1]))
        internal += 1
        clones += 1
log(f"inverters of late nets cloned: {clones}")

# A buffer that a port drives is its port buffer. Two more buffers follow it for
# hold, because the port's minimum input delay is 0 and the register is near.
for entry in list(patch_cells):
    for pin, net in entry["pins"].items():
        if pin not in ("Y", "H", "L") and reva[0].get(net) == "input" and entry["type"] != "BUFx2":
            raise SystemExit(f"patch gate {entry['type']} reads the port {net} directly")
    if entry["type"] == "BUFx2" and reva[0].get(entry["pins"]["A"]) == "input":
        output = entry["pins"]["Y"]
        entry["pins"]["Y"] = f"eco_revb_{internal}"
        patch_cells.append({"type": "BUFx2", "pins": {"A": f"eco_revb_{internal}", "Y": f"eco_revb_{internal + 1}"}})
        patch_cells.append({"type": "BUFx2", "pins": {"A": f"eco_revb_{internal + 1}", "Y": output}})
        internal += 2
cells = collections.Counter(entry["type"] for entry in patch_cells)
log("patch cells: " + ", ".join(f"{cell} {cells[cell]}" for cell in sorted(cells))
    + f" ({sum(cells.values())}) and SDFHx1 {len(new_registers)}")

log("type        register-level  patch  spares")
for cell in sorted(set(GENLIB) | {"SDFHx1", "TIEHIx1", "TIELOx1"}):
    need = len(new_registers) if cell == "SDFHx1" else cells.get(cell, 0)
    level = len(new_registers) if cell == "SDFHx1" else register_cells.get(cell, 0)
    log(f"{cell:11s} {level:14d} {need:6d} {spare_count.get(cell, 0):7d}")
log(f"{'all':11s} {sum(register_cells.values()) + len(new_registers):14d} "
    f"{sum(cells.values()) + len(new_registers):6d} {sum(spare_count.values()):7d}")

# FUNCTIONAL CHECK OF THE MAPPED PATCH
# The patch as mapped is put into revision A's model, re-driven nets and spare
# flops included, and every compare point must meet revision B's.
GATE_FUNCTION = {
    "INVx1": lambda aig, p: p["A"] ^ 1,
    "BUFx2": lambda aig, p: p["A"],
    "NAND2x1": lambda aig, p: aig.land(p["A"], p["B"]) ^ 1,
    "NOR2x1": lambda aig, p: aig.lor(p["A"], p["B"]) ^ 1,
    "AOI21x1": lambda aig, p: aig.lor(aig.land(p["A1"], p["A2"]), p["B"]) ^ 1,
    "OAI21x1": lambda aig, p: aig.land(aig.lor(p["A1"], p["A2"]), p["B"]) ^ 1,
    "AOI22x1": lambda aig, p: aig.lor(aig.land(p["A1"], p["A2"]), aig.land(p["B1"], p["B2"])) ^ 1,
    "XOR2x1": lambda aig, p: aig.lxor(p["A"], p["B"]),
    "XNOR2x1": lambda aig, p: aig.lxor(p["A"], p["B"]) ^ 1,
    "TIEHIx1": lambda aig, p: 1,
    "TIELOx1": lambda aig, p: 0,
}
OUTPUT_PIN = {"TIEHIx1": "H", "TIELOx1": "L"}


def compose(aig, model_a0, states):
    value = {"ZERO": 0, "ONE": 1}
    pending = list(patch_cells)
    while pending:
        waiting = []
        for entry in pending:
            output = entry["pins"][OUTPUT_PIN.get(entry["type"], "Y")]
            inputs = {}
            ready = True
            for pin, net in entry["pins"].items():
                if pin == OUTPUT_PIN.get(entry["type"], "Y"):
                    continue
                if net not in value:
                    if net.startswith("state:"):
                        value[net] = model_a0.shared(f"reg:{net[6:]}") ^ 1
                    elif net.startswith("eco_revb_") or net in overrides_b:
                        ready = False
                        continue
                    else:
                        value[net] = model_a0.net(net)
                inputs[pin] = value[net]
            if ready:
                value[output] = GATE_FUNCTION[entry["type"]](aig, inputs)
            else:
                waiting.append(entry)
        if len(waiting) == len(pending):
            raise SystemExit("the mapped patch has a loop")
        pending = waiting
    return value


def check_patch():
    aig = Aig()
    states = {}
    model_b = Model(aig, "B", *revb, liberty, states, rename=renamed)
    model_a0 = Model(aig, "A0", *reva, liberty, states)
    value = compose(aig, model_a0, states)
    for net in list(value):
        if net.startswith("state:") or net in ("ZERO", "ONE"):
            continue
    model_a = Model(aig, "A", *reva, liberty, states, overrides={net: value[net] for net in overrides_b})
    sinks_a = model_a.sinks()
    for register, net in register_inputs.items():
        sinks_a[f"reg:{register}"] = value[net] if net in value else model_a0.net(net)
    sinks_b = {sink_key(k): v for k, v in model_b.sinks().items()}
    keys = sorted(sinks_b)
    missing = [k for k in keys if k not in sinks_a]
    literals, _ = fraig(aig, [sinks_a.get(k, 0) for k in keys] + [sinks_b[k] for k in keys], os.path.join(work, "check"))
    differ = [keys[i] for i in range(len(keys)) if literals[i] != literals[len(keys) + i]]
    return missing, differ


missing, differ = check_patch()
log(f"mapped patch against revision B: {len(missing)} compare points missing, {len(differ)} differ")
for key in (missing + differ)[:20]:
    log(f"  {key}")
if missing or differ:
    raise SystemExit("the mapped patch does not give revision B")

# SPARE CHOICE
# Patch cells and new flops are first placed at the mean of what they connect to
# (the nearest pin of each revision A net, and each other), then every one takes
# the nearest free spare of its type, closest pairs first.
model_a = result["model_a"]


def net_points(net):
    points = []
    source = model_a.driver.get(net)
    if source is not None and source[0] != "assign":
        points.append(places.get(model_a.cells[source[0]][1]))
    for index, pin in model_a.loads.get(net, []):
        if index != "assign":
            points.append(places.get(model_a.cells[index][1]))
    if net in port_places:
        points.append(port_places[net])
    return [point for point in points if point is not None]


flop_of = {register: f"flop:{register}" for register in new_registers}
items = {}
for position, entry in enumerate(patch_cells):
    items[f"cell:{position}"] = entry
for register in new_registers:
    items[flop_of[register]] = {"type": "SDFHx1", "pins": {"D": register_inputs[register], "QN": f"state:{register}"}}
members = collections.defaultdict(list)
for name, entry in items.items():
    for net in entry["pins"].values():
        members[net].append(name)
fixed = {net: net_points(net) for net in members if net not in ("ZERO", "ONE")}
position = {}
for name, entry in items.items():
    points = [point for net in entry["pins"].values() for point in fixed.get(net, [])]
    if not points:
        points = [(43.0, 67.0)]
    position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def settle(rounds, frozen=()):
    for _ in range(rounds):
        moved = {}
        for name, entry in items.items():
            if name in frozen:
                continue
            x, y = position[name]
            points = []
            for net in entry["pins"].values():
                near = fixed.get(net, [])
                if near:
                    points.append(min(near, key=lambda p: abs(p[0] - x) + abs(p[1] - y)))
                others = [position[other] for other in members[net] if other != name]
                if others:
                    points.append((sum(p[0] for p in others) / len(others), sum(p[1] for p in others) / len(others)))
            if points:
                moved[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        position.update(moved)


# An inverter takes the nearest free INVx1, NAND2x1 or NOR2x1 spare, the last two
# with both inputs joined.
INVERTER_KINDS = ["INVx1", "NAND2x1", "NOR2x1"]


def is_inverter(entry):
    pins = entry["pins"]
    return entry["type"] == "INVx1" or (entry["type"] in ("NAND2x1", "NOR2x1") and pins.get("A") == pins.get("B"))


def assign(names):
    chosen = {}
    taken = set(assigned.values())
    queue = []
    order = {}
    for name in names:
        kind = items[name]["type"]
        x, y = position[name]
        kinds = INVERTER_KINDS if is_inverter(items[name]) else [kind]
        candidates = [spare for other in kinds for spare in spares.get(other, [])]
        order[name] = sorted(candidates, key=lambda spare: abs(places[spare][0] - x) + abs(places[spare][1] - y))
        queue.append(name)
    pointer = {name: 0 for name in names}
    import heapq
    heap = []
    for name in names:
        spare = order[name][0]
        heapq.heappush(heap, (abs(places[spare][0] - position[name][0]) + abs(places[spare][1] - position[name][1]), name))
    while heap:
        distance, name = heapq.heappop(heap)
        while pointer[name] < len(order[name]) and order[name][pointer[name]] in taken:
            pointer[name] += 1
        if pointer[name] == len(order[name]):
            raise SystemExit(f"no spare is left for {name} ({items[name]['type']})")
        spare = order[name][pointer[name]]
        true_distance = abs(places[spare][0] - position[name][0]) + abs(places[spare][1] - position[name][1])
        if true_distance > distance + 1e-9:
            heapq.heappush(heap, (true_distance, name))
            continue
        chosen[name] = spare
        taken.add(spare)
        if is_inverter(items[name]):
            entry = items[name]
            kind = next(other for other in INVERTER_KINDS if spare in spares.get(other, []))
            source, output = entry["pins"]["A"], entry["pins"]["Y"]
            entry["type"] = kind
            entry["pins"] = {"A": source, "Y": output} if kind == "INVx1" else {"A": source, "B": source, "Y": output}
    return chosen


assigned = {}
settle(30)
assigned.update(assign([flop_of[register] for register in new_registers]))
flop_anchor = {name: position[name] for name in assigned}
for name, spare in assigned.items():
    position[name] = places[spare]
settle(30, frozen=set(assigned))

# FANOUT BUFFERS
# An x1 spare drives at most FANOUT pins, so a larger patch net is split into
# groups by place, each behind a spare BUFx2. A revision A net that the patch reads
# at more than three pins gives them one buffer, which keeps its own load near what
# revision A timed. A late net gives each group a buffer of its own instead, so
# that only one buffer follows it. The largest nets come first while spare
# buffers last.
# The late part's loads of a late net (the select after the grant) are grouped
# apart and read the copy of that net nearest the root of its revision A buffer
# tree, because the copy that the boundary picks can sit two buffers further on
# (net3288 behind place3290 and place3289, about 130 ps later). A copy whose
# fan-out holds another net that the patch reads is passed over, because the
# added load delays that net as well (net3197 behind place3290). The open rows'
# hold muxes keep the boundary's copy.
FANOUT = 8
REVISION_A_LOADS = 3
output_pins = ("Y", "H", "L", "QN")


def loads_of(net):
    return [(name, pin) for name in dict.fromkeys(members[net]) for pin, value in items[name]["pins"].items()
            if value == net and pin not in output_pins]


def groups_by_place(loads):
    if len(loads) <= FANOUT:
        return [loads]
    xs = [position[name][0] for name, pin in loads]
    ys = [position[name][1] for name, pin in loads]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(loads, key=lambda load: position[load[0]][axis])
    half = len(ordered) // 2
    return groups_by_place(ordered[:half]) + groups_by_place(ordered[half:])


def add_buffer(net, loads, source=None):
    global internal
    source = source or net
    output = f"eco_revb_{internal}"
    internal += 1
    name = f"cell:{len(patch_cells)}"
    entry = {"type": "BUFx2", "pins": {"A": source, "Y": output}}
    patch_cells.append(entry)
    items[name] = entry
    for load, pin in loads:
        items[load]["pins"][pin] = output
        members[net].remove(load)
        members[output].append(load)
    members[source].append(name)
    if source not in fixed:
        fixed[source] = net_points(source)
    members[output].append(name)
    position[name] = (sum(position[load][0] for load, pin in loads) / len(loads),
                      sum(position[load][1] for load, pin in loads) / len(loads))
    return output


def earliest_copy(net):
    # the equal revision A net of x2 or more at the lowest logic level whose
    # fan-out holds no other net that the patch reads
    literal = result["net_a"].get(net)
    read = {other for other in members if other not in ("ZERO", "ONE") and not other.startswith(("eco_revb_", "state:"))
            and result["net_a"].get(other) != literal}
    options = [other for other, value in result["net_a"].items()
               if value == literal and other not in excluded and not other.startswith("clknet")
               and model_a.ports.get(other) != "input" and drive_strength(model_a, other) >= 2
               and not fanout_nets(model_a, [other]) & read]
    if literal is None or not options:
        return net
    return min(options, key=lambda other: (level_of(other), -drive_strength(model_a, other), len(other), other))


buffers = 0
budget = spare_count.get("BUFx2", 0) - sum(1 for entry in patch_cells if entry["type"] == "BUFx2")
candidates = [net for net in members if net not in ("ZERO", "ONE")]
for net in sorted(candidates, key=lambda name: (-len(loads_of(name)), name)):
    loads = loads_of(net)
    revision_a = not net.startswith(("eco_revb_", "state:")) and net not in overrides_b
    if revision_a and net in late_nets and len(loads) > REVISION_A_LOADS:
        select = [load for load in loads if id(items[load[0]]) in select_cells]
        others = [load for load in loads if id(items[load[0]]) not in select_cells]
        parts = [(part, net) for part in groups_by_place(others) if part]
        if select:
            source = earliest_copy(net)
            parts += [(part, source) for part in groups_by_place(select)]
            if source != net:
                log(f"late part of {net}: {len(select)} loads read {source}")
        if len(parts) <= budget:
            for part, source in parts:
                add_buffer(net, part, source)
                buffers += 1
                budget -= 1
            continue
    if revision_a and len(loads) > REVISION_A_LOADS and budget > 0:
        net = add_buffer(net, loads)
        buffers += 1
        budget -= 1
        loads = loads_of(net)
    while len(loads) > FANOUT:
        parts = groups_by_place(loads)
        if len(parts) > budget:
            break
        for part in parts:
            add_buffer(net, part)
            buffers += 1
            budget -= 1
        loads = loads_of(net)
log(f"fanout buffers: {buffers}")
for register in new_registers:
    register_inputs[register] = items[flop_of[register]]["pins"]["D"]
missing, differ = check_patch()
if missing or differ:
    raise SystemExit("the buffered patch does not give revision B")

anchor = dict(position)
anchor.update(flop_anchor)
# Gates of one kind take their spares first, inverters then the nearest that are
# left of INVx1, NAND2x1 and NOR2x1. Taken together nearest-first, inverters drew
# on the NAND2x1 and NOR2x1 spares that gates of those kinds needed later, and
# the assignment ran out of them although the three kinds had room for all.
gate_names = [name for name in items if name.startswith("cell:")]
assigned.update(assign([name for name in gate_names if not is_inverter(items[name])]))
assigned.update(assign([name for name in gate_names if is_inverter(items[name])]))


# LOCAL MOVES
# Each gate then moves to the free spare that is nearest, in the sum of distances,
# to what it drives and reads as now placed. A few rounds shorten the wires between
# patch gates, which the first choice, made from estimated places, leaves long.
def kind_of(spare):
    return next(kind for kind, names in spares.items() if spare in names)


def star_length(spare, points):
    x, y = places[spare]
    return sum(abs(x - px) + abs(y - py) for px, py in points)


free = collections.defaultdict(set)
used = set(assigned.values())
for kind, names in spares.items():
    free[kind] = {spare for spare in names if spare not in used}
for _ in range(20):
    moves = 0
    for name in gate_names:
        entry = items[name]
        here = places[assigned[name]]
        points = []
        for pin, net in entry["pins"].items():
            near = fixed.get(net, [])
            if near:
                points.append(min(near, key=lambda point: abs(point[0] - here[0]) + abs(point[1] - here[1])))
            points += [places[assigned[other]] for other in dict.fromkeys(members[net]) if other != name and other in assigned]
        if not points:
            continue
        kinds = INVERTER_KINDS if is_inverter(entry) else [entry["type"]]
        best = min((spare for kind in kinds for spare in free[kind]), key=lambda spare: star_length(spare, points),
                   default=None)
        if best is None or star_length(best, points) >= star_length(assigned[name], points) - 0.5:
            continue
        free[kind_of(assigned[name])].add(assigned[name])
        kind = kind_of(best)
        free[kind].remove(best)
        assigned[name] = best
        if kind != entry["type"]:
            source, output = entry["pins"]["A"], entry["pins"]["Y"]
            entry["type"] = kind
            entry["pins"] = {"A": source, "Y": output} if kind == "INVx1" else {"A": source, "B": source, "Y": output}
        moves += 1
    if moves == 0:
        break
log(f"local moves: last round {moves}")
missing, differ = check_patch()
if missing or differ:
    raise SystemExit("the patch on its chosen spares does not give revision B")

# DISTANCES
reach = arguments.reach
lines = [f"type        need  spares  within {reach:.0f} um of its logic  mean um  worst um  beyond {reach:.0f} um"]
for kind in sorted({items[name]["type"] for name in items}):
    names = [name for name in items if items[name]["type"] == kind]
    near = set()
    for name in names:
        x, y = anchor[name]
        near |= {spare for spare in spares.get(kind, [])
                 if abs(places[spare][0] - x) + abs(places[spare][1] - y) <= reach}
    distances = [abs(places[assigned[name]][0] - anchor[name][0]) + abs(places[assigned[name]][1] - anchor[name][1])
                 for name in names]
    lines.append(f"{kind:11s} {len(names):4d} {spare_count.get(kind, 0):7d} {len(near):29d} {sum(distances) / len(distances):8.1f}"
                 f" {max(distances):9.1f} {sum(1 for d in distances if d > reach):10d}")
for line in lines:
    log(line)

# EDIT LIST
# The ECO script reads this: spare cells with their new connections, spare flops
# with their register and D net, and the revision A drivers that lose their net.
redriven = []
for net in sorted(overrides_b):
    if net not in model_a.driver:
        continue
    index, pin = model_a.driver[net]
    redriven.append({"net": net, "instance": model_a.cells[index][1], "pin": pin})

# CONSTANT ONE
# A tie-high spare has no pin connected in revision A, so sign-off counts it as a
# cell added. An unused INVx1, NAND2x1 or NOR2x1 spare, whose inputs stay on its
# cluster's tie-low net, gives the same 1 and is already counted.
tie_low = {net for master, instance, pins in reva[1] if base_name(master) == "TIELOx1" for net in pins.values()}
spare_inputs = {instance: pins for master, instance, pins in reva[1] if instance.startswith("spare_")}
for position, entry in enumerate(patch_cells):
    if entry["type"] != "TIEHIx1":
        continue
    name = f"cell:{position}"
    x, y = anchor[name]
    free[kind_of(assigned[name])].add(assigned[name])
    options = [spare for kind in INVERTER_KINDS for spare in free[kind]
               if all(net in tie_low for pin, net in spare_inputs[spare].items() if pin in ("A", "B"))]
    spare = min(options, key=lambda spare: abs(places[spare][0] - x) + abs(places[spare][1] - y))
    free[kind_of(spare)].remove(spare)
    assigned[name] = spare
    entry["type"] = kind_of(spare)
    entry["pins"] = {"Y": entry["pins"]["H"]}

edits = {
    "cells": [{"instance": assigned[f"cell:{position}"], "type": entry["type"], "pins": entry["pins"]}
              for position, entry in enumerate(patch_cells)],
    "flops": [{"instance": assigned[flop_of[register]], "register": register, "D": register_inputs[register]}
              for register in new_registers],
    "redriven": redriven,
    "moved": moved,
}
with open(os.path.join(arguments.out, "edits.json"), "w") as stream:
    json.dump(edits, stream, indent=1)

# TAPS
# Revision A nets that carry exactly the value of a net that the patch reads, so
# that the spare choice can read a copy nearer to its gate or earlier in the
# cycle. Ports and the fan-out of re-driven nets are left out, as in the boundary.
copies = collections.defaultdict(list)
for net, literal in result["net_a"].items():
    if net in excluded or net.startswith("clknet") or literal >> 1 == 0 or model_a.ports.get(net) == "input":
        continue
    copies[literal].append(net)
taps = {}
for entry in edits["cells"]:
    for pin, net in entry["pins"].items():
        literal = result["net_a"].get(net)
        if literal is not None and net not in overrides_b and len(copies.get(literal, [])) > 1:
            taps[net] = sorted(copies[literal])
with open(os.path.join(arguments.out, "taps.json"), "w") as stream:
    json.dump(taps, stream, indent=1)
log(f"taps: {len(taps)} nets read by the patch have {sum(len(value) - 1 for value in taps.values())} copies")

# REGISTER NAMES
# The equivalence proofs pair registers by name, so every register of revision B
# takes its name in the database: the spare flop of a new register, and the
# revision A flop of a renamed array bit.
instances_a = {register_name(instance): instance for master, instance, pins in reva[1]}
renames = []
for master, instance, pins in revb[1]:
    name = register_name(instance)
    if name in renamed and instances_a[renamed[name]] != instance:
        renames.append((instances_a[renamed[name]], instance))
    elif name in new_registers:
        renames.append((assigned[flop_of[name]], instance))
with open(os.path.join(arguments.out, "register_names.txt"), "w") as stream:
    stream.write("".join(f"{old} {new}\n" for old, new in sorted(renames)))
log(f"elapsed {time.time() - started:.0f} s")
with open(os.path.join(arguments.out, "patch_report.txt"), "w") as stream:
    stream.write("\n".join(report) + "\n")
