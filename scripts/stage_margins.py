#!/usr/bin/env python3
"""Setup margin of each stage from the slack that every endpoint loses between that stage and sign-off."""

import argparse
import math
import sys
from pathlib import Path

STAGES = ("synthesis", "placement", "clock_tree", "global_route")
# A clock gate sits near the root of the tree and its registers at the leaves, so its enable loses the tree's
# depth once clocks propagate. Its margin is kept apart from that of the other endpoints.
CLASSES = ("data", "clock_gate")
ROUNDING_PS = 5.0
# below this share of endpoints found at both the stage and sign-off the two are taken not to correspond
MATCH_LIMIT = 0.95


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_endpoints(path):
    """Setup slack (ps) of each endpoint from a table of stage_timing.tcl."""
    path = Path(path)
    if path.is_dir():
        if not (path / "done").is_file():
            raise FileNotFoundError(f"{path} holds no finished timing run")
        path = path / "endpoints.tsv"
    slacks = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n") != "endpoint\tslack_ps":
            raise ValueError(f"{path}: not an endpoint table")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                slacks[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}") from None
    if not slacks:
        raise ValueError(f"{path}: no endpoints")
    return slacks


def database_time(path):
    """When the timed database was written, from a timing folder; None for a bare table."""
    done = Path(path) / "done"
    if not done.is_file():
        return None
    fields = done.read_text().split("\t")
    return (fields[0], int(fields[1])) if len(fields) >= 4 else None


def require_one_run(stages, signoff):
    """Each stage's database must be older than the next one's, or the margins mix runs."""
    order = [(name, database_time(path)) for name, path in sorted(stages.items(), key=lambda i: STAGES.index(i[0]))]
    order.append(("sign-off", database_time(signoff)))
    timed = [(name, stamp) for name, stamp in order if stamp is not None]
    for (first, (first_path, first_time)), (second, (second_path, second_time)) in zip(timed, timed[1:]):
        if first_time > second_time:
            raise ValueError(f"not one run: {first_path} ({first}) was written after {second_path} ({second})")


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.ceil(fraction * len(ordered))) - 1)]


def losses(stage, signoff):
    # synthesis has no scan inputs yet, so the smaller set must be found in the larger
    common = stage.keys() & signoff.keys()
    share = len(common) / min(len(stage), len(signoff))
    if share < MATCH_LIMIT:
        raise ValueError(f"only {len(common)} endpoints are timed at both the stage ({len(stage)}) and sign-off "
                         f"({len(signoff)})")
    return {name: stage[name] - signoff[name] for name in common}


def endpoint_class(name):
    return "clock_gate" if "u_icg/" in name else "data"


def parse_stages(pairs):
    stages = {}
    for pair in pairs:
        name, _, path = pair.partition("=")
        if name not in STAGES or not path:
            raise ValueError(f"--stage wants NAME=PATH with NAME one of {', '.join(STAGES)}, not {pair!r}")
        stages[name] = path
    return stages


def read_margins(path):
    margins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "stage":
                continue
            if fields[0] not in STAGES or len(fields) < 3 or fields[1] not in CLASSES:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
            margins[(fields[0], fields[1])] = float(fields[2])
    return margins


def kept_runs(path):
    with open(path) as handle:
        return [line[len("# run: "):].strip() for line in handle if line.startswith("# run: ")]


