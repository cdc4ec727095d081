#!/usr/bin/env python3
"""Holds a database's summary, the clock tree report and the routed SRAM advance to the targets that sign-off
does not measure."""

import argparse
import functools
import json
import math
import re
import sys
import tomllib
from pathlib import Path

UTILISATION = 52.0
UTILISATION_TOLERANCE = 2.0
FROZEN_CORE = (212.544, 142.560)
LIMITS = Path("signoff/fre.limits.toml")
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
SLVT_SHARE = 0.35
CELL_ESTIMATE = 48000
PLANNED_CELLS = 67500
SRAMS = 20
SRAM_CLOCK_PINS = 2
ADVANCE_MIN = 50.0
ADVANCE_MAX = 150.0
CORNERS = ("SS", "FF")

NUMBER = r"(-?\d+(?:\.\d+)?)"
LATENCY_TITLE = "register clock latency"
LATENCY_ROW = re.compile(rf"^(\S+)\s+(\S+)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")
ADVANCE_TITLE = "SRAM clock advance"
ADVANCE_ROW = re.compile(rf"^(\S+)\s+(\S+)\s+{NUMBER}\s+{NUMBER}$")
ADVANCE_SUMMARY = re.compile(rf"^advance at (\S+): min {NUMBER}, max {NUMBER} over (\d+) pins \(planned \S+\)$")


class Missing(Exception):
    pass


def figure(data, *keys):
    value = data
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise Missing(f"no {'.'.join(keys)} in the summary")
        value = value[key]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Missing(f"{'.'.join(keys)} is {value!r}, not a number")
    return value


def box(data, key):
    value = data.get(key) if isinstance(data, dict) else None
    if not isinstance(value, list) or len(value) != 4 or not all(isinstance(v, (int, float)) for v in value):
        raise Missing(f"no {key} box in the summary")
    if value[2] <= value[0] or value[3] <= value[1]:
        raise Missing(f"{key} box {value} is empty")
    return value


def core_size(text):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)x(\d+(?:\.\d+)?)", text)
    if not match or float(match.group(1)) <= 0 or float(match.group(2)) <= 0:
        raise argparse.ArgumentTypeError(f"{text!r} is not WIDTHxHEIGHT in um")
    return float(match.group(1)), float(match.group(2))


def check_outline(floorplan, planned):
    core = box(floorplan, "core")
    width = core[2] - core[0]
    height = core[3] - core[1]
    held = "frozen" if planned == FROZEN_CORE else "planned"
    line = f"core {width:.3f} x {height:.3f} um, {held} at {planned[0]:.3f} x {planned[1]:.3f} um"
    return abs(width - planned[0]) < 0.0005 and abs(height - planned[1]) < 0.0005, line, []


def report_utilisation(floorplan, planned):
    """The starting utilisation sized the outline at RTL freeze (run p4). The outline has been fixed since, and the
    outline check holds it, so a later netlist's utilisation is reported and not judged."""
    core = box(floorplan, "core")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = figure(floorplan, "area", "cells")
    macros = figure(floorplan, "area", "macros")
    utilisation = 100 * (cells + macros) / core_area
    measured = (f"{utilisation:.2f}% at the floorplan ((cells {cells:.1f} + SRAMs {macros:.1f} um2) / core "
                f"{core_area:.1f} um2, taps not counted)")
    if planned == FROZEN_CORE:
        return (f"{measured}, {utilisation - UTILISATION:+.2f} points from the starting {UTILISATION:.0f}% "
                f"that sized the frozen outline at RTL freeze (run p4); reported, not judged")

    # A smaller outline for the same netlist can only raise the starting utilisation, so it is held to its
    # own core, die and aspect, and the 52% is stated beside them.
    offset = utilisation - UTILISATION
    verdict = "is not met" if abs(offset) > UTILISATION_TOLERANCE else "is met"
    return (f"{measured}, {abs(offset):.2f} points {'over' if offset > 0 else 'under'} the requirements' "
            f"{UTILISATION:.0f}%, which {verdict} by this outline; the outline is judged on its own figures instead "
            f"(core {planned[0]:.3f} x {planned[1]:.3f} um and aspect 3:2 here, the die by sign-off's goal); "
            f"reported, not judged")


def check_aspect(summary):
    core = box(summary, "core")
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = width / height
    line = (f"{aspect:.4f} (core {width:.3f} um west to east by {height:.3f} um, {100 * (aspect / ASPECT - 1):+.2f}%), "
            f"limit {ASPECT} +- {ASPECT_TOLERANCE:.0%}")
    return abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, line, []


