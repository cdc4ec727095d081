# Floorplan picture of a database dump (flow/floorplan_picture.tcl), drawn with KLayout's Qt
# klayout -rd sets layout and output, and optionally title, width and spare_map.
import re
import sys
from collections import Counter, defaultdict

import pya

UNITS = [
    ("u_merge0", "#1f4e9e", ["u_merge0"]),
    ("u_merge1", "#3d7be0", ["u_merge1"]),
    ("u_merge2", "#93b6f0", ["u_merge2"]),
    ("u_lane0 to 2", "#41b6c4", ["u_lane0", "u_lane1", "u_lane2"]),
    ("u_filter", "#2ca25f", ["u_filter"]),
    ("u_salt_filter", "#a6d854", ["u_salt_filter"]),
    ("u_salt0 to 2", "#9467bd", ["u_salt0", "u_salt1", "u_salt2"]),
    ("u_peel", "#d62728", ["u_peel"]),
    ("u_export", "#ff8c1a", ["u_export"]),
    ("u_regs", "#8c564b", ["u_regs"]),
    ("u_ring, u_cdc", "#e7c51c", ["u_ring", "u_cdc"]),
    ("u_ingress", "#ff9896", ["u_ingress"]),
]
NEUTRAL = [
    ("top", "resets, top level", "#5f6b7d"),
    ("clock", "clock tree and gates", "#333333"),
    ("buffer", "hold, repair, port buffers", "#a8a8a8"),
    ("fill", "fill and taps", "#e4e4e4"),
]
PIN_GROUPS = [
    ("desc_", "#1b4f9c"),
    ("rec_", "#b3470b"),
    ("ring_", "#7a5a00"),
    ("epoch_, scan_", "#1f6e3a"),
    ("clocks, resets", "#8b1a8b"),
]
SPARE_COLOUR = "#000000"
USED_SPARE_COLOUR = "#ff00ff"
GATE_COLOUR = "#00e5ff"


def unit_group(unit):
    for label, _, units in UNITS:
        if unit in units:
            return label
    return "top"


def cell_class(name, master_type):
    if master_type in ("CORE_SPACER", "CORE_WELLTAP") or re.match(r"(FILLER|TAP|PHY_EDGE)", name):
        return "fill"
    if name.startswith("spare_"):
        return "spare"
    if re.match(r"(clkbuf|clkload|clock_delay|core_clk_|sram_clock|u_gate_)", name) or name.endswith("_clock"):
        return "clock"
    if re.match(r"(place|wire|load_slew|rebuffer|clone|hold|input|output)\d+$", name):
        return "buffer"
    if "." in name:
        return "unit"
    if re.fullmatch(r"_\d+_", name):
        return "logic"
    return "top"


# dump
cells = []
macros = []
pins = []
port_gates = defaultdict(list)
die = core = None
with open(layout) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("die", "core"):
            box = [float(value) for value in fields[1:5]]
            if fields[0] == "die":
                die = box
            else:
                core = box
        elif fields[0] in ("cell", "macro"):
            name, master_type = fields[1], fields[3]
            box = [float(value) for value in fields[4:8]]
            nets = [int(value) for value in fields[8:]]
            record = {"name": name, "box": box, "nets": nets}
            if fields[0] == "macro":
                record["unit"] = name.split(".")[0]
                macros.append(record)
            else:
                record["class"] = cell_class(name, master_type)
                record["unit"] = name.split(".")[0] if record["class"] == "unit" else None
                cells.append(record)
        elif fields[0] == "pin":
            pins.append({"name": fields[1], "box": [float(value) for value in fields[3:7]]})
        elif fields[0] == "gate":
            port_gates[fields[1]].append({"leaf": fields[2], "macro": fields[3], "pin": fields[4]})
if die is None or not cells or not macros:
    print(f"FAIL {layout} holds no outline, cells or macros")
    sys.exit(1)