def measure(args, results):
    signoff = read_endpoints(args.signoff)
    require_one_run(parse_stages(args.stage), args.signoff)
    # margins of earlier runs stand where they are larger, so the table covers every run measured
    kept = read_margins(args.keep) if args.keep else {}
    runs = (kept_runs(args.keep) if args.keep else []) + [args.run]
    rows = []
    for name, path in sorted(parse_stages(args.stage).items(), key=lambda item: STAGES.index(item[0])):
        moved = losses(read_endpoints(path), signoff)
        for kind in CLASSES:
            part = {endpoint: loss for endpoint, loss in moved.items() if endpoint_class(endpoint) == kind}
            if not part:
                raise ValueError(f"{name}: no {kind} endpoints")
            values = list(part.values())
            worst = max(part, key=part.get)
            margin = max(0.0, math.ceil(part[worst] / ROUNDING_PS) * ROUNDING_PS, kept.get((name, kind), 0.0))
            rows.append((name, kind, margin, len(values), percentile(values, 0.5), percentile(values, 0.99),
                         part[worst], worst))
            results.check(True, f"measure:{name}:{kind}",
                          f"{len(values)} endpoints, loss median {percentile(values, 0.5):.1f}, 99% "
                          f"{percentile(values, 0.99):.1f}, largest {part[worst]:.1f} ps at {worst}; margin "
                          f"{margin:.0f} ps")

    table = ["# generated by scripts/stage_margins.py: setup slack lost per endpoint between each stage and",
             "# sign-off (func, SS); the margin is the largest loss over the runs, rounded up to 5 ps;",
             "# the other columns are of the last run",
             *[f"# run: {run}" for run in runs],
             "stage\tclass\tmargin_ps\tendpoints\tmedian_ps\tpercentile_99_ps\tlargest_ps\tlargest_at"]
    for name, kind, margin, count, median, high, largest, where in rows:
        table.append(f"{name}\t{kind}\t{margin:.0f}\t{count}\t{median:.1f}\t{high:.1f}\t{largest:.1f}\t{where}")
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.table).write_text("\n".join(table) + "\n")
    if args.tcl:
        lines = ["# generated by scripts/stage_margins.py", *[f"# run: {run}" for run in runs], ""]
        lines += [f"set stage_margin({name},{kind}) {margin:.0f}" for name, kind, margin, *_ in rows]
        Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"stage_margins: table in {args.table}")


def check(args, results):
    margins = read_margins(args.margins)
    signoff = read_endpoints(args.signoff)
    stages = parse_stages(args.stage)
    require_one_run(stages, args.signoff)
    missing = [f"{name}:{kind}" for name in STAGES for kind in CLASSES if name not in stages or (name, kind) not in margins]
    results.check(not missing, "margins:stages",
                  "every stage has a database and margins" if not missing else "missing: " + " ".join(missing))
    for name in STAGES:
        if name not in stages:
            continue
        moved = losses(read_endpoints(stages[name]), signoff)
        for kind in CLASSES:
            if (name, kind) not in margins:
                continue
            margin = margins[(name, kind)]
            part = {endpoint: loss for endpoint, loss in moved.items() if endpoint_class(endpoint) == kind}
            if not part:
                results.check(False, f"margins:{name}:{kind}", "no endpoints of this class")
                continue
            over = sorted((n for n, loss in part.items() if loss > margin), key=lambda n: -part[n])
            worst = max(part, key=part.get)
            results.check(not over, f"margins:{name}:{kind}",
                          f"{len(part)} endpoints, largest loss {part[worst]:.1f} ps at {worst}, margin {margin:.0f} ps"
                          + (f"; {len(over)} over: " + ", ".join(f"{n} {part[n]:.1f}" for n in over[:3])
                             if over else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("measure", help="write the margin table of a run")
    command.add_argument("--signoff", required=True, help="endpoint table or timing folder of the signed-off layout")
    command.add_argument("--stage", nargs="+", required=True, help="NAME=PATH for each stage")
    command.add_argument("--run", required=True, help="the run's name, for the table's heading")
    command.add_argument("--table", required=True)
    command.add_argument("--tcl", help="the margins as Tcl settings")
    command.add_argument("--keep", help="an earlier table whose larger margins stand")
    command = commands.add_parser("check", help="hold a run to a margin table")
    command.add_argument("--margins", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--stage", nargs="+", required=True)
    args = parser.parse_args()

    results = Results()
    try:
        {"measure": measure, "check": check}[args.command](args, results)
    except Exception as error:  # a check that cannot run fails
        results.check(False, f"{args.command}:run", f"{type(error).__name__}: {error}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 and results.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
