import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import edit  # noqa: E402
import first_metal  # noqa: E402
import held  # noqa: E402
from edit import wire_geometry  # noqa: E402

started = time.time()
work = os.environ["ECO_WORK"]
with open(os.environ["ECO_CHANGED_NETS"]) as stream:
    changed = set(stream.read().split())

# REVISION A FIRST METAL
reva = odb.dbDatabase.create()
odb.read_db(reva, os.environ["ECO_BASE_DB"])
reva_tech = reva.getTech()
metal = reva_tech.findRoutingLayer(1).getName()
upper = reva_tech.findRoutingLayer(2).getName()
spacing = reva_tech.findRoutingLayer(1).getSpacing()
via_enclosure = first_metal.enclosure(reva_tech.findVia("VIA12"), metal)
pitch = reva_tech.findRoutingLayer(2).getPitchY()
grid = reva_tech.findRoutingLayer(1).getPitch() // 2
enclosures = held.enclosures(reva.getChip().getBlock(), metal)
odb.dbDatabase.destroy(reva)
reva_vias = {}
for name, point, pin, box, inside in enclosures:
    if pin is not None:
        reva_vias.setdefault(pin, []).append(box)
past = sum(1 for name, point, pin, box, inside in enclosures if not inside and pin is not None)
print(f"revision A: {len(enclosures)} {metal} vias, {past} past their pin", flush=True)

