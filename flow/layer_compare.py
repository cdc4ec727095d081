#!/usr/bin/env python3
"""Compares two GDS files of the block layer by layer, and fails where a layer below V1 differs."""

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

# A metal-only change may touch V1 and the layers above it, and nothing else.
METAL_ONLY = re.compile(r"^(V[1-9]|M[2-9])$")
TILE_UM = 25.0


class Unreadable(Exception):
    pass


def layer_names(path):
    """{(layer, datatype): name} from a KLayout layer properties file."""
    names = {}
    text = path.read_text()
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*<source>(\d+)/(\d+)@", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise Unreadable(f"{path} names no layer")
    return names


def read(path, top_name):
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    named = [cell for cell in tops if cell.name == top_name] if top_name else tops
    if len(named) != 1:
        raise Unreadable(f"{path} has top cells {', '.join(cell.name for cell in tops)}")
    return layout, named[0]


def polygons(layout, top, index):
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.SRegions
    return shapes


def texts(layout, top, index):
    found = set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def xor(layout, top_a, index_a, top_b, index_b, threads):
    """The XOR of one layer of both layouts, in tiles, merged across the tile edges."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.input("a", polygons(layout, top_a, index_a))
    processor.input("b", polygons(layout, top_b, index_b))
    result = db.Region()
    processor.output("o", result)
    processor.queue("_output(o, _tile & (a ^ b))")
    processor.execute("layer XOR")
    return result.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path, help="GDS of the earlier stepping")
    parser.add_argument("after", type=Path, help="GDS of the later stepping")
    parser.add_argument("--layers", type=Path, required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--top", default="", help="top cell, if the files hold more than one")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", type=Path, help="file to write the table to as well")
    args = parser.parse_args()

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    started = time.time()
    try:
        names = layer_names(args.layers)
        before, top_before = read(args.before, args.top)
        after, top_after = read(args.after, args.top)
        if abs(before.dbu - after.dbu) > 1e-12:
            raise Unreadable(f"database units differ: {before.dbu} and {after.dbu}")
        if top_before.name != top_after.name:
            raise Unreadable(f"top cells differ: {top_before.name} and {top_after.name}")
    except (OSError, Unreadable) as error:
        print("FAIL read")
        print(f"  {error}")
        return 2

    infos = sorted({(info.layer, info.datatype) for layout in (before, after)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    say(f"  {args.before} against {args.after}, top cell {top_before.name}")
    say(f"  {'layer':<8} {'name':<16} {'shapes':>9} {'shapes':>9} {'changed':>8} {'XOR um2':>11}  level")
    failed = []
    changed_above = []
    for layer, datatype in infos:
        index_before = before.find_layer(layer, datatype)
        index_after = after.find_layer(layer, datatype)
        if index_before is None:
            index_before = before.layer(layer, datatype)
        if index_after is None:
            index_after = after.layer(layer, datatype)
        name = names.get((layer, datatype), "")
        base = name.split()[0] if name else ""
        metal_only = bool(METAL_ONLY.match(base))
        count_before = db.Region(polygons(before, top_before, index_before)).count()
        count_after = db.Region(polygons(after, top_after, index_after)).count()
        difference = xor(before, top_before, index_before, top_after, index_after, args.threads)
        labels_before = texts(before, top_before, index_before)
        labels_after = texts(after, top_after, index_after)
        label_changes = len(labels_before ^ labels_after)
        changes = difference.count() + label_changes
        area = difference.area() * before.dbu * before.dbu
        level = "V1 and up" if metal_only else "below V1"
        say(f"  {layer:>3}/{datatype:<4} {name or '(unnamed)':<16} {count_before:>9} {count_after:>9} {changes:>8} "
            f"{area:>11.4f}  {level}")
        if changes and metal_only:
            changed_above.append(f"{layer}/{datatype}")
        if changes and not metal_only:
            failed.append((f"{layer}/{datatype}", name, difference, labels_before ^ labels_after))

    say(f"  {len(infos)} layers compared in {time.time() - started:.0f} s; "
        f"changed from V1 up: {' '.join(changed_above) or 'none'}")
    if failed:
        say("FAIL below_v1")
        for layer, name, difference, labels in failed:
            boxes = sorted((polygon.bbox() for polygon in difference.each()), key=lambda box: (box.bottom, box.left))
            where = "; ".join(f"{box.left * before.dbu:.3f} {box.bottom * before.dbu:.3f} to "
                              f"{box.right * before.dbu:.3f} {box.top * before.dbu:.3f}" for box in boxes[:3])
            say(f"  {layer} {name or '(unnamed)'}: {difference.count()} shapes differ"
                + (f", first at {where}" if where else "") + (f", {len(labels)} labels differ" if labels else ""))
    else:
        say("pass below_v1")
    say("layer comparison failed" if failed else "layer comparison passed")
    if args.report:
        args.report.write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