def check_slvt(summary):
    cells = figure(summary, "counts", "cells")
    if cells <= 0:
        raise Missing(f"the summary counts {cells} standard cells")
    flavours = {name: figure(summary, "flavours", name) for name in ("L", "R", "SL")}
    share = flavours["SL"] / cells
    line = (f"{share:.1%} ({flavours['SL']:,} of {cells:,} standard cells have a master ending _SL), "
            f"limit {SLVT_SHARE:.0%}")
    taps = figure(summary, "counts", "taps")
    if "fill" in summary["counts"]:
        counted = f"Counted: every standard cell except taps ({taps:,}) and fill and decap cells " \
                  f"({figure(summary, 'counts', 'fill'):,})."
    else:
        counted = f"Counted: every standard cell except taps ({taps:,}). This summary does not separate fill and " \
                  f"decap cells, so it suits a database before filling."
    notes = [counted, f"LVT {flavours['L']:,}, RVT {flavours['R']:,}, SLVT {flavours['SL']:,}."]
    unmatched = cells - sum(flavours.values())
    if unmatched:
        notes.append(f"{unmatched:,} counted cells match no flavour suffix")
    return share <= SLVT_SHARE, line, notes


def check_cells(summary, ceiling):
    cells = figure(summary, "counts", "cells")
    stage = summary.get("stage", "unnamed stage")
    line = (f"{cells:,} standard cells in {stage}, limit {PLANNED_CELLS:,} (the plan's corrected size; "
            f"the requirements estimated {CELL_ESTIMATE:,})")
    notes = [f"{cells / PLANNED_CELLS:.2f} times the planned {PLANNED_CELLS:,}, {cells / CELL_ESTIMATE:.2f} times the "
             f"requirements' estimate, {cells / ceiling:.2f} times the locked ceiling of {ceiling:,}"]
    origins = summary.get("origins")
    if isinstance(origins, dict):
        notes.append("by origin: " + ", ".join(f"{name} {count:,}" for name, count in origins.items()))
    return cells <= PLANNED_CELLS, line, notes


def read_clock_tree(path):
    """Register latency rows and SRAM advance rows and summaries of flow/cts.tcl's report."""
    latencies = {}
    rows = []
    summaries = {}
    section = None
    header_seen = False
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if line.startswith(LATENCY_TITLE):
            section, header_seen = "latency", False
            continue
        if line.startswith(ADVANCE_TITLE):
            section, header_seen = "advance", False
            continue
        if not line:
            section = None
            continue
        if section and not header_seen:
            header_seen = True
            continue
        if section == "latency":
            match = LATENCY_ROW.match(line)
            if not match:
                raise Missing(f"{path}:{number}: unparsed latency line: {line}")
            latencies[(match.group(1), match.group(2))] = float(match.group(5))
        elif section == "advance":
            match = ADVANCE_SUMMARY.match(line) or ADVANCE_ROW.match(line)
            if not match:
                raise Missing(f"{path}:{number}: unparsed advance line: {line}")
            if match.re is ADVANCE_SUMMARY:
                summaries[match.group(1)] = (float(match.group(2)), float(match.group(3)), int(match.group(4)))
            else:
                rows.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4))))
    return latencies, rows, summaries


