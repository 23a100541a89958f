import os
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import edit  # noqa: E402
import held  # noqa: E402
from edit import wire_geometry  # noqa: E402

work = os.environ["ECO_WORK"]
with open(f"{work}/routed_nets.txt") as stream:
    routed_nets = stream.read().split()

# REVISION A FIRST METAL
# The only first metal that routing draws is the enclosure of V1, and about 40%
# of revision A's vias stand past the end of their pin.
reva = odb.dbDatabase.create()
odb.read_db(reva, os.environ["ECO_BASE_DB"])
metal = reva.getTech().findRoutingLayer(1).getName()
spacing = reva.getTech().findRoutingLayer(1).getSpacing()
enclosures = held.enclosures(reva.getChip().getBlock(), metal)
odb.dbDatabase.destroy(reva)
print(f"revision A: {len(enclosures)} {metal} vias, {sum(1 for entry in enclosures if not entry[4])} "
      f"past their pin", flush=True)

# ROUTED NETS INTO THE ECO DATABASE
# Every other net keeps the wire that it has in the ECO database.
routed = odb.dbDatabase.create()
odb.read_db(routed, f"{work}/eco_held_routed.odb")
source = routed.getChip().getBlock()
result = odb.dbDatabase.create()
odb.read_db(result, os.environ["ECO_GLOBAL_DB"])
block = result.getChip().getBlock()
before = {net.getName(): wire_geometry(net.getWire()) for net in block.getNets()
          if net.getWire() is not None and net.getName() not in routed_nets}
edit.destroy_wires(block, routed_nets)
unrouted = []
for name in routed_nets:
    wire = source.findNet(name).getWire()
    if wire is not None:
        held.copy_wire(wire, block.findNet(name))
    elif len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1:
        unrouted.append(name)
if unrouted:
    raise SystemExit(f"{len(unrouted)} routed nets have no wires, among them {' '.join(unrouted[:5])}")
odb.dbDatabase.destroy(routed)

# REVISION A ENCLOSURES
restored, refused = held.put_back(block, enclosures, metal, spacing)
print(f"{metal} enclosures of revision A put back: {len(restored)}; refused {len(refused)}: "
      f"{' '.join(f'{pin}:{owner}:{others}' for pin, owner, others in refused[:10])}", flush=True)

# CHECKS
changed = sorted(name for name, geometry in before.items() if wire_geometry(block.findNet(name).getWire()) != geometry)
if changed:
    raise SystemExit(f"{len(changed)} held nets changed, among them {' '.join(changed[:10])}")
added, removed = held.first_metal_changes(block, enclosures, metal)
print(f"held nets unchanged: {len(before)}; routed nets spliced: {len(routed_nets)}; new {metal} enclosures "
      f"past a pin: {len(added)} {' '.join(entry[2] for entry in added[:10])}; revision A enclosures past "
      f"a pin gone: {len(removed)} {' '.join(entry[2] for entry in removed[:10])}", flush=True)
odb.write_db(result, os.environ["ECO_ROUTED_DB"])
