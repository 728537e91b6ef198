#!/usr/bin/env python3
"""Refer the input checks of a block's timing model to the register that the block's port delays count from, so that
a chip that counts them from the midpoint of the model's clock insertion reads no better than the block's own timing."""

import argparse
import re
import sys

# kept over the exact distance, so that rounding between the router's timer and the sign-off timer never makes the
# model read better than the block
GUARD_PS = 0.5

GROUP = re.compile(r"^\s*([A-Za-z_]\w*)\s*\((.*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
SIMPLE = re.compile(r"^\s*([A-Za-z_]\w*)\s*:\s*(.*?)\s*;\s*$")
COMPLEX = re.compile(r"^\s*([A-Za-z_]\w*)\s*\((.*)\)\s*;\s*$")
VALUES_START = re.compile(r"^(\s*)values\s*\((.*)$")
COMMENT = re.compile(r"^\s*/\*.*\*/\s*$")

TABLES = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall"}
SLEW_AXES = {"related_pin_transition", "input_net_transition"}


class Group:
    def __init__(self, name, args, parent):
        self.name = name
        self.args = args.strip().strip('"')
        self.parent = parent
        self.attributes = {}
        self.complex = {}
        self.children = []
        self.values = None


def parse(lines, path):
    root = Group("file", "", None)
    group = root
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip() or COMMENT.match(line):
            index += 1
            continue
        match = GROUP.match(line)
        if match:
            child = Group(match.group(1), match.group(2), group)
            group.children.append(child)
            group = child
            index += 1
            continue
        if CLOSE.match(line):
            if group.parent is None:
                raise ValueError(f"{path}:{index + 1}: unmatched brace")
            group = group.parent
            index += 1
            continue
        match = VALUES_START.match(line)
        if match:
            start = index
            while not lines[index].rstrip().endswith(");"):
                index += 1
                if index == len(lines):
                    raise ValueError(f"{path}:{start + 1}: values without an end")
            text = " ".join(lines[start:index + 1])
            rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]
            group.values = (start, index, match.group(1), rows)
            index += 1
            continue
        match = SIMPLE.match(line)
        if match:
            group.attributes[match.group(1)] = match.group(2).strip('"')
            index += 1
            continue
        match = COMPLEX.match(line)
        if match:
            group.complex[match.group(1)] = match.group(2)
            index += 1
            continue
        raise ValueError(f"{path}:{index + 1}: unparsed line {line.strip()!r}")
    if group is not root:
        raise ValueError(f"{path}: {group.name}({group.args}) is not closed")
    return root


def walk(group):
    yield group
    for child in group.children:
        yield from walk(child)


def numbers(text):
    return [float(v) for v in text.strip().strip('"').split(",")]


def interpolate(points, x):
    """Linear in x over sorted (x, y) points, extended along the end segments."""
    if len(points) == 1:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x <= x1 or (x1, y1) == points[-1]:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    raise ValueError("no points")


def read_tsv(path, columns):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise ValueError(f"{path}: header {header}, expected {columns}")
        rows = []
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            rows.append(dict(zip(columns, fields)))
    return rows


