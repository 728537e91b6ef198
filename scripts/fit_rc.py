#!/usr/bin/env python3
"""Per-layer R and C for the estimates before extraction, fitted to OpenRCX extraction of a routed run, and the
correlation of global-route timing and capacitance with extraction."""

import argparse
import re
import sys
from pathlib import Path

import numpy

CAP_UNITS_FF = {"FF": 1.0, "PF": 1e3}
RES_UNITS_KOHM = {"OHM": 1e-3, "KOHM": 1.0}
# a layer is fitted when it carries at least this share of the routed length; the rest keep their starting values
FIT_SHARE = 0.01
WORST_COUNT = 1000
SLACK_LIMIT_PS = 25.0
CAP_LIMIT_PCT = 5.0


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


def plain(name):
    return name.replace("\\", "")


def timing_folder(path):
    path = Path(path)
    if not (path / "done").is_file():
        raise FileNotFoundError(f"{path} holds no finished timing run")
    return path


def database_time(folder):
    fields = (folder / "done").read_text().split("\t")
    return (fields[0], int(fields[1])) if len(fields) >= 4 else None


def require_one_run(estimate, extracted):
    early, late = database_time(estimate), database_time(extracted)
    if early and late and early[1] > late[1]:
        raise ValueError(f"not one run: {early[0]} was written after {late[0]}")


