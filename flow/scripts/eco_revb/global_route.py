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
from edit import wire_geometry  # noqa: E402

started = time.time()
tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_BASE_DB"])
block = design.getBlock()
with open(os.environ["ECO_EDITS"]) as stream:
    edits = json.load(stream)


def tcl(command):
    design.evalTclString(command)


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
tcl(f"set_global_routing_layer_adjustment {minimum}-{maximum} {os.environ.get('ECO_LAYER_ADJUSTMENT', '0.25')}")
tcl("global_route -start_incremental -allow_congestion")
changed = edit.apply(block, edits)
removed = edit.destroy_wires(block, changed)

# WIRES SPLIT ON A PIN
# The router splits every wire at the edges of its tiles, and revision A left
# some of those splits on a pin shape whose access points all lie past the edge.
# A later pass whose tile ends at that edge finds the pin inside the tile and no
# access point in it, and stops with DRT-1231 (pass 3, _00132_ of
# g_queue[0].u_queue.head[44]). Those nets lose their wires here as well and are
# routed again from revision A's guides.
split = {name: pin for name, pin in nets_split_on_pins().items() if name not in changed}
edit.destroy_wires(block, split)
for name in sorted(split):
    print(f"split on a pin: {name} at {split[name]}")

tcl(f"global_route -end_incremental -allow_congestion -congestion_report_file {os.environ['ECO_WORK']}/congestion.rpt")
print(f"ECO netlist: {len(edits['cells'])} spare gates, {len(edits['flops'])} spare flops, "
      f"{len(edits['redriven'])} re-driven nets, {len(edits['moved'])} moved pins, {len(changed)} changed nets, "
      f"{removed} wires removed, {len(split)} nets split on a pin rerouted, {time.time() - started:.0f} s", flush=True)
changed |= set(split)
with open(os.environ["ECO_CHANGED_NETS"], "w") as stream:
    stream.write("\n".join(sorted(changed)) + "\n")

# PARASITICS OF THE GLOBAL ROUTES
# The timing estimate takes the changed nets from here, because the global routes
# cannot be read back for it in another session.
for path in os.environ["LIB_FILES"].split():
    tcl(f"read_liberty {path}")
tcl(f"source {os.environ['PLATFORM_DIR']}/setRC.tcl")
tcl(f"estimate_parasitics -global_routing -spef_file {os.environ['ECO_WORK']}/eco_global.spef")
design.writeDb(os.environ["ECO_GLOBAL_DB"])

