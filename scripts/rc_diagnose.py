#!/usr/bin/env python3
"""Splits the global-route minus extracted slack of the correlation's endpoints into clock, data and the nets
of the paths, and compares the worst nets' wires and parasitics at global route and after extraction."""

import argparse
import collections
import json
import math
import os
import re
import statistics
import sys


def fail(message):
    print(f"FAIL rc_diagnose: {message}")
    sys.exit(1)


def read_endpoints(path):
    slacks = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["endpoint", "slack_ps"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path}: unparsed line {line!r}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        fail(f"{path}: no endpoints")
    return slacks


def read_paths(path):
    """Worst path to each endpoint in a file of one or more JSON documents of checks, times in seconds."""
    with open(path) as handle:
        text = handle.read()
    decoder = json.JSONDecoder()
    paths = {}
    start = text.find('{"checks"')
    if start < 0:
        fail(f"{path}: no checks")
    while start >= 0:
        document, end = decoder.raw_decode(text, start)
        for check in document["checks"]:
            known = paths.get(check["endpoint"])
            if known is None or check["slack"] < known["slack"]:
                paths[check["endpoint"]] = check
        start = text.find('{"checks"', end)
    return paths


def unescape(name):
    return name.replace("\\", "")


def read_spef(paths):
    """Total, ground and coupling capacitance in fF, resistance in ohm and loads of every net; later files win."""
    nets = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"no {path}")
        names = {}
        c_scale = 1.0
        r_scale = 1.0
        current = None
        section = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    c_scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
                elif line.startswith("*R_UNIT"):
                    value, unit = line.split()[1:3]
                    r_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
                elif line.startswith("*D_NET"):
                    key, total = line.split()[1:3]
                    name = unescape(names.get(key, key))
                    current = {"total": float(total) * c_scale, "ground": 0.0, "coupling": 0.0,
                               "resistance": 0.0, "loads": 0}
                    nets[name] = current
                    section = None
                elif line.startswith("*CONN"):
                    section = "conn"
                elif line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END"):
                    current = None
                    section = None
                elif current is None and re.match(r"^\*[0-9]+\s+\S+\s*$", line):
                    key, name = line.split()
                    names[key] = name
                elif current is not None and section == "conn":
                    fields = line.split()
                    if fields and fields[0] == "*I" and fields[2] == "I":
                        current["loads"] += 1
                    elif fields and fields[0] == "*P" and fields[2] == "O":
                        current["loads"] += 1
                elif current is not None and section == "cap":
                    fields = line.split()
                    if len(fields) == 3:
                        current["ground"] += float(fields[2]) * c_scale
                    elif len(fields) == 4:
                        current["coupling"] += float(fields[3]) * c_scale
                elif current is not None and section == "res":
                    fields = line.split()
                    if len(fields) == 4:
                        current["resistance"] += float(fields[3]) * r_scale
    return nets


def read_wires(path):
    """Length in um by layer and vias of every net in a wire length report."""
    wires = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"]:
            fail(f"{path}: unexpected header {header[:5]}")
        layers = [name[:-3] for name in header[5:]]
        for line in handle:
            fields = line.split()
            if len(fields) != len(header):
                fail(f"{path}: unparsed line {line!r}")
            wires[unescape(fields[1])] = {"length": float(fields[2]), "vias": int(fields[4]),
                                         "layers": {layer: float(value) for layer, value in zip(layers, fields[5:])
                                                    if float(value) > 0}}
    return wires


def stages(points, start=None):
    """Delay of each net on a list of points, with the delay of the cell that drives it, in ps."""
    result = []
    driver = None
    previous = start
    for point in points:
        arrival = point["arrival"] * 1e12
        if "capacitance" in point or driver is None:
            # an output pin or the path's first pin: the cell delay from the pin before it
            cell = arrival - previous if previous is not None else arrival
            driver = {"net": point.get("net", "") or point["pin"], "pin": point["pin"], "cell": point.get("cell", ""),
                      "instance": point.get("instance", ""), "cell_delay": cell, "wire_delay": 0.0}
            result.append(driver)
        else:
            driver["wire_delay"] += arrival - previous
        previous = arrival
    return result


