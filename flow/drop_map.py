# Static drop map of one supply net, from a voltage file of analyze_power_grid, drawn with KLayout's Qt
# klayout -rd sets voltages, layout, supply and output, and optionally ground, scale_pct, tile and title.
import csv
import sys
from pathlib import Path

import pya

supply = float(globals()["supply"])
scale_pct = float(globals().get("scale_pct", 1.5))
tile = float(globals().get("tile", 1.0))
ground = globals().get("ground", "0") not in ("0", "")
net = Path(voltages).name.split(".")[0]
title = globals().get("title", f"{net} static drop (estimate)")


def colour(fraction):
    # dark blue for no drop, through green and yellow, to red at the top of the scale
    stops = [(0.0, (20, 30, 90)), (0.33, (30, 160, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return pya.QColor(*(round(a + (b - a) * share) for a, b in zip(first, second)))
    return pya.QColor(*stops[-1][1])


# outline and SRAMs, from the dump of flow/floorplan_picture.tcl
die = None
macros = {}
with open(layout) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro":
            macros[fields[1]] = [float(value) for value in fields[4:8]]
if die is None or not macros:
    print(f"FAIL {layout} holds no outline or SRAMs")
    sys.exit(1)

# worst drop per tile
# An SRAM is one node of the grid, so its drop colours the whole macro.
worst = {}
macro_drop = {}
top = (0.0, "", 0.0, 0.0)
with open(voltages) as stream:
    for row in csv.DictReader(stream):
        x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
        drop = volts if ground else supply - volts
        if row["Instance"] in macros:
            macro_drop[row["Instance"]] = drop
        else:
            key = (int(x / tile), int(y / tile))
            worst[key] = max(worst.get(key, 0.0), drop)
        if drop > top[0]:
            top = (drop, row["Instance"], x, y)
if not worst:
    print(f"FAIL no voltages in {voltages}")
    sys.exit(1)
missing = sorted(set(macros) - set(macro_drop))
if missing:
    print(f"FAIL {len(missing)} SRAMs have no node in {voltages}, the first {missing[0]}")
    sys.exit(1)

# canvas
map_width = 620
scale = map_width / die[2]
left, top_margin = 12, 50
map_height = die[3] * scale
bar_left = left + map_width + 28
width = bar_left + 150
height = int(top_margin + map_height + 40)
image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
full_scale = supply * scale_pct / 100


def to_pixels(x, y):
    return left + x * scale, top_margin + (die[3] - y) * scale


def rectangle(box):
    x0, y1 = to_pixels(box[0], box[1])
    x1, y0 = to_pixels(box[2], box[3])
    return pya.QRectF(x0, y0, x1 - x0, y1 - y0)


def pen(colour_name, line_width):
    return pya.QPen(pya.QBrush(pya.QColor(colour_name)), line_width)


def font(pixels, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(pixels)
    result.setBold(bold)
    return result


def draw_text(x, y, text, text_font):
    painter.setFont(text_font)
    painter.setPen(pya.QColor("#000000"))
    painter.drawText(pya.QPointF(x, y), text)


# tiles
painter.fillRect(rectangle(die), pya.QBrush(pya.QColor("#d0d0d0")))
for (column, row), drop in worst.items():
    box = [column * tile, row * tile, (column + 1) * tile, (row + 1) * tile]
    painter.fillRect(rectangle(box), pya.QBrush(colour(drop / full_scale)))

# SRAMs and the worst node
painter.setRenderHint(pya.QPainter.Antialiasing, True)
for name, box in macros.items():
    painter.setPen(pen("#ffffff", 1.2))
    painter.setBrush(pya.QBrush(colour(macro_drop[name] / full_scale)))
    painter.drawRect(rectangle(box))
painter.setBrush(pya.QBrush())
painter.setPen(pen("#000000", 1.0))
painter.drawRect(rectangle(die))
x, y = to_pixels(top[2], top[3])
painter.setPen(pen("#ffffff", 3.0))
painter.drawEllipse(pya.QPointF(x, y), 6.0, 6.0)
painter.setPen(pen("#000000", 1.4))
painter.drawEllipse(pya.QPointF(x, y), 6.0, 6.0)

# title and worst figures
draw_text(left, 18, title, font(13, bold=True))
worst_sram = max(macro_drop.items(), key=lambda item: item[1])
draw_text(left, 38, f"worst {1000 * top[0]:.1f} mV ({100 * top[0] / supply:.2f}%, circled), "
          f"worst SRAM {1000 * worst_sram[1]:.1f} mV ({100 * worst_sram[1] / supply:.2f}%), "
          f"SRAMs outlined in white", font(11))

# colour scale
bar_top = top_margin
bar_height = map_height
for step in range(int(bar_height)):
    painter.fillRect(pya.QRectF(bar_left, bar_top + bar_height - step - 1, 18, 1),
                     pya.QBrush(colour(step / (bar_height - 1))))
painter.setPen(pen("#000000", 1.0))
painter.drawRect(pya.QRectF(bar_left, bar_top, 18, bar_height))
label_font = font(11)
tick_pct = next(step for step in (0.1, 0.25, 0.5, 1.0, 2.0) if scale_pct / step <= 8)
ticks = int(scale_pct / tick_pct + 1e-6)
for index in range(ticks + 1):
    percent = tick_pct * index
    y = bar_top + bar_height * (1 - percent / scale_pct)
    painter.drawLine(pya.QPointF(bar_left + 18, y), pya.QPointF(bar_left + 23, y))
    draw_text(bar_left + 27, y + 4, f"{supply * percent * 10:.2f} mV  {percent:.2f}%", label_font)
draw_text(bar_left, 38, f"mV, % of {supply:.2f} V", label_font)

# scale bar
bar = 50.0
bar_x, bar_y = left, height - 14
painter.setPen(pen("#000000", 1.5))
painter.drawLine(pya.QPointF(bar_x, bar_y), pya.QPointF(bar_x + bar * scale, bar_y))
for mark in (0.0, bar / 2, bar):
    painter.drawLine(pya.QPointF(bar_x + mark * scale, bar_y - 5), pya.QPointF(bar_x + mark * scale, bar_y))
draw_text(bar_x + bar * scale + 6, bar_y + 1, f"{bar:.0f} um", label_font)

painter.end()
if not image.save(output, "PNG"):
    print(f"FAIL could not write {output}")
    sys.exit(1)
print(f"drop map {output}: {width} x {height} pixels, tiles of {tile} um, worst {1000 * top[0]:.1f} mV "
      f"({100 * top[0] / supply:.2f}% of {supply} V) at {top[1]}, red at {scale_pct}%")
