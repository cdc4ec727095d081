#!/usr/bin/env python3
"""Writes a copy of a GDS with one standard cell moved right by one site, which the layer comparison must reject."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def site_width(lef):
    match = re.search(r"^\s*SITE\s+\S+.*?^\s*SIZE\s+([\d.]+)\s+BY", lef.read_text(), re.M | re.S)
    if not match:
        sys.exit(f"{lef} defines no site")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path, help="GDS of the block")
    parser.add_argument("out", type=Path, help="GDS to write")
    parser.add_argument("--lef", type=Path, required=True, help="cell LEF that defines the row site")
    parser.add_argument("--cell", default="NAND2x1", help="the moved instance is the lowest, then leftmost, of a cell "
                        "whose name starts with this")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.top_cells()[0]
    candidates = [inst for inst in top.each_inst() if inst.cell.name.startswith(args.cell) and not inst.is_regular_array()]
    if not candidates:
        sys.exit(f"no instance of {args.cell}* in {args.gds}")
    inst = min(candidates, key=lambda one: (one.bbox().bottom, one.bbox().left))
    step = round(site_width(args.lef) / layout.dbu)
    before = inst.bbox()
    inst.transform(db.Trans(db.Vector(step, 0)))
    layout.write(str(args.out))
    print(f"moved {inst.cell.name} at {before.left * layout.dbu:.3f} {before.bottom * layout.dbu:.3f} "
          f"by {step * layout.dbu:.3f} um into {args.out}")


if __name__ == "__main__":
    main()