def decompose(estimate, extracted):
    """Contributions to global route minus extracted slack of one path, in ps, by part and by net; a cell
    that is on one side only counts under its own name."""
    def last_arrival(points):
        return points[-1]["arrival"] * 1e12 if points else 0.0

    parts = {}
    launch = (last_arrival(estimate.get("source_clock_path", [])), last_arrival(extracted.get("source_clock_path", [])))
    parts["launch"] = -(launch[0] - launch[1])
    parts["data"] = -((estimate["data_arrival_time"] * 1e12 - launch[0])
                      - (extracted["data_arrival_time"] * 1e12 - launch[1]))
    parts["capture_clock"] = (last_arrival(estimate.get("target_clock_path", []))
                              - last_arrival(extracted.get("target_clock_path", [])))
    parts["crpr"] = (estimate.get("crpr", 0.0) - extracted.get("crpr", 0.0)) * 1e12
    parts["setup"] = -(estimate.get("margin", 0.0) - extracted.get("margin", 0.0)) * 1e12
    parts["capture"] = (estimate["required_time"] - extracted["required_time"]) * 1e12

    nets = collections.defaultdict(float)
    wire = collections.defaultdict(float)
    kinds = {}
    changes = []
    for key, sign, kind in (("source_clock_path", -1.0, "clock"), ("source_path", -1.0, "data"),
                            ("target_clock_path", +1.0, "clock")):
        starts = (launch[0], launch[1]) if key == "source_path" else (None, None)
        ours = stages(estimate.get(key, []), starts[0])
        theirs = stages(extracted.get(key, []), starts[1])
        their_pins = {stage["pin"]: stage for stage in theirs}
        our_pins = {stage["pin"] for stage in ours}
        for stage in ours:
            other = their_pins.get(stage["pin"])
            if other is None:
                changes.append(f"-{stage['instance']}")
                nets["cell " + stage["instance"]] += sign * (stage["cell_delay"] + stage["wire_delay"])
                kinds["cell " + stage["instance"]] = "changed"
                continue
            if other["cell"] != stage["cell"]:
                changes.append(f"~{stage['instance']}")
            delta = (stage["cell_delay"] + stage["wire_delay"]) - (other["cell_delay"] + other["wire_delay"])
            nets[stage["net"]] += sign * delta
            wire[stage["net"]] += sign * (stage["wire_delay"] - other["wire_delay"])
            kinds.setdefault(stage["net"], kind)
        for stage in theirs:
            if stage["pin"] not in our_pins:
                changes.append(f"+{stage['instance']}")
                nets["cell " + stage["instance"]] -= sign * (stage["cell_delay"] + stage["wire_delay"])
                kinds["cell " + stage["instance"]] = "changed"
    same = estimate["startpoint"] == extracted["startpoint"] and not any(item[0] in "+-" for item in changes)
    return parts, dict(nets), dict(wire), kinds, same, changes


def carriers(error, nets, limit):
    """The fewest nets of the error's sign that, estimated as extracted, bring the endpoint within the limit."""
    chosen = []
    remaining = error
    for name, value in sorted(nets.items(), key=lambda item: item[1] if error < 0 else -item[1]):
        if abs(remaining) <= limit or value * error <= 0:
            break
        chosen.append(name)
        remaining -= value
    return chosen, remaining


def net_class(name, kind, spef, wires):
    if kind in ("clock", "changed"):
        return kind
    loads = spef.get(name, {}).get("loads", 0)
    length = wires.get(name, {}).get("length", 0.0)
    if loads >= 16:
        return "high_fanout"
    if length >= 80.0:
        return "long"
    if length <= 10.0:
        return "short"
    return "medium"


