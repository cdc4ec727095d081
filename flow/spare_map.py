#!/usr/bin/env python3
"""Holds the spare cells of a placed or final database to the area and reach targets, and writes the
spare-cell map of a revision with the spares that a metal-only change has used."""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SHARE = 0.02
REACH = 20.0
GRID = 1.0
PREFIX = "spare_"
KINDS = ("SDFH", "NAND2", "NOR2", "AND2", "OR2", "XOR2", "AO22", "INV", "TIEHI", "TIELO")
KIND = re.compile(r"^(" + "|".join(KINDS) + r")x")
SPARE_NAME = re.compile(r"^spare_([A-Za-z0-9]+)_")

# Physical-only cells (taps, end caps, fillers, decaps) are left out of the cell area.
DUMP_TCL = r"""
read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
proc box_um {box dbu} {
  return [format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
puts "core [box_um [$block getCoreArea] $dbu]"
set area 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts "macro [$inst getName] [box_um [$inst getBBox] $dbu]"
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set cell [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set area [expr {$area + $cell}]
  incr count
  if {[string match spare_* [$inst getName]]} {
    puts [format "spare %s %s %s %.6f %s" [$inst getName] [$master getName] [$inst getPlacementStatus] $cell \
      [box_um [$inst getBBox] $dbu]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
      puts "pin [$inst getName] [$mterm getName] $direction [expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    set use [odb::dbStringProperty_find $inst a1_use]
    if {$use ne "NULL" && $use ne ""} {
      puts "use [$inst getName] [$use getValue]"
    }
  }
}
puts [format "cells %d %.4f" $count $area]
puts end
"""


class Unreadable(Exception):
    pass


def dump_database(database):
    if not database.is_file():
        raise Unreadable(f"{database} does not exist")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_TCL)
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", script.name],
            env={**os.environ, "SPARE_DATABASE": str(database)},
            capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"openroad did not run: {error}")
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        raise Unreadable(f"openroad exited with {result.returncode}: {result.stderr.strip()[-400:]}")
    return result.stdout


def parse_dump(text):
    core = None
    macros = []
    spares = []
    pins = {}
    uses = {}
    cells = None
    ended = False
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        # OpenROAD's own messages precede the dump
        if not fields or fields[0].startswith("["):
            continue
        try:
            if fields[0] == "core" and len(fields) == 5:
                core = tuple(float(value) for value in fields[1:])
            elif fields[0] == "macro" and len(fields) == 6:
                macros.append((fields[1], tuple(float(value) for value in fields[2:])))
            elif fields[0] == "spare" and len(fields) == 9:
                box = tuple(float(value) for value in fields[5:])
                spares.append({"name": fields[1], "master": fields[2], "status": fields[3],
                               "area": float(fields[4]), "box": box})
            elif fields[0] == "pin" and len(fields) == 5:
                pins.setdefault(fields[1], []).append((fields[2], fields[3], fields[4]))
            elif fields[0] == "use" and len(fields) >= 3:
                uses[fields[1]] = " ".join(fields[2:])
            elif fields[0] == "cells" and len(fields) == 3:
                cells = (int(fields[1]), float(fields[2]))
            elif fields[0] == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError("unknown record")
        except ValueError:
            raise Unreadable(f"dump line {number} cannot be read: {line!r}")
    if not ended:
        raise Unreadable("the dump has no end line")
    if core is None or cells is None:
        raise Unreadable("the dump gives no core box or cell area")
    for spare in spares:
        spare["pins"] = pins.get(spare["name"], [])
        spare["use"] = uses.get(spare["name"], "")
    return core, macros, spares, cells


def read_drops(path):
    names = []
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    if not names:
        raise Unreadable(f"{path} names no cluster")
    return names


def group_clusters(spares):
    clusters = {}
    for spare in spares:
        match = SPARE_NAME.match(spare["name"])
        if not match:
            raise Unreadable(f"spare {spare['name']} has no cluster in its name")
        clusters.setdefault(match.group(1), []).append(spare)
    return clusters


