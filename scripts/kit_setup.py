#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = {"SS": "WC", "TT": "TC", "FF": "BC"}
MACROS = ["fakeregfile_128x64", "fakeram7_64x256"]

SIGNAL_TOP = "M7"
POWER_LAYERS = ["M8", "M9"]
STRAP_LAYERS = ["M5", "M6"]
CLOCK_VT = "LVT"
HOLD_VT = "RVT"
CLOCK_LAYER = "M5"

# the only flops with a Q output, and SDFH has QN alone, so they have no scan twin
EXTRA_DONT_USE = [
    "DFFHQx4_ASAP7_75t_*",
    "DFFLQx4_ASAP7_75t_*",
]


def fail(message):
    print(f"kit_setup: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def make_variables(config):
    """Plain assignments of the platform's config.mk, with += joined."""
    values = {}
    text = config.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*(\+?=|\?=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = value.split("#")[0].strip()
        if operator == "+=" and name in values:
            values[name] = values[name] + " " + value
        elif operator == "?=" and name in values:
            continue
        else:
            values[name] = value
    return values


def liberty_cells(text):
    """Cells of a Liberty file with area, pins and sequential groups."""
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        body = text[start:position]
        area = re.search(r"\barea\s*:\s*([\d.]+)", body)
        pins = re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body)
        cells[name] = {
            "area": float(area.group(1)) if area else 0.0,
            "pins": set(pins),
            "flop": re.search(r"\n\s*ff\s*\(", body) is not None,
            "latch": re.search(r"\n\s*latch\s*\(", body) is not None,
            "clear": re.search(r"\b(clear|preset)\s*:", body) is not None,
            "falling": re.search(r"clocked_on\s*:\s*\"\s*!", body) is not None,
            "dont_use": re.search(r"dont_use\s*:\s*true", body) is not None,
        }
    return cells


def lef_macros(path):
    return set(re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M))


def routing_layers(tech_lef):
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", tech_lef.read_text(), re.M | re.S):
        name, body = match.groups()
        if re.search(r"TYPE\s+ROUTING", body):
            direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
            layers.append((name, direction.lower()))
    return layers


def layer_rc(set_rc):
    values = {}
    for line in set_rc.read_text().splitlines():
        wire = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+(.*)$", line)
        if wire:
            entry = values.setdefault(("wire", wire.group(1)), {})
            for key in ("resistance", "capacitance"):
                found = re.search(rf"-{key}\s+(\S+)", wire.group(2))
                if found:
                    entry[key] = float(found.group(1))
            continue
        match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+(.*)$", line)
        if not match:
            continue
        kind, name, rest = match.groups()
        entry = values.setdefault((kind, name), {})
        for key in ("resistance", "capacitance"):
            found = re.search(rf"-{key}\s+(\S+)", rest)
            if found:
                entry[key] = float(found.group(1))
    return values


def rules_resistance(rules, layer_number):
    """Resistance per um of a metal at its least width, from the extraction rules."""
    lines = rules.read_text().splitlines()
    for index, line in enumerate(lines):
        if line.split() == ["Metal", str(layer_number), "RESOVER", "0"]:
            return float(lines[index + 2].split()[-1])
    return None


