import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import first_metal  # noqa: E402
import edit  # noqa: E402
import held  # noqa: E402

started = time.time()
work = os.environ["ECO_WORK"]
with open(os.environ["ECO_CHANGED_NETS"]) as stream:
    changed = set(stream.read().split())
released = set()
if os.environ.get("ECO_RELEASED_NETS"):
    with open(os.environ["ECO_RELEASED_NETS"]) as stream:
        released = set(stream.read().split()) - changed

# TECHNOLOGY
reva = odb.dbDatabase.create()
odb.read_db(reva, os.environ["ECO_BASE_DB"])
reva_tech = reva.getTech()
metal = reva_tech.findRoutingLayer(1).getName()
upper = reva_tech.findRoutingLayer(2).getName()
via_enclosure = first_metal.enclosure(reva_tech.findVia("VIA12"), metal)
pitch = reva_tech.findRoutingLayer(2).getPitchY()
grid = reva_tech.findRoutingLayer(1).getPitch() // 2
odb.dbDatabase.destroy(reva)

# HELD NETS AND PIN COPIES
# Every net that the ECO does not change is held as special wiring, and nets
# released beside the changed ones lose their wires and route again from
# revision A's guides. This is a scratch database: the router's result is
# spliced into the ECO database afterwards, because OpenSTA crashes on a master
# swap to a cell without Liberty and the router drops the held nets' wires.
scratch = odb.dbDatabase.create()
odb.read_db(scratch, os.environ["ECO_GLOBAL_DB"])
block = scratch.getChip().getBlock()
edit.destroy_wires(block, released)
routed_nets = changed | released
held_nets = held.hold(block, routed_nets)
library, swapped, counts = held.restrict_pins(block, routed_nets, metal, upper, via_enclosure, pitch, grid)
slots, masters = held.reset_pin_access(block)
print(f"held nets: {len(held_nets)}; routed nets: {len(changed)} changed, {len(released)} released; "
      f"pins held inside on {metal} {counts['inside']}, with {upper} shapes {counts['second metal']}, "
      f"left whole {len(counts['whole'])}: {' '.join(counts['whole'][:10])}", flush=True)
odb.write_db(scratch, f"{work}/eco_held.odb")
odb.dbDatabase.destroy(scratch)

# DETAILED ROUTING
tech = Tech()
design = Design(tech)
design.readDb(f"{work}/eco_held.odb")
design.evalTclString(f"set_thread_count {os.environ.get('NUM_CORES', '4')}")
log_path = os.environ["ECO_LOG"]
seen = os.path.getsize(log_path) if os.path.exists(log_path) else 0
design.evalTclString(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
design.evalTclString(
    f"detailed_route -droute_end_iter {os.environ['ECO_ROUTE_PASSES']} "
    f"-output_drc {work}/route_drc.rpt -drc_report_iter_step 1 -verbose 1")
sys.stdout.flush()
time.sleep(5)
with open(log_path, errors="replace") as stream:
    stream.seek(seen)
    text = stream.read()
pins = re.findall(r"DRT-1231\] Pin (\S+) does not have access point", text)
if "[ERROR" in text:
    raise SystemExit("the router stopped on an error")
if pins:
    raise SystemExit(f"pins without access point: {' '.join(pins[:20])}")
print(f"detailed route done, {time.time() - started:.0f} s", flush=True)

# NETS TO RELEASE
# A probe round names the held nets that the router's markers still touch.
# Clock nets stay held, since the tree's wiring is frozen.
if os.environ.get("ECO_RELEASE_OUT"):
    report = f"{work}/route_drc.rpt"
    if not os.path.exists(report):
        raise SystemExit(f"{report} is missing")
    names = set()
    with open(report) as stream:
        for line in stream:
            if line.strip().startswith("srcs:"):
                names |= {item[4:] for item in line.split()[1:] if item.startswith("net:")}
    block = design.getBlock()
    release = sorted(name for name in names if name in held_nets
                     and block.findNet(name).getNonDefaultRule() is None)
    with open(os.environ["ECO_RELEASE_OUT"], "w") as stream:
        stream.write("".join(f"{name}\n" for name in release))
    print(f"nets to release: {len(release)} from {report}", flush=True)
    sys.exit(0)
design.writeDb(f"{work}/eco_held_routed.odb")
with open(f"{work}/routed_nets.txt", "w") as stream:
    stream.write("".join(f"{name}\n" for name in sorted(routed_nets)))
