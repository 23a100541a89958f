import argparse
import collections
import heapq
import json
import math
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timing  # noqa: E402
from netlist import base_name, parse_function, read_def, read_liberty, read_verilog  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--edits", required=True, help="edit list of patch.py")
parser.add_argument("--names", required=True, help="register names of patch.py")
parser.add_argument("--reva", required=True, help="netlist of the routed revision A database")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed revision A database")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--tables", nargs="+", required=True, help="Liberty of the spares' own flavour at SS")
parser.add_argument("--drivers", nargs="+", required=True, help="Liberty of every flavour at SS")
parser.add_argument("--timing", required=True, help="revision A arrivals and slacks (reva_timing.tcl)")
parser.add_argument("--taps", required=True, help="copies of the revision A nets that the patch reads (patch.py)")
parser.add_argument("--out", required=True)
parser.add_argument("--margin", type=float, default=60.0, help="slack in ps that the choice aims for")
parser.add_argument("--rounds", type=int, default=50)
arguments = parser.parse_args()
started = time.time()
report = []


def log(text):
    print(text, flush=True)
    report.append(text)


with open(arguments.edits) as stream:
    edits = json.load(stream)
with open(arguments.taps) as stream:
    taps = json.load(stream)
liberty = read_liberty(arguments.liberty)
ports, cells, assigns = read_verilog(arguments.reva)
places, spares, port_places = read_def(arguments.def_file)
kind_of = {spare: kind for kind, names in spares.items() for spare in names}
INVERTER_KINDS = ("INVx1", "NAND2x1", "NOR2x1")
NEGATIVE = {"INVx1", "NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1", "AOI22x1"}
tables = timing.read_tables(arguments.tables, set(INVERTER_KINDS) | NEGATIVE | {"BUFx2", "XOR2x1", "XNOR2x1", "SDFHx1"})

# REVISION A TIMING
# Arrivals and slacks in ps at every pin, with "-" where a pin is not timed.
reva = {}
with open(arguments.timing) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) != 6:
            continue
        values = [float(value) if value != "-" and math.isfinite(float(value)) else None for value in fields[1:]]
        reva[fields[0].replace("\\", "")] = values


def arrival_of(pin):
    values = reva.get(pin)
    if values is None or values[0] is None:
        return None
    return values[0], values[1] if values[1] is not None else values[0]


def required_of(pin):
    values = reva.get(pin)
    if values is None or None in values[:4]:
        return None
    return values[0] + values[2], values[1] + values[3]


# CONNECTIVITY AFTER THE EDITS
# pins: net -> [(instance, pin)], with the driver found from the Liberty direction.
pins_of = collections.defaultdict(list)
master_of = {}
for master, instance, pins in cells:
    master_of[instance] = base_name(master)
    for pin, net in pins.items():
        pins_of[net].append((instance, pin))
cell_pins = {instance: dict(pins) for master, instance, pins in cells}


def output_pins(kind):
    return set(liberty.get(kind, {"outputs": {}})["outputs"]) | {"QN", "GCLK"}


def reconnect(instance, pin, net):
    old = cell_pins[instance].get(pin)
    if old is not None:
        pins_of[old].remove((instance, pin))
    cell_pins[instance][pin] = net
    if net is not None:
        pins_of[net].append((instance, pin))