def describe(values):
    values = sorted(values)
    count = len(values)
    return {"n": count, "mean": statistics.mean(values), "median": statistics.median(values),
            "sd": statistics.pstdev(values), "p5": values[count // 20], "p95": values[count * 19 // 20]}


def layers_text(layers):
    total = sum(layers.values()) or 1.0
    return " ".join(f"{layer}:{100 * value / total:.0f}" for layer, value in sorted(layers.items()))


def spec(check):
    """Startpoint and pins of a path, as the timer's -from and -through take them."""
    clock = check.get("source_clock_path", [])
    start = clock[-1]["pin"] if clock else check["startpoint"]
    return start, [point["pin"] for point in check.get("source_path", [])][1:-1]


def selection(arguments):
    estimate = read_endpoints(arguments.estimate_timing)
    extracted = read_endpoints(arguments.extracted_timing)
    common = [name for name in estimate if name in extracted and estimate[name] < 900 and extracted[name] < 900]
    error = {name: estimate[name] - extracted[name] for name in common}
    worst_estimate = sorted(common, key=lambda name: estimate[name])[:arguments.worst]
    worst_extracted = sorted(common, key=lambda name: extracted[name])[:arguments.worst]
    compared = sorted(set(worst_estimate) | set(worst_extracted))
    over = [name for name in compared if abs(error[name]) > arguments.limit]
    return estimate, extracted, common, error, worst_estimate, worst_extracted, compared, over


def follow(arguments):
    """Each endpoint's worst path on the side that reads it worse, to be timed on the other side."""
    _, _, _, error, _, _, _, over = selection(arguments)
    estimate_paths = read_paths(arguments.estimate_paths)
    extracted_paths = read_paths(arguments.extracted_paths)
    counts = {"estimate": 0, "extracted": 0}
    with open(os.path.join(arguments.out, "follow_in_extracted.txt"), "w") as in_extracted, \
         open(os.path.join(arguments.out, "follow_in_estimate.txt"), "w") as in_estimate:
        for name in over:
            if name not in estimate_paths or name not in extracted_paths:
                fail(f"no path to {name}")
            if error[name] < 0:
                start, pins = spec(estimate_paths[name])
                in_extracted.write(f"{name}\t{start}\t{' '.join(pins)}\n")
                counts["extracted"] += 1
            else:
                start, pins = spec(extracted_paths[name])
                in_estimate.write(f"{name}\t{start}\t{' '.join(pins)}\n")
                counts["estimate"] += 1
    print(f"rc_diagnose: {len(over)} endpoints over {arguments.limit:g} ps, {counts['extracted']} paths to time "
          f"extracted and {counts['estimate']} at global route")


def report(arguments):
    estimate, extracted, common, error, worst_estimate, worst_extracted, compared, over = selection(arguments)
    print("distribution of global route minus extracted slack (ps)")
    print(f"{'set':34} {'n':>6} {'mean':>6} {'median':>6} {'sd':>5} {'p5':>6} {'p95':>6} {'over':>5}")
    for label, names in (("every endpoint of clk under 900 ps", common), ("compared", compared),
                         (f"{arguments.worst} worst at global route", worst_estimate),
                         (f"{arguments.worst} worst extracted", worst_extracted)):
        figures = describe([error[name] for name in names])
        count = sum(1 for name in names if abs(error[name]) > arguments.limit)
        print(f"{label:34} {figures['n']:6d} {figures['mean']:6.1f} {figures['median']:6.1f} {figures['sd']:5.1f} "
              f"{figures['p5']:6.1f} {figures['p95']:6.1f} {count:5d}")
    print("\nerror by global-route slack")
    print(f"{'slack (ps)':12} {'n':>6} {'mean':>6} {'over':>5}")
    bins = collections.defaultdict(list)
    for name in common:
        bins[int(estimate[name] // 25) * 25].append(error[name])
    for low in sorted(bins):
        if low < 400:
            print(f"{low:4d} to {low + 25:4d} {len(bins[low]):6d} {statistics.mean(bins[low]):6.1f} "
                  f"{sum(1 for value in bins[low] if abs(value) > arguments.limit):5d}")

    # each miss on one path timed on both sides, the path that reads worse
    estimate_paths = read_paths(arguments.estimate_paths)
    extracted_paths = read_paths(arguments.extracted_paths)
    estimate_followed = read_paths(arguments.estimate_followed) if os.path.getsize(arguments.estimate_followed) else {}
    extracted_followed = read_paths(arguments.extracted_followed) if os.path.getsize(arguments.extracted_followed) else {}
    estimate_spef = read_spef(arguments.estimate_spef)
    extracted_spef = read_spef([arguments.extracted_spef])
    estimate_wires = read_wires(arguments.estimate_wires)
    extracted_wires = read_wires(arguments.extracted_wires)

    rows = []
    totals = collections.defaultdict(float)
    net_totals = collections.defaultdict(list)
    carried = collections.defaultdict(list)
    net_kind = {}
    for name in over:
        if error[name] < 0:
            if name not in extracted_followed:
                fail(f"{name}: global route's path not timed extracted")
            ours, theirs = estimate_paths[name], extracted_followed[name]
            switch = (theirs["slack"] - extracted_paths[name]["slack"]) * 1e12
        else:
            if name not in estimate_followed:
                fail(f"{name}: extracted path not timed at global route")
            ours, theirs = estimate_followed[name], extracted_paths[name]
            switch = (estimate_paths[name]["slack"] - ours["slack"]) * 1e12
        parts, nets, wire, kinds, same, changes = decompose(ours, theirs)
        path_error = (ours["slack"] - theirs["slack"]) * 1e12
        parts["switch"] = switch
        for key, value in parts.items():
            totals[key] += value
        chosen, remaining = carriers(path_error + switch, nets, arguments.limit)
        for net in chosen:
            carried[net].append(name)
            net_kind[net] = kinds[net]
        for net, value in nets.items():
            net_totals[net].append(value)
            net_kind.setdefault(net, kinds[net])
        rows.append((name, error[name], path_error, parts, same, changes, chosen, remaining, nets, wire))

    with open(os.path.join(arguments.out, "endpoints.tsv"), "w") as handle:
        handle.write("endpoint\terror\tpath_error\tswitch\tlaunch\tdata\tcapture\tcapture_clock\tcrpr\tsetup\t"
                     "same_path\tchanges\tcarriers\tleft\n")
        for name, endpoint_error, path_error, parts, same, changes, chosen, remaining, nets, wire in rows:
            handle.write(f"{name}\t{endpoint_error:.1f}\t{path_error:.1f}\t{parts['switch']:.1f}\t{parts['launch']:.1f}\t"
                         f"{parts['data']:.1f}\t{parts['capture']:.1f}\t{parts['capture_clock']:.1f}\t{parts['crpr']:.1f}\t"
                         f"{parts['setup']:.1f}\t{int(same)}\t{' '.join(changes) or '-'}\t"
                         f"{' '.join(chosen) or '-'}\t{remaining:.1f}\n")

    print(f"\n{len(over)} endpoints over {arguments.limit:g} ps: sums and means of their parts (ps)")
    for key in ("switch", "launch", "data", "capture", "capture_clock", "crpr", "setup"):
        print(f"  {key:14} {totals[key]:9.1f}  mean {totals[key] / max(len(over), 1):6.1f}")
    changed_paths = [row for row in rows if row[5]]
    print(f"  paths with a cell added, removed or resized after global route: {len(changed_paths)}, of which "
          f"{sum(1 for row in changed_paths if not row[4])} added or removed")

    # classes of the carrying nets, and of each endpoint by its first carrier
    classes = collections.defaultdict(set)
    endpoint_class = collections.Counter()
    for row in rows:
        chosen = row[6]
        if not chosen:
            endpoint_class["none"] += 1
            continue
        endpoint_class[net_class(chosen[0], net_kind[chosen[0]], extracted_spef, extracted_wires)] += 1
    for net in carried:
        classes[net_class(net, net_kind[net], extracted_spef, extracted_wires)].add(net)
    print(f"\n{len(carried)} distinct nets or changed cells carry the {len(over)} misses")
    print(f"{'class':12} {'nets':>5} {'endpoints (first carrier)':>26}")
    for kind in ("clock", "changed", "high_fanout", "long", "medium", "short", "none"):
        print(f"{kind:12} {len(classes.get(kind, ())):5d} {endpoint_class.get(kind, 0):26d}")

    # the nets that carry most misses, with their wires and parasitics
    ordered = sorted(carried, key=lambda net: -len(carried[net]))
    with open(os.path.join(arguments.out, "nets.tsv"), "w") as handle:
        handle.write("net\tclass\tcarried\tmean_ps\tloads\tgrt_um\trouted_um\tgrt_layers\trouted_layers\t"
                     "grt_vias\trouted_vias\test_fF\text_fF\text_ground_fF\text_coupling_fF\test_ohm\text_ohm\n")
        for net in ordered:
            ours = estimate_spef.get(net, {})
            theirs = extracted_spef.get(net, {})
            wires_ours = estimate_wires.get(net, {"length": math.nan, "layers": {}, "vias": -1})
            wires_theirs = extracted_wires.get(net, {"length": math.nan, "layers": {}, "vias": -1})
            handle.write(f"{net}\t{net_class(net, net_kind[net], extracted_spef, extracted_wires)}\t"
                         f"{len(carried[net])}\t{statistics.mean(net_totals[net]):.1f}\t"
                         f"{theirs.get('loads', -1)}\t{wires_ours['length']:.1f}\t{wires_theirs['length']:.1f}\t"
                         f"{layers_text(wires_ours['layers'])}\t{layers_text(wires_theirs['layers'])}\t"
                         f"{wires_ours['vias']}\t{wires_theirs['vias']}\t{ours.get('total', math.nan):.2f}\t"
                         f"{theirs.get('total', math.nan):.2f}\t{theirs.get('ground', math.nan):.2f}\t"
                         f"{theirs.get('coupling', math.nan):.2f}\t{ours.get('resistance', math.nan):.0f}\t"
                         f"{theirs.get('resistance', math.nan):.0f}\n")
    print("\nnets carrying the most misses")
    print(f"{'net':40} {'class':11} {'ends':>4} {'ps':>6} {'loads':>5} {'grt um':>7} {'route um':>8} "
          f"{'est fF':>7} {'ext fF':>7} {'est R':>6} {'ext R':>6}")
    for net in ordered[:arguments.top]:
        ours = estimate_spef.get(net, {})
        theirs = extracted_spef.get(net, {})
        print(f"{net[:40]:40} {net_class(net, net_kind[net], extracted_spef, extracted_wires):11} "
              f"{len(carried[net]):4d} {statistics.mean(net_totals[net]):6.1f} "
              f"{theirs.get('loads', -1):5d} {estimate_wires.get(net, {}).get('length', math.nan):7.1f} "
              f"{extracted_wires.get(net, {}).get('length', math.nan):8.1f} {ours.get('total', math.nan):7.2f} "
              f"{theirs.get('total', math.nan):7.2f} "
              f"{ours.get('resistance', math.nan):6.0f} {theirs.get('resistance', math.nan):6.0f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["follow", "report"])
    parser.add_argument("--estimate-timing", required=True)
    parser.add_argument("--extracted-timing", required=True)
    parser.add_argument("--estimate-paths", required=True)
    parser.add_argument("--extracted-paths", required=True)
    parser.add_argument("--estimate-followed")
    parser.add_argument("--extracted-followed")
    parser.add_argument("--estimate-spef", nargs="+")
    parser.add_argument("--extracted-spef")
    parser.add_argument("--estimate-wires")
    parser.add_argument("--extracted-wires")
    parser.add_argument("--worst", type=int, default=1000)
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.action == "follow":
        follow(arguments)
        return
    for option in ("estimate_followed", "extracted_followed", "estimate_spef", "extracted_spef", "estimate_wires",
                   "extracted_wires"):
        if getattr(arguments, option) is None:
            fail(f"report needs --{option.replace('_', '-')}")
    report(arguments)


if __name__ == "__main__":
    main()