def centre(members):
    xs = [(spare["box"][0] + spare["box"][2]) / 2 for spare in members]
    ys = [(spare["box"][1] + spare["box"][3]) / 2 for spare in members]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def grid(low, high):
    steps = max(1, math.ceil((high - low) / GRID))
    return [low + (high - low) * index / steps for index in range(steps + 1)]


def worst_reach(core, centres):
    names = list(centres)
    xs = [centres[name][0] for name in names]
    ys = [centres[name][1] for name in names]
    worst = (-1.0, None, None)
    for px in grid(core[0], core[2]):
        across = [abs(px - x) for x in xs]
        for py in grid(core[1], core[3]):
            nearest = min(range(len(names)), key=lambda index: across[index] + abs(py - ys[index]))
            distance = across[nearest] + abs(py - ys[nearest])
            if distance > worst[0]:
                worst = (distance, (px, py), names[nearest])
    return worst


def is_used(spare, cluster):
    """A spare is used once an input leaves its cluster's ties or its output drives a net. A flop's
    clock, scan enable and scan input are wired in A0 already, so only its data input counts."""
    ties = (f"spare_{cluster}_high", f"spare_{cluster}_low")
    if spare["master"].startswith("TIE"):
        return False
    for pin, direction, net in spare["pins"]:
        if spare["master"].startswith("SDF"):
            if pin == "D" and net not in ties:
                return True
        elif direction == "out" and net != "-" or direction == "in" and net not in ties:
            return True
    return False


