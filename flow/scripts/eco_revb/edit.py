import odb


def destroy_wires(block, names):
    count = 0
    for name in sorted(names):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            count += 1
    return count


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


def find_instance(block, name):
    # the database keeps the brackets of a name escaped
    return block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))


def apply(block, edits):
    # wires the spares in and returns the names of the nets whose pins changed
    changed = set()

    def instance(name):
        inst = find_instance(block, name)
        if inst is None:
            raise SystemExit(f"ECO cell {name} is not in the database")
        # spares are dont_touch, and odb refuses to rewire such a cell
        inst.setDoNotTouch(False)
        return inst

    def net_named(name):
        # a revision A net must be found, with its brackets escaped where the
        # database keeps them so (grant_bank[1]); only the patch's own nets are new
        net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
        if net is None:
            if not name.startswith("eco_revb_"):
                raise SystemExit(f"revision A net {name} is not in the database")
            net = odb.dbNet_create(block, name)
        return net

    def reconnect(iterm, net):
        old = iterm.getNet()
        if old is not None:
            if old.getName() == net.getName():
                return
            old.setDoNotTouch(False)
            changed.add(old.getName())
            iterm.disconnect()
        net.setDoNotTouch(False)
        iterm.connect(net)
        changed.add(net.getName())

    # SPARE FLOPS
    # A new register keeps its spare flop's clock, scan input and scan enable. Its QN
    # net, which already carries the scan chain, takes the register's loads.
    state = {}
    for flop in edits["flops"]:
        inst = instance(flop["instance"])
        state[f"state:{flop['register']}"] = inst.findITerm("QN").getNet().getName()
        changed.add(state[f"state:{flop['register']}"])

    def resolve(name):
        if name in ("ZERO", "ONE"):
            raise SystemExit(f"constant {name} on a patch pin")
        return state.get(name, name)


    # OLD DRIVERS OF RE-DRIVEN NETS
    for entry in edits["redriven"]:
        iterm = find_instance(block, entry["instance"]).findITerm(entry["pin"])
        if iterm.getNet() is None or iterm.getNet().getName() != entry["net"]:
            raise SystemExit(f"{entry['instance']}/{entry['pin']} does not drive {entry['net']}")
        iterm.disconnect()
        changed.add(entry["net"])

    # SPARE GATES
    for cell in edits["cells"]:
        inst = instance(cell["instance"])
        master = inst.getMaster().getName()
        if not master.startswith(cell["type"] + "_"):
            raise SystemExit(f"{cell['instance']} is {master}, not {cell['type']}")
        for pin, name in cell["pins"].items():
            reconnect(inst.findITerm(pin), net_named(resolve(name)))

    for flop in edits["flops"]:
        inst = find_instance(block, flop["instance"])
        reconnect(inst.findITerm("D"), net_named(resolve(flop["D"])))

    # MOVED PINS
    # Revision A registers whose next state the patch gives, and their clock gate's enable.
    for entry in edits["moved"]:
        reconnect(instance(entry["instance"]).findITerm(entry["pin"]), net_named(entry["net"]))

    return changed
