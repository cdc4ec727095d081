#!/usr/bin/env python3
"""Writes the floorplan check's failing cases from a placed summary (flow/summary.tcl's JSON).

Give the case names to write only those (make_floorplan_cases.py SUMMARY floorplan_half_track).
"""
import copy
import json
import sys
from pathlib import Path


def wrong_orientation(case):
    # a set A SRAM turned to R0, so that its pins face away from its channel
    macro = next(m for m in case["macros"] if m["name"].endswith("u_ram_a0.u_macro"))
    macro["orient"] = "R0"
    return case


def mixed_clocks(case):
    # the ring_clk chain seen with a core_clk flop on it
    ring = next(c for c in case["chains"] if c["clocks"] == ["ring_clk"])
    ring["clocks"] = ["core_clk", "ring_clk"]
    return case


def half_track(case):
    # merge unit 1's set A column moved up by half an M4 track (0.024 um), so that every pin of its
    # three SRAMs lies between two tracks
    column = [m for m in case["macros"] if m["name"].startswith("u_merge1.u_ram_a")]
    if len(column) != 3:
        sys.exit(f"{len(column)} SRAMs in merge unit 1's set A column, expected 3")
    for macro in column:
        box = macro["box"]
        macro["box"] = [box[0], round(box[1] + 0.024, 3), box[2], round(box[3] + 0.024, 3)]
    return case


# The cases come from two placements, so a case is written again only from its own summary.
CASES = {
    # an early A0 placement, core 212.112 x 142.560 um
    "floorplan_wrong_orientation": wrong_orientation,
    "floorplan_mixed_clocks": mixed_clocks,
    # B0's placement of run p17 (build/fre_b0/place/fre_place.json)
    "floorplan_half_track": half_track,
}


def main():
    summary = json.loads(Path(sys.argv[1]).read_text())
    names = sys.argv[2:] or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        sys.exit(f"no case {' '.join(unknown)}; cases are {' '.join(CASES)}")
    folder = Path(__file__).parent

    for name in names:
        case = CASES[name](copy.deepcopy(summary))
        (folder / f"{name}.json").write_text(json.dumps(case, indent=1) + "\n")


if __name__ == "__main__":
    main()