# SRAM port gates and their leaf buffers, counted as clock cells
by_name = {record["name"]: record for record in cells + macros}
leaf_names = {pin["leaf"] for gated in port_gates.values() for pin in gated if pin["leaf"] != "-"}
missing = sorted((set(port_gates) | leaf_names | {pin["macro"] for gated in port_gates.values() for pin in gated})
                 - set(by_name))
if missing:
    print(f"FAIL {layout} names SRAM port gates, leaf buffers or SRAMs that it does not hold: {', '.join(missing)}")
    sys.exit(1)
for name in set(port_gates) | leaf_names:
    by_name[name]["class"] = "clock"
    by_name[name]["unit"] = None

# units of the unnamed logic
# The netlist is flat, so only registers and a few kept cells carry their unit in the name. The
# unnamed logic and the repair buffers take the unit that most of their neighbours on small nets
# hold, spreading out from the named cells one net at a time.
members = defaultdict(list)
for record in cells + macros:
    if record.get("class") in ("fill", "spare", "clock", "top"):
        continue
    for net in set(record["nets"]):
        members[net].append(record)
members = {net: records for net, records in members.items() if len(records) <= 32}
open_records = [record for record in cells if record["class"] in ("logic", "buffer")]
while open_records:
    votes = []
    for record in open_records:
        count = Counter(other["unit"] for net in set(record["nets"]) for other in members.get(net, ())
                        if other is not record and other["unit"])
        if count:
            votes.append((record, min(count.items(), key=lambda item: (-item[1], item[0]))[0]))
    if not votes:
        break
    for record, unit in votes:
        record["unit"] = unit
    open_records = [record for record in open_records if not record["unit"]]
for record in cells:
    if record["class"] == "unit" or (record["class"] == "logic" and record["unit"]):
        record["group"] = unit_group(record["unit"])
    elif record["class"] == "logic":
        record["group"] = "top"
    else:
        record["group"] = record["class"]
groups = Counter(record["group"] for record in cells)
unassigned = sum(1 for record in open_records if record["class"] == "logic")
print(f"{layout}: {len(cells)} cells with fill, {len(macros)} macros, {len(pins)} pins, "
      f"{unassigned} unnamed logic cells reach no named cell and count as top level")
print(", ".join(f"{group} {count}" for group, count in sorted(groups.items())))

# canvas
width = int(globals().get("width", 880))
left = right = 96
top_margin = 52
scale = (width - left - right) / die[2]
die_height = die[3] * scale
legend_top = top_margin + die_height + 44
legend_rows = (len(UNITS) + len(NEUTRAL) + 3 + 3 + (2 if port_gates else 0)) // 4
height = int(legend_top + 17 * legend_rows)
image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)


def pen(colour, line_width, style=pya.Qt.SolidLine):
    result = pya.QPen(pya.QBrush(pya.QColor(colour)), line_width)
    result.setStyle(style)
    return result


def to_pixels(x, y):
    return left + x * scale, top_margin + (die[3] - y) * scale


def rectangle(box):
    x0, y1 = to_pixels(box[0], box[1])
    x1, y0 = to_pixels(box[2], box[3])
    return pya.QRectF(x0, y0, x1 - x0, y1 - y0)


def font(pixels, bold=False, condensed=False):
    result = pya.QFont("DejaVu Sans Condensed" if condensed else "DejaVu Sans")
    result.setPixelSize(pixels)
    result.setBold(bold)
    return result


def text_width(text, text_font):
    return pya.QFontMetrics(text_font).horizontalAdvance(text)


def draw_text(x, y, text, text_font, colour="#000000"):
    painter.setFont(text_font)
    painter.setPen(pya.QColor(colour))
    painter.drawText(pya.QPointF(x, y), text)


# die and core
painter.setPen(pen("#000000", 1.0))
painter.setBrush(pya.QBrush(pya.QColor("#ffffff")))
painter.drawRect(rectangle(die))
painter.setPen(pen("#9a9a9a", 0.8, pya.Qt.DashLine))
painter.setBrush(pya.QBrush())
painter.drawRect(rectangle(core))