def scan_twins(cells):
    """Map each plain flop to the scan flop of the same edge, output and drive."""
    scan = {n: c for n, c in cells.items() if c["flop"] and {"SE", "SI"} <= c["pins"]}
    twins = {}
    for name, cell in cells.items():
        if not cell["flop"] or name in scan or cell["clear"]:
            continue
        drive = re.search(r"x(\d+)_", name)
        candidates = [
            s for s, c in scan.items()
            if c["falling"] == cell["falling"]
            and (c["pins"] & {"Q", "QN"}) == (cell["pins"] & {"Q", "QN"})
        ]
        if not candidates:
            continue
        vt = name.rsplit("_", 1)[1]
        candidates = [s for s in candidates if s.rsplit("_", 1)[1] == vt]
        same = [s for s in candidates if drive and re.search(rf"x{drive.group(1)}_", s)]
        twins[name] = sorted(same or candidates, key=lambda s: cells[s]["area"])[0]
    return twins


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True, help="folder for kit.tcl, kit.mk and layer_rc.tcl")
    parser.add_argument("--fitted", help="layer values fitted to extraction, which replace the platform's")
    arguments = parser.parse_args()

    platform = Path(arguments.platform)
    out = Path(arguments.out)
    if not (platform / "config.mk").is_file():
        fail(f"no platform at {platform}: config.mk is missing")
    config = make_variables(platform / "config.mk")
    lib_dir = platform / "lib" / "NLDM"
    lef_dir = platform / "lef"

    # libraries by corner and threshold
    libraries = {}
    for corner, prefix in CORNERS.items():
        template = config.get(f"{prefix}_NLDM_LIB_FILES_T", "").split()
        if not template:
            fail(f"config.mk has no {prefix}_NLDM_LIB_FILES_T")
        for vt, tag in VTS.items():
            files = [Path(t.replace("$(LIB_DIR)", str(lib_dir)).replace("PLACEHOLDER", tag)) for t in template]
            missing = [str(f) for f in files if not f.exists()]
            if missing:
                fail(f"missing Liberty: {missing}")
            libraries[(corner, vt)] = files
    macro_libs = [lib_dir / f"{m}.lib" for m in MACROS]
    macro_lefs = [lef_dir / f"{m}.lef" for m in MACROS]
    for path in macro_libs + macro_lefs:
        if not path.exists():
            fail(f"missing {path}")

    # cells of the slow corner and their layouts
    cells = {}
    for vt in VTS:
        for path in libraries[("SS", vt)]:
            cells.update(liberty_cells(read_text(path)))
    cell_lefs = [lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in VTS.values()]
    laid_out = set()
    for path in cell_lefs:
        if not path.exists():
            fail(f"missing {path}")
        laid_out |= lef_macros(path)
    if not cells:
        fail("no cells read from the slow Liberty")

    # don't-use: the platform's own, then flops without a twin, latches and cells without layout
    platform_dont_use = config.get("DONT_USE_CELLS", "").split()
    if not platform_dont_use:
        fail("config.mk gives no DONT_USE_CELLS")
    twins = scan_twins(cells)
    no_twin = sorted(
        n for n, c in cells.items()
        if c["flop"] and not {"SE", "SI"} <= c["pins"] and n not in twins
    )
    latches = sorted(n for n, c in cells.items() if c["latch"] and not n.startswith("ICG"))
    unplaceable = sorted(n for n in cells if n not in laid_out)
    patterns = platform_dont_use + EXTRA_DONT_USE
    dont_use = patterns + [n for n in no_twin + latches + unplaceable if not any(re.fullmatch(p.replace("*", ".*"), n) for p in patterns)]

    def barred(name):
        return any(re.fullmatch(p.replace("*", ".*"), name) for p in dont_use)

    flops = sorted(n for n, c in cells.items() if c["flop"] and not barred(n) and not {"SE", "SI"} <= c["pins"])
    if not flops or any(n not in twins for n in flops):
        fail("a usable flop has no scan twin")

    # buffers for the clock tree and for hold
    tag_of = {vt: tag for vt, tag in VTS.items()}
    buffers = {
        vt: sorted(
            (n for n in cells if n.startswith("BUF") and n.endswith(f"_ASAP7_75t_{tag_of[vt]}") and not barred(n)),
            key=lambda n: cells[n]["area"],
        )
        for vt in VTS
    }
    clock_buffers = [n for n in buffers[CLOCK_VT] if int(re.search(r"BUFx(\d+)", n).group(1)) >= 4]
    hold_buffers = buffers[HOLD_VT][:2]
    if not clock_buffers or not hold_buffers:
        fail("no clock or hold buffers left after don't-use")

    # layers
    layers = routing_layers(Path(config["TECH_LEF"].replace("$(PLATFORM_DIR)", str(platform))))
    names = [n for n, _ in layers]
    for needed in [SIGNAL_TOP] + POWER_LAYERS + STRAP_LAYERS:
        if needed not in names:
            fail(f"technology LEF has no layer {needed}")
    signal_bottom = config.get("MIN_ROUTING_LAYER", "M2")
    platform_top = config.get("MAX_ROUTING_LAYER", SIGNAL_TOP)
    signal_top = min(platform_top, SIGNAL_TOP, key=names.index)
    clock_bottom = config.get("MIN_CLK_ROUTING_LAYER", "M4")
    direction = dict(layers)

    # wire values for estimates before extraction
    rc = layer_rc(platform / "setRC.tcl")
    for layer in POWER_LAYERS:
        resistance = rules_resistance(platform / "rcx_patterns.rules", names.index(layer) + 1)
        if resistance is None:
            fail(f"extraction rules give no resistance for {layer}")
        rc.setdefault(("layer", layer), {})["resistance"] = resistance
    signal_layers = names[names.index("M1"): names.index(signal_top) + 1]
    for layer in signal_layers:
        if "resistance" not in rc.get(("layer", layer), {}):
            fail(f"setRC.tcl gives no resistance for {layer}")

    out.mkdir(parents=True, exist_ok=True)
    vt_tags = {vt: f"_ASAP7_75t_{tag}" for vt, tag in VTS.items()}

    lines = ["# generated by scripts/kit_setup.py from " + str(platform), ""]
    lines.append(f"set kit(platform) {platform}")
    lines.append(f"set kit(tech_lef) {config['TECH_LEF'].replace('$(PLATFORM_DIR)', str(platform))}")
    lines.append(f"set kit(cell_lefs) {tcl_list(str(p) for p in cell_lefs)}")
    lines.append(f"set kit(macro_lefs) {tcl_list(str(p) for p in macro_lefs)}")
    lines.append(f"set kit(macros) {tcl_list(MACROS)}")
    lines.append(f"set kit(rcx_rules) {platform / 'rcx_patterns.rules'}")
    lines.append(f"set kit(site) {config.get('PLACE_SITE', 'asap7sc7p5t')}")
    lines.append("")
    for (corner, vt), files in sorted(libraries.items()):
        lines.append(f"set kit(lib,{corner},{vt}) {tcl_list(str(f) for f in files)}")
    lines.append(f"set kit(macro_libs) {tcl_list(str(p) for p in macro_libs)}")
    lines.append(f"set kit(vts) {tcl_list(VTS)}")
    for vt, suffix in vt_tags.items():
        lines.append(f"set kit(vt_suffix,{vt}) {suffix}")
    for corner, prefix in CORNERS.items():
        lines.append(f"set kit(voltage,{corner}) {config.get(f'{prefix}_VOLTAGE')}")
        lines.append(f"set kit(temperature,{corner}) {config.get(f'{prefix}_TEMPERATURE')}")
    lines.append("")
    lines.append(f"set kit(dont_use) {tcl_list(dont_use)}")
    lines.append(f"set kit(clock_buffers) {tcl_list(clock_buffers)}")
    lines.append(f"set kit(hold_buffers) {tcl_list(hold_buffers)}")
    lines.append(f"set kit(tap_cell) TAPCELL_ASAP7_75t_R")
    lines.append(f"set kit(tie_high) {{TIEHIx1_ASAP7_75t_R H}}")
    lines.append(f"set kit(tie_low) {{TIELOx1_ASAP7_75t_R L}}")
    fill = [t + "R" for t in config.get("FILL_CELLS_T", "").split()]
    lines.append(f"set kit(fill_cells) {tcl_list(fill)}")
    lines.append("")
    lines.append("array set scan_twin {")
    for vt in VTS:
        for flop in sorted(twins):
            if flop.endswith(vt_tags[vt]) and not barred(flop):
                lines.append(f"  {flop} {twins[flop]}")
    lines.append("}")
    lines.append("")
    lines.append(f"set kit(signal_bottom) {signal_bottom}")
    lines.append(f"set kit(signal_top) {signal_top}")
    lines.append(f"set kit(clock_bottom) {clock_bottom}")
    lines.append(f"set kit(power_layers) {tcl_list(POWER_LAYERS)}")
    lines.append(f"set kit(strap_layers) {tcl_list(STRAP_LAYERS)}")
    for name, way in layers:
        lines.append(f"set kit(direction,{name}) {way}")
    (out / "kit.tcl").write_text("\n".join(lines) + "\n")

    rc_lines = ["# generated by scripts/kit_setup.py: the platform's values, until a fit to extraction replaces them", ""]
    for (kind, name), entry in rc.items():
        if kind == "wire" or (kind == "layer" and name not in signal_layers + POWER_LAYERS):
            continue
        words = [f"set_layer_rc -{kind} {name}"]
        for key in ("resistance", "capacitance"):
            if key in entry:
                words.append(f"-{key} {entry[key]:.6g}")
        rc_lines.append(" ".join(words))
    signal = rc.get(("wire", "signal"))
    if not signal or len(signal) != 2:
        fail("setRC.tcl gives no signal wire values")
    rc_lines.append(f"set_wire_rc -signal -resistance {signal['resistance']:.6g} -capacitance {signal['capacitance']:.6g}")
    # the clock tree is built on M5 and above, so its wires are estimated there
    # and not at the platform's mean over the low layers
    rc_lines.append(f"set_wire_rc -clock -layer {CLOCK_LAYER}")
    # values fitted to this block's extraction replace the platform's
    if arguments.fitted:
        fitted = Path(arguments.fitted)
        if not fitted.is_file():
            fail(f"no fitted layer values at {fitted}")
        fitted_lines = [line for line in fitted.read_text().splitlines()
                        if re.match(r"\s*(set_(layer|wire)_rc\s|set clock_rc\(|set density_rc\s)", line)]
        if not any(line.lstrip().startswith("set_layer_rc") for line in fitted_lines):
            fail(f"{fitted} sets no layer values")
        rc_lines = [f"# generated by scripts/kit_setup.py: the values fitted to extraction in {fitted}", ""]
        rc_lines += fitted_lines
    (out / "layer_rc.tcl").write_text("\n".join(rc_lines) + "\n")

    make_lines = ["# generated by scripts/kit_setup.py", ""]
    for corner in CORNERS:
        files = [str(f) for vt in VTS for f in libraries[(corner, vt)]]
        make_lines.append(f"KIT_LIBS_{corner} := " + " ".join(files))
    make_lines.append("KIT_MACRO_LIBS := " + " ".join(str(p) for p in macro_libs))
    make_lines.append("KIT_DONT_USE := " + " ".join(dont_use))
    (out / "kit.mk").write_text("\n".join(make_lines) + "\n")

    print(f"kit_setup: {len(cells)} cells at SS, {len(dont_use)} don't-use entries, "
          f"{len(twins)} scan twins, signals {signal_bottom}-{signal_top}, power {' '.join(POWER_LAYERS)}")


if __name__ == "__main__":
    main()
