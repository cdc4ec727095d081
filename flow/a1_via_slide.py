"""Slide the A1 route's new V1 vias into their pins, on the routed database.

The router reaches a pin only at the access point that A0's database keeps for each cell pattern.
Where that point lies on a short horizontal piece of the pin, the via's M1 foot (22 nm tall)
stands out of the pin, and A1 would change M1. Each such via is moved along its own M2 track to
the pin's vertical strip, where the foot lies inside the pin, and a piece of M2 on the same track
joins it to where it was. A move is made only where the new cut and the new M2 keep the layers'
spacing to every shape around them; a via that cannot move is reported and stays.
Run with openroad -python; INPUT, OUTPUT and OUTSIDE (the route's list of feet out of their pins)
come from the environment.
"""

import math
import os
import re
import sys

import odb

# ASAP7 rules for the new shapes (tech LEF and kit deck): M2 and M3 spacing, end-to-end and corner
# spacing, cut spacing, the M2 track pitch
M2_SPACING = 18
M2_END_TO_END = 31
M2_CORNER = 20
V1_SPACING = 18
CUT_CORNER = 30
TRACK = 36
M3_OFFSET = 9
WINDOW = 400


def placed_box(inst, box):
    x, y = inst.getOrigin()
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient == "R0":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "MX":
        return (x + x1, y - y2, x + x2, y - y1)
    if orient == "MY":
        return (x - x2, y + y1, x - x1, y + y2)
    if orient == "R180":
        return (x - x2, y - y2, x - x1, y - y1)
    sys.exit(f"a1_via_slide: {inst.getName()} has orientation {orient}")


def covered(box, boxes):
    x1, y1, x2, y2 = box
    xs = sorted({x1, x2} | {u for b in boxes for u in (b[0], b[2]) if x1 < u < x2})
    ys = sorted({y1, y2} | {v for b in boxes for v in (b[1], b[3]) if y1 < v < y2})
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if not any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in boxes):
                return False
    return True


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return dx, dy


def via_boxes(via, x, y):
    return [(b.getTechLayer().getName(), (x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax())) for b in via.getBoxes()]


def net_shapes(wire):
    """(layer, box, is_via, via_point) of every shape of a wire."""
    shapes = []
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    itr.begin(wire)
    while itr.getNextPath(path):
        while itr.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                point = item.point
                for layer, box in via_boxes(via, point.getX(), point.getY()):
                    shapes.append((layer, box, True, (point.getX(), point.getY())))
            else:
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                shapes.append((shape.getTechLayer().getName(), box, False, None))

    # The path iterator leaves out the router's patches (run p10 found an M2 patch 17 nm from a
    # moved via), so they are read from the wire's codes.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer().getName()
        elif code == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif code == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif code == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer().getName()
        elif code == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = [wire.getData(index + i) for i in range(4)]
            shapes.append((layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2), False,
                           ("patch", tuple(point), (x1, y1, x2, y2))))
    return shapes


def overlaps(box, windows):
    return any(box[0] <= w[2] and box[2] >= w[0] and box[1] <= w[3] and box[3] >= w[1] for w in windows)


