import os
import re
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import edit  # noqa: E402
import first_metal  # noqa: E402
from edit import wire_geometry  # noqa: E402

started = time.time()
work = os.environ["ECO_WORK"]
with open(os.environ["ECO_CHANGED_NETS"]) as stream:
    changed = set(stream.read().split())

# FIRST METAL OF REVISION A
# Revision B may change nothing below V1, and the only first metal that routing
# draws here is the enclosure of V1 (18 by 22 nm around an 18 nm cut). About 40%
# of revision A's vias stand up to 11 nm past the end of their pin, so taking one
# away, or placing a new one near a pin end, changes the first-metal mask.
reva = odb.dbDatabase.create()
odb.read_db(reva, os.environ["ECO_BASE_DB"])
metal = reva.getTech().findRoutingLayer(1).getName()
enclosures = first_metal.enclosures_past_pins(reva.getChip().getBlock(), metal)
via = reva.getTech().findVia("VIA12")
via_enclosure = first_metal.enclosure(via, metal)
pitch = reva.getTech().findRoutingLayer(2).getPitchY()
grid = reva.getTech().findRoutingLayer(1).getPitch() // 2
odb.dbDatabase.destroy(reva)
print(f"revision A: {len(enclosures)} {metal} enclosures past their pins", flush=True)

# PINS OF THE CHANGED NETS
# The router's via-in-pin rule holds for the whole block or not at all, and for
# the whole block it leaves pins of held nets without an access point in their
# tile (DRT-1231, revb-eco-3). Each cell on a changed net therefore routes as a
# copy of its master whose pins on those nets keep only the places where a via's
# enclosure stays inside the real pin. The copies are made in a database of
# their own, because OpenSTA crashes on a master swap to a cell without Liberty,
# and the real masters return before the database is written.
held_inside = changed
if "ECO_HELD_INSIDE" in os.environ:
    with open(os.environ["ECO_HELD_INSIDE"]) as stream:
        held_inside = set(stream.read().split())
scratch = odb.dbDatabase.create()
odb.read_db(scratch, os.environ["ECO_GLOBAL_DB"])
library, swapped, full = first_metal.hold_pins_inside(scratch.getChip().getBlock(), held_inside, metal,
                                                     via_enclosure, pitch, grid)
print(f"pins held inside: {len(swapped)} cells on {len(list(library.getMasters()))} master copies, "
      f"{len(full)} pins left whole: {' '.join(full[:10])}", flush=True)
masters = {inst.getName(): (master.getName(), untouchable) for inst, master, untouchable in swapped}
library = library.getName()
odb.write_db(scratch, f"{work}/eco_access.odb")
odb.dbDatabase.destroy(scratch)

tech = Tech()
design = Design(tech)
design.readDb(f"{work}/eco_access.odb")
block = design.getBlock()
tcl = design.evalTclString
tcl(f"set_thread_count {os.environ.get('NUM_CORES', '4')}")

# CLOCK RULES OFF FOR DETAILED ROUTING
# The clock nets keep CTS_NDR_* (double spacing) and reach their pins through
# tapered wire, which the router allows while it routes but not when it reads the
# wires back. In a session on the routed block it reports about 705 spacing
# markers between those pin tapers and the power rails on M1 and M2, and never
# clears them. The rules are therefore taken off here and put back before the
# database is written.
clock_rules = {}
clock_wires = {}
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is not None and net.getWire() is not None:
        clock_rules[net.getName()] = rule
        clock_wires[net.getName()] = wire_geometry(net.getWire())
        net.setNonDefaultRule(None)
print(f"non-default rules off on {len(clock_rules)} nets", flush=True)

# DETAILED ROUTING
# Should the router still stop on a pin without an access point (DRT-1231), that
# pin's net loses its wires too and the router starts again from the first pass.
# The error can end the router without reaching Python, and then no wire is
# written back, so the log is read after every call.
log_path = os.environ["ECO_LOG"]
for attempt in range(4):
    seen = os.path.getsize(log_path) if os.path.exists(log_path) else 0
    failure = None
    try:
        tcl(f"detailed_route -droute_end_iter {os.environ['ECO_ROUTE_PASSES']} "
            f"-output_drc {os.environ['ECO_WORK']}/route_drc.rpt -drc_report_iter_step 1 -verbose 1")
    except Exception as error:
        failure = error
    sys.stdout.flush()
    time.sleep(10)
    with open(log_path, errors="replace") as stream:
        stream.seek(seen)
        pins = re.findall(r"DRT-1231\] Pin (\S+) does not have access point", stream.read())
    if not pins:
        if failure is not None:
            raise failure
        break
    nets = set()
    for pin in pins:
        instance, term = pin.replace("\\", "").rsplit("/", 1)
        net = edit.find_instance(block, instance).findITerm(term).getNet()
        nets.add(net.getName())
    print(f"attempt {attempt}: pins without access {' '.join(pins)}, rerouting {' '.join(sorted(nets))}", flush=True)
    edit.destroy_wires(block, nets)
    changed |= nets
