#!/usr/bin/env python3
"""Holds a placed design's summary (flow/summary.tcl) to the floorplan and scan targets."""

import argparse
import json
import re
import sys
from itertools import combinations
from pathlib import Path

UTILISATION = 52.0
UTILISATION_TOLERANCE = 2.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.03
ROW_MIN_WIDTH = 14.0
SLVT_SHARE = 0.35
SIGNAL_LAYERS = ("M2", "M7")
POWER_LAYERS = {"M8", "M9"}
SIDE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
MACRO_COUNT = 20
# SRAM M4 pins sit on their tracks when the lower edge is on this step
MACRO_Y_STEP = 0.048

# planned orientation by instance name: filter R0, set A mirrored (pins east), set B R0
ORIENTATIONS = [
    (re.compile(r"^u_filter\.u_ram_\d+\.u_macro$"), "R0"),
    (re.compile(r"^u_merge\d\.u_ram_a\d\.u_macro$"), "MY"),
    (re.compile(r"^u_merge\d\.u_ram_b\d\.u_macro$"), "R0"),
]

# scan: chains by clock, each under the flop limit, none ending on a synchroniser's first stage
CHAINS_BY_CLOCK = {"core_clk": 15, "ring_clk": 1}
CHAIN_LIMIT = 1000
SYNC_FIRST_STAGE = re.compile(r"\.stage1_q")

PORT_ROW = re.compile(r"^``(\w+)``\s+(in|out)\s+(\d+)\s+(west|east|north|south)\s")


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def inside(inner, outer):
    return (inner[0] >= outer[0] - 1e-6 and inner[1] >= outer[1] - 1e-6
            and inner[2] <= outer[2] + 1e-6 and inner[3] <= outer[3] + 1e-6)


def spec_ports(spec):
    ports = {}
    for line in spec.read_text().splitlines():
        match = PORT_ROW.match(line)
        if match:
            ports[match.group(1)] = (int(match.group(3)), match.group(4))
    return ports


def check_utilisation(summary, planned):
    floorplan = summary.get("floorplan")
    if not floorplan:
        return ["no floorplan summary to take the starting utilisation from"]
    core = floorplan["core"]
    used = floorplan["area"]["cells"] + floorplan["area"]["macros"]
    utilisation = 100 * used / area(core)
    print(f"  utilisation at floorplan {utilisation:.1f}% (cells and SRAMs over the core), "
          f"planned {planned:g}% +- {UTILISATION_TOLERANCE:g} points")
    if planned != UTILISATION:
        verdict = "is not met" if abs(utilisation - UTILISATION) > UTILISATION_TOLERANCE else "is met"
        print(f"  planned {planned:g}%, the requirements' {UTILISATION:g}% {verdict} by this outline "
              f"({utilisation - UTILISATION:+.1f} points)")
    if abs(utilisation - planned) > UTILISATION_TOLERANCE:
        return [f"utilisation {utilisation:.1f}% is not within {UTILISATION_TOLERANCE} points of {planned:.1f}%"]
    return []


def check_aspect(summary):
    core = summary["core"]
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    print(f"  core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, aspect {aspect:.3f}")
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        return [f"aspect {aspect:.3f} is more than {ASPECT_TOLERANCE:.0%} from {ASPECT}"]
    return []


def check_macros(summary):
    errors = []
    macros = summary["macros"]
    if len(macros) != MACRO_COUNT:
        errors.append(f"{len(macros)} SRAMs, expected {MACRO_COUNT}")
    for macro in macros:
        if not inside(macro["box"], summary["core"]):
            errors.append(f"{macro['name']} lies outside the core")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            errors.append(f"{macro['name']} is {macro['status']}, not fixed")
        if abs(macro["box"][1] / MACRO_Y_STEP - round(macro["box"][1] / MACRO_Y_STEP)) > 1e-3:
            errors.append(f"{macro['name']} lower edge {macro['box'][1]} is off the {MACRO_Y_STEP} um M4 track step")
    for first, second in combinations(macros, 2):
        if overlap(first["box"], second["box"]):
            errors.append(f"{first['name']} overlaps {second['name']}")
    return errors


def check_orientation(summary):
    errors = []
    for macro in summary["macros"]:
        planned = [orient for pattern, orient in ORIENTATIONS if pattern.match(macro["name"])]
        if not planned:
            errors.append(f"{macro['name']} has no planned column")
        elif macro["orient"] != planned[0]:
            errors.append(f"{macro['name']} orientation {macro['orient']}, planned {planned[0]}")
    return errors


def check_pins(summary, ports):
    errors = []
    seen = {}
    for pins in summary["pins"]:
        port = pins["port"]
        seen[port] = seen.get(port, 0) + pins["count"]
        if port not in ports:
            errors.append(f"port {port} is not in the port table")
            continue
        side = ports[port][1]
        if pins["side"] != side:
            errors.append(f"{pins['count']} pins of {port} are on the {pins['side']} side, the port table gives {side}")
        if pins["layer"] != SIDE_LAYERS[side]:
            errors.append(f"{pins['count']} pins of {port} are on {pins['layer']}, {side} pins use {SIDE_LAYERS[side]}")
    for port, (bits, _) in ports.items():
        if seen.get(port, 0) != bits:
            errors.append(f"port {port} has {seen.get(port, 0)} pins, the port table gives {bits} bits")
    return errors