def rewrite(net, old, new, paths):
    """Encode the net's wire again with its V1 via at old moved to new (or taken out when new is
    None), and the given paths added: (layer, points, via at the last point or None)."""
    wire = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code == odb.dbWireDecoder.PATH:
            ops.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif code == odb.dbWireDecoder.POINT:
            ops.append(("point", *decoder.getPoint()))
        elif code == odb.dbWireDecoder.POINT_EXT:
            ops.append(("point_ext", *decoder.getPoint_ext()))
        elif code == odb.dbWireDecoder.TECH_VIA:
            ops.append(("tech_via", decoder.getTechVia()))
        elif code == odb.dbWireDecoder.VIA:
            ops.append(("via", decoder.getVia()))
        elif code == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            ops.append(("rect", *[wire.getData(index + i) for i in range(4)]))
        elif code == odb.dbWireDecoder.ITERM:
            ops.append(("iterm", decoder.getITerm()))
        elif code == odb.dbWireDecoder.BTERM:
            ops.append(("bterm", decoder.getBTerm()))
        else:
            sys.exit(f"a1_via_slide: {net.getName()} has wire opcode {code}, which this script does not copy")

    # The router writes each via as a path of its own: the pin layer, the point, the via.
    found = [i for i, op in enumerate(ops)
             if op[0] == "point" and (op[1], op[2]) == old and i + 1 < len(ops)
             and ops[i + 1][0] == "tech_via" and ops[i + 1][1].getBottomLayer().getName() == "M1"]
    if len(found) != 1:
        sys.exit(f"a1_via_slide: {net.getName()} has {len(found)} V1 vias at {old}, expected 1")
    index = found[0]
    if new is not None:
        ops[index] = ("point", *new)
    else:
        if ops[index - 1][0] != "path" or (index + 2 < len(ops) and ops[index + 2][0] != "path"):
            sys.exit(f"a1_via_slide: the V1 via of {net.getName()} at {old} is not a path of its own")
        del ops[index - 1:index + 2]

    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for op in ops:
        kind = op[0]
        if kind == "path":
            encoder.newPath(op[1], op[2])
        elif kind == "point":
            encoder.addPoint(op[1], op[2])
        elif kind == "point_ext":
            encoder.addPoint(op[1], op[2], op[3])
        elif kind == "tech_via":
            encoder.addTechVia(op[1])
        elif kind == "via":
            encoder.addVia(op[1])
        elif kind == "rect":
            encoder.addRect(*op[1:])
        elif kind == "iterm":
            encoder.addITerm(op[1])
        elif kind == "bterm":
            encoder.addBTerm(op[1])
    for layer, points, via in paths:
        encoder.newPath(layer, "ROUTED")
        for point in points:
            encoder.addPoint(*point)
        if via is not None:
            encoder.addTechVia(via)
    encoder.end()


def cut_clear(new, other):
    """Cut spacing: 18 nm where the cuts face each other, 30 nm corner to corner (kit deck)."""
    dx, dy = gap(new, other)
    if dx == 0 and dy == 0:
        return False
    if dx == 0 or dy == 0:
        return max(dx, dy) >= V1_SPACING
    return math.hypot(dx, dy) >= CUT_CORNER


def metal_clear(new, other, vertical, strict):
    """Spacing of a new wire piece: end to end along the layer's direction, side and corner."""
    dx, dy = gap(new, other)
    along, across = (dy, dx) if vertical else (dx, dy)
    if along == 0 and across == 0:
        return False
    if across == 0:
        return along >= M2_END_TO_END
    if along == 0:
        return across >= M2_SPACING
    # The kit's deck measures corners in a straight line. The router's corner rule marks a pair
    # closer than 20 nm in both directions (run p10: an M2 patch 17 by 18 nm from a via moved to
    # another track), which the strict form takes.
    if strict:
        return max(dx, dy) >= M2_CORNER
    return math.hypot(dx, dy) >= M2_CORNER