def read_spef(path):
    """Wire capacitance (fF) and summed resistance (kohm) of each net."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_scale = float(words[1]) * CAP_UNITS_FF[words[2].upper()]
            elif head == "*R_UNIT":
                res_scale = float(words[1]) * RES_UNITS_KOHM[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "names"
            elif head == "*PORTS":
                section = None
            elif section == "names" and head.startswith("*") and len(words) == 2:
                names[head] = plain(words[1])
            elif head == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise ValueError(f"{path}: no units ahead of the first net")
                net = plain(names.get(words[1], words[1]))
                nets[net] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                net = None
                section = None
            elif section == "*RES" and net is not None:
                nets[net][1] += float(words[3]) * res_scale
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


def read_wire_lengths(path):
    """Length (um) of each net on each layer from report_wire_length -verbose."""
    lengths = {}
    layers = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(",", " ").split()
            if not words:
                continue
            if layers is None:
                layers = [w[:-3] for w in words if w.endswith("_wl") and w != "total_wl"]
                if not layers:
                    raise ValueError(f"{path}: no layer columns in {line.strip()!r}")
                continue
            if words[0] not in ("grt:", "drt:"):
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
            values = [float(w) for w in words[5:]]
            if len(values) == len(layers):
                per_layer = values
            elif len(values) == 2 * len(layers) - 1:
                # some versions follow each layer's length with its via count
                per_layer = values[0::2]
            else:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
            lengths[plain(words[1])] = dict(zip(layers, per_layer))
    if not lengths:
        raise ValueError(f"{path}: no nets")
    return lengths


def read_layer_rc(path):
    """Signal values of each layer, the via lines, and the clock values of each layer where the file gives them."""
    values = {}
    clock = {}
    other = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+(.*)$", line)
        clock_match = re.match(r"\s*set\s+clock_rc\((\w+)\)\s+\{\s*(\S+)\s+(\S+)\s*\}\s*$", line)
        if match:
            entry = {}
            for key in ("resistance", "capacitance"):
                found = re.search(rf"-{key}\s+(\S+)", match.group(2))
                if found:
                    entry[key] = float(found.group(1))
            values[match.group(1)] = entry
        elif clock_match:
            clock[clock_match.group(1)] = {"resistance": float(clock_match.group(2)),
                                           "capacitance": float(clock_match.group(3))}
        elif re.match(r"\s*set_layer_rc\s+-via", line):
            other.append(line.strip())
        elif "clock_rc" in line:
            raise ValueError(f"{path}: unparsed line {line.strip()!r}")
    if not values:
        raise ValueError(f"{path} sets no layer values")
    return values, other, clock


def read_density_rc(path):
    """The density scaling of signal capacitance, a b low high, or None where the file gives none."""
    found = None
    for line in Path(path).read_text().splitlines():
        if "density_rc" in line and not line.lstrip().startswith("#"):
            match = re.match(r"\s*set\s+density_rc\s+\{\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\}\s*$", line)
            if not match:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
            found = tuple(float(value) for value in match.groups())
    return found


def read_densities(folder):
    densities = {}
    with open(folder / "density.tsv") as handle:
        if handle.readline().rstrip("\n") != "net\tgcells\tdensity":
            raise ValueError(f"{folder}/density.tsv: not a density table")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                densities[plain(fields[0])] = float(fields[2])
            except (IndexError, ValueError):
                raise ValueError(f"{folder}/density.tsv:{number}: unparsed line {line.strip()!r}") from None
    if not densities:
        raise ValueError(f"{folder}/density.tsv: no nets")
    return densities


def fit_density(folder, actual, clocks):
    """Extracted over estimated capacitance of the signal nets that keep their global-route estimate, as a line in
    the density of their routes, weighted by capacitance so that the total is kept."""
    densities = read_densities(folder)
    estimated = read_spef(folder / "plain_nets.spef")
    short = read_spef(folder / "short_nets.spef")
    nets = [n for n in densities if n in estimated and n in actual and n not in clocks and n not in short
            and estimated[n][0] > 0]
    if len(nets) < 1000:
        raise ValueError(f"only {len(nets)} nets have a density, an estimate and an extraction")
    density = numpy.array([densities[n] for n in nets])
    low, high = (float(value) for value in numpy.quantile(density, [0.05, 0.95]))
    held = numpy.clip(density, low, high)
    weight = numpy.sqrt(numpy.array([estimated[n][0] for n in nets]))
    ratio = numpy.array([actual[n][0] / estimated[n][0] for n in nets])
    matrix = numpy.vstack([numpy.ones_like(held), held]).T * weight[:, None]
    (a, b), *_ = numpy.linalg.lstsq(matrix, ratio * weight, rcond=None)
    before = sum(estimated[n][0] for n in nets)
    after = sum(estimated[n][0] * (a + b * h) for n, h in zip(nets, held))
    extracted = sum(actual[n][0] for n in nets)
    print(f"fit_rc: density: {len(nets)} signal nets, density {low:.3f} to {high:.3f} (5% and 95%), capacitance "
          f"{extracted / 1e3:.2f} pF extracted, {before / 1e3:.2f} pF estimated, {after / 1e3:.2f} pF scaled by "
          f"{a:.4f} + {b:.4f} * density")
    return a, b, low, high


def read_wire_rc(path):
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$", line)
        if match:
            return {"resistance": float(match.group(1)), "capacitance": float(match.group(2))}
    raise ValueError(f"{path} sets no signal wire values")


def read_clock_nets(folder):
    path = folder / "clock_nets.txt"
    names = {plain(line.strip()) for line in path.read_text().splitlines() if line.strip()}
    if not names:
        raise ValueError(f"{path}: no clock nets")
    return names


def read_estimate(folder, short=False, plain=False):
    """Parasitics of each net at global route: signal nets from nets.spef, or before the density scaling from
    plain_nets.spef, nets within 5 um from short_nets.spef when asked, and clock nets from clock_nets.spef, which
    the estimate writes with the clock values."""
    nets = read_spef(folder / ("plain_nets.spef" if plain else "nets.spef"))
    if short:
        nets.update(read_spef(folder / "short_nets.spef"))
    clocks = read_clock_nets(folder)
    clock_values = read_spef(folder / "clock_nets.spef")
    missing = clocks - clock_values.keys()
    if missing:
        raise ValueError(f"{folder}/clock_nets.spef lacks {len(missing)} clock nets, such as {sorted(missing)[0]}")
    nets.update({name: clock_values[name] for name in clocks})
    return nets, clocks


def read_endpoints(folder):
    slacks = {}
    with open(folder / "endpoints.tsv") as handle:
        if handle.readline().rstrip("\n") != "endpoint\tslack_ps":
            raise ValueError(f"{folder}: not an endpoint table")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                slacks[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                raise ValueError(f"{folder}/endpoints.tsv:{number}: unparsed line {line.strip()!r}") from None
    return slacks


# fit

def solve(matrix, target, layers, start, held):
    """Least squares over the layers not held, holding any that comes out negative at its starting value."""
    free = [layer for layer in layers if layer not in held]
    held = set(held)
    while free:
        columns = [layers.index(layer) for layer in free]
        rest = target - sum(matrix[:, layers.index(layer)] * start[layer] for layer in held)
        solution, *_ = numpy.linalg.lstsq(matrix[:, columns], rest, rcond=None)
        negative = [layer for layer, value in zip(free, solution) if value <= 0]
        if not negative:
            return dict(zip(free, solution))
        held |= set(negative)
        free = [layer for layer in free if layer not in negative]
    return {}


def fit_group(nets, lengths, estimated, actual, start):
    """Scales of each layer's capacitance and resistance for one group of nets, from the values that its estimate
    used."""
    layers = [layer for layer in start if "capacitance" in start[layer] and start[layer]["capacitance"] > 1e-6]
    matrix = numpy.array([[lengths[n].get(layer, 0.0) for layer in layers] for n in nets])
    totals = matrix.sum(axis=0)
    share = totals / totals.sum()
    held = [layer for layer, part in zip(layers, share) if part < FIT_SHARE]

    # The estimate measures its own lengths, which differ from the report's, so each net's estimated capacitance is
    # split over the layers in proportion to the starting values times the reported lengths, and a scale for each
    # layer is fitted to the extracted wire capacitance.
    start_c = numpy.array([start[layer]["capacitance"] for layer in layers])
    start_r = numpy.array([start[layer]["resistance"] for layer in layers])
    by_layer_c = matrix * start_c
    stretch = numpy.array([estimated[n][0] for n in nets]) / numpy.maximum(by_layer_c.sum(axis=1), 1e-12)
    estimate_c = by_layer_c * stretch[:, None]
    capacitance = numpy.array([actual[n][0] for n in nets])
    ones = {layer: 1.0 for layer in layers}
    scale_c = solve(estimate_c, capacitance, layers, ones, held)

    # resistance likewise, after the estimate's own via share is taken off both sides
    estimate_r = matrix * start_r * stretch[:, None]
    via_r = numpy.maximum(numpy.array([estimated[n][1] for n in nets]) - estimate_r.sum(axis=1), 0.0)
    resistance = numpy.array([actual[n][1] for n in nets]) - via_r
    scale_r = solve(estimate_r, resistance, layers, ones, held)

    values = {}
    for layer in start:
        entry = dict(start[layer])
        if layer in scale_c and "capacitance" in entry:
            entry["capacitance"] = entry["capacitance"] * float(scale_c[layer])
        if layer in scale_r:
            entry["resistance"] = entry["resistance"] * float(scale_r[layer])
        values[layer] = entry

    after_c = estimate_c @ numpy.array([scale_c.get(layer, 1.0) for layer in layers])
    after_r = estimate_r @ numpy.array([scale_r.get(layer, 1.0) for layer in layers]) + via_r
    summary = (f"{len(nets)} nets, wire capacitance {capacitance.sum() / 1e3:.2f} pF extracted, "
               f"{estimate_c.sum() / 1e3:.2f} pF estimated, {after_c.sum() / 1e3:.2f} pF fitted; resistance "
               f"{sum(actual[n][1] for n in nets):.0f} kohm extracted, {sum(estimated[n][1] for n in nets):.0f} "
               f"estimated, {after_r.sum():.0f} fitted")
    return values, dict(zip(layers, share)), dict(zip(layers, totals)), summary


def fit(args, results):
    estimate = timing_folder(args.estimate)
    extracted = timing_folder(args.extracted)
    require_one_run(estimate, extracted)
    lengths = read_wire_lengths(estimate / "wire_length.csv")
    estimated, clocks = read_estimate(estimate, plain=(estimate / "plain_nets.spef").is_file())
    actual = read_spef(extracted / "nets.spef")
    start, vias, start_clock = read_layer_rc(args.start)

    nets = sorted(n for n in lengths.keys() & estimated.keys() & actual.keys() if sum(lengths[n].values()) > 0)
    if len(nets) < 0.9 * len(actual):
        raise ValueError(f"only {len(nets)} of {len(actual)} extracted nets have a global route")

    # clock nets are fitted apart, since the global route draws the tree's leaf nets much longer than the router
    # does; an estimate made without clock values started the clock nets from the signal values
    signal_nets = [n for n in nets if n not in clocks]
    clock_nets = [n for n in nets if n in clocks]
    if len(clock_nets) < 0.9 * len(clocks):
        raise ValueError(f"only {len(clock_nets)} of {len(clocks)} clock nets are extracted and routed")
    values, share, totals, summary = fit_group(signal_nets, lengths, estimated, actual, start)
    print(f"fit_rc: signal nets: {summary}")
    if args.clock_only:
        values = start
        print("fit_rc: the signal values are kept as the run used them")
    clock_start = {layer: start_clock.get(layer, start[layer]) for layer in start}
    clock_values, clock_share, _, clock_summary = fit_group(clock_nets, lengths, estimated, actual, clock_start)
    print(f"fit_rc: clock nets: {clock_summary}")
    print("layer  share  r start  r fitted  c start  c fitted   clock share  r start  r fitted  c start  c fitted")
    for layer in share:
        print(f"{layer:5} {100 * share[layer]:5.1f}% {start[layer]['resistance']:8.5f} "
              f"{values[layer]['resistance']:8.5f} {start[layer]['capacitance']:8.5f} "
              f"{values[layer]['capacitance']:8.5f}   {100 * clock_share[layer]:5.1f}%     "
              f"{clock_start[layer]['resistance']:8.5f} {clock_values[layer]['resistance']:8.5f} "
              f"{clock_start[layer]['capacitance']:8.5f} {clock_values[layer]['capacitance']:8.5f}")

    # the estimate before placement routes nothing, so it takes the layers' mean weighted by routed length
    weights = {layer: totals[layer] for layer in share if share[layer] >= FIT_SHARE}
    mean = {key: sum(values[layer][key] * weight for layer, weight in weights.items()) / sum(weights.values())
            for key in ("resistance", "capacitance")}
    if args.clock_only:
        mean = read_wire_rc(args.start)

    lines = ["# generated by scripts/fit_rc.py: OpenRCX extraction of a routed layout against its global route,",
             f"# {len(signal_nets)} signal and {len(clock_nets)} clock nets; layers under {100 * FIT_SHARE:.0f}% of a "
             "group's routed length keep their starting values",
             f"# run: {args.run}" + (f", clock values only; signal values {args.signal_run}" if args.clock_only
                                      else ""), ""]
    for layer, entry in values.items():
        words = [f"set_layer_rc -layer {layer}"]
        for key in ("resistance", "capacitance"):
            if key in entry:
                words.append(f"-{key} {entry[key]:.6g}")
        lines.append(" ".join(words))
    lines += vias
    lines.append(f"set_wire_rc -signal -resistance {mean['resistance']:.6g} -capacitance {mean['capacitance']:.6g}")
    lines.append(f"set_wire_rc -clock -layer {args.clock_layer}")
    lines += ["", "# clock nets at global route, resistance and capacitance"]
    for layer in share:
        lines.append(f"set clock_rc({layer}) {{{clock_values[layer]['resistance']:.6g} "
                     f"{clock_values[layer]['capacitance']:.6g}}}")
    if args.density:
        a, b, low, high = fit_density(estimate, actual, clocks)
        lines += ["", "# signal nets at global route, capacitance times a + b * route density, the density held between "
                  "low and high", f"set density_rc {{{a:.6g} {b:.6g} {low:.4g} {high:.4g}}}"]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    results.check(True, "fit:written", f"{args.out}")


# correlation

def correlate(args, results):
    estimate = timing_folder(args.estimate)
    extracted = timing_folder(args.extracted)
    timing = timing_folder(args.estimate_timing) if args.estimate_timing else estimate
    require_one_run(estimate, extracted)
    require_one_run(timing, extracted)

    # the worst endpoints at either, so that an estimate that hides a failing path fails too
    early = read_endpoints(timing)
    late = read_endpoints(extracted)
    common = early.keys() & late.keys()
    if len(common) < 0.95 * len(late):
        raise ValueError(f"only {len(common)} of {len(late)} extracted endpoints are timed at global route")
    worst = set(sorted(common, key=late.get)[:args.worst]) | set(sorted(common, key=early.get)[:args.worst])
    differences = {name: early[name] - late[name] for name in worst}
    if timing != estimate:
        own = read_endpoints(estimate)
        spread = sorted(own[name] - late[name] for name in worst if name in own)
        print(f"flow's timer on the same endpoints: global route minus extracted {spread[0]:+.1f} to {spread[-1]:+.1f} "
              f"ps, mean {sum(spread) / len(spread):+.1f}, {sum(abs(d) > args.slack_ps for d in spread)} over "
              f"{args.slack_ps:.0f} ps (not judged)")
    far = sorted((n for n, d in differences.items() if abs(d) > args.slack_ps), key=lambda n: -abs(differences[n]))
    if args.far_out:
        Path(args.far_out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.far_out).write_text("".join(f"{name}\n" for name in far))
    spread = sorted(differences.values())
    results.check(not far, "correlation:slack",
                  f"{len(worst)} endpoints (the {args.worst} worst at either), global route minus extracted "
                  f"{spread[0]:+.1f} to {spread[-1]:+.1f} ps, mean {sum(spread) / len(spread):+.1f}, limit "
                  f"{args.slack_ps:.0f} ps" + (f"; {len(far)} over, worst " + ", ".join(
                      f"{n} {differences[n]:+.1f}" for n in far[:3]) if far else ""))

    # the run must have estimated with the committed fit
    if args.fitted:
        if not args.layer_rc:
            raise ValueError("--fitted needs --layer-rc")
        fitted_path = Path(args.fitted)
        if not fitted_path.is_file():
            results.check(False, "correlation:fitted", f"no fitted values at {fitted_path}; the run used the kit's")
        else:
            used, _, used_clock = read_layer_rc(args.layer_rc)
            fitted, _, fitted_clock = read_layer_rc(fitted_path)
            differ = [layer for layer in fitted if any(
                abs(used.get(layer, {}).get(key, -1.0) - value) > 1e-6 * max(abs(value), 1e-12)
                for key, value in fitted[layer].items())]
            differ += [f"clock {layer}" for layer in fitted_clock.keys() | used_clock.keys() if any(
                abs(used_clock.get(layer, {}).get(key, -1.0) - fitted_clock.get(layer, {}).get(key, -2.0)) > 1e-6
                * max(abs(fitted_clock.get(layer, {}).get(key, 1.0)), 1e-12) for key in ("resistance", "capacitance"))]
            if read_density_rc(args.layer_rc) != read_density_rc(fitted_path):
                differ.append("density")
            results.check(not differ, "correlation:fitted",
                          f"the run estimated with {fitted_path}" if not differ else
                          f"{args.layer_rc} differs from {fitted_path} on {' '.join(differ)}")

    estimated, _ = read_estimate(estimate, short=True)
    actual = read_spef(extracted / "nets.spef")
    nets = estimated.keys() & actual.keys()
    if len(nets) < 0.95 * len(actual):
        raise ValueError(f"only {len(nets)} of {len(actual)} extracted nets are estimated at global route")
    total_estimate = sum(estimated[n][0] for n in nets)
    total_actual = sum(actual[n][0] for n in nets)
    error = 100.0 * (total_estimate - total_actual) / total_actual
    results.check(abs(error) <= args.cap_pct, "correlation:capacitance",
                  f"{len(nets)} nets, {total_estimate / 1e3:.2f} pF at global route against {total_actual / 1e3:.2f} "
                  f"pF extracted, {error:+.2f}%, limit {args.cap_pct:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("fit", help="fit the layer values and write them as Tcl")
    command.add_argument("--estimate", required=True, help="timing folder of the global route of the routed layout")
    command.add_argument("--extracted", required=True, help="timing folder of the extracted routed layout")
    command.add_argument("--start", required=True, help="the layer values that the run used")
    command.add_argument("--run", required=True, help="the run's name, for the file's heading")
    command.add_argument("--clock-layer", default="M5")
    command.add_argument("--clock-only", action="store_true", help="fit the clock values and keep the signal values")
    command.add_argument("--signal-run", default="as the run used them", help="where the kept signal values come from")
    command.add_argument("--density", action="store_true", help="fit the scaling of signal capacitance by route density")
    command.add_argument("--out", required=True)
    command = commands.add_parser("check", help="global-route slack and capacitance against extraction")
    command.add_argument("--estimate", required=True, help="timing folder of the global-route stage")
    command.add_argument("--estimate-timing", help="the same parasitics timed by the timer of the extracted layout")
    command.add_argument("--extracted", required=True, help="timing folder of the extracted final layout")
    command.add_argument("--worst", type=int, default=WORST_COUNT)
    command.add_argument("--slack-ps", type=float, default=SLACK_LIMIT_PS)
    command.add_argument("--cap-pct", type=float, default=CAP_LIMIT_PCT)
    command.add_argument("--layer-rc", help="the layer values that the run used")
    command.add_argument("--fitted", help="the committed fit, which the run must have used")
    command.add_argument("--far-out", help="file for the endpoints over the slack limit, one a line")
    args = parser.parse_args()

    results = Results()
    try:
        {"fit": fit, "check": correlate}[args.command](args, results)
    except Exception as error:  # a check that cannot run fails
        results.check(False, f"{args.command}:run", f"{type(error).__name__}: {error}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 and results.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