def write_map(path, revision, database, clusters, used):
    lines = [f"# spare-cell map of {revision}, from {database}",
             "# cluster centre_x_um centre_y_um instance master x_um y_um use"]
    for name in sorted(clusters):
        x, y = centre(clusters[name])
        for spare in sorted(clusters[name], key=lambda one: one["name"]):
            use = "-"
            if spare["name"] in used:
                wiring = " ".join(f"{pin}={net}" for pin, _, net in spare["pins"])
                use = f"{spare['use'] or 'used'}: {wiring}"
            lines.append(f"{name} {x:.3f} {y:.3f} {spare['name']} {spare['master']} "
                         f"{spare['box'][0]:.3f} {spare['box'][1]:.3f} {use}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="OpenROAD database (.odb), or a dump saved by --save-dump")
    parser.add_argument("--drop", type=Path, help="file naming clusters to leave out, one a line")
    parser.add_argument("--save-dump", type=Path, help="file to keep the database dump in")
    parser.add_argument("--map", type=Path, help="file to write the spare-cell map to")
    parser.add_argument("--revision", default="A0", help="revision named in the map")
    parser.add_argument("--gate-limit", type=int, help="most spare gates that a metal-only change may use")
    parser.add_argument("--also-used", type=Path, help="file naming spares to count as used, one a line")
    args = parser.parse_args()

    try:
        text = args.database.read_text() if args.database.suffix != ".odb" else dump_database(args.database)
        if args.save_dump:
            args.save_dump.write_text(text)
        core, macros, spares, (cell_count, cell_area) = parse_dump(text)
        clusters = group_clusters(spares)
        if not clusters:
            raise Unreadable(f"no instance named {PREFIX}* in {args.database}")
        for name in read_drops(args.drop) if args.drop else []:
            if name not in clusters:
                raise Unreadable(f"cluster {name} to drop is not in {args.database}")
            print(f"  cluster {name} left out ({len(clusters[name])} cells)")
            dropped = clusters.pop(name)
            cell_count -= len(dropped)
            cell_area -= sum(spare["area"] for spare in dropped)
        unplaced = [spare["name"] for members in clusters.values() for spare in members
                    if spare["status"] not in ("PLACED", "FIRM", "LOCKED")]
        if unplaced:
            raise Unreadable(f"{len(unplaced)} spares are not placed, {unplaced[0]} first")
        if (args.gate_limit is not None or args.map) and not any(spare["pins"] for spare in spares):
            raise Unreadable("the dump lists no spare pins, so their use cannot be told")
        used = {spare["name"] for name, members in clusters.items() for spare in members if is_used(spare, name)}
        names = {spare["name"] for members in clusters.values() for spare in members}
        for name in read_drops(args.also_used) if args.also_used else []:
            if name not in names:
                raise Unreadable(f"spare {name} to count as used is not in {args.database}")
            print(f"  spare {name} counted as used")
            used.add(name)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print("FAIL read")
        print(f"  {error}")
        return 2

    failed = []
    members = [spare for group in clusters.values() for spare in group]
    spare_area = sum(spare["area"] for spare in members)
    share = spare_area / cell_area
    print(f"  {len(members)} spare cells in {len(clusters)} clusters, {spare_area:.1f} um2, "
          f"{share:.2%} of {cell_area:.1f} um2 in {cell_count} cells")
    if share < SHARE:
        failed.append("area")
        print("FAIL area")
        print(f"  spare share {share:.2%} is under {SHARE:.0%}")
    else:
        print("pass area")

    print(f"  {'cluster':<10} {'x um':>8} {'y um':>8} {'cells':>6} {'um2':>7}")
    centres = {}
    missing = []
    for name in sorted(clusters):
        group = clusters[name]
        centres[name] = centre(group)
        print(f"  {name:<10} {centres[name][0]:8.2f} {centres[name][1]:8.2f} {len(group):6d} "
              f"{sum(spare['area'] for spare in group):7.2f}")
        kinds = {match.group(1) for match in (KIND.match(spare["master"]) for spare in group) if match}
        if set(KINDS) - kinds:
            missing.append(f"{name} lacks {' '.join(sorted(set(KINDS) - kinds))}")
    if missing:
        failed.append("kinds")
        print("FAIL kinds")
        for line in missing:
            print(f"  {line}")
    else:
        print("pass kinds")

    distance, point, nearest = worst_reach(core, centres)
    print(f"  core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um with {len(macros)} macros, "
          f"grid of {GRID} um at most")
    print(f"  worst-reached point {point[0]:.2f} {point[1]:.2f}: {distance:.2f} um to cluster {nearest}")
    if distance > REACH:
        failed.append("reach")
        print("FAIL reach")
        print(f"  {distance:.2f} um is over {REACH:.0f} um")
    else:
        print("pass reach")

    members = {spare["name"]: spare for group in clusters.values() for spare in group}
    flops = sorted(name for name in used if members[name]["master"].startswith("SDF"))
    gates = sorted(name for name in used if name not in flops)
    print(f"  {len(gates)} spare gates and {len(flops)} spare flops used")
    for name in flops + gates:
        print(f"    {name:<24} {members[name]['master']:<22} {members[name]['use'] or '(no use recorded)'}")
    if args.gate_limit is not None:
        if len(gates) > args.gate_limit:
            failed.append("gates")
            print("FAIL gates")
            print(f"  {len(gates)} spare gates used, at most {args.gate_limit}")
        else:
            print("pass gates")
        # A used flop must keep its clock and its place in a scan chain.
        loose = []
        for name in flops:
            wiring = {pin: net for pin, _, net in members[name]["pins"]}
            cluster = SPARE_NAME.match(name).group(1)
            if wiring.get("CLK", "-") == "-" or wiring.get("SI", "-") in ("-", f"spare_{cluster}_low", f"spare_{cluster}_high") \
                    or wiring.get("QN", "-") == "-":
                loose.append(name)
        if loose:
            failed.append("flops")
            print("FAIL flops")
            print(f"  not clocked or not on a chain: {' '.join(loose)}")
        else:
            print("pass flops")
    if args.map:
        write_map(args.map, args.revision, args.database, clusters, used)
        print(f"  map of {args.revision} written to {args.map}")

    if failed:
        print(f"spare check failed: {' '.join(failed)}")
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