# PIN COPIES ON EVERY CELL
# The router may reroute any net beside the changed ones, so every signal pin
# of the block routes as a copy that keeps its second-metal shapes, the places
# where a via's enclosure stays inside the pin, and revision A's own via places
# that those do not cover.
scratch = odb.dbDatabase.create()
odb.read_db(scratch, os.environ["ECO_GLOBAL_DB"])
block = scratch.getChip().getBlock()
signal = {net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")}
library, swapped, counts = held.restrict_pins(block, signal, metal, upper, via_enclosure, pitch, grid, reva_vias)
slots, masters = held.reset_pin_access(block)
print(f"pins held inside on {metal} {counts['inside']}, with {upper} shapes {counts['second metal']}, "
      f"left whole {len(counts['whole'])}, revision A via places kept {counts['via places']}; {len(swapped)} cells on {len(list(scratch.findLib(library).getMasters()))} "
      f"copies", flush=True)
odb.write_db(scratch, f"{work}/eco_copies.odb")
odb.dbDatabase.destroy(scratch)

tech = Tech()
design = Design(tech)
design.readDb(f"{work}/eco_copies.odb")
block = design.getBlock()
tcl = design.evalTclString
tcl(f"set_thread_count {os.environ.get('NUM_CORES', '4')}")
tcl(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")

# LONG NETS ON UPPER LAYERS
# A changed net listed in ECO_LIFTED_NETS lays its runs of three routing tiles
# or more two layers higher (M2 to M4, M3 to M5), where a micron has about half
# the resistance. net3382 reaches 40 loads of revision A and 8 of the patch from
# one BUFx5: its far end came to 301.5 ps of slew at SS in revb-eco-12 and to
# 328.5 ps (limit 320) in revb-copies-1, with 5 ps more wire delay (Elmore, from
# the sign-off parasitics) on the same length, since the pin copies moved it to
# the second metal in places.
tech_db = block.getTech()
bottom = tech_db.findLayer(os.environ["MIN_ROUTING_LAYER"]).getRoutingLevel()
top = tech_db.findLayer(os.environ["MAX_ROUTING_LAYER"]).getRoutingLevel()
lift = {tech_db.findRoutingLayer(level).getName(): tech_db.findRoutingLayer(level + 2).getName()
        for level in range(bottom, top - 1)}
for name in os.environ.get("ECO_LIFTED_NETS", "").split():
    net = block.findNet(name)
    if net is None or name not in changed or net.getWire() is not None:
        raise SystemExit(f"{name} is not a changed net without wires, and cannot be lifted")
    print(f"{name}: {held.lift_guides(block, net, lift)} runs lifted", flush=True)

# CLOCK RULES OFF FOR DETAILED ROUTING
# As in route.py: the router cannot read the tree's tapered pin wires back
# under the double-spacing rule.
clock_rules = {}
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is not None and net.getWire() is not None:
        clock_rules[net.getName()] = rule.getName()
        net.setNonDefaultRule(None)

# DETAILED ROUTING
# The router may end with markers against the copies' own 1 nm blockages: in
# revb-copies-4, two end-of-line keep-outs on M1 between a pin's wire and a
# 4 nm piece of blockage left where a kept via place meets an inner place
# (_37114_/A and spare_9_inv_1/A). The real cells have no such blockage, and
# sign-off judges the layout with the real cells (routing, DRC and LVS passed).
# ECO_ROUTE_REUSE=1 takes the copies' routed database of an earlier run of the
# same inputs and runs only the steps after the router.
log_path = os.environ["ECO_LOG"]
reuse = os.environ.get("ECO_ROUTE_REUSE") == "1" and os.path.exists(f"{work}/eco_copies_routed.odb")
for attempt in range(0 if reuse else 4):
    seen = os.path.getsize(log_path) if os.path.exists(log_path) else 0
    tcl(f"detailed_route -droute_end_iter {os.environ['ECO_ROUTE_PASSES']} "
        f"-output_drc {work}/route_drc.rpt -drc_report_iter_step 1 -verbose 1")
    sys.stdout.flush()
    time.sleep(5)
    with open(log_path, errors="replace") as stream:
        stream.seek(seen)
        text = stream.read()
    pins = re.findall(r"DRT-1231\] Pin (\S+) does not have access point", text)
    if not pins:
        if "[ERROR" in text:
            raise SystemExit("the router stopped on an error")
        break
    nets = set()
    for pin in pins:
        instance, term = pin.replace("\\", "").rsplit("/", 1)
        nets.add(edit.find_instance(block, instance).findITerm(term).getNet().getName())
    print(f"attempt {attempt}: pins without access {' '.join(pins)}, rerouting {' '.join(sorted(nets))}", flush=True)
    edit.destroy_wires(block, nets)
print(f"detailed route done, {time.time() - started:.0f} s", flush=True)
if reuse:
    print(f"detailed route taken from {work}/eco_copies_routed.odb", flush=True)
else:
    design.writeDb(f"{work}/eco_copies_routed.odb")

# REAL MASTERS, CLOCK RULES AND REVISION A ENCLOSURES
routed = odb.dbDatabase.create()
odb.read_db(routed, f"{work}/eco_copies_routed.odb")
block = routed.getChip().getBlock()
# The router's access points belong to the copies' pins, and would be left
# pointing at the destroyed copies (a later round on this database stopped with
# SIGSEGV in dbAccessPoint::destroy): they go first, and a later router finds
# its own.
for point in list(block.getAccessPoints()):
    odb.dbAccessPoint_destroy(point)
first_metal.restore_masters(routed.findLib(library),
                            [(block.findInst(name), routed.findMaster(master), untouchable)
                             for name, master, untouchable in swapped])
for name, rule in clock_rules.items():
    block.findNet(name).setNonDefaultRule(block.findNonDefaultRule(rule))
unrouted = sorted(name for name in changed if block.findNet(name) is not None
                  and block.findNet(name).getWire() is None
                  and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1)
if unrouted:
    raise SystemExit(f"{len(unrouted)} changed nets have no wires, among them {' '.join(unrouted[:5])}")

reference = odb.dbDatabase.create()
odb.read_db(reference, os.environ["ECO_GLOBAL_DB"])
rerouted = sorted(net.getName() for net in reference.getChip().getBlock().getNets()
                  if net.getWire() is not None and net.getName() not in changed
                  and (block.findNet(net.getName()).getWire() is None
                       or wire_geometry(block.findNet(net.getName()).getWire()) != wire_geometry(net.getWire())))
odb.dbDatabase.destroy(reference)
restored, refused = held.put_back(block, enclosures, metal, spacing)
added, removed = held.first_metal_changes(block, enclosures, metal)
print(f"nets rerouted beside the changed ones: {len(rerouted)} {' '.join(rerouted[:10])}; {metal} enclosures of "
      f"revision A put back: {len(restored)}, refused {len(refused)}: "
      f"{' '.join(f'{pin}:{owner}:{others}' for pin, owner, others in refused[:10])}; new {metal} enclosures past a "
      f"pin: {len(added)} {' '.join(entry[2] for entry in added[:10])}; revision A enclosures past a pin gone: "
      f"{len(removed)} {' '.join(entry[2] for entry in removed[:10])}", flush=True)
odb.write_db(routed, os.environ["ECO_ROUTED_DB"])