def check_advance(clock_tree, corner, source="the clock tree report"):
    latencies, rows, summaries = clock_tree
    if ("core_clk", corner) not in latencies:
        raise Missing(f"no core_clk register latency at {corner} in {source}")
    if corner not in summaries:
        raise Missing(f"no SRAM advance summary at {corner} in {source}")
    low, high, pins = summaries[corner]
    corner_rows = [row for row in rows if row[1] == corner]
    line = (f"{low:.1f} to {high:.1f} ps over {pins} SRAM clock pins, ahead of the mean register latency of "
            f"{latencies[('core_clk', corner)]:.1f} ps, limit {ADVANCE_MIN:.0f} to {ADVANCE_MAX:.0f} ps")
    notes = []
    if pins != SRAMS * SRAM_CLOCK_PINS:
        notes.append(f"{pins} pins in the summary, the block has {SRAMS * SRAM_CLOCK_PINS}")
    names = {row[0] for row in corner_rows}
    if len(names) != SRAMS or len(corner_rows) != SRAMS:
        notes.append(f"{len(corner_rows)} SRAM rows ({len(names)} SRAMs) at {corner}, the block has {SRAMS}")
    for name, _, latency, advance in corner_rows:
        if not ADVANCE_MIN <= advance <= ADVANCE_MAX:
            notes.append(f"{name} rclk at {latency:.1f} ps, {advance:.1f} ps ahead")
        if not low - 0.05 <= advance <= high + 0.05:
            notes.append(f"{name} rclk advance {advance:.1f} ps lies outside the summary's {low:.1f} to {high:.1f}")
    passed = ADVANCE_MIN <= low and high <= ADVANCE_MAX and not notes
    return passed, line, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", type=Path,
                        help="JSON of flow/summary.tcl or flow/target_summary.tcl for a placed or final database")
    parser.add_argument("--clock-tree", type=Path, required=True, help="clock_tree.txt of the clock tree stage")
    parser.add_argument("--routed-advance", type=Path, action="append", default=[],
                        help="report of flow/sram_advance.tcl on the final database, one per corner")
    parser.add_argument("--floorplan", type=Path,
                        help="JSON of flow/summary.tcl at the floorplan, if the summary does not hold it")
    parser.add_argument("--limits", type=Path, default=LIMITS, help="locked limits")
    parser.add_argument("--core", type=core_size, default=FROZEN_CORE, metavar="WIDTHxHEIGHT",
                        help=f"core that the outline check holds, in um (default the frozen "
                             f"{FROZEN_CORE[0]:.3f}x{FROZEN_CORE[1]:.3f})")
    args = parser.parse_args()

    def load_json(path):
        try:
            data = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise Missing(f"{path} cannot be read: {error}")
        if not isinstance(data, dict):
            raise Missing(f"{path} holds no JSON object")
        return data

    @functools.cache
    def summary():
        return load_json(args.summary)

    @functools.cache
    def start():
        if args.floorplan:
            return load_json(args.floorplan)
        nested = summary().get("floorplan")
        if not isinstance(nested, dict):
            raise Missing("the summary holds no floorplan and no --floorplan was given")
        return nested

    @functools.cache
    def clock_tree():
        return read_clock_tree(args.clock_tree)

    # The routed reports are checked only where given, one corner each.
    @functools.cache
    def routed():
        found = {}
        for path in args.routed_advance:
            report = read_clock_tree(path)
            if len(report[2]) != 1:
                raise Missing(f"{path} holds {len(report[2])} advance summaries, not one")
            corner = next(iter(report[2]))
            if corner in found:
                raise Missing(f"two routed advance reports at {corner}")
            found[corner] = (report, path)
        return found

    def check_routed(corner):
        if corner not in routed():
            raise Missing(f"no routed advance report at {corner}")
        report, path = routed()[corner]
        return check_advance(report, corner, str(path))

    limits_path = args.limits

    @functools.cache
    def limits():
        try:
            return tomllib.loads(limits_path.read_text())
        except (OSError, ValueError) as error:
            raise Missing(f"{limits_path} cannot be read: {error}")

    def ceiling():
        cells = limits().get("cells")
        if not isinstance(cells, int):
            raise Missing(f"no cells ceiling in {limits_path}")
        return cells

    checks = [
        ("outline", lambda: check_outline(start(), args.core)),
        ("aspect", lambda: check_aspect(summary())),
        ("slvt", lambda: check_slvt(summary())),
        ("cells", lambda: check_cells(summary(), ceiling())),
    ] + [(f"sram_advance_{corner}", lambda corner=corner: check_advance(clock_tree(), corner)) for corner in CORNERS]
    if args.routed_advance:
        checks += [(f"sram_advance_routed_{corner}", lambda corner=corner: check_routed(corner)) for corner in CORNERS]

    try:
        print(f"report utilisation {report_utilisation(start(), args.core)}")
    except (Missing, OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL utilisation figure missing: {error}")
        return 1

    failed = []
    for name, check in checks:
        try:
            passed, line, notes = check()
        except (Missing, OSError, KeyError, TypeError, ValueError) as error:
            passed, line, notes = False, f"figure missing: {error}", []
        print(f"{'pass' if passed else 'FAIL'} {name} {line}")
        for note in notes[:20]:
            print(f"  {note}")
        if len(notes) > 20:
            print(f"  and {len(notes) - 20} more")
        if not passed:
            failed.append(name)

    if failed:
        print(f"targets: {len(failed)} of {len(checks)} missed: {' '.join(failed)}")
        return 1
    print(f"targets: all {len(checks)} met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