# cells
# Each tile of four rows takes the colour of the group with the most cell area in it, since single
# cells are below a pixel and would only give noise. Tiles mostly of fill show as fill.
tile = 1.08
areas = defaultdict(Counter)
for record in cells:
    box = record["box"]
    key = (int((box[0] + box[2]) / 2 / tile), int((box[1] + box[3]) / 2 / tile))
    group = "fill" if record["group"] == "spare" else record["group"]
    areas[key][group] += (box[2] - box[0]) * (box[3] - box[1])
colours = {label: colour for label, colour, _ in UNITS}
colours.update({group: colour for group, _, colour in NEUTRAL})
painter.setRenderHint(pya.QPainter.Antialiasing, False)
for (column, row), count in areas.items():
    logic = {group: area for group, area in count.items() if group != "fill"}
    if sum(logic.values()) < 0.25 * sum(count.values()):
        group = "fill"
    else:
        group = min(logic.items(), key=lambda item: (-item[1], item[0]))[0]
    box = [column * tile, row * tile, (column + 1) * tile, (row + 1) * tile]
    painter.fillRect(rectangle(box), pya.QBrush(pya.QColor(colours[group])))
painter.setRenderHint(pya.QPainter.Antialiasing, True)

# spare clusters
clusters = defaultdict(list)
for record in cells:
    if record["group"] == "spare":
        match = re.match(r"spare_([^_]+)_", record["name"])
        box = record["box"]
        clusters[match.group(1) if match else record["name"]].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