# WEAK REVISION A DRIVERS
# A revision A net with an x1 driver and little slack of its own is read through a
# free spare BUFx2 next to its driver, or else through a copy of its driver built
# from spares, so that the patch's pins and wire do not slow revision A (the
# bk_credit logic into the clock gate enables, revb-eco-9).
CLONES = {
    "AO21x1": [("AOI21x1", {"A1": "A1", "A2": "A2", "B": "B"}), ("INVx1", None)],
    "AO21x2": [("AOI21x1", {"A1": "A1", "A2": "A2", "B": "B"}), ("INVx1", None)],
    "AOI21x1": [("AOI21x1", {"A1": "A1", "A2": "A2", "B": "B"})],
    "OA21x2": [("OAI21x1", {"A1": "A1", "A2": "A2", "B": "B"}), ("INVx1", None)],
    "OAI21x1": [("OAI21x1", {"A1": "A1", "A2": "A2", "B": "B"})],
    "AO22x1": [("AOI22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}), ("INVx1", None)],
    "AOI22x1": [("AOI22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
    "NAND2x1": [("NAND2x1", {"A": "A", "B": "B"})],
    "NOR2x1": [("NOR2x1", {"A": "A", "B": "B"})],
    "AND2x2": [("NAND2x1", {"A": "A", "B": "B"}), ("INVx1", None)],
    "OR2x2": [("NOR2x1", {"A": "A", "B": "B"}), ("INVx1", None)],
    "XOR2x1": [("XOR2x1", {"A": "A", "B": "B"})],
    "XNOR2x1": [("XNOR2x1", {"A": "A", "B": "B"})],
    "INVx1": [("INVx1", {"A": "A"})],
}


def evaluate_function(node, values):
    if node[0] == "pin":
        return values[node[1]]
    if node[0] == "const":
        return node[1]
    if node[0] == "not":
        return 1 - evaluate_function(node[1], values)
    left, right = evaluate_function(node[1], values), evaluate_function(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[node[0]]


def clone_matches(kind):
    # the copy's gates give the driver's function for every input
    driver = parse_function(liberty[kind]["outputs"]["Y"])
    pins = sorted(liberty[kind]["inputs"])
    for word in range(1 << len(pins)):
        values = {pin: (word >> index) & 1 for index, pin in enumerate(pins)}
        value = None
        for step, pin_map in CLONES[kind]:
            if pin_map is None:
                value = 1 - value
            else:
                value = evaluate_function(parse_function(liberty[step]["outputs"]["Y"]),
                                          {pin: values[other] for pin, other in pin_map.items()})
        if value != evaluate_function(driver, values):
            return False
    return True


for kind in CLONES:
    if kind in liberty and not clone_matches(kind):
        raise SystemExit(f"the spare copy of {kind} has another function")


def strength(kind):
    match = re.search(r"x(\d+)(?:p(\d+))?", kind or "")
    return float(f"{match.group(1)}.{match.group(2) or 0}") if match else 1.0


def nearest_free(kinds, where):
    options = [spare for kind in kinds for spare in spares.get(kind, []) if spare not in used_spares]
    if not options:
        return None
    spare = min(options, key=lambda name: abs(places[name][0] - where[0]) + abs(places[name][1] - where[1]))
    used_spares.add(spare)
    return spare


readers = collections.defaultdict(list)
for cell in edits["cells"]:
    for pin, net in cell["pins"].items():
        if pin not in ("Y", "H", "L") and not net.startswith(("eco_revb_", "state:")):
            readers[net].append((cell, pin))
for flop in edits["flops"]:
    if not flop["D"].startswith(("eco_revb_", "state:")):
        readers[flop["D"]].append((flop, "D"))
used_spares = {cell["instance"] for cell in edits["cells"]} | {flop["instance"] for flop in edits["flops"]}
isolated = 0
for net in sorted(readers):
    pins = readers[net]
    if len(pins) == 1 and pins[0][0].get("type") == "BUFx2":
        continue
    driver = next(((instance, pin) for instance, pin in pins_of[net]
                   if pin in set(liberty.get(master_of[instance], {"outputs": {}})["outputs"]) | {"QN"}), None)
    if driver is None or driver[0].startswith("spare_") or strength(master_of[driver[0]]) > 1.0 and \
            master_of[driver[0]] not in CLONES:
        continue
    values = reva.get(f"{driver[0]}/{driver[1]}")
    if values is None or values[2] is None or min(values[2], values[3] if values[3] is not None else values[2]) > 60.0:
        continue
    where = places.get(driver[0])
    if where is None:
        continue
    output = f"eco_revb_isolated_{isolated}"
    spare = nearest_free(["BUFx2"], where)
    if spare is not None and abs(places[spare][0] - where[0]) + abs(places[spare][1] - where[1]) <= 10.0:
        edits["cells"].append({"instance": spare, "type": "BUFx2", "pins": {"A": net, "Y": output}})
        how = f"buffer {spare}"
    elif master_of[driver[0]] in CLONES:
        if spare is not None:
            used_spares.discard(spare)
        inputs = cell_pins[driver[0]]
        steps = CLONES[master_of[driver[0]]]
        names = []
        for position, (kind, pin_map) in enumerate(steps):
            spare = nearest_free(INVERTER_KINDS if kind == "INVx1" else [kind], where)
            target = output if position == len(steps) - 1 else f"{output}_inverse"
            if pin_map is None:
                source = f"{output}_inverse"
                pins_map = {"A": source, "Y": target} if kind_of[spare] == "INVx1" else {"A": source, "B": source, "Y": target}
            else:
                pins_map = {pin: inputs[other] for pin, other in pin_map.items()}
                pins_map["Y"] = target
            edits["cells"].append({"instance": spare, "type": kind_of[spare], "pins": pins_map})
            names.append(spare)
        how = f"copy of its driver on {' '.join(names)}"
    else:
        if spare is not None:
            used_spares.discard(spare)
        continue
    isolated += 1
    for entry, pin in pins:
        if "pins" in entry:
            entry["pins"][pin] = output
        else:
            entry["D"] = output
    log(f"{net} ({master_of[driver[0]]} {driver[0]}, slack {min(v for v in values[2:4] if v is not None):.0f} ps, "
        f"{len(pins)} patch pins): {how}")

# REVISION A NETS AT THE SLEW LIMIT
# A revision A net whose slew at SS was already within 20 ps of the 320 ps limit
# goes over it once the router has moved wires around it (_02734_, 317 ps in
# revision A and 335 ps in revb-eco-8 and revb-eco-9). Its loads with 100 ps of
# slack or more move behind a free spare BUFx2 near its driver.
for net in sorted({net for master, instance, pins in cells for net in pins.values()}):
    driver = next(((instance, pin) for instance, pin in pins_of[net]
                   if pin in set(liberty.get(master_of[instance], {"outputs": {}})["outputs"]) | {"QN"}), None)
    if driver is None or driver[0].startswith("spare_") or net.startswith("clknet"):
        continue
    slews_here = [reva[f"{instance}/{pin}"][4] for instance, pin in pins_of[net]
                  if f"{instance}/{pin}" in reva and reva[f"{instance}/{pin}"][4] is not None]
    if not slews_here or max(slews_here) < 300.0:
        continue
    movable = [(instance, pin) for instance, pin in pins_of[net] if (instance, pin) != driver
               and not instance.startswith("spare_")
               and (pin == "SI" or min([value for value in (reva.get(f"{instance}/{pin}") or [0, 0, None, None])[2:4]
                                        if value is not None] or [-1e9]) >= 100.0)]
    where = places.get(driver[0])
    spare = nearest_free(["BUFx2"], where) if where and len(movable) >= 2 else None
    if spare is None:
        continue
    if abs(places[spare][0] - where[0]) + abs(places[spare][1] - where[1]) > 15.0:
        used_spares.discard(spare)
        continue
    output = f"eco_revb_slew_{net.strip('_')}"
    edits["cells"].append({"instance": spare, "type": "BUFx2", "pins": {"A": net, "Y": output}})
    for instance, pin in movable:
        edits["moved"].append({"instance": instance, "pin": pin, "net": output})
    log(f"{net} ({max(slews_here):.0f} ps at SS in revision A): {len(movable)} of "
        f"{len(pins_of[net]) - 1} loads behind {spare}")

# INVERTERS ON AN INVERTED REVISION A NET
# A patch inverter whose input comes, through buffers only, from the output of a
# revision A inverter is dropped, and its loads read that inverter's input or a
# buffered copy of it. The reset reached the patch through two buffers, a spare
# INVx1 and a third buffer (revb-eco-10, 0.27 ns), where revision A's own tree
# already holds its complement. Only copies with a combinational driver of x2 or
# more and 100 ps of slack are read, each load taking the earliest by arrival plus
# 1 ps per um.
def revision_a_driver(net):
    return next(((instance, pin) for instance, pin in pins_of[net]
                 if pin in set(liberty.get(master_of[instance], {"outputs": {}})["outputs"]) | {"QN"}), None)


def buffer_copies(net):
    found = [net]
    for each in found:
        for instance, pin in pins_of[each]:
            if master_of[instance].startswith("BUF") and pin == "A" and not instance.startswith("spare_"):
                output = cell_pins[instance].get("Y")
                if output and output not in found:
                    found.append(output)
    return found


patch_driver = {net: cell for cell in edits["cells"] for pin, net in cell["pins"].items() if pin == "Y"}
for cell in list(edits["cells"]):
    pins = cell["pins"]
    if "A" not in pins or not (cell["type"] == "INVx1" or cell["type"] in ("NAND2x1", "NOR2x1")
                               and pins["A"] == pins.get("B")):
        continue
    source = pins["A"]
    while source in patch_driver and patch_driver[source]["type"] == "BUFx2":
        source = patch_driver[source]["pins"]["A"]
    if source.startswith(("eco_revb_", "state:")) or source not in pins_of:
        continue
    driver = revision_a_driver(source)
    while driver is not None and master_of[driver[0]].startswith("BUF") and not driver[0].startswith("spare_"):
        driver = revision_a_driver(cell_pins[driver[0]]["A"])
    if driver is None or not master_of[driver[0]].startswith("INV") or driver[0].startswith("spare_"):
        continue
    copies = []
    for net in buffer_copies(cell_pins[driver[0]]["A"]):
        owner = revision_a_driver(net)
        values = reva.get(f"{owner[0]}/{owner[1]}") if owner else None
        if owner is None or owner[1] != "Y" or strength(master_of[owner[0]]) < 2.0 or values is None \
                or values[0] is None or None in values[2:4] or min(values[2:4]) < 100.0:
            continue
        copies.append((max(value for value in values[:2] if value is not None), places[owner[0]], net))
    loads = [(entry, pin) for entry in edits["cells"] for pin, net in entry["pins"].items()
             if net == pins["Y"] and pin != "Y"]
    loads += [(flop, "D") for flop in edits["flops"] if flop["D"] == pins["Y"]]
    if not copies or not loads or any(entry["net"] == pins["Y"] for entry in edits["moved"]):
        continue
    chosen = set()
    for entry, pin in loads:
        where = places.get(entry["instance"], places[cell["instance"]])
        net = min(copies, key=lambda option: option[0] + abs(option[1][0] - where[0])
                  + abs(option[1][1] - where[1]))[2]
        if pin == "D":
            entry["D"] = net
        else:
            entry["pins"][pin] = net
        chosen.add(net)
    edits["cells"].remove(cell)
    used_spares.discard(cell["instance"])
    log(f"{cell['instance']} (inverse of {source}): {len(loads)} loads read {' '.join(sorted(chosen))}")

state_net = {}
for flop in edits["flops"]:
    state_net[f"state:{flop['register']}"] = cell_pins[flop["instance"]]["QN"]
for entry in edits["redriven"]:
    reconnect(entry["instance"], entry["pin"], None)
for cell in edits["cells"]:
    if set(cell["pins"]) - {"Y", "H", "L"}:
        for pin in list(cell_pins[cell["instance"]]):
            reconnect(cell["instance"], pin, None)
    for pin, net in cell["pins"].items():
        reconnect(cell["instance"], pin, state_net.get(net, net))
for flop in edits["flops"]:
    reconnect(flop["instance"], "D", flop["D"])
for entry in edits["moved"]:
    reconnect(entry["instance"], entry["pin"], entry["net"])

# MOVABLE ITEMS
# Every patch gate and spare flop can move to another free spare of its kind. An
# inverter can take any INVx1, NAND2x1 or NOR2x1 (inputs joined).
items = {}
for cell in edits["cells"]:
    if not set(cell["pins"]) - {"Y", "H", "L"}:
        continue
    pins = cell["pins"]
    inverter = cell["type"] == "INVx1" or (cell["type"] in ("NAND2x1", "NOR2x1") and pins.get("A") == pins.get("B"))
    items[cell["instance"]] = {"kinds": INVERTER_KINDS if inverter else (cell["type"],), "inverter": inverter,
                               "type": cell["type"], "flop": None}
for flop in edits["flops"]:
    items[flop["instance"]] = {"kinds": ("SDFHx1",), "inverter": False, "type": "SDFHx1", "flop": flop["register"]}
site = {name: name for name in items}          # item -> spare it sits on
occupant = {name: name for name in items}      # spare -> item on it
used = set(site.values()) | {cell["instance"] for cell in edits["cells"]}
free = {kind: {spare for spare in names if spare not in used} for kind, names in spares.items()}

nets = set()
for name in items:
    nets |= {net for net in cell_pins[name].values() if net is not None}
nets = {net for net in nets if not net.startswith("spare_") and net not in ("VDD", "VSS")}


def driver_of(net):
    for instance, pin in pins_of[net]:
        if pin in output_pins(master_of[instance]):
            return instance, pin
    return None


def position(instance):
    spare = site.get(instance)
    return places[spare] if spare is not None else places.get(instance)


drivers = {}
sinks = {}

# Pins of scan inputs carry no functional timing, and a spare flop's QN net keeps
# its scan wire, so those pins count only as load.
clock_arrival = {}
for name, item in items.items():
    if item["flop"] is not None:
        value = arrival_of(f"{name}/CLK")
        clock_arrival[name] = value[0] if value else 300.0


def capacitance(instance, pin):
    if instance in items:
        return tables[items[instance]["type"]]["capacitance"].get(pin, 1.0)
    return driver_tables.get(full_master.get(instance), {"capacitance": {}})["capacitance"].get(pin, 1.0)



# Revision A drivers of the nets that the patch reads. The delay that the patch's
# load adds is taken from their tables.
full_master = {instance: master for master, instance, pins in cells}
driver_tables = timing.read_tables(arguments.drivers, set(full_master.values()), full=True)

# Revision A's own wire on a net that the patch reads, kept apart to find how
# much load the patch adds to its driver.
reva_length = {}
required = {}
reva_slack = {}


def add_net(net):
    nets.add(net)
    drivers[net] = driver_of(net)
    sinks[net] = [pin for pin in pins_of[net] if pin != drivers[net]]
    driver = drivers[net]
    if driver is not None and driver[0] not in items:
        points = [position(driver[0])] + [position(instance) for instance, pin in sinks[net] if instance not in items]
        reva_length[net] = timing.tree([point for point in points if point is not None])[0]
    for instance, pin in sinks[net]:
        value = required_of(f"{instance}/{pin}")
        if instance not in items and value is not None:
            required[(instance, pin)] = value
            reva_slack[(instance, pin)] = min(reva[f"{instance}/{pin}"][2], reva[f"{instance}/{pin}"][3])


for net in sorted(nets):
    add_net(net)


# Revision A nets one combinational cell after each revision A net, so that the
# load that the patch adds before a buffer is seen after it too.
upstream_nets = collections.defaultdict(set)
downstream_nets = collections.defaultdict(set)
for master, instance, pins in cells:
    kind = master_of[instance]
    outputs = set(liberty.get(kind, {"outputs": {}})["outputs"])
    if not outputs or kind.startswith(("SDFH", "DFF", "ICG", "fakeregfile")) or instance in items:
        continue
    for pin, net in pins.items():
        if pin in outputs:
            for other_pin, other in pins.items():
                if other_pin not in outputs:
                    upstream_nets[net].add(other)
                    downstream_nets[other].add(net)


# NET MODEL
# A revision A net that the patch reads keeps revision A's arrival at its driver,
# later by the load that the patch adds (5 ps per fF at x1). The slower slew costs
# the next stage 0.4 ps per ps. Behind a flop's QN this still fell short: the copy
# of _27954_ made u_credits.nonzero[2] 24 ps later at its QN and 33 ps later at the
# cell after it in revb-eco-10, where the tables gave 20, so a QN counts 1.6 times.
FLOP_LOAD_FACTOR = 1.6
geometry = {}


def net_geometry(net):
    cached = geometry.get(net)
    if cached is not None:
        return cached
    driver = drivers[net]
    points = [position(driver[0]) if driver else port_places.get(net, (43.0, 67.0))]
    points += [position(instance) or (43.0, 67.0) for instance, pin in sinks[net]]
    pin_loads = [0.0] + [capacitance(instance, pin) for instance, pin in sinks[net]]
    length, depth, elmore = timing.tree(points, pin_loads)
    total = sum(pin_loads) + timing.WIRE_FF * length
    delays = elmore[1:]
    start = None
    if driver is None:
        start = (650.0, 650.0, 40.0, 0.0)
    elif driver[0] not in items:
        value = arrival_of(f"{driver[0]}/{driver[1]}") or (0.0, 0.0)
        added = total - sum(capacitance(i, p) for i, p in sinks[net] if i not in items) \
            - timing.WIRE_FF * reva_length.get(net, 0.0)
        slew = (reva.get(f"{driver[0]}/{driver[1]}") or [0, 0, 0, 0, 40.0])[4] or 40.0
        extra = 0.0
        if added > 0.0 and full_master.get(driver[0]) in driver_tables:
            before = total - added
            delay, transition = timing.load_delay(driver_tables[full_master[driver[0]]], before, total)
            extra = delay + 0.4 * transition
            if driver[1] == "QN":
                extra *= FLOP_LOAD_FACTOR
            slew += transition
        elif added > 0.0:
            extra = added * 5.0 / strength(master_of.get(driver[0]))
        # A net that a patch cell drives has no revision A arrival to move:
        # its cell's own arrival comes from evaluate(), and the load that the
        # patch adds on it is not carried on into this revision A cell.
        for upstream in upstream_nets.get(net, ()):
            if upstream in nets and upstream != net:
                upstream_start = net_geometry(upstream)[3]
                if upstream_start is not None:
                    extra += upstream_start[3]
        start = (value[0] + extra, value[1] + extra, slew, extra)
    geometry[net] = (length, total, delays, start)
    return geometry[net]


# Items in order of their inputs, so one pass gives every arrival.
order = []
rank = {}


def sort_items():
    order.clear()
    placed = set()
    pending = list(items)
    while pending:
        waiting = []
        for name in pending:
            inputs = [net for pin, net in cell_pins[name].items()
                      if net in nets and pin not in output_pins(items[name]["type"]) and items[name]["flop"] is None]
            if all(drivers[net] is None or drivers[net][0] not in items or drivers[net][0] in placed for net in inputs):
                order.append(name)
                placed.add(name)
            else:
                waiting.append(name)
        if len(waiting) == len(pending):
            raise SystemExit("the patch has a loop")
        pending = waiting
    rank.clear()
    rank.update({name: index for index, name in enumerate(order)})


sort_items()


# TIMING
# Arrivals are kept between moves, and a move times again only the nets that it
# touched and the items after them.
arrive = {}
slews = {}
slack = {}
out = {}


def output_of(name):
    return "QN" if items[name]["type"] == "SDFHx1" else "Y"


def drive(net):
    # arrival at every sink of the net, slack at its endpoints; returns the items it feeds
    length, total, delays, start = net_geometry(net)
    driver = drivers[net]
    rise, fall, slew = start[:3] if start is not None else out[driver[0]]
    fed = []
    for (instance, pin), delay in zip(sinks[net], delays):
        if instance in items:
            arrive[(instance, pin)] = (rise + delay, fall + delay)
            slews[(instance, pin)] = math.sqrt(slew * slew + (2.2 * delay) ** 2)
            if items[instance]["flop"] is None:
                fed.append(instance)
            elif pin == "D":
                slack[(instance, pin)] = clock_arrival[instance] + 1000.0 - 30.0 - 35.0 - max(rise, fall) - delay
        elif start is not None:
            if (instance, pin) in reva_slack:
                slack[(instance, pin)] = reva_slack[(instance, pin)] - start[3]
        elif (instance, pin) in required:
            arrive[(instance, pin)] = (rise + delay, fall + delay)
            slews[(instance, pin)] = math.sqrt(slew * slew + (2.2 * delay) ** 2)
            value = required[(instance, pin)]
            slack[(instance, pin)] = min(value[0] - rise - delay, value[1] - fall - delay)
    return fed


def evaluate(name):
    kind = items[name]["type"]
    output = output_of(name)
    total = net_geometry(cell_pins[name][output])[1]
    if kind == "SDFHx1":
        delay, slew = timing.arc_delay(tables["SDFHx1"]["arcs"][("CLK", "QN")], 20.0, total)
        return clock_arrival[name] + delay, clock_arrival[name] + delay, slew
    rise = fall = -1e9
    slew = 0.0
    for pin in cell_pins[name]:
        if pin == output or (name, pin) not in arrive:
            continue
        in_rise, in_fall = arrive[(name, pin)]
        arc = tables[kind]["arcs"][(pin, output)]
        in_slew = slews[(name, pin)]
        out_rise = timing.lookup(arc["cell_rise"], in_slew, total) * timing.DERATE
        out_fall = timing.lookup(arc["cell_fall"], in_slew, total) * timing.DERATE
        if kind in NEGATIVE:
            from_rise, from_fall = in_fall, in_rise
        elif kind == "BUFx2":
            from_rise, from_fall = in_rise, in_fall
        else:
            from_rise = from_fall = max(in_rise, in_fall)
        rise = max(rise, from_rise + out_rise)
        fall = max(fall, from_fall + out_fall)
        slew = max(slew, timing.lookup(arc["rise_transition"], in_slew, total),
                   timing.lookup(arc["fall_transition"], in_slew, total))
    return rise, fall, slew


def update(changed):
    # The load on a net moves every read net behind it through buffers and gates,
    # so the whole chain is timed again (net3289, net3288 and their copies).
    changed = set(changed)
    stack = list(changed)
    while stack:
        net = stack.pop()
        for other in downstream_nets.get(net, ()):
            if other in nets:
                geometry.pop(other, None)
                if other not in changed:
                    changed.add(other)
                    stack.append(other)
    queue = []
    for net in changed:
        if net not in nets:
            continue
        driver = drivers[net]
        if driver is None or driver[0] not in items:
            queue += drive(net)
        else:
            queue.append(driver[0])
    queue = set(queue)
    forced = {drivers[net][0] for net in changed if net in nets and drivers[net] and drivers[net][0] in items}
    heap = [(rank[name], name) for name in queue]
    heapq.heapify(heap)
    done = set()
    while heap:
        position_in_order, name = heapq.heappop(heap)
        if name in done:
            continue
        done.add(name)
        value = evaluate(name)
        if value != out.get(name) or name in forced:
            out[name] = value
            net = cell_pins[name][output_of(name)]
            if net in nets:
                for other in drive(net):
                    if other not in done:
                        heapq.heappush(heap, (rank[other], other))


def analyse():
    arrive.clear()
    slews.clear()
    slack.clear()
    out.clear()
    for net in nets:
        driver = drivers[net]
        if driver is None or driver[0] not in items:
            drive(net)
    for name in order:
        out[name] = evaluate(name)
        net = cell_pins[name][output_of(name)]
        if net in nets:
            drive(net)


def total_length():
    return sum(net_geometry(net)[0] for net in nets)


# Input slews above 240 ps cost as much as the same number of ps of negative
# slack. Sign-off's limit is 320 ps, and revb-eco-9 came to 344 ps where this
# model gave under 280.
def cost():
    worst = min(slack.values())
    penalty = sum(max(0.0, arguments.margin - value) for value in slack.values())
    slow = sum(max(0.0, value - 240.0) for value in slews.values())
    return 20.0 * max(0.0, arguments.margin - worst) + penalty + slow + 0.02 * total_length()


# CRITICALITY OF EACH ITEM
# The slack of an item is the worst slack of the endpoints in its fan-out cone.
def item_slack(slack):
    sink_slack = collections.defaultdict(lambda: 1e9)
    for (instance, pin), value in slack.items():
        sink_slack[instance] = min(sink_slack[instance], value)
    result = {}
    for name in reversed(order):
        value = 1e9 if items[name]["flop"] is None else sink_slack[name]
        output = "QN" if items[name]["type"] == "SDFHx1" else "Y"
        net = cell_pins[name].get(output)
        for instance, pin in sinks.get(net, []) if net in nets else []:
            if instance in items and items[instance]["flop"] is None:
                value = min(value, result.get(instance, 1e9))
            elif instance in items:
                value = min(value, sink_slack.get(instance, 1e9))
            else:
                value = min(value, slack.get((instance, pin), 1e9))
        result[name] = value
    return result


def report_path(slack, arrive, slews, title):
    # the worst endpoint's path, traced back through the latest input of each item
    (instance, pin), value = min(slack.items(), key=lambda entry: entry[1])
    lines = [f"{title}: worst slack {value:.1f} ps at {instance}/{pin}, "
             f"{sum(1 for v in slack.values() if v < 0)} of {len(slack)} endpoints below 0"]
    for (other, other_pin), other_value in sorted(slack.items(), key=lambda entry: entry[1])[1:6]:
        lines.append(f"  next {other_value:7.1f} ps at {other}/{other_pin}")
    steps = []
    while (instance, pin) in arrive:
        net = cell_pins[instance][pin]
        length, total, delays, start = net_geometry(net)
        steps.append(f"  {max(arrive[(instance, pin)]):7.1f} ps  slew {slews[(instance, pin)]:5.1f}  "
                     f"{instance}/{pin} ({items[instance]['type'] if instance in items else master_of.get(instance)})"
                     f"  net {net} {length:.1f} um {total:.1f} fF")
        driver = drivers[net]
        if driver is None or driver[0] not in items or items[driver[0]]["type"] == "SDFHx1":
            if driver is not None:
                steps.append(f"           from {driver[0]}/{driver[1]}")
            break
        instance = driver[0]
        inputs = [(p, arrive[(instance, p)]) for p in cell_pins[instance] if (instance, p) in arrive]
        pin = max(inputs, key=lambda entry: max(entry[1]))[0]
    lines += reversed(steps)
    for line in lines:
        log(line)


# MOVES
# Critical items first: each tries the free spares and the places of other items
# of its kind nearest to the mean of what it connects to, and keeps the best
# that lowers the cost.
def connected_points(name):
    points = []
    for pin, net in cell_pins[name].items():
        if net not in nets or pin in ("CLK", "SI", "SE"):
            continue
        driver = drivers[net]
        if driver is not None and driver[0] != name:
            points.append(position(driver[0]))
        points += [position(instance) for instance, other in sinks[net] if instance != name]
    return [point for point in points if point is not None]


def set_site(name, spare):
    item = items[name]
    kind = kind_of[spare]
    site[name] = spare
    occupant[spare] = name
    if item["inverter"] and kind != item["type"]:
        source = cell_pins[name]["A"]
        output = cell_pins[name]["Y"]
        item["type"] = kind
        cell_pins[name] = {"A": source, "Y": output} if kind == "INVx1" else {"A": source, "B": source, "Y": output}
        arrive.pop((name, "B"), None)
        slews.pop((name, "B"), None)
        for net in (source, output):
            pins_of[net] = [(i, p) for i, p in pins_of[net] if i != name]
            pins_of[net] += [(name, p) for p, n in cell_pins[name].items() if n == net]
            sinks[net] = [(i, p) for i, p in pins_of[net] if (i, p) != drivers[net]]
            if drivers[net] is not None and drivers[net][0] == name:
                drivers[net] = (name, "Y")
    for net in cell_pins[name].values():
        geometry.pop(net, None)


def move(name, spare):
    # puts the item on the spare, swapping with the item already there; returns the undo
    old = site[name]
    other = occupant.get(spare)
    if other is not None and other != name:
        set_site(other, old)
    else:
        occupant.pop(old, None)
        free[kind_of[old]].add(old)
        free[kind_of[spare]].discard(spare)
    set_site(name, spare)
    return old, other


def undo(name, spare, old, other):
    if other is not None and other != name:
        set_site(other, spare)
        set_site(name, old)
    else:
        occupant.pop(spare, None)
        free[kind_of[spare]].add(spare)
        free[kind_of[old]].discard(old)
        set_site(name, old)


def retap(name, net, other):
    # the item reads the copy other in place of net, on every pin
    for pin in [pin for pin, value in cell_pins[name].items() if value == net]:
        reconnect(name, pin, other)
    if other not in nets:
        add_net(other)
    for each in (net, other):
        sinks[each] = [pin for pin in pins_of[each] if pin != drivers[each]]
        geometry.pop(each, None)


def tap_options(name, net):
    # copies of net by revision A arrival plus 1 ps per um to the item, earliest first;
    # an x1 driver only for a patch buffer, which adds one pin to its load (the OR3x1
    # ahead of the grant's buffer, net3197, 75 ps earlier)
    here = position(name)
    options = []
    for other in taps.get(net, []):
        if other == net:
            continue
        if other not in drivers:
            driver = driver_of(other)
        else:
            driver = drivers[other]
        if driver is None or driver[0] in items or driver[1] == "QN" \
                or strength(master_of[driver[0]]) < 2.0 and items[name]["type"] != "BUFx2":
            continue
        value = arrival_of(f"{driver[0]}/{driver[1]}")
        where = position(driver[0])
        if value is None or where is None:
            continue
        options.append((max(value) + abs(where[0] - here[0]) + abs(where[1] - here[1]), other))
    return [other for score, other in sorted(options)]


def buffered_source(net):
    # the revision A net that a patch buffer drives net from
    driver = drivers.get(net)
    if driver is None or driver[0] not in items or items[driver[0]]["type"] != "BUFx2":
        return None
    source = cell_pins[driver[0]].get("A")
    owner = drivers.get(source) if source in nets else None
    if owner is None or owner[0] in items or owner[1] == "QN":
        return None
    return source


def nets_of(*names):
    return {net for name in names if name is not None for net in cell_pins[name].values() if net in nets}


def trial_cost(changed):
    update(changed)
    return cost()


# BUFFERS ON CRITICAL NETS
# An x1 spare that drives a long net on one of the worst paths can hand its loads
# to a free spare BUFx2 near it: either every load, or all but the most critical
# one. The detour of eco_revb_243 (48 um of tree, 85 um routed, 15.6 fF) behind
# a NAND2x1 cost revb-eco-11 about 55 ps on its worst path.
# A buffer must lower the cost by 10 (0.5 ps at the worst endpoint), because each
# one adds a routed net and takes one of the few free BUFx2.
BUFFER_GAIN = 10.0
buffer_count = 0
rebuffered = {}


def insert_buffer(net, spare, moved):
    # the buffer is an item of its own name, placed on the spare like every other item
    name = f"buffer_{buffer_count}"
    output = f"eco_revb_buffer_{buffer_count}"
    master_of[name] = "BUFx2"
    cell_pins[name] = {}
    reconnect(name, "A", net)
    reconnect(name, "Y", output)
    for instance, pin in moved:
        reconnect(instance, pin, output)
    items[name] = {"kinds": ("BUFx2",), "inverter": False, "type": "BUFx2", "flop": None}
    site[name] = spare
    occupant[spare] = name
    free["BUFx2"].discard(spare)
    add_net(output)
    add_net(net)
    geometry.pop(net, None)
    sort_items()
    return name, output


def remove_buffer(name, net, moved, output):
    for instance, pin in moved:
        reconnect(instance, pin, net)
    for pin in list(cell_pins[name]):
        reconnect(name, pin, None)
    spare = site.pop(name)
    del items[name], occupant[spare], cell_pins[name], master_of[name]
    free["BUFx2"].add(spare)
    nets.discard(output)
    for table in (drivers, sinks, geometry):
        table.pop(output, None)
    for key in [key for key in list(required) if key in moved]:
        del required[key], reva_slack[key]
    add_net(net)
    geometry.pop(net, None)
    sort_items()


def critical_nets(count):
    # nets that items drive on the paths to the worst endpoints, latest input first
    found = []
    for (instance, pin), value in sorted(slack.items(), key=lambda entry: (entry[1], entry[0]))[:count]:
        while (instance, pin) in arrive:
            net = cell_pins[instance][pin]
            driver = drivers[net]
            if driver is None or driver[0] not in items:
                break
            if net not in found and items[driver[0]]["type"] != "BUFx2" and net_geometry(net)[1] >= 6.0:
                found.append(net)
            if items[driver[0]]["flop"] is not None:
                break
            instance = driver[0]
            inputs = [(max(arrive[(instance, other)]), other) for other in cell_pins[instance]
                      if (instance, other) in arrive]
            if not inputs:
                break
            pin = max(inputs)[1]
    return found


def buffer_pass():
    global buffer_count, current
    inserted = 0
    criticality = item_slack(slack)
    for net in critical_nets(8):
        if not free["BUFx2"] or net not in nets:
            continue
        driver = position(drivers[net][0])
        loads = sorted((sink for sink in sinks[net] if sink[1] not in ("SI", "SE")),
                       key=lambda sink: (criticality.get(sink[0], slack.get(sink, 1e9)), sink))
        if not loads:
            continue
        others = [sink for sink in loads if sink[0] != loads[0][0]]
        choices = [loads] + ([others] if others else [])
        best = None
        for moved in choices:
            middle = (sum(position(instance)[0] for instance, pin in moved) / len(moved),
                      sum(position(instance)[1] for instance, pin in moved) / len(moved))
            nearby = []
            for x, y in (driver, ((driver[0] + middle[0]) / 2, (driver[1] + middle[1]) / 2)):
                nearby += [spare for spare in sorted(free["BUFx2"], key=lambda spare: (
                    abs(places[spare][0] - x) + abs(places[spare][1] - y), spare))[:2] if spare not in nearby]
            for spare in nearby:
                name, output = insert_buffer(net, spare, moved)
                analyse()
                value = cost()
                remove_buffer(name, net, moved, output)
                if value < current - BUFFER_GAIN and (best is None or value < best[0]):
                    best = (value, spare, moved)
        if best is None:
            analyse()
            continue
        value, spare, moved = best
        name, output = insert_buffer(net, spare, moved)
        for instance, pin in moved:
            if instance not in items:
                rebuffered[(instance, pin)] = output
        edits["cells"].append({"instance": name, "type": "BUFx2", "pins": {"A": net, "Y": output}})
        buffer_count += 1
        inserted += 1
        analyse()
        current = cost()
        log(f"{net}: {len(moved)} of {len(sinks[net]) + len(moved) - 1} loads behind {spare}, "
            f"cost {current:.0f}, worst slack {min(slack.values()):.1f} ps")
    return inserted


analyse()
current = cost()
report_path(slack, arrive, slews, "before")
log(f"before: cost {current:.0f}, wire {total_length():.0f} um")
candidates_per_item = 12
rounds = 0
retaps = 0
while True:
    while rounds < arguments.rounds:
        rounds += 1
        improved = 0
        criticality = item_slack(slack)
        critical = sorted((name for name in items if criticality.get(name, 1e9) < arguments.margin),
                          key=lambda name: criticality[name])
        for name in critical:
            points = connected_points(name)
            if not points:
                continue
            # spares near the mean of what the item connects to, and near the middle
            # of its latest input's driver and its most critical load
            targets = [(sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))]
            inputs = [(max(arrive[(name, pin)]), net) for pin, net in cell_pins[name].items()
                      if (name, pin) in arrive and net in nets and drivers[net] is not None]
            output = cell_pins[name][output_of(name)]
            loads = [(criticality.get(instance, slack.get((instance, pin), 1e9)), instance)
                     for instance, pin in sinks.get(output, [])] if output in nets else []
            if inputs and loads:
                source = position(drivers[max(inputs)[1]][0])
                target = position(min(loads)[1])
                if source is not None and target is not None:
                    targets.append(((source[0] + target[0]) / 2, (source[1] + target[1]) / 2))
            options = [spare for kind in items[name]["kinds"] for spare in spares.get(kind, [])
                       if spare != site[name] and (spare in free[kind] or occupant.get(spare) in items
                                                   and items[occupant[spare]]["kinds"] == items[name]["kinds"])]
            chosen = []
            for x, y in targets:
                options.sort(key=lambda spare: abs(places[spare][0] - x) + abs(places[spare][1] - y))
                chosen += [spare for spare in options[:candidates_per_item] if spare not in chosen]
            best = None
            for spare in chosen:
                old, other = move(name, spare)
                changed = nets_of(name, other)
                value = trial_cost(changed)
                undo(name, spare, old, other)
                update(changed | nets_of(name, other))
                if value < current - 0.5 and (best is None or value < best[0]):
                    best = (value, spare)
            if best is not None:
                old, other = move(name, best[1])
                current = trial_cost(nets_of(name, other))
                improved += 1

            # copies of the revision A nets that the item reads
            for net in sorted({net for pin, net in cell_pins[name].items() if net in taps}):
                best = None
                for other in tap_options(name, net)[:4]:
                    retap(name, net, other)
                    value = trial_cost({net, other} | nets_of(name))
                    retap(name, other, net)
                    update({net, other} | nets_of(name))
                    if value < current - 0.5 and (best is None or value < best[0]):
                        best = (value, other)
                if best is not None:
                    retap(name, net, best[1])
                    current = trial_cost({net, best[1]} | nets_of(name))
                    improved += 1
                    retaps += 1

            # revision A nets read through a patch buffer, read directly
            if items[name]["flop"] is None:
                for net in sorted({net for pin, net in cell_pins[name].items() if pin != output_of(name)}):
                    source = buffered_source(net)
                    if source is None:
                        continue
                    retap(name, net, source)
                    value = trial_cost({net, source} | nets_of(name))
                    if value < current - 0.5:
                        current = value
                        improved += 1
                        retaps += 1
                    else:
                        retap(name, source, net)
                        update({net, source} | nets_of(name))
        log(f"round {rounds}: {improved} moves ({retaps} copies read so far), cost {current:.0f}, "
            f"worst slack {min(slack.values()):.1f} ps, wire {total_length():.0f} um")
        if improved == 0:
            break
    if rounds >= arguments.rounds or not buffer_pass():
        break

# The kept arrivals are checked against a timing from scratch.
kept = current
analyse()
current = cost()
log(f"cost kept {kept:.0f}, from scratch {current:.0f}")
report_path(slack, arrive, slews, "after")

# EDIT LIST ON THE CHOSEN SPARES
renamed = {}
for cell in edits["cells"]:
    name = cell["instance"]
    if name in items:
        cell["instance"] = site[name]
        cell["type"] = items[name]["type"]
        cell["pins"] = {pin: next((key for key, value in state_net.items() if value == net), net)
                        for pin, net in cell_pins[name].items()}
for flop in edits["flops"]:
    data = cell_pins[flop["instance"]]["D"]
    flop["D"] = next((key for key, value in state_net.items() if value == data), data)
    renamed[flop["instance"]] = site[flop["instance"]]
    flop["instance"] = site[flop["instance"]]
for (instance, pin), net in sorted(rebuffered.items()):
    entry = next((entry for entry in edits["moved"] if (entry["instance"], entry["pin"]) == (instance, pin)), None)
    if entry is None:
        edits["moved"].append({"instance": instance, "pin": pin, "net": net})
    else:
        entry["net"] = net
# A patch buffer whose loads all read its revision A net directly is left out.
read_nets = {net for cell in edits["cells"] for pin, net in cell["pins"].items() if pin not in ("Y", "H", "L")}
read_nets |= {flop["D"] for flop in edits["flops"]} | {entry["net"] for entry in edits["moved"]}
unloaded = [cell for cell in edits["cells"] if cell["type"] == "BUFx2" and cell["pins"]["Y"].startswith("eco_revb_")
            and cell["pins"]["Y"] not in read_nets]
for cell in unloaded:
    edits["cells"].remove(cell)
    nets.discard(cell["pins"]["Y"])
if unloaded:
    log(f"buffers left without loads: {' '.join(sorted(cell['instance'] for cell in unloaded))}")
os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "edits.json"), "w") as stream:
    json.dump(edits, stream, indent=1)
with open(arguments.names) as stream, open(os.path.join(arguments.out, "register_names.txt"), "w") as target:
    for line in stream:
        old, new = line.split()
        target.write(f"{renamed.get(old, old)} {new}\n")
with open(os.path.join(arguments.out, "place_nets.txt"), "w") as stream:
    for net in sorted(nets):
        length, total = net_geometry(net)[:2]
        stream.write(f"{net} {length:.1f} {timing.WIRE_FF * length:.2f} {total:.2f}\n")
with open(os.path.join(arguments.out, "place_slack.txt"), "w") as stream:
    for (instance, pin), value in sorted(slack.items(), key=lambda entry: entry[1]):
        stream.write(f"{instance}/{pin} {value:.1f}\n")
log(f"elapsed {time.time() - started:.0f} s")
with open(os.path.join(arguments.out, "place_report.txt"), "w") as stream:
    stream.write("\n".join(report) + "\n")