def figure(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def values_text(indent, rows):
    body = [",".join(figure(v) for v in row) for row in rows]
    text = [f'{indent}values("{body[0]}"' + (",\\" if len(body) > 1 else ");")]
    for number, row in enumerate(body[1:], start=2):
        text.append(f' "{row}"' + (",\\" if number < len(body) else ");"))
    return text


def written(lines, replacements):
    index = 0
    while index < len(lines):
        if index in replacements:
            end, text = replacements[index]
            yield from text
            index = end + 1
        else:
            yield lines[index]
            index += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the model as the router wrote it")
    parser.add_argument("--references", required=True, help="early and late arrival of each reference register")
    parser.add_argument("--ports", required=True, help="the clocks of each port's delays")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.model) as handle:
        lines = handle.read().split("\n")
    root = parse(lines, args.model)
    arrivals = {}
    for row in read_tsv(args.references, ["clock", "pin", "slew_ps", "early_ps", "late_ps"]):
        arrivals.setdefault(row["clock"], []).append(
            (float(row["slew_ps"]), float(row["early_ps"]), float(row["late_ps"])))
    budgets = {r["port"]: {c for c in r["clocks"].split(",") if c}
               for r in read_tsv(args.ports, ["port", "direction", "clocks"])}

    templates = {}
    cells = []
    for group in walk(root):
        if group.name == "lu_table_template":
            variables = [group.attributes.get(f"variable_{n}") for n in (1, 2, 3)]
            indices = [numbers(group.complex[f"index_{n}"]) if f"index_{n}" in group.complex else None
                       for n in (1, 2, 3)]
            templates[group.args] = list(zip(variables, indices))
        elif group.name == "cell":
            cells.append(group)
    if len(cells) != 1:
        raise ValueError(f"{args.model}: {len(cells)} cells")

    def slew_axis(table):
        """Index of the clock slew axis of a table and its values."""
        axes = templates.get(table.args)
        if axes is None:
            raise ValueError(f"{args.model}: table {table.name} with template {table.args}")
        for number, (variable, index) in enumerate(axes):
            if variable in SLEW_AXES:
                return number, index
        raise ValueError(f"{args.model}: table {table.name}({table.args}) has no clock slew axis")

    def table_at(table, slew):
        number, index = slew_axis(table)
        rows = table.values[3]
        if number != 0 or len(rows) != 1:
            raise ValueError(f"{args.model}: clock tree table {table.name}({table.args}) is not one row of slews")
        return interpolate(list(zip(index, rows[0])), slew)

    # the midpoint of the model's insertion of each clock, as the chip counts the port delays from it
    pins = {}
    for group in walk(cells[0]):
        if group.name == "pin":
            pins.setdefault(group.args, []).append(group)
    trees = {}
    for clock in arrivals:
        if clock not in pins:
            raise ValueError(f"{args.model}: no pin {clock}")
        for timing in (g for g in pins[clock][0].children if g.name == "timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                table = next((t for t in timing.children if t.name == "cell_rise"), None)
                if table is None or table.values is None:
                    raise ValueError(f"{args.model}: {clock} {kind} has no cell_rise")
                trees[clock, kind] = table
        if (clock, "min_clock_tree_path") not in trees or (clock, "max_clock_tree_path") not in trees:
            raise ValueError(f"{args.model}: {clock} lacks its clock tree path arcs")

    def offsets(clock, slew):
        """Late arrival less the midpoint, and the midpoint less the early arrival, at one clock slew."""
        middle = (table_at(trees[clock, "min_clock_tree_path"], slew)
                  + table_at(trees[clock, "max_clock_tree_path"], slew)) / 2
        points = sorted(arrivals[clock])
        early = interpolate([(s, e) for s, e, _ in points], slew)
        late = interpolate([(s, l) for s, _, l in points], slew)
        return late - middle, middle - early

    # An input's launch counts from the late arrival for setup and from the early one for hold, which widens its
    # checks. An output's capture counts from the same arrivals, which is the lenient way round, so the clock-to-output
    # arcs keep the midpoint and stay the stricter reading.
    sides = {"setup_rising": 0, "hold_rising": 1}
    referred = {clock: set() for clock in arrivals}
    outputs = {clock: set() for clock in arrivals}
    kept = set()
    replacements = {}
    for name, groups in pins.items():
        for pin in groups:
            for timing in (g for g in pin.children if g.name == "timing"):
                clock = timing.attributes.get("related_pin")
                kind = timing.attributes.get("timing_type")
                if clock not in arrivals or kind in ("min_clock_tree_path", "max_clock_tree_path",
                                                     "min_pulse_width", "minimum_period"):
                    continue
                if clock not in budgets.get(name, set()):
                    kept.add(name)
                    continue
                if kind == "rising_edge":
                    outputs[clock].add(name)
                    continue
                if kind not in sides:
                    raise ValueError(f"{args.model}: pin {name} has a {kind} arc on {clock}, which is not referred")
                side = sides[kind]
                for table in (t for t in timing.children if t.name in TABLES):
                    number, index = slew_axis(table)
                    rows = table.values[3]
                    if number == 0:
                        shifted = [[v + offsets(clock, index[r])[side] + GUARD_PS for v in row]
                                   for r, row in enumerate(rows)]
                    else:
                        shifted = [[v + offsets(clock, index[c])[side] + GUARD_PS for c, v in enumerate(row)]
                                   for row in rows]
                    start, end, indent, _ = table.values
                    replacements[start] = (end, values_text(indent, shifted))
                referred[clock].add(name)

    with open(args.out, "w") as handle:
        handle.write("\n".join(written(lines, replacements)))

    for clock, points in sorted(arrivals.items()):
        slews = [s for s, _, _ in sorted(points)]
        late = [offsets(clock, s)[0] for s in slews]
        early = [offsets(clock, s)[1] for s in slews]
        print(f"refer_model: {clock} late less midpoint {min(late):+.1f} to {max(late):+.1f} ps, midpoint less early "
              f"{min(early):+.1f} to {max(early):+.1f} ps over clock slews {slews[0]:g} to {slews[-1]:g} ps; "
              f"setup and hold of {len(referred[clock])} inputs widened by these and {GUARD_PS} ps, "
              f"{len(outputs[clock])} outputs as written")
    if kept:
        print(f"refer_model: as written, without a port delay: {' '.join(sorted(kept))}")
    if not any(referred.values()):
        print("refer_model: no input referred")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"refer_model: {type(error).__name__}: {error}")
        sys.exit(1)