def check_rows(summary):
    # A row ending within a halo and a site of an SRAM must be wide enough to hold taps.
    errors = []
    reach = summary["settings"]["macro_halo"] + 0.06
    for row in summary["rows"]:
        for macro in summary["macros"]:
            if overlap(row, macro["box"]):
                errors.append(f"row at y {row[1]:.3f} overlaps {macro['name']}")
                continue
            box = macro["box"]
            beside = row[3] > box[1] and row[1] < box[3] and (
                0 <= box[0] - row[2] <= reach or 0 <= row[0] - box[2] <= reach)
            if beside and row[2] - row[0] < ROW_MIN_WIDTH:
                errors.append(f"row {row[0]:.3f}-{row[2]:.3f} at y {row[1]:.3f} beside {macro['name']} "
                              f"is {row[2] - row[0]:.2f} um wide, under {ROW_MIN_WIDTH} um")
    return errors


def check_layers(summary):
    errors = []
    settings = summary["settings"]
    if (settings["min_routing_layer"], settings["max_routing_layer"]) != SIGNAL_LAYERS:
        errors.append(f"signals route on {settings['min_routing_layer']}-{settings['max_routing_layer']}, "
                      f"planned {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}")
    if set(settings["power_layers"]) != POWER_LAYERS:
        errors.append(f"power layers {settings['power_layers']}, planned {sorted(POWER_LAYERS)}")
    supplies = {supply["name"]: supply for supply in summary["supplies"]}
    for name in ("VDD", "VSS"):
        if name not in supplies:
            errors.append(f"no {name} net")
            continue
        layers = set(supplies[name]["layers"])
        print(f"  {name} wires on {' '.join(sorted(layers))}, {supplies[name]['instance_pins']} instance pins")
        if not POWER_LAYERS <= layers:
            errors.append(f"{name} has no straps on {' '.join(sorted(POWER_LAYERS - layers))}")
        if not {"M1", "M2"} <= layers:
            errors.append(f"{name} has no M1 and M2 rails")
    open_pins = summary["counts"]["open_supply_pins"]
    if open_pins:
        errors.append(f"{open_pins} instance supply pins are on no net")
    return errors


def check_cells(summary):
    errors = []
    counts = summary["counts"]
    flavours = summary["flavours"]
    total = sum(flavours.values())
    share = flavours.get("SL", 0) / total if total else 1.0
    print(f"  {counts['cells']} cells, {counts['scan_flops']} scan flops, {counts['flops']} other flops, "
          f"SLVT {share:.1%}")
    if counts["flops"]:
        errors.append(f"{counts['flops']} flops are not scan flops")
    if counts["scan_flops"] == 0:
        errors.append("no scan flops")
    if share > SLVT_SHARE:
        errors.append(f"SLVT is {share:.1%} of the cells, over {SLVT_SHARE:.0%}")
    return errors


def check_chains(summary):
    errors = []
    chains = summary["chains"]
    by_clock = {}
    for chain in chains:
        name = chain["scan_in"]
        if chain["problem"]:
            errors.append(f"chain from {name}: {chain['problem']}")
            continue
        expected_out = name.replace("scan_in", "scan_out")
        if chain["scan_out"] != expected_out:
            errors.append(f"chain from {name} ends at {chain['scan_out'] or 'no scan output'}, not {expected_out}")
        if chain["flops"] >= CHAIN_LIMIT:
            errors.append(f"chain from {name} has {chain['flops']} flops, the limit is under {CHAIN_LIMIT}")
        if len(chain["clocks"]) != 1:
            errors.append(f"chain from {name} mixes clocks {' '.join(chain['clocks'])}")
        else:
            by_clock[chain["clocks"][0]] = by_clock.get(chain["clocks"][0], 0) + 1
        if SYNC_FIRST_STAGE.search(chain["last"]):
            errors.append(f"chain from {name} ends on the synchroniser first stage {chain['last']}")
    if by_clock != CHAINS_BY_CLOCK:
        errors.append(f"chains by clock {by_clock}, planned {CHAINS_BY_CLOCK}")
    counts = summary["counts"]
    lengths = [chain["flops"] for chain in chains]
    print(f"  {len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
          f"{counts['chained_flops']} of {counts['scan_flops']} scan flops on them")
    if counts["chained_flops"] != counts["scan_flops"]:
        errors.append(f"{counts['scan_flops'] - counts['chained_flops']} scan flops are on no chain")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", type=Path, help="JSON written by flow/summary.tcl at placement")
    parser.add_argument("--spec", type=Path, default=Path("doc/interface.rst"), help="port table")
    parser.add_argument("--utilisation", type=float, default=UTILISATION, metavar="PCT",
                        help=f"planned starting utilisation (default the requirements' {UTILISATION:g}%%)")
    args = parser.parse_args()
    if not 0 < args.utilisation <= 100:
        parser.error(f"--utilisation {args.utilisation} is not a percentage")

    summary = json.loads(args.summary.read_text())
    ports = spec_ports(args.spec)
    if not ports:
        sys.exit(f"no port table found in {args.spec}")

    checks = [
        ("utilisation", lambda: check_utilisation(summary, args.utilisation)),
        ("aspect", lambda: check_aspect(summary)),
        ("macros", lambda: check_macros(summary)),
        ("orientation", lambda: check_orientation(summary)),
        ("pins", lambda: check_pins(summary, ports)),
        ("rows", lambda: check_rows(summary)),
        ("layers", lambda: check_layers(summary)),
        ("cells", lambda: check_cells(summary)),
        ("chains", lambda: check_chains(summary)),
    ]
    failed = []
    for name, check in checks:
        try:
            errors = check()
        except (KeyError, TypeError, ValueError) as error:
            errors = [f"summary cannot be read: {error!r}"]
        print(f"{'FAIL' if errors else 'pass'} {name}")
        for error in errors[:20]:
            print(f"  {error}")
        if len(errors) > 20:
            print(f"  and {len(errors) - 20} more")
        if errors:
            failed.append(name)
    if failed:
        print(f"floorplan check failed: {' '.join(failed)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
