import bisect
import json
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import edit  # noqa: E402

started = time.time()
tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_BASE_DB"])
block = design.getBlock()
with open(os.environ["ECO_EDITS"]) as stream:
    edits = json.load(stream)


def tcl(command):
    design.evalTclString(command)


def destroy_wires(names):
    count = 0
    for name in sorted(names):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            count += 1
    return count


def pin_shapes(inst, iterm):
    transform = inst.getTransform()
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            yield (layer.getName(), min(low.x(), high.x()), min(low.y(), high.y()),
                   max(low.x(), high.x()), max(low.y(), high.y()))


def wire_geometry(wire):
    segments = []
    vias = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if last is not None and point != last:
                segments.append((layer, last, point))
            last = point
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if last is not None:
                vias.append((via.getBottomLayer().getName(), last))
                vias.append((via.getTopLayer().getName(), last))
            layer = via.getTopLayer().getName()
    return segments, vias


def nets_split_on_pins():
    # Nets whose revision A wire ends on a pin at a router tile edge, with every
    # known access point of that pin on one side of the edge.
    grid = block.getGCellGrid()
    edges = (sorted(grid.getGridX()), sorted(grid.getGridY()))

    def edge_inside(axis, low, high):
        index = bisect.bisect_right(edges[axis], low)
        return index < len(edges[axis]) and edges[axis][index] < high

    found = {}
    for inst in block.getInsts():
        origin = inst.getLocation()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            shapes = [shape for shape in pin_shapes(inst, iterm)
                      if edge_inside(0, shape[1], shape[3]) or edge_inside(1, shape[2], shape[4])]
            if not shapes:
                continue

            # access points known from revision A, and vias and wire tips on the pin
            segments, vias = wire_geometry(net.getWire())
            ends = {}
            for layer, begin, end in segments:
                for point in (begin, end):
                    ends[(layer, point)] = ends.get((layer, point), 0) + 1
            tips = [key for key, count in ends.items() if count == 1] + vias
            for layer, x_low, y_low, x_high, y_high in shapes:
                access = [(origin[0] + ap.getPoint()[0], origin[1] + ap.getPoint()[1])
                          for ap in iterm.getPrefAccessPoints()]
                access += [point for tip_layer, point in tips if tip_layer == layer
                           and x_low <= point[0] <= x_high and y_low <= point[1] <= y_high]
                for segment_layer, point in ends:
                    if segment_layer != layer or not (x_low <= point[0] <= x_high and y_low <= point[1] <= y_high):
                        continue
                    for axis, low, high in ((0, x_low, x_high), (1, y_low, y_high)):
                        edge = point[axis]
                        if low < edge < high and edge in edges[axis] and not (
                                any(ap[axis] <= edge for ap in access) and any(ap[axis] >= edge for ap in access)):
                            found.setdefault(net.getName(), f"{inst.getName()}/{iterm.getMTerm().getName()}")
    return found


# EDITS UNDER INCREMENTAL GLOBAL ROUTING
# The spares are wired in inside the incremental session, because the global
# router gives guides only to the nets that it sees change there. With the edits
# made before the session, the changed nets got no guides and the detailed router
# left them open. Each changed net loses its wires and is routed again whole.
minimum = os.environ["MIN_ROUTING_LAYER"]
maximum = os.environ["MAX_ROUTING_LAYER"]
tcl(f"set_thread_count {os.environ.get('NUM_CORES', '4')}")
tcl(f"set_routing_layers -signal {minimum}-{maximum} -clock {os.environ['MIN_CLK_ROUTING_LAYER']}-{maximum}")
tcl("global_route -start_incremental -allow_congestion")
changed = edit.apply(block, edits)
removed = destroy_wires(changed)

# WIRES SPLIT ON A PIN
# The router splits every wire at the edges of its tiles, and revision A left
# some of those splits on a pin shape whose access points all lie past the edge.
# A later pass whose tile ends at that edge finds the pin inside the tile and no
# access point in it, and stops with DRT-1231 (pass 3, _00132_ of
# g_queue[0].u_queue.head[44]). Those nets lose their wires here as well and are
# routed again from revision A's guides.
split = {name: pin for name, pin in nets_split_on_pins().items() if name not in changed}
destroy_wires(split)
for name in sorted(split):
    print(f"split on a pin: {name} at {split[name]}")

tcl(f"global_route -end_incremental -allow_congestion -congestion_report_file {os.environ['ECO_WORK']}/congestion.rpt")
with open(os.environ["ECO_CHANGED_NETS"], "w") as stream:
    stream.write("\n".join(sorted(changed)) + "\n")
print(f"ECO netlist: {len(edits['cells'])} spare gates, {len(edits['flops'])} spare flops, "
      f"{len(edits['redriven'])} re-driven nets, {len(edits['moved'])} moved pins, {len(changed)} changed nets, "
      f"{removed} wires removed, {len(split)} nets split on a pin rerouted, {time.time() - started:.0f} s", flush=True)
changed |= set(split)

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
    destroy_wires(nets)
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
design.writeDb(os.environ["ECO_ROUTED_DB"])
