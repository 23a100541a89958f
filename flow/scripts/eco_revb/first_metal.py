import odb


def pin_boxes(iterm, layer):
    transform = iterm.getInst().getTransform()
    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is None or box.getTechLayer().getName() != layer:
                continue
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            boxes.append((min(low.x(), high.x()), min(low.y(), high.y()),
                          max(low.x(), high.x()), max(low.y(), high.y())))
    return boxes


def covered_area(box, boxes):
    x_low, y_low, x_high, y_high = box
    clipped = [(max(b[0], x_low), max(b[1], y_low), min(b[2], x_high), min(b[3], y_high)) for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    edges = sorted({x for b in clipped for x in (b[0], b[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and b[2] >= right)
        length = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                length += upper - bottom
                top = upper
            elif upper > top:
                length += upper - top
                top = upper
        area += length * (right - left)
    return area


def bottom_vias(block, layer):
    # (x, y) of every signal via whose bottom layer is the given metal, with its net
    found = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        point = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = tuple(decoder.getPoint()[:2])
            elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                if via.getBottomLayer().getName() == layer:
                    found[point] = (net, via)
    return found


def enclosure(via, layer):
    for box in via.getBoxes():
        if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
            return (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return None


def landing_pin(net, point, layer):
    for iterm in net.getITerms():
        if any(b[0] <= point[0] <= b[2] and b[1] <= point[1] <= b[3] for b in pin_boxes(iterm, layer)):
            return iterm
    return None


def enclosures_past_pins(block, layer):
    # vias whose bottom enclosure stands past the pin that they land on
    found = []
    for point, (net, via) in bottom_vias(block, layer).items():
        offsets = enclosure(via, layer)
        box = (point[0] + offsets[0], point[1] + offsets[1], point[0] + offsets[2], point[1] + offsets[3])
        iterm = landing_pin(net, point, layer)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if iterm is None or covered_area(box, pin_boxes(iterm, layer)) < area:
            pin = None if iterm is None else (iterm.getInst().getName(), iterm.getMTerm().getName())
            found.append((point, pin, box))
    return found


def add_patch(block, net, layer, point, box):
    # A patch (RECT) counts as no wire length, which sign-off holds to zero on the
    # first metal. A net whose only wiring would be the patch, such as an output
    # whose loads the ECO moved, takes it as special wiring instead, because the
    # extractor stops on such a wire (tmg_conn assertion in final.tcl).
    tech_layer = block.getTech().findLayer(layer)
    if net.getWire() is None:
        net.setSpecial()
        wire = odb.dbSWire_create(net, "ROUTED")
        odb.dbSBox_create(wire, tech_layer, box[0], box[1], box[2], box[3], "NONE")
        return
    scratch = odb.dbNet_create(block, "eco_revb_first_metal_patch")
    wire = odb.dbWire_create(scratch)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech_layer, "ROUTED")
    encoder.addPoint(point[0], point[1])
    encoder.addRect(box[0] - point[0], box[1] - point[1], box[2] - point[0], box[3] - point[1])
    encoder.end()
    net.getWire().append(wire)
    odb.dbNet_destroy(scratch)


def restore(block, reva, layer):
    # Puts back, as a patch on the pin's present net, each revision A enclosure that
    # stood past its pin and whose via the ECO route took away.
    present = bottom_vias(block, layer)
    restored = []
    unconnected = []
    for point, pin, box in reva:
        if point in present or pin is None:
            continue
        inst = block.findInst(pin[0])
        net = inst.findITerm(pin[1]).getNet() if inst is not None else None
        if net is None:
            unconnected.append(f"{pin[0]}/{pin[1]}")
            continue
        add_patch(block, net, layer, point, box)
        restored.append(net.getName())
    return restored, unconnected


def new_metal(block, reva, layer):
    # vias of this database whose bottom enclosure covers metal that revision A
    # has neither in the pin nor in its own enclosures there
    kept = {}
    for point, pin, box in reva:
        kept.setdefault(pin, []).append(box)
    found = []
    for point, (net, via) in bottom_vias(block, layer).items():
        offsets = enclosure(via, layer)
        box = (point[0] + offsets[0], point[1] + offsets[1], point[0] + offsets[2], point[1] + offsets[3])
        iterm = landing_pin(net, point, layer)
        pin = None if iterm is None else (iterm.getInst().getName(), iterm.getMTerm().getName())
        boxes = (pin_boxes(iterm, layer) if iterm is not None else []) + kept.get(pin, [])
        if covered_area(box, boxes) < (box[2] - box[0]) * (box[3] - box[1]):
            found.append((net.getName(), pin, point))
    return found


def inner_boxes(mterm, layer, enclosure, pitch, grid):
    # Where a via's centre may go on a pin so that its enclosure stays inside the
    # pin: the upright boxes of the pin shortened by half the enclosure's height at
    # both ends, kept where an upper-metal track still crosses them. A box at least
    # twice the enclosure's width is narrowed by half of it on both sides. A
    # narrower box keeps its width, because the router finds no access point on a
    # box below the minimum width (DRT-0073). The router prefers a via on a
    # first-metal track or half track (every grid nm) to one at the box's centre,
    # and a track that lies less than half the enclosure inside the box puts the
    # enclosure past the pin, so that side gets a 1 nm blockage along the box.
    half_width = (enclosure[2] - enclosure[0]) // 2
    half_height = (enclosure[3] - enclosure[1]) // 2
    boxes = []
    blockages = []
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is None or box.getTechLayer().getName() != layer:
                continue
            if box.yMax() - box.yMin() <= box.xMax() - box.xMin() \
                    or box.yMax() - box.yMin() - 2 * half_height < pitch:
                continue
            left, right = box.xMin(), box.xMax()
            bottom, top = box.yMin() + half_height, box.yMax() - half_height
            if right - left >= 4 * half_width:
                boxes.append((left + half_width, bottom, right - half_width, top))
                continue
            boxes.append((left, bottom, right, top))
            track = left + (grid // 2 - left) % grid
            while track <= right:
                if track < left + half_width:
                    blockages.append((left - 1, bottom, left, top))
                elif track > right - half_width:
                    blockages.append((right, bottom, right + 1, top))
                track += grid
    return boxes, blockages


def clone_master(lib, master, name, replaced, blockages):
    # replaced: pin name to (layer, box) pairs; blockages: (layer, box) pairs
    tech = lib.getTech()
    clone = odb.dbMaster_create(lib, name)
    clone.setType(master.getType())
    clone.setWidth(master.getWidth())
    clone.setHeight(master.getHeight())
    clone.setOrigin(*master.getOrigin())
    clone.setSite(master.getSite())
    if master.getSymmetryX():
        clone.setSymmetryX()
    if master.getSymmetryY():
        clone.setSymmetryY()
    if master.getSymmetryR90():
        clone.setSymmetryR90()
    for mterm in master.getMTerms():
        term = odb.dbMTerm_create(clone, mterm.getName(), mterm.getIoType(), mterm.getSigType())
        if mterm.getName() in replaced:
            pin = odb.dbMPin_create(term)
            for layer, box in replaced[mterm.getName()]:
                odb.dbBox_create(pin, tech.findLayer(layer), *box)
            continue
        for mpin in mterm.getMPins():
            pin = odb.dbMPin_create(term)
            for box in mpin.getGeometry():
                odb.dbBox_create(pin, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for box in master.getObstructions():
        odb.dbBox_create(clone, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for layer, box in blockages:
        odb.dbBox_create(clone, tech.findLayer(layer), *box)
    clone.setFrozen()
    return clone


def hold_pins_inside(block, nets, layer, enclosure, pitch, grid):
    # Gives every cell on the listed nets a copy of its master whose pins on those
    # nets are only the places where a via keeps its enclosure inside the real pin.
    # A pin with no such place keeps its shape.
    lib = odb.dbLib_create(block.getDb(), "eco_revb_access", block.getTech(), "/")
    cells = {}
    for name in sorted(nets):
        net = block.findNet(name)
        if net is None:
            continue
        for iterm in net.getITerms():
            if not iterm.getInst().getMaster().isBlock():
                cells.setdefault(iterm.getInst().getName(), iterm.getInst())
    clones = {}
    kept = []
    result = []
    for inst in cells.values():
        master = inst.getMaster()
        replaced = {}
        blockages = []
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() not in nets:
                continue
            boxes, sides = inner_boxes(iterm.getMTerm(), layer, enclosure, pitch, grid)
            if boxes:
                replaced[iterm.getMTerm().getName()] = [(layer, box) for box in boxes]
                blockages += [(layer, box) for box in sides]
            else:
                kept.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        if not replaced:
            continue
        key = (master.getName(), tuple(sorted(replaced)))
        if key not in clones:
            clones[key] = clone_master(lib, master, f"{master.getName()}_access_{len(clones)}", replaced,
                                       blockages)
        untouchable = inst.isDoNotTouch()
        inst.setDoNotTouch(False)
        if not inst.swapMaster(clones[key]):
            raise SystemExit(f"{inst.getName()} cannot take {clones[key].getName()}")
        result.append((inst, master, untouchable))
    return lib, result, kept


def restore_masters(lib, swapped):
    for inst, master, untouchable in swapped:
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
        if not inst.swapMaster(master):
            raise SystemExit(f"{inst.getName()} cannot take {master.getName()} back")
        inst.setDoNotTouch(untouchable)
    for master in list(lib.getMasters()):
        odb.dbMaster_destroy(master)
    odb.dbLib_destroy(lib)