print(f"detailed route done, {time.time() - started:.0f} s", flush=True)

for name, rule in clock_rules.items():
    block.findNet(name).setNonDefaultRule(rule)
rewired = sorted(name for name in clock_rules if block.findNet(name).getWire() is None
                 or wire_geometry(block.findNet(name).getWire()) != clock_wires[name])
print(f"non-default rules back on {len(clock_rules)} nets, {len(rewired)} of them rewired by the router: "
      f"{' '.join(rewired[:20])}", flush=True)

# A changed net without wires would only show as an open at LVS.
unrouted = sorted(name for name in changed if block.findNet(name) is not None
                  and block.findNet(name).getWire() is None
                  and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1)
if unrouted:
    raise SystemExit(f"{len(unrouted)} changed nets have no wires, among them {' '.join(unrouted[:5])}")
design.writeDb(f"{work}/eco_access_routed.odb")

# REAL MASTERS
routed = odb.dbDatabase.create()
odb.read_db(routed, f"{work}/eco_access_routed.odb")
block = routed.getChip().getBlock()
first_metal.restore_masters(routed.findLib(library),
                            [(block.findInst(name), routed.findMaster(master), untouchable)
                             for name, (master, untouchable) in masters.items()])
added = first_metal.new_metal(block, enclosures, metal)
print(f"vias with {metal} past revision A: {len(added)}, on nets {' '.join(sorted({a[0] for a in added})[:20])}",
      flush=True)

# SECOND ROUND
# The router's later passes reroute revision A nets beside their markers, and
# those do not route as copies. Each net that still has a via past revision A's
# first metal loses its wires and is routed once more in a session of its own.
# The cells of the first round's nets stay copies there as well: their vias sit
# where only the copies have access points, and a tile edge between such a via
# and the real pin's access points stops the router (DRT-1231).
if added and os.environ.get("ECO_ROUND", "1") == "1":
    again = sorted({entry[0] for entry in added})
    edit.destroy_wires(block, again)
    odb.write_db(routed, f"{work}/eco_round2.odb")
    with open(f"{work}/round2_nets.txt", "w") as stream:
        stream.write("\n".join(again) + "\n")
    with open(f"{work}/round2_held_inside.txt", "w") as stream:
        stream.write("\n".join(sorted(held_inside | set(again))) + "\n")
    print(f"second round on {len(again)} nets", flush=True)
    environment = dict(os.environ, ECO_ROUND="2", ECO_GLOBAL_DB=f"{work}/eco_round2.odb",
                       ECO_CHANGED_NETS=f"{work}/round2_nets.txt", ECO_LOG=f"{work}/round2.log",
                       ECO_HELD_INSIDE=f"{work}/round2_held_inside.txt")
    with open(f"{work}/round2.log", "w") as log:
        result = subprocess.run([os.environ.get("OPENROAD_EXE", "openroad"), "-exit", "-no_init", "-no_splash",
                                 "-threads", os.environ.get("NUM_CORES", "4"), "-python", os.path.abspath(__file__)],
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    with open(f"{work}/round2.log", errors="replace") as log:
        for line in log:
            if re.match(r"(pins held|detailed route done|M1 enclosures|vias with|attempt|non-default rules back|\d+ changed)",
                        line) or "Number of violations" in line:
                print(f"  round 2: {line.rstrip()}", flush=True)
    if result.returncode != 0:
        raise SystemExit(f"second round failed, see {work}/round2.log")
    raise SystemExit(0)

# REVISION A ENCLOSURES
# Each revision A enclosure past its pin whose via the route took away goes back
# as first metal on the net that now owns the pin, so the mask keeps it.
restored, unconnected = first_metal.restore(block, enclosures, metal)
print(f"{metal} enclosures of revision A put back: {len(restored)} on {len(set(restored))} nets, "
      f"{len(unconnected)} on unconnected pins: {' '.join(unconnected[:10])}", flush=True)
odb.write_db(routed, os.environ["ECO_ROUTED_DB"])
