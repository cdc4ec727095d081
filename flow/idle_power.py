#!/usr/bin/env python3
"""RTL activity of the workload's full-load and idle windows, for flow/idle_power.tcl."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH_TOP = "fre_power_tb"
DUT_SCOPE = ("fre_power_tb", "bench", "dut")
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}

# Idle means no descriptor and no pulse at the ports with the encoder enabled: bit and its duty.
IDLE_STATE = {"desc_valid": 0.0, "epoch_pulse": 0.0, "u_regs.enable_q": 1.0}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(pathlib.Path(log_path).read_text()[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}")
    return pathlib.Path(log_path).read_text()


def build(design, design_file, bench_file, bench_dir, threads):
    """Builds the power bench, unless its binary is newer than every source and was built the same way."""
    bench = design["bench"]
    packages = [name for name in bench["files"] if name.endswith("_pkg.sv")]
    benches = [name for name in bench["files"] if name not in packages]
    sources = packages + design["files"] + benches + [bench_file]
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--timescale", bench["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads),
               "--Mdir", str(bench_dir), "--top-module", BENCH_TOP, "-o", "power_bench",
               f"-I{pathlib.Path(bench_file).parent}", f"-I{pathlib.Path(design['files'][0]).parent}"] + sources
    binary = bench_dir / "power_bench"
    recorded = bench_dir / "command.txt"
    newest = max((ROOT / name).stat().st_mtime for name in sources + [design_file])
    if binary.exists() and binary.stat().st_mtime > newest and recorded.exists() \
            and recorded.read_text() == " ".join(command):
        return binary
    bench_dir.mkdir(parents=True, exist_ok=True)
    run(command, bench_dir / "build.log")
    recorded.write_text(" ".join(command))
    return binary


def parse_saif(path):
    """Returns the high time in ps and the toggle count of every bit under the DUT."""
    text = path.read_text()
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", text)
    if not timescale:
        fail(f"no TIMESCALE in {path}")
    scale_ps = int(timescale.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[timescale.group(2)]
    bits = {}
    scope = []
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE"):
            scope.append(line.split(None, 1)[1])
        elif line == "(NET":
            scope.append(None)
        elif line == ")":
            if scope:
                scope.pop()
        elif line.startswith("(") and "(TC" in line and tuple(scope[:3]) == DUT_SCOPE:
            name = line[1:].split(None, 1)[0].replace("\\", "")
            fields = dict(re.findall(r"\((T[01ZXBC])\s+(\d+)\)", line))
            path_names = [part for part in scope[3:] if part is not None]
            bits[".".join(path_names + [name])] = (int(fields["T1"]) * scale_ps, int(fields["TC"]))
    if not bits:
        fail(f"no signal of {'.'.join(DUT_SCOPE)} in {path}")
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the activity files and run logs")
    parser.add_argument("--bench-dir", help="build folder of the power bench (default: OUT/bench)")
    parser.add_argument("--idle-plusargs", help="file of extra plusargs for the idle window run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--design", default="design.json", help="design description, from the repository root")
    parser.add_argument("--power-bench", default="tb/fre_power_tb.sv", help="the power bench, from the repository root")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / args.design).read_text())
    period_ns = design["clocks"][0]["period_ns"]
    clock_port = design["clocks"][0]["port"]
    binary = build(design, args.design, args.power_bench, pathlib.Path(args.bench_dir or out / "bench").resolve(),
                   args.threads)
    # The SRAMs hold their read data between reads, as in sign-off's power run.
    workload = [entry.split() for entry in design["bench"]["plusargs"] if "+test=workload" in entry.split()]
    if len(workload) != 1:
        fail(f"{args.design} has {len(workload)} bench runs with +test=workload, expected 1")
    base = [str(binary), "+verilator+seed+1"] + workload[0] + ["+sram_hold_read_data", f"+period_ns={period_ns}"]

    # whole run, for its verdict and window marks
    log = run(base, out / "workload.log")
    if "BENCH FAIL" in log or not re.search(r"^BENCH PASS$", log, re.MULTILINE):
        fail(f"workload run did not pass, see {out / 'workload.log'}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", log, re.MULTILINE))
    for names in WINDOWS.values():
        for name in names:
            if name not in figures:
                fail(f"workload run printed no FIGURE {name}")

    extra = {"load": [], "idle": []}
    if args.idle_plusargs:
        lines = pathlib.Path(args.idle_plusargs).read_text().splitlines()
        extra["idle"] = [word for line in lines if not line.startswith("#") for word in line.split()]

    for window, (start, end) in WINDOWS.items():
        # Each dump runs from time zero, so the window is the difference of a dump to its end
        # and a dump to its start. Both ends sit a quarter period past the marked edges, so
        # that the window holds exactly the edges from the first mark to the last.
        from_ns = float(figures[start]) + period_ns / 4
        to_ns = float(figures[end]) + period_ns / 4
        dumps = {}
        for edge, stop_ns, plusargs in (("from", from_ns, []), ("to", to_ns, extra[window])):
            saif = out / f"{window}_{edge}.saif"
            saif.unlink(missing_ok=True)
            run(base + [f"+activity={saif}", f"+stop_ns={stop_ns:.4f}", f"+window_from_ns={from_ns:.4f}"]
                + plusargs, out / f"{window}_{edge}.log")
            if not saif.exists():
                fail(f"the {window} run wrote no {saif}")
            dumps[edge] = parse_saif(saif)
        if dumps["from"].keys() != dumps["to"].keys():
            fail(f"the two dumps of the {window} window hold different signals")

        # The bench's core clock must show every cycle of the window, once.
        duration_ns = to_ns - from_ns
        cycles = duration_ns / period_ns
        bits = {name: (dumps["to"][name][0] - dumps["from"][name][0], dumps["to"][name][1] - dumps["from"][name][1])
                for name in dumps["to"]}
        if clock_port not in bits or abs(bits[clock_port][1] - 2 * cycles) > 0.01 * 2 * cycles:
            fail(f"{clock_port} does not toggle twice in each of the {cycles:.0f} cycles of the {window} window")
        if window == "idle":
            for name, duty in IDLE_STATE.items():
                if name not in bits or bits[name][1] != 0 or abs(bits[name][0] / (duration_ns * 1000.0) - duty) > 1e-6:
                    fail(f"{name} is not held at {duty:.0f} over the idle window")

        table = out / f"{window}.activity"
        with open(table, "w") as handle:
            handle.write(f"# {window} window {from_ns:.4f} to {to_ns:.4f} ns, {cycles:.0f} cycles of {clock_port}\n")
            handle.write("# bit, transitions per ns, duty\n")
            for name, (high_ps, toggles) in sorted(bits.items()):
                duty = min(1.0, max(0.0, high_ps / (duration_ns * 1000.0)))
                handle.write(f"{name} {toggles / duration_ns:.6g} {duty:.4f}\n")
        print(f"{window}: {from_ns:.1f} to {to_ns:.1f} ns, {cycles:.0f} cycles, {len(bits)} bits in {table}")


if __name__ == "__main__":
    main()
