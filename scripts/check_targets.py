#!/usr/bin/env python3
"""Hold genoa_phv to the targets that sign-off does not measure: clock insertion delay, utilization and outline,
SLVT share and key latency."""

import argparse
import glob
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

INSERTION_LIMIT_PS = 350.0
# Leaf nets of a built tree drive tens of sinks. A clock net with more loads than this is taken as no tree, so a
# database from before the tree fails the check instead of reporting the latency of an ideal net.
TREE_FANOUT_LIMIT = 100

TARGET_UTILIZATION = check_floorplan.TARGET_UTILIZATION
UTILIZATION_TOLERANCE = check_floorplan.UTILIZATION_TOLERANCE
TARGET_ASPECT = check_floorplan.TARGET_ASPECT
ASPECT_TOLERANCE = check_floorplan.ASPECT_TOLERANCE

SLVT_LIMIT_PCT = 35.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}

KEY_LATENCY_LIMIT = 7
KEY_LATENCY_FIGURES = ("bench_key_latency_cycles", "bench_max_key_latency_cycles")
KEY_LATENCY_RUN = "run/test=workload"

STA_COMMAND = ["openroad", "-no_splash", "-no_init", "-exit"]
STA_TIMEOUT_S = 3600


class Results(check_floorplan.Results):
    pass


def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef")))
    if not lefs:
        raise FileNotFoundError(f"no LEF files in {platform}")
    return lefs


def lef_classes(paths):
    classes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:1] == ["CLASS"]:
                    classes[name] = " ".join(w for w in words[1:] if w != ";")
                    name = None
    return classes


def require_file(path, what):
    if not path or not Path(path).is_file():
        raise FileNotFoundError(f"no {what} at {path}")
    return Path(path)


# insertion delay

def run_latency(args):
    """Times the database in OpenSTA and returns the folder with sinks.tsv."""
    require_file(args.design, "database")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "done").unlink(missing_ok=True)
    environment = dict(os.environ, KIT=args.kit, LAYER_RC=args.layer_rc, SDC=args.sdc, DESIGN=args.design,
                       TOP=args.top, PARASITICS=args.parasitics, CLOCKS="propagated", CLOCK=args.clock,
                       OUT=str(out), THREADS=str(args.threads))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_latency.tcl")
    with open(out / "clock_latency.log", "w") as log:
        status = subprocess.run(STA_COMMAND + [script], env=environment, stdout=log, stderr=subprocess.STDOUT,
                                timeout=STA_TIMEOUT_S).returncode
    if status != 0 or not (out / "done").is_file():
        raise RuntimeError(f"the timer stopped with status {status}, see {out / 'clock_latency.log'}")
    return out / "sinks.tsv"


