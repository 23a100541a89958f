import json
import os
import sys
import time

import odb
from openroad import Design, Tech

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import edit  # noqa: E402

# CLOCK AND SCAN EDITS ON THE ROUTED OPTION
# A second metal-only round on the routed option (ECO_SKEW_INPUT): clock pins
# move to other leaves of the existing tree, scan inputs whose hold the move
# takes away get a chain of unused spare buffers or inverter pairs, and named
# nets are routed again. The edits are listed with their reasons in
# ECO_SKEW_EDITS. As in global_route.py, the edits are made inside an
# incremental global routing session, every net whose pins changed loses its
# wires, and the router then routes those nets among all others.
started = time.time()
tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_SKEW_INPUT"])
block = design.getBlock()
with open(os.environ["ECO_SKEW_EDITS"]) as stream:
    edits = json.load(stream)


def tcl(command):
    design.evalTclString(command)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2000.0, (box.yMin() + box.yMax()) / 2000.0)


def instance(name):
    inst = edit.find_instance(block, name)
    if inst is None:
        raise SystemExit(f"{name} is not in the database")
    inst.setDoNotTouch(False)
    return inst


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def free_spare(name):
    # a spare whose inputs are all on its cluster's tie net and whose output is open
    inst = instance(name)
    if not name.startswith("spare_"):
        raise SystemExit(f"{name} is not a spare")
    for iterm in signal_iterms(inst):
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if net is not None:
                raise SystemExit(f"spare {name} drives {net.getName()} already")
        elif net is None or not (net.getName().startswith("spare_") and net.getName().endswith("_tie")):
            raise SystemExit(f"spare {name} is in use: {iterm.getMTerm().getName()} on {net.getName() if net else 'nothing'}")
    master = inst.getMaster().getName()
    if not master.startswith(("BUF", "INV")):
        raise SystemExit(f"spare {name} is {master}: a scan chain passes buffers and inverters only")
    return inst


changed = set()


def reconnect(iterm, net):
    old = iterm.getNet()
    if old is not None:
        old.setDoNotTouch(False)
        changed.add(old.getName())
        iterm.disconnect()
    net.setDoNotTouch(False)
    iterm.connect(net)
    changed.add(net.getName())


tcl(f"set_thread_count {os.environ.get('NUM_CORES', '4')}")
minimum = os.environ["MIN_ROUTING_LAYER"]
maximum = os.environ["MAX_ROUTING_LAYER"]
tcl(f"set_routing_layers -signal {minimum}-{maximum} -clock {os.environ['MIN_CLK_ROUTING_LAYER']}-{maximum}")
tcl(f"set_global_routing_layer_adjustment {minimum}-{maximum} {os.environ.get('ECO_LAYER_ADJUSTMENT', '0.25')}")
tcl("global_route -start_incremental -allow_congestion")

# CLOCK PINS TO OTHER LEAVES
# Both nets must be clock nets that a buffer of the tree or a clock gate drives.
for entry in edits["clock_pins"]:
    inst = instance(entry["instance"])
    iterm = inst.findITerm(entry["pin"])
    old = iterm.getNet()
    new = block.findNet(entry["net"])
    if old is None or old.getSigType() != "CLOCK" or new is None or new.getSigType() != "CLOCK":
        raise SystemExit(f"{entry['instance']}/{entry['pin']} to {entry['net']}: both nets must be clock nets")
    source = driver(new)
    if source is None or not source.getMaster().getName().startswith(("BUF", "ICG")):
        raise SystemExit(f"{entry['net']} is not driven by a buffer of the tree")
    here, there = centre(inst), centre(source)
    print(f"clock pin {entry['instance']}/{entry['pin']}: {old.getName()} to {entry['net']} "
          f"({abs(here[0] - there[0]) + abs(here[1] - there[1]):.1f} um from {source.getName()})", flush=True)
    reconnect(iterm, new)

# DELAY CHAINS ON SCAN INPUTS
count = 0
for entry in edits["delays"]:
    sink = instance(entry["instance"]).findITerm(entry["pin"])
    net = sink.getNet()
    if net is None:
        raise SystemExit(f"{entry['instance']}/{entry['pin']} is not connected")
    inversions = 0
    previous = net
    path = []
    sink.disconnect()
    changed.add(net.getName())
    for name in entry["spares"]:
        spare = free_spare(name)
        inversions += spare.getMaster().getName().startswith("INV")
        inputs = [iterm for iterm in signal_iterms(spare) if iterm.isInputSignal()]
        reconnect(inputs[0], previous)
        new = odb.dbNet_create(block, f"eco_revb_skew_{count}")
        count += 1
        reconnect(spare.getFirstOutput(), new)
        previous = new
        path.append(f"{name} ({spare.getMaster().getName()})")
    if inversions % 2:
        raise SystemExit(f"the chain to {entry['instance']}/{entry['pin']} inverts")
    sink.connect(previous)
    changed.add(previous.getName())
    print(f"delay on {entry['instance']}/{entry['pin']} from {net.getName()}: {', '.join(path)}", flush=True)

# NETS ROUTED AGAIN
for name in edits.get("reroute", []):
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        raise SystemExit(f"{name} is not a routed net")
    changed.add(name)

removed = edit.destroy_wires(block, changed)
tcl(f"global_route -end_incremental -allow_congestion -congestion_report_file {os.environ['ECO_WORK']}/congestion.rpt")
print(f"skew edits: {len(edits['clock_pins'])} clock pins moved, {len(edits['delays'])} delay chains of "
      f"{count} spares, {len(edits.get('reroute', []))} nets routed again; {len(changed)} changed nets, "
      f"{removed} wires removed, {time.time() - started:.0f} s", flush=True)
with open(os.environ["ECO_CHANGED_NETS"], "w") as stream:
    stream.write("\n".join(sorted(changed)) + "\n")
design.writeDb(os.environ["ECO_GLOBAL_DB"])