painter.setBrush(pya.QBrush())
for points in clusters.values():
    x, y = to_pixels(sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    painter.setPen(pen("#ffffff", 3.2))
    painter.drawEllipse(pya.QPointF(x, y), 4.5, 4.5)
    painter.setPen(pen(SPARE_COLOUR, 1.4))
    painter.drawEllipse(pya.QPointF(x, y), 4.5, 4.5)

# spare cells in use, from the spare-cell map of flow/spare_map.py when one is given
used_spares = set()
if globals().get("spare_map"):
    with open(spare_map) as stream:
        for line in stream:
            fields = line.split(maxsplit=7)
            if not line.startswith("#") and len(fields) == 8 and fields[7].strip() != "-":
                used_spares.add(fields[3])
    spare_boxes = {record["name"]: record["box"] for record in cells if record["group"] == "spare"}
    if used_spares - set(spare_boxes):
        print(f"FAIL {spare_map} names spare cells that {layout} does not hold")
        sys.exit(1)
    painter.setPen(pen("#000000", 1.0))
    painter.setBrush(pya.QBrush(pya.QColor(USED_SPARE_COLOUR)))
    for name in sorted(used_spares):
        box = spare_boxes[name]
        x, y = to_pixels((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        painter.drawRect(pya.QRectF(x - 3, y - 3, 6, 6))

# macros
name_font = font(11, condensed=True)
for record in macros:
    area = rectangle(record["box"])
    painter.setPen(pen("#202020", 1.2))
    painter.setBrush(pya.QBrush(pya.QColor("#f4f1e6")))
    painter.drawRect(area)
    label = record["name"].removesuffix(".u_macro")
    painter.save()
    painter.translate(area.center())
    painter.rotate(-90)
    painter.setFont(name_font)
    painter.setPen(pya.QColor("#000000"))
    painter.drawText(pya.QPointF(-text_width(label, name_font) / 2, 4), label)
    painter.restore()

# SRAM port gates
# The read and write gates of a port group stand about a um apart, as do their leaf buffers at each
# SRAM, so each pair shows as one marker at this scale. A gate stands beside the leaf of its middle
# SRAM, so the gate is drawn open to show that leaf. Before the clock tree stage a gate drives its
# SRAMs directly, and its lines go to their centres.


def centre(name):
    box = by_name[name]["box"]
    return to_pixels((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def diamond(x, y, size):
    return pya.QPolygonF([pya.QPointF(x, y - size), pya.QPointF(x + size, y), pya.QPointF(x, y + size),
                          pya.QPointF(x - size, y)])


painter.setBrush(pya.QBrush())
for line_pen in (pen("#000000", 3.0), pen(GATE_COLOUR, 1.4)):
    painter.setPen(line_pen)
    for gate, gated in sorted(port_gates.items()):
        gate_x, gate_y = centre(gate)
        for pin in gated:
            leaf_x, leaf_y = centre(pin["macro"] if pin["leaf"] == "-" else pin["leaf"])
            painter.drawLine(pya.QPointF(gate_x, gate_y), pya.QPointF(leaf_x, leaf_y))
for line_pen in (pen("#000000", 3.4), pen(GATE_COLOUR, 1.8)):
    painter.setPen(line_pen)
    for name in sorted(port_gates):
        painter.drawPolygon(diamond(*centre(name), 6.0))
painter.setPen(pen("#000000", 0.8))
painter.setBrush(pya.QBrush(pya.QColor(GATE_COLOUR)))
for name in sorted(leaf_names):
    x, y = centre(name)
    painter.drawEllipse(pya.QPointF(x, y), 2.8, 2.8)

# pins
group_colours = dict(PIN_GROUPS)


def pin_group(name):
    if re.match(r"(core_clk|ring_clk|core_rst_n|ring_rst_n)$", name):
        return "clocks, resets"
    for prefix in ("desc_", "rec_", "ring_"):
        if name.startswith(prefix):
            return prefix
    if name.startswith(("epoch_", "scan_")):
        return "epoch_, scan_"
    return None


sides = defaultdict(lambda: defaultdict(list))
tick = 7
for pin in pins:
    group = pin_group(pin["name"])
    if group is None:
        print(f"FAIL pin {pin['name']} belongs to no pin group")
        sys.exit(1)
    x = (pin["box"][0] + pin["box"][2]) / 2
    y = (pin["box"][1] + pin["box"][3]) / 2
    side = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
    sides[side][group].append((x, y, pin["name"]))
    px, py = to_pixels(x, y)
    step = {"west": (-tick, 0), "east": (tick, 0), "south": (0, tick), "north": (0, -tick)}[side]
    painter.setPen(pen(group_colours[group], 1.0))
    painter.drawLine(pya.QPointF(px, py), pya.QPointF(px + step[0], py + step[1]))


def pin_label(group, entries):
    names = sorted({re.sub(r"\[\d+\]$", "", name) for _, _, name in entries})
    if len(names) <= 3 and len(entries) <= 3:
        return [", ".join(names)]
    return [group, f"({len(entries)} pins)"]


label_font = font(11)
line_height = 14
gap = 10
for side, by_group in sides.items():
    labels = []
    for group, entries in by_group.items():
        along = [y if side in ("west", "east") else x for x, y, _ in entries]
        labels.append((sum(along) / len(along), group, pin_label(group, entries)))
    labels.sort()
    if side in ("west", "east"):
        # stacked beside the edge, top to bottom
        lines = [(group, line) for _, group, label in reversed(labels) for line in label]
        centre = sum(position for position, _, _ in labels) / len(labels)
        y = to_pixels(0, centre)[1] - line_height * (len(lines) - 1) / 2 + 4
        edge_x = to_pixels(die[0] if side == "west" else die[2], 0)[0]
        for group, line in lines:
            x = edge_x - tick - 4 - text_width(line, label_font) if side == "west" else edge_x + tick + 4
            draw_text(x, y, line, label_font, group_colours[group])
            y += line_height
    else:
        # in a row beyond the edge, each with a leader to its pins
        texts = [" ".join(label) for _, _, label in labels]
        widths = [text_width(line, label_font) for line in texts]
        centre = to_pixels(sum(position for position, _, _ in labels) / len(labels), 0)[0]
        x = centre - (sum(widths) + gap * (len(labels) - 1)) / 2
        edge_y = to_pixels(0, die[1] if side == "south" else die[3])[1]
        anchor_y = edge_y + tick if side == "south" else edge_y - tick
        text_y = edge_y + tick + 16 if side == "south" else edge_y - tick - 8
        for (position, group, _), line, line_width in zip(labels, texts, widths):
            painter.setPen(pen(group_colours[group], 0.8))
            painter.drawLine(pya.QPointF(to_pixels(position, 0)[0], anchor_y),
                             pya.QPointF(x + line_width / 2, text_y - 12 if side == "south" else text_y + 3))
            draw_text(x, text_y, line, label_font, group_colours[group])
            x += line_width + gap

# title
draw_text(8, 17, globals().get("title", layout), font(13, bold=True))

# legend
legend = [("swatch", label, colour) for label, colour, _ in UNITS]
legend += [("swatch", label, colour) for _, label, colour in NEUTRAL]
legend.append(("cluster", "spare-cell cluster", SPARE_COLOUR))
if used_spares:
    legend.append(("used", f"spare cell in use ({len(used_spares)})", USED_SPARE_COLOUR))
legend.append(("macro", "SRAM (fakeregfile_128x64)", "#f4f1e6"))
if port_gates:
    legend.append(("gate", f"SRAM port clock gate ({len(port_gates)})", GATE_COLOUR))
if leaf_names:
    legend.append(("leaf", f"SRAM clock leaf buffer ({len(leaf_names)})", GATE_COLOUR))
columns = 4
column_width = (width - 16) / columns
legend_font = font(11)
for index, (kind, label, colour) in enumerate(legend):
    x = 8 + (index % columns) * column_width
    y = legend_top + (index // columns) * 17
    if kind == "swatch":
        painter.fillRect(pya.QRectF(x, y - 10, 16, 11), pya.QBrush(pya.QColor(colour)))
    elif kind == "cluster":
        painter.setPen(pen(colour, 1.4))
        painter.setBrush(pya.QBrush())
        painter.drawEllipse(pya.QPointF(x + 8, y - 4.5), 5.0, 5.0)
    elif kind == "gate":
        painter.setBrush(pya.QBrush())
        for line_pen in (pen("#000000", 3.4), pen(colour, 1.8)):
            painter.setPen(line_pen)
            painter.drawPolygon(diamond(x + 8, y - 4.5, 6.0))
    elif kind == "leaf":
        for line_pen in (pen("#000000", 3.0), pen(colour, 1.4)):
            painter.setPen(line_pen)
            painter.drawLine(pya.QPointF(x, y - 4.5), pya.QPointF(x + 16, y - 4.5))
        painter.setPen(pen("#000000", 0.8))
        painter.setBrush(pya.QBrush(pya.QColor(colour)))
        painter.drawEllipse(pya.QPointF(x + 8, y - 4.5), 2.8, 2.8)
    else:
        size = 6 if kind == "used" else 16
        painter.setPen(pen("#000000", 1.0))
        painter.setBrush(pya.QBrush(pya.QColor(colour)))
        painter.drawRect(pya.QRectF(x + 8 - size / 2, y - 4.5 - min(size, 11) / 2, size, min(size, 11)))
    draw_text(x + 22, y, label, legend_font)

# scale bar
bar = 50.0
bar_x = width - 16 - bar * scale
bar_y = legend_top + 17 * (legend_rows - 1) - 4
painter.setPen(pen("#000000", 1.5))
painter.drawLine(pya.QPointF(bar_x, bar_y), pya.QPointF(bar_x + bar * scale, bar_y))
for mark in (0.0, bar / 2, bar):
    painter.drawLine(pya.QPointF(bar_x + mark * scale, bar_y - 5), pya.QPointF(bar_x + mark * scale, bar_y))
draw_text(bar_x - 60, bar_y + 1, f"{bar:.0f} um", legend_font)

painter.end()
if not image.save(output, "PNG"):
    print(f"FAIL could not write {output}")
    sys.exit(1)
gate_note = f", {len(port_gates)} SRAM port gates with {len(leaf_names)} leaf buffers" if port_gates else ""
print(f"floorplan picture {output}: {width} x {height} pixels, {len(clusters)} spare clusters{gate_note}")