def read_sinks(path):
    sinks = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["sink", "kind", "arrival_ps", "clocks", "net_loads"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in ("register", "macro"):
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            arrival = float(fields[2]) if re.fullmatch(r"-?[\d.]+(e[-+]?\d+)?", fields[2]) else math.inf
            sinks.append({"name": fields[0], "kind": fields[1], "arrival": arrival,
                          "clocks": set(filter(None, fields[3].split(","))), "loads": int(fields[4])})
    return sinks


def check_insertion(results, sinks, clock, sram_pins, limit):
    registers = [s for s in sinks if s["kind"] == "register"]
    macros = [s for s in sinks if s["kind"] == "macro" and clock in s["clocks"]]
    results.check(bool(registers), "insertion:registers", f"{len(registers)} register clock pins on {clock}")

    results.check(len(macros) == sram_pins, "insertion:sram_pins",
                  f"{len(macros)} SRAM clock pins reached by {clock}, {sram_pins} expected")
    unreached = [s["name"] for s in sinks if s["kind"] == "macro" and clock not in s["clocks"]]
    results.check(not unreached, "insertion:sram_clock",
                  "every SRAM clock pin is on " + clock if not unreached else "not on " + clock + ": "
                  + " ".join(unreached[:6]))

    timed = registers + macros
    crowded = max(timed, key=lambda s: s["loads"], default=None)
    results.check(crowded is not None and crowded["loads"] <= TREE_FANOUT_LIMIT, "insertion:tree",
                  "no clock tree" if crowded is None else
                  f"largest clock net drives {crowded['loads']} loads (at {crowded['name']}), at most "
                  f"{TREE_FANOUT_LIMIT} in a built tree")

    untimed = [s["name"] for s in timed if not math.isfinite(s["arrival"])]
    results.check(not untimed, "insertion:timed",
                  "every sink has an arrival" if not untimed else f"{len(untimed)} sinks without arrival, first "
                  + " ".join(untimed[:4]))

    late = sorted((s for s in timed if math.isfinite(s["arrival"]) and s["arrival"] > limit),
                  key=lambda s: -s["arrival"])
    arrivals = [s["arrival"] for s in timed if math.isfinite(s["arrival"])]
    worst = max(timed, key=lambda s: s["arrival"] if math.isfinite(s["arrival"]) else -1, default=None)
    summary = (f"{len(timed)} sinks, latency {min(arrivals, default=0):.1f} to {max(arrivals, default=0):.1f} ps"
               + (f", worst {worst['name']}" if worst else ""))
    results.check(bool(arrivals) and not late, "insertion:limit",
                  f"{summary}, limit {limit:.0f} ps" + (f"; {len(late)} over: " + " ".join(
                      f"{s['name']} {s['arrival']:.1f}" for s in late[:5]) if late else ""))
    sram_arrivals = [s["arrival"] for s in macros if math.isfinite(s["arrival"])]
    if sram_arrivals:
        print(f"note: SRAM clock pins {min(sram_arrivals):.1f} to {max(sram_arrivals):.1f} ps")


def insertion(args, results):
    sinks_path = Path(args.sinks) if args.sinks else run_latency(args)
    require_file(sinks_path, "sink table")
    check_insertion(results, read_sinks(sinks_path), args.clock, args.sram_pins, args.limit)


# utilization and outline

def die_points(path):
    """The DIEAREA points of a DEF in microns."""
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", line)]
                return [(numbers[i] / units, numbers[i + 1] / units) for i in range(0, len(numbers) - 1, 2)]
            elif line.startswith("COMPONENTS"):
                break
    return None


def rectangle(points):
    """The box of points that describe a rectangle, else None."""
    if not points or len(points) not in (2, 4):
        return None
    xs = sorted({p[0] for p in points})
    ys = sorted({p[1] for p in points})
    if len(xs) != 2 or len(ys) != 2:
        return None
    if len(points) == 4 and len(set(points)) != 4:
        return None
    return (xs[0], ys[0], xs[1], ys[1])


def check_die(results, path, label):
    box = rectangle(die_points(path))
    results.check(box is not None, f"{label}:rectangle",
                  "die is a rectangle" if box else f"DIEAREA of {path} is not a rectangle")
    if box is None:
        return None
    width, height = box[2] - box[0], box[3] - box[1]
    aspect = width / height
    results.check(abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE, f"{label}:aspect",
                  f"die {width:.3f} x {height:.3f} um, {aspect:.4f} to 1, target {TARGET_ASPECT} within "
                  f"{ASPECT_TOLERANCE}")
    return box


def outline(args, results):
    masters = check_floorplan.read_lefs(args.lef or kit_lefs())
    start = require_file(args.floorplan, "floorplan DEF")
    box = check_die(results, start, "start")
    design = check_floorplan.read_def(start)
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if unknown:
        raise ValueError(f"masters missing from the LEFs: {' '.join(unknown[:5])}")
    percent, core = check_floorplan.utilization(design, masters)
    if percent is None:
        raise ValueError(f"{start} has no rows")
    results.check(abs(percent - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE, "start:utilization",
                  f"{percent:.2f}% (cells, taps and macros over a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f}"
                  f" um core), target {TARGET_UTILIZATION}% within {UTILIZATION_TOLERANCE} point")
    for later in args.later:
        path = require_file(later, "DEF")
        later_box = check_die(results, path, Path(path).stem)
        if box and later_box:
            same = all(abs(a - b) < 1e-6 for a, b in zip(box, later_box))
            results.check(same, f"{Path(path).stem}:unchanged",
                          "same die as at the start of placement" if same else f"die {later_box} against {box}")


# slvt share

def component_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    masters.append(words[2])
    raise ValueError(f"{path} has no complete COMPONENTS section")


def slvt(args, results):
    classes = lef_classes(args.lef or kit_lefs())
    for design in args.designs:
        path = require_file(design, "DEF")
        label = Path(path).stem
        masters = component_masters(path)
        unknown = sorted({m for m in masters if m not in classes})
        if unknown:
            raise ValueError(f"{path}: masters missing from the LEFs: {' '.join(unknown[:5])}")
        cells = [m for m in masters if classes[m].startswith("CORE") and classes[m] not in PHYSICAL_CLASSES]
        slvt_cells = [m for m in cells if m.endswith(SLVT_SUFFIX)]
        share = 100.0 * len(slvt_cells) / len(cells) if cells else math.inf
        results.check(bool(cells) and share <= SLVT_LIMIT_PCT, f"{label}:slvt",
                      f"{len(slvt_cells)} SLVT of {len(cells)} cells (fill, decap and taps aside), {share:.1f}%, "
                      f"limit {SLVT_LIMIT_PCT:.0f}%")


# key latency

def latency_from_report(path):
    report = json.loads(Path(path).read_text())
    bench = report.get("checks", {}).get("bench")
    if not bench:
        raise ValueError(f"{path} holds no bench check")
    # a run may carry more plusargs after the test's own, such as the size of a derivative
    runs = {item["name"]: item["status"] for item in bench.get("items", [])
            if item["name"] == KEY_LATENCY_RUN or item["name"].startswith(KEY_LATENCY_RUN + ",")}
    if len(runs) != 1 or list(runs.values()) != ["pass"]:
        raise ValueError(f"{path}: {KEY_LATENCY_RUN} is {', '.join(f'{n} {v}' for n, v in runs.items()) or 'missing'}, "
                         "not one run that passed")
    figures = {name: entry["value"] for name, entry in bench.get("figures", {}).items()
               if name in KEY_LATENCY_FIGURES}
    if not figures:
        raise ValueError(f"{path}: no {' or '.join(KEY_LATENCY_FIGURES)}")
    return figures


def latency_from_log(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1].strip() != "BENCH PASS":
        raise ValueError(f"{path} does not end in BENCH PASS")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE key_latency_cycles\s+(\S+)\s*$", line)
        if match:
            figures[f"{Path(path).name}:key_latency_cycles"] = float(match.group(1))
    if not figures:
        raise ValueError(f"{path} prints no FIGURE key_latency_cycles")
    return figures


def key_latency(args, results):
    figures = {}
    for path in args.report:
        figures.update(latency_from_report(require_file(path, "sign-off report")))
    for path in args.log:
        figures.update(latency_from_log(require_file(path, "bench log")))
    if not figures:
        raise ValueError("give --report or --log")
    worst = max(figures.values())
    results.check(worst <= KEY_LATENCY_LIMIT, "key_latency:limit",
                  ", ".join(f"{n} {v:g}" for n, v in sorted(figures.items())) + f"; limit {KEY_LATENCY_LIMIT} cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("insertion", help="core clock insertion delay at SS")
    command.add_argument("--design", help="DEF of the clock tree stage or later")
    command.add_argument("--parasitics", default="placement",
                         help="placement, global_route, extract or a SPEF file")
    command.add_argument("--kit")
    command.add_argument("--layer-rc")
    command.add_argument("--sdc")
    command.add_argument("--top", default="genoa_phv")
    command.add_argument("--clock", default="clk")
    command.add_argument("--out", default="build/checks/insertion")
    command.add_argument("--threads", type=int, default=4)
    command.add_argument("--sinks", help="judge this sink table instead of timing a database")
    command.add_argument("--sram-pins", type=int, required=True, help="SRAM clock pins on the core clock")
    command.add_argument("--limit", type=float, default=INSERTION_LIMIT_PS)

    command = commands.add_parser("outline", help="rectangle, 1.3 to 1, and utilization as placement starts")
    command.add_argument("--floorplan", required=True, help="DEF as placement starts")
    command.add_argument("--later", nargs="*", default=[], help="later DEFs whose die must not change")
    command.add_argument("--lef", nargs="*")

    command = commands.add_parser("slvt", help="SLVT share of the cells")
    command.add_argument("designs", nargs="+", help="placed and final DEFs")
    command.add_argument("--lef", nargs="*")

    command = commands.add_parser("key-latency", help="largest key latency of the testbench")
    command.add_argument("--report", nargs="*", default=[], help="sign-off report.json")
    command.add_argument("--log", nargs="*", default=[], help="bench log of the workload run")
    args = parser.parse_args()

    results = Results()
    try:
        if args.command == "insertion" and not args.sinks:
            for name in ("design", "kit", "layer_rc", "sdc"):
                if not getattr(args, name):
                    raise ValueError(f"--{name.replace('_', '-')} is needed to time a database")
        {"insertion": insertion, "outline": outline, "slvt": slvt, "key-latency": key_latency}[args.command](
            args, results)
    except Exception as error:  # a check that cannot run fails
        results.check(False, f"{args.command}:run", f"{type(error).__name__}: {error}")

    print(f"{results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 and results.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
