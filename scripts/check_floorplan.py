#!/usr/bin/env python3
"""Hold the floorplan and placed DEF of genoa_phv, and the flow's settings, to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

TARGET_UTILIZATION = 48.0
# The core is rounded up to whole rows (0.27 um in about 157 um) and sites, and the taps are counted before they
# are placed, which moves the starting utilization by well under half a point; one point also fails a core that
# was sized from an older netlist.
UTILIZATION_TOLERANCE = 1.0
TARGET_ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
HALO_UM = 1.0
CHANNEL_UM = 14.0


def level_containers(top):
    """The default of NUM_CONTAINERS in the top RTL of the level being checked, which sets the vector bank count."""
    with open(top) as handle:
        found = re.findall(r"parameter\s+int\s+NUM_CONTAINERS\s*=\s*(\d+)", handle.read())
    if len(found) != 1:
        raise ValueError(f"no single NUM_CONTAINERS default in {top}")
    return int(found[0])


def macro_counts(containers):
    """One vector bank per four containers, and two head banks."""
    return {"fakeregfile_128x64": containers // 4, "fakeram7_64x256": 2}


MACRO_ORIENTATIONS = {"N", "FN"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = {"M8", "M9"}
HORIZONTAL_PIN_LAYERS = {"M2", "M4", "M6"}
VERTICAL_PIN_LAYERS = {"M3", "M5", "M7"}
CHAINS = 16
PCLK_CHAIN = 15
EDGE_OF_PREFIX = [
    ("prs_", "west"),
    ("key_", "north"),
    ("wb_", "north"),
    ("dp_", "east"),
    ("apb_", "south"),
    ("scan_", "south"),
    ("pclk", "south"),
    ("presetn", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
]
BUFFER_PREFIXES = ("BUF", "HB", "INV", "CKINV")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, name, detail):
        mark = "PASS" if ok else "FAIL"
        print(f"{mark} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# lef

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    properties = False
                elif properties:
                    continue
                elif words[0] in ("MACRO", "SITE") and name is None:
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "pin_x": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    masters[name]["pin_x"].setdefault(pin, []).extend([float(words[1]), float(words[3])])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# def

def def_statements(path):
    """Yields the words of each statement (ended by ';') with its section."""
    section = None
    words = []
    with open(path) as handle:
        for line in handle:
            for word in line.split():
                if word == ";":
                    if words:
                        yield section, words
                    words = []
                    continue
                if word.endswith(";") and not word.startswith('"'):
                    words.append(word[:-1])
                    yield section, words
                    words = []
                    continue
                words.append(word)
                if len(words) == 1 and word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = word
                if len(words) == 2 and words[0] == "END":
                    section = None
                    words = []


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": defaultdict(set), "blockages": []}
    for section, words in def_statements(path):
        head = words[0]
        if section is None:
            if head == "UNITS" and len(words) >= 4:
                design["units"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                x, y = float(words[3]), float(words[4])
                count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
                if "DO" in words:
                    count_x, count_y = int(words[words.index("DO") + 1]), int(words[words.index("DO") + 3])
                if "STEP" in words:
                    step_x, step_y = float(words[words.index("STEP") + 1]), float(words[words.index("STEP") + 2])
                for index in range(count_y):
                    design["rows"].append((words[2], x, y + index * step_y, count_x, step_x))
        elif section == "COMPONENTS" and head == "-":
            component = {"master": words[2], "placed": False, "location": None, "orientation": None, "halo": None}
            for index, word in enumerate(words):
                if word == "HALO":
                    numbers = [w for w in words[index + 1:index + 6] if re.fullmatch(r"-?\d+", w)]
                    component["halo"] = tuple(float(n) for n in numbers[:4])
                if word in ("PLACED", "FIXED", "COVER"):
                    component["placed"] = True
                    component["location"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orientation"] = words[index + 5]
            design["components"][words[1]] = component
        elif section == "PINS" and head == "-":
            pin = {"net": words[words.index("NET") + 1] if "NET" in words else words[1], "layer": None,
                   "location": None, "use": None, "direction": None}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED"):
                    pin["location"] = (float(words[index + 2]), float(words[index + 3]))
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
            design["pins"][words[1]] = pin
        elif section == "NETS" and head == "-":
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = connections
        elif section == "SPECIALNETS" and head == "-":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    design["special_layers"][words[1]].add(words[index + 1])
        elif section == "BLOCKAGES" and head == "-":
            if "PLACEMENT" in words and "RECT" in words:
                numbers = [float(w) for w in words[words.index("RECT"):] if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                design["blockages"].append(tuple(numbers[:4]))
    return design


def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x / units, y / units, x / units + width, y / units + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# settings

def read_tcl_arrays(paths, names):
    script = "".join(f"source {{{path}}}\n" for path in paths)
    for name in names:
        script += (f"if {{[array exists {name}]}} {{ foreach key [lsort [array names {name}]] "
                   f"{{ puts \"{name} $key [list $::{name}($key)]\" }} }}\n")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        array, key, value = line.split(" ", 2)
        values[(array, key)] = value.strip("{}")
    return values


# checks

def check_settings(results, settings):
    def value(key):
        return settings.get(("floorplan", key))

    utilization = value("utilization")
    results.check(utilization is not None and abs(float(utilization) * 100 - TARGET_UTILIZATION) < 1e-6,
                  "settings:utilization", f"floorplan(utilization) = {utilization}, target {TARGET_UTILIZATION / 100}")
    aspect = value("aspect")
    results.check(aspect is not None and abs(float(aspect) - TARGET_ASPECT) < 1e-6,
                  "settings:aspect", f"floorplan(aspect) = {aspect}, target {TARGET_ASPECT}")
    halo = value("halo")
    results.check(halo is not None and float(halo) >= HALO_UM, "settings:halo",
                  f"floorplan(halo) = {halo} um, at least {HALO_UM}")
    channel = value("pin_channel")
    results.check(channel is not None and float(channel) >= CHANNEL_UM, "settings:pin_channel",
                  f"floorplan(pin_channel) = {channel} um, at least {CHANNEL_UM}")
    for key, allowed in (("pin_layers_h", HORIZONTAL_PIN_LAYERS), ("pin_layers_v", VERTICAL_PIN_LAYERS)):
        layers = (value(key) or "").split()
        results.check(bool(layers) and set(layers) <= allowed, f"settings:{key}",
                      f"{' '.join(layers) or 'not set'}, allowed {' '.join(sorted(allowed))}")
    bottom = settings.get(("kit", "signal_bottom"))
    top = settings.get(("kit", "signal_top"))
    results.check(bottom in SIGNAL_LAYERS and top == SIGNAL_LAYERS[-1], "settings:signal_layers",
                  f"signals on {bottom} to {top}, allowed M1 to M7 with M7 on top")
    clock_bottom = settings.get(("kit", "clock_bottom"))
    results.check(clock_bottom in SIGNAL_LAYERS, "settings:clock_layers", f"clock from {clock_bottom} to {top}")


def core_of(design, masters):
    units = design["units"]
    rows = design["rows"]
    if not rows:
        return None
    height = max(masters.get(r[0], {}).get("size", (0.0, 0.0))[1] for r in rows)
    return (min(r[1] for r in rows) / units, min(r[2] for r in rows) / units,
            max((r[1] + r[3] * r[4]) for r in rows) / units, max(r[2] for r in rows) / units + height)


def utilization(design, masters):
    core = core_of(design, masters)
    if core is None:
        return None, None
    area = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        area += width * height
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1])), core


def check_outline(results, design, masters, label):
    die = [v / design["units"] for v in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    results.check(abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE, f"{label}:aspect",
                  f"die {width:.2f} x {height:.2f} um, {aspect:.3f} to 1, target {TARGET_ASPECT} within {ASPECT_TOLERANCE}")
    percent, core = utilization(design, masters)
    if percent is None:
        results.check(False, f"{label}:utilization", "no rows in the DEF")
        return None
    return percent, core


def check_masters(results, design, masters, label):
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    results.check(not unknown, f"{label}:masters", "every master in the LEFs" if not unknown
                  else "not in the LEFs: " + " ".join(unknown[:6]))
    return not unknown


def check_macros(results, design, masters, want):
    units = design["units"]
    macros = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    counts = defaultdict(int)
    for component in macros.values():
        counts[component["master"]] += 1
    results.check(dict(counts) == want, "macros:count",
                  ", ".join(f"{counts.get(k, 0)} {k} (want {v})" for k, v in want.items()))
    unplaced = [n for n, c in macros.items() if not c["placed"]]
    results.check(not unplaced, "macros:placed", f"{len(unplaced)} unplaced {' '.join(unplaced[:4])}")
    wrong = [f"{n} {c['orientation']}" for n, c in macros.items() if c["orientation"] not in MACRO_ORIENTATIONS]
    results.check(not wrong, "macros:orientation",
                  "all R0 or MY" if not wrong else "not R0 or MY: " + ", ".join(wrong))

    boxes = {n: box_of(c, masters, units) for n, c in macros.items() if c["placed"]}
    die = [v / units for v in design["die"]]
    _, core = utilization(design, masters)

    # a keep-out is a halo on the macro or placement blockages over the ring around it
    bare = []
    for name, box in boxes.items():
        halo = macros[name]["halo"]
        if halo and len(halo) == 4 and min(halo) / units >= HALO_UM - 1e-6:
            continue
        ring = grow(box, HALO_UM)
        sides = [(ring[0], ring[1], box[0], ring[3]), (box[2], ring[1], ring[2], ring[3]),
                 (ring[0], ring[1], ring[2], box[1]), (ring[0], box[3], ring[2], ring[3])]
        blockages = [tuple(v / units for v in b) for b in design["blockages"]]
        covered = all(any(b[0] <= side[0] + 1e-3 and b[1] <= side[1] + 1e-3 and b[2] >= side[2] - 1e-3
                          and b[3] >= side[3] - 1e-3 for b in blockages) for side in sides)
        if not covered:
            bare.append(name)
    results.check(not bare, "macros:keepout",
                  f"every macro has a keep-out of {HALO_UM} um" if not bare
                  else f"{len(bare)} macros with no halo or blockage of {HALO_UM} um, first {bare[0]}")

    # global placement is not legal yet, so a cell counts by its centre
    intruders = []
    for name, component in design["components"].items():
        if name in boxes or not component["placed"]:
            continue
        box = box_of(component, masters, units)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for macro, macro_box in boxes.items():
            ring = grow(macro_box, HALO_UM)
            if ring[0] < centre[0] < ring[2] and ring[1] < centre[1] < ring[3]:
                intruders.append(f"{name} in the halo of {macro}")
                break
    results.check(not intruders, "macros:halo",
                  f"no cell centre within {HALO_UM} um of a macro" if not intruders
                  else f"{len(intruders)} cells, first {intruders[0]}")

    # channels beside macros, between halos, along x
    row_boxes = []
    for site, x, y, count, step in design["rows"]:
        row_boxes.append((x / units, y / units, x / units + count * step / units, y / units + 0.27))
    narrow = []
    pin_channels = []
    for name, box in boxes.items():
        master = masters[macros[name]["master"]]
        pin_xs = [x for pin, xs in master["pin_x"].items() if master["pins"].get(pin) != "INOUT" for x in xs]
        pins_west = min(pin_xs) < master["size"][0] / 2
        if macros[name]["orientation"] in ("FN", "S"):
            pins_west = not pins_west
        for side in ("west", "east"):
            edge = box[0] - HALO_UM if side == "west" else box[2] + HALO_UM
            limit = core[0] if side == "west" else core[2]
            for other, other_box in boxes.items():
                if other == name or other_box[1] >= box[3] or other_box[3] <= box[1]:
                    continue
                if side == "west" and other_box[2] <= box[0]:
                    limit = max(limit, other_box[2] + HALO_UM)
                if side == "east" and other_box[0] >= box[2]:
                    limit = min(limit, other_box[0] - HALO_UM)
            width = edge - limit if side == "west" else limit - edge
            gap = (min(edge, limit), box[1], max(edge, limit), box[3])
            if width > 1e-3 and width < CHANNEL_UM - 1e-3:
                rowed = [r for r in row_boxes if overlaps(r, gap)]
                if rowed:
                    narrow.append(f"{name} {side} {width:.2f} um")
            if (side == "west") == pins_west:
                pin_channels.append((name, side, width))
    results.check(not narrow, "macros:channels",
                  f"every channel beside a macro is {CHANNEL_UM} um of rows or has none" if not narrow
                  else "rows in narrow channels: " + ", ".join(narrow))
    short = [f"{n} {s} {w:.2f} um" for n, s, w in pin_channels if w < CHANNEL_UM - 1e-3]
    results.check(not short and len(pin_channels) == len(boxes), "macros:pin_channels",
                  f"{len(pin_channels)} pin edges with at least {CHANNEL_UM} um between halos" if not short
                  else "narrow pin channels: " + ", ".join(short))
    outside = [n for n, b in boxes.items() if b[0] < core[0] - 1e-3 or b[1] < core[1] - 1e-3
               or b[2] > core[2] + 1e-3 or b[3] > core[3] + 1e-3]
    results.check(not outside, "macros:inside", "all inside the core" if not outside else " ".join(outside))


def check_pins(results, design):
    units = design["units"]
    die = [v / units for v in design["die"]]
    wrong_edge = []
    wrong_layer = []
    missing = []
    signal_pins = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        base = name.split("[")[0]
        if pin["location"] is None or pin["layer"] is None:
            missing.append(name)
            continue
        x, y = pin["location"][0] / units, pin["location"][1] / units
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        want = next((e for prefix, e in EDGE_OF_PREFIX if base.startswith(prefix)), None)
        if want != edge:
            wrong_edge.append(f"{name} on {edge}, want {want}")
        allowed = VERTICAL_PIN_LAYERS if edge in ("north", "south") else HORIZONTAL_PIN_LAYERS
        if pin["layer"] not in allowed:
            wrong_layer.append(f"{name} on {pin['layer']} at the {edge} edge")
    results.check(signal_pins > 0 and not missing, "pins:placed", f"{signal_pins} signal pins, {len(missing)} unplaced")
    results.check(not wrong_edge, "pins:edges", "every pin on its edge" if not wrong_edge
                  else f"{len(wrong_edge)} on the wrong edge, first {wrong_edge[0]}")
    results.check(not wrong_layer, "pins:layers", "edge pins on layers across the edge" if not wrong_layer
                  else f"{len(wrong_layer)} wrong, first {wrong_layer[0]}")


def check_power(results, design):
    supplies = [n for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")]
    pin_layers = {design["pins"][n]["layer"] for n in supplies}
    results.check(bool(supplies) and pin_layers == {"M9"}, "power:pins",
                  f"supply pins {' '.join(sorted(supplies)) or 'none'} on {' '.join(sorted(l for l in pin_layers if l)) or 'no layer'}")
    special = design["special_layers"]
    mesh = {net: layers & POWER_LAYERS for net, layers in special.items()}
    results.check(bool(special) and all(v == POWER_LAYERS for v in mesh.values()), "power:mesh",
                  "; ".join(f"{net} on {' '.join(sorted(layers))}" for net, layers in special.items()) or "no special nets")
    signals_up = [n for n, p in design["pins"].items()
                  if p["use"] not in ("POWER", "GROUND") and p["layer"] in POWER_LAYERS]
    results.check(not signals_up, "power:signal_layers",
                  "no signal pin on M8 or M9" if not signals_up else " ".join(signals_up[:4]))


def check_scan(results, design, masters):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    loads = defaultdict(list)
    driver = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                port_direction = design["pins"].get(pin, {}).get("direction")
                if port_direction == "INPUT":
                    driver[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))
                continue
            master = masters.get(components.get(instance, {}).get("master"), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def master_name(instance):
        return components[instance]["master"]

    def is_buffer(instance):
        return master_name(instance).startswith(BUFFER_PREFIXES)

    def forward(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif is_buffer(instance):
                    output = pin_net.get((instance, "Y"))
                    if output:
                        queue.append(output)
        return found

    def clock_of(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            if master_name(source).startswith("ICG"):
                net = pin_net.get((source, "CLK"))
            elif is_buffer(source):
                net = pin_net.get((source, "A"))
            else:
                return None
        return None

    flops = [n for n, c in components.items() if "CLK" in masters.get(c["master"], {}).get("pins", {})
             and re.match(r"(SDF|DFF|DH|DL|ASYNC)", c["master"])]
    plain = [n for n in flops if not master_name(n).startswith("SDF")]
    results.check(bool(flops) and not plain, "scan:full",
                  f"{len(flops)} flops, {len(plain)} not scan flops" + (f", first {plain[0]}" if plain else ""))

    chains = {}
    problems = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        if port not in design["pins"]:
            problems.append(f"no port {port}")
            continue
        net = pin_net.get(("PIN", port))
        members = []
        seen = set()
        while True:
            targets = forward(net) if net else []
            if len(targets) != 1:
                problems.append(f"chain {index} has {len(targets)} successors after {members[-1] if members else port}")
                break
            instance, pin = targets[0]
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {pin}")
                break
            if instance in seen:
                problems.append(f"chain {index} loops at {instance}")
                break
            seen.add(instance)
            members.append(instance)
            net = pin_net.get((instance, "QN")) or pin_net.get((instance, "Q"))
        chains[index] = members
    results.check(not problems, "scan:stitched", f"{CHAINS} chains from scan_in to scan_out" if not problems
                  else "; ".join(problems[:4]))

    chained = [m for members in chains.values() for m in members]
    results.check(len(chained) == len(set(chained)) and set(chained) == set(flops) and flops, "scan:coverage",
                  f"{len(set(chained))} of {len(flops)} flops in chains, {len(chained) - len(set(chained))} twice")

    clocks = {}
    mixed = []
    for index, members in chains.items():
        seen_clocks = {clock_of(m) for m in members}
        if len(seen_clocks) != 1:
            mixed.append(f"chain {index} on {' '.join(sorted(str(c) for c in seen_clocks))}")
        clocks[index] = next(iter(seen_clocks)) if len(seen_clocks) == 1 else None
    results.check(not mixed and len(clocks) == CHAINS, "scan:one_clock",
                  "each chain on one clock" if not mixed else "; ".join(mixed[:4]))
    core_chains = [i for i, c in clocks.items() if c == "clk"]
    apb_chains = [i for i, c in clocks.items() if c == "pclk"]
    results.check(len(core_chains) == CHAINS - 1 and apb_chains == [PCLK_CHAIN], "scan:clocks",
                  f"{len(core_chains)} chains on clk, pclk on {' '.join(map(str, apb_chains)) or 'none'}"
                  f" (want 15 on clk and chain {PCLK_CHAIN} on pclk)")
    lengths = [len(chains[i]) for i in core_chains]
    results.check(bool(lengths) and max(lengths) - min(lengths) <= 1, "scan:balance",
                  f"clk chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, pclk chain "
                  f"{len(chains.get(PCLK_CHAIN, []))}")
    bad_ends = [f"chain {i} ends on {m[-1]}" for i, m in chains.items() if m and re.search(r"stage1\b", m[-1])]
    results.check(not bad_ends, "scan:ends", "no chain ends on a synchronizer's first stage" if not bad_ends
                  else "; ".join(bad_ends))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF as placement starts")
    parser.add_argument("--placed", required=True, help="DEF after global placement with the chains stitched")
    parser.add_argument("--settings", nargs="+", required=True, help="the flow's Tcl settings")
    parser.add_argument("--top", required=True,
                        help="top RTL of the level being checked, whose NUM_CONTAINERS default sets the macro count")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files; default the kit's")
    args = parser.parse_args()

    results = Results()
    try:
        lefs = args.lef
        if not lefs:
            platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
            lefs = sorted(glob.glob(os.path.join(platform, "*.lef")))
        masters = read_lefs(lefs)
        settings = read_tcl_arrays(args.settings, ["floorplan", "kit"])
        check_settings(results, settings)

        start = read_def(args.floorplan)
        if not check_masters(results, start, masters, "floorplan"):
            raise RuntimeError("unknown masters")
        outline = check_outline(results, start, masters, "floorplan")
        if outline:
            percent, core = outline
            results.check(abs(percent - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE, "floorplan:utilization",
                          f"{percent:.2f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, target "
                          f"{TARGET_UTILIZATION}% within {UTILIZATION_TOLERANCE}")

        placed = read_def(args.placed)
        if not check_masters(results, placed, masters, "placed"):
            raise RuntimeError("unknown masters")
        outline = check_outline(results, placed, masters, "placed")
        if outline:
            print(f"note: placed utilization {outline[0]:.2f}%")
        unplaced = [n for n, c in placed["components"].items() if not c["placed"]]
        results.check(not unplaced, "placed:all", f"{len(placed['components'])} instances, {len(unplaced)} unplaced")
        containers = level_containers(args.top)
        print(f"note: {containers} containers in {args.top}")
        check_macros(results, placed, masters, macro_counts(containers))
        check_pins(results, placed)
        check_power(results, placed)
        check_scan(results, placed, masters)
    except Exception as error:  # a check that cannot run fails
        results.check(False, "run", f"{type(error).__name__}: {error}")

    print(f"{results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 and results.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