def flip_rect(net, point, rect):
    """Mirror one of the router's patches of a net about its point, across the via it extends."""
    wire = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    current = None
    flipped = 0
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code == odb.dbWireDecoder.PATH:
            ops.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif code == odb.dbWireDecoder.POINT:
            current = tuple(decoder.getPoint())
            ops.append(("point", *current))
        elif code == odb.dbWireDecoder.POINT_EXT:
            current = tuple(decoder.getPoint_ext()[:2])
            ops.append(("point_ext", *decoder.getPoint_ext()))
        elif code == odb.dbWireDecoder.TECH_VIA:
            ops.append(("tech_via", decoder.getTechVia()))
        elif code == odb.dbWireDecoder.VIA:
            ops.append(("via", decoder.getVia()))
        elif code == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            values = tuple(wire.getData(index + i) for i in range(4))
            if current == point and values == rect:
                values = (-rect[2], rect[1], -rect[0], rect[3])
                flipped += 1
            ops.append(("rect", *values))
        elif code == odb.dbWireDecoder.ITERM:
            ops.append(("iterm", decoder.getITerm()))
        elif code == odb.dbWireDecoder.BTERM:
            ops.append(("bterm", decoder.getBTerm()))
        else:
            sys.exit(f"a1_via_slide: {net.getName()} has wire opcode {code}, which this script does not copy")
    if flipped != 1:
        sys.exit(f"a1_via_slide: {net.getName()} has {flipped} patches {rect} at {point}, expected 1")
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for op in ops:
        kind = op[0]
        if kind == "path":
            encoder.newPath(op[1], op[2])
        elif kind == "point":
            encoder.addPoint(op[1], op[2])
        elif kind == "point_ext":
            encoder.addPoint(op[1], op[2], op[3])
        elif kind == "tech_via":
            encoder.addTechVia(op[1])
        elif kind == "via":
            encoder.addVia(op[1])
        elif kind == "rect":
            encoder.addRect(*op[1:])
        elif kind == "iterm":
            encoder.addITerm(op[1])
        elif kind == "bterm":
            encoder.addBTerm(op[1])
    encoder.end()


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["INPUT"])
    block = db.getChip().getBlock()
    tech = db.getTech()
    m2 = tech.findLayer("M2")
    via12 = tech.findVia("VIA12")
    foot = [b for b in via12.getBoxes() if b.getTechLayer().getName() == "M1"][0]
    foot_width = foot.xMax() - foot.xMin()

    wanted = []
    with open(os.environ["OUTSIDE"]) as report:
        for line in report:
            match = re.match(r"outside: (\S+) VIA12 at (-?\d+) (-?\d+) ", line)
            if match:
                wanted.append((match.group(1), int(match.group(2)), int(match.group(3))))
    print(f"a1 via slide: {len(wanted)} new V1 vias with a foot out of their pin")

    # A0's feet that the route took away and put back as patches are M1 of A0 too, so a new via
    # may stand on one of them.
    restored = {}
    with open(os.environ["OUTSIDE"]) as report:
        for line in report:
            match = re.match(r"restored: (\S+) \(A0: \S+\) VIA12 at (-?\d+) (-?\d+)", line)
            if match:
                restored.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3))))

    windows = [(x - WINDOW, y - WINDOW, x + WINDOW, y + WINDOW) for _, x, y in wanted]

    # shapes near the vias: wires, supply wires and macro obstructions
    near = []
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                if not overlaps(box, windows):
                    continue
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for layer, via_box in via_boxes(via, x, y):
                        near.append((layer, via_box, net.getName()))
                else:
                    near.append((sbox.getTechLayer().getName(), box, net.getName()))
        wire = net.getWire()
        if wire is None:
            continue
        for layer, box, is_via, point in net_shapes(wire):
            if overlaps(box, windows):
                near.append((layer, box, net.getName(), is_via, point))
    for inst in block.getInsts():
        ibox = inst.getBBox()
        if not overlaps((ibox.xMin(), ibox.yMin(), ibox.xMax(), ibox.yMax()), windows):
            continue
        for obstruction in inst.getMaster().getObstructions():
            layer = obstruction.getTechLayer()
            if layer is not None and layer.getName() in ("M2", "V1"):
                near.append((layer.getName(), placed_box(inst, obstruction), "obstruction of " + inst.getName()))

    moved = 0
    left = []
    other_track = []
    for name, x0, y0 in wanted:
        net = block.findNet(name)
        owner = None
        for iterm in net.getITerms():
            boxes = [placed_box(iterm.getInst(), box) for mpin in iterm.getMTerm().getMPins()
                     for box in mpin.getGeometry() if box.getTechLayer().getName() == "M1"]
            if any(b[0] <= x0 <= b[2] and b[1] <= y0 <= b[3] for b in boxes):
                owner = (iterm, boxes)
                break
        if owner is None:
            left.append(f"{name} at {x0} {y0}: no pin of the net under the via")
            continue
        iterm, boxes = owner
        patches = [(x + foot.xMin(), y + foot.yMin(), x + foot.xMax(), y + foot.yMax())
                   for x, y in restored.get(name, [])]

        # candidate places: the centre of each vertical strip of the pin and each restored foot, on
        # the via's track
        candidates = {(b[0] + b[2]) // 2 for b in boxes if b[2] - b[0] == foot_width}
        candidates |= {x for x, y in restored.get(name, []) if y == y0}
        candidates = sorted(candidates, key=lambda xs: (abs(xs - x0), xs))
        chosen = None
        reason = "the pin has no vertical strip"
        for xs in candidates:
            new_foot = (xs + foot.xMin(), y0 + foot.yMin(), xs + foot.xMax(), y0 + foot.yMax())
            if not covered(new_foot, boxes + patches):
                reason = f"no strip covers the foot on track {y0}"
                continue
            cut = (xs - 9, y0 - 9, xs + 9, y0 + 9)

            # Only the M2 added beyond the old landing is new: the old landing stays as the end of
            # the joining piece.
            if xs > x0:
                metal = (x0 + 14, y0 - 9, xs + 14, y0 + 9)
            else:
                metal = (xs - 14, y0 - 9, x0 - 14, y0 + 9)
            clash = None
            for entry in near:
                layer, box, owner_name = entry[0], entry[1], entry[2]
                is_old = len(entry) > 3 and entry[3] and entry[4] == (x0, y0) and owner_name == name
                if is_old:
                    continue
                if layer == "V1":
                    dx, dy = gap(cut, box)
                    if math.hypot(dx, dy) < V1_SPACING:
                        clash = f"V1 of {owner_name} at {box}"
                        break
                elif layer == "M2" and owner_name != name:
                    if not metal_clear(metal, box, False, False):
                        clash = f"M2 of {owner_name} at {box}"
                        break
            if clash:
                reason = f"moved to {xs}, it would come too near {clash}"
                continue
            chosen = xs
            break
        if chosen is None:
            other_track.append((name, x0, y0, iterm, boxes, patches, reason))
            continue
        rewrite(net, (x0, y0), (chosen, y0), [(m2, [(chosen, y0), (x0, y0)], None)])
        near.append(("V1", (chosen - 9, y0 - 9, chosen + 9, y0 + 9), name))
        near.append(("M2", (min(chosen, x0) - 14, y0 - 9, max(chosen, x0) + 14, y0 + 9), name))
        moved += 1
        print(f"a1 via slide: {name} VIA12 moved from {x0} {y0} to {chosen} {y0} on "
              f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")

    # another track
    # Where the via's own track is blocked, the via goes to the strip on a nearby track and is joined
    # by M2 on that track to the net's own M3 column above the old via, with a V2 there. The old V1
    # goes, and its M2 and V2 stay as a stub of the net.
    for name, x0, y0, iterm, boxes, patches, reason in other_track:
        net = block.findNet(name)
        own = [entry for entry in near if entry[2] == name]
        m2_own = [entry[1] for entry in own if entry[0] == "M2" and entry[1][1] < y0 < entry[1][3]]
        # the net's V2 columns on the old M2, and then free M3 tracks over the old M2, each of which
        # takes a new V2 at both ends of a new M3 piece
        joined = sorted({entry[4][0] for entry in own if entry[0] == "V2" and entry[4][1] == y0
                         and any(b[0] <= min(x0, entry[4][0]) and b[2] >= max(x0, entry[4][0]) for b in m2_own)},
                        key=lambda xv: abs(xv - x0))
        free = sorted({xv for b in m2_own for xv in range(b[0] + 14, b[2] - 13)
                       if (xv - M3_OFFSET) % TRACK == 0 and xv not in joined}, key=lambda xv: abs(xv - x0))
        columns = [(xv, False) for xv in joined] + [(xv, True) for xv in free]
        strips = sorted({(b[0] + b[2]) // 2 for b in boxes if b[2] - b[0] == foot_width}, key=lambda xs: abs(xs - x0))
        chosen = None
        for step in (1, -1, 2, -2, 3, -3, 4, -4, 5, -5):
            y1 = y0 + step * TRACK
            for xs in strips:
                new_foot = (xs + foot.xMin(), y1 + foot.yMin(), xs + foot.xMax(), y1 + foot.yMax())
                if not covered(new_foot, boxes + patches):
                    continue
                for xv, down in columns:
                    m3_own = [entry[1] for entry in own if entry[0] == "M3" and entry[1][0] <= xv - 9 and entry[1][2] >= xv + 9]
                    needs_m3 = down or not any(b[1] <= y1 - 14 and b[3] >= y1 + 14 for b in m3_own)
                    new_shapes = [("V1", (xs - 9, y1 - 9, xs + 9, y1 + 9)),
                                  ("V2", (xv - 9, y1 - 9, xv + 9, y1 + 9)),
                                  ("M2", (min(xs, xv) - 14, y1 - 9, max(xs, xv) + 14, y1 + 9))]
                    if needs_m3:
                        new_shapes.append(("M3", (xv - 9, min(y0, y1) - 14, xv + 9, max(y0, y1) + 14)))
                    if down:
                        new_shapes.append(("V2", (xv - 9, y0 - 9, xv + 9, y0 + 9)))
                    clash = None
                    flips = []
                    for layer, new_box in new_shapes:
                        for entry in near:
                            other_layer, box, owner_name = entry[0], entry[1], entry[2]
                            if other_layer != layer:
                                continue
                            if layer == "V1":
                                is_old = owner_name == name and len(entry) > 3 and entry[4] == (x0, y0)
                                if not is_old and not cut_clear(new_box, box):
                                    clash = f"V1 of {owner_name} at {box}"
                            elif layer == "V2":
                                if not cut_clear(new_box, box):
                                    clash = f"V2 of {owner_name} at {box}"
                            elif owner_name != name and not metal_clear(new_box, box, layer == "M3", True):
                                clash = f"{layer} of {owner_name} at {box}"
                                # A minimum-area patch of another net's via landing may go to the
                                # landing's other end, where it keeps its own spacing.
                                if layer == "M2" and len(entry) > 4 and entry[4] and entry[4][0] == "patch":
                                    point, rect = entry[4][1], entry[4][2]
                                    mirrored = (2 * point[0] - box[2], box[1], 2 * point[0] - box[0], box[3])
                                    if all(metal_clear(mirrored, other[1], False, True) for other in near
                                           if other[0] == "M2" and other[2] != owner_name) \
                                            and all(metal_clear(mirrored, shape, False, True)
                                                    for kind, shape in new_shapes if kind == "M2"):
                                        flips.append((owner_name, point, rect, box, mirrored))
                                        clash = None
                            if clash:
                                break
                        if clash:
                            break
                    if clash:
                        reason = f"on track {y1} at {xs} it would come too near {clash}"
                        continue
                    chosen = (xs, y1, xv, needs_m3, down, new_shapes, flips)
                    break
                if chosen:
                    break
            if chosen:
                break
        if chosen is None:
            left.append(f"{name} at {x0} {y0}: {reason}")
            continue
        xs, y1, xv, needs_m3, down, new_shapes, flips = chosen
        for owner_name, point, rect, box, mirrored in flips:
            flip_rect(block.findNet(owner_name), point, rect)
            near[:] = [entry for entry in near if not (entry[2] == owner_name and entry[1] == box)]
            near.append(("M2", mirrored, owner_name))
            print(f"a1 via slide: the M2 patch of {owner_name} at {point} goes to the other end of its landing")
        paths = [(tech.findLayer("M1"), [(xs, y1)], via12)]
        if xs != xv:
            paths.append((m2, [(xs, y1), (xv, y1)], None))
        paths.append((m2, [(xv, y1)], tech.findVia("VIA23")))
        if needs_m3:
            paths.append((tech.findLayer("M3"), [(xv, y0), (xv, y1)], None))
        if down:
            paths.append((m2, [(xv, y0)], tech.findVia("VIA23")))
        rewrite(net, (x0, y0), None, paths)
        near.extend((layer, box, name) for layer, box in new_shapes)
        moved += 1
        print(f"a1 via slide: {name} VIA12 moved from {x0} {y0} to {xs} {y1} on "
              f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}, joined on M2 to a new V2 at {xv} {y1}"
              + (" and M3 from the old track" if needs_m3 else "") + (" with a V2 onto its old M2" if down else ""))

    for line in left:
        print(f"a1 via slide: stays: {line}")
    print(f"a1 via slide: {moved} vias moved into their pins, {len(left)} stay out")
    odb.write_db(db, os.environ["OUTPUT"])


main()
