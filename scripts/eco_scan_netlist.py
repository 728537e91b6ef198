#!/usr/bin/env python3
"""Puts the routed design's scan flops and chains into the synthesized netlist of the patched RTL, so that the
netlist differs from the routed one only where the patch changed the logic."""

import argparse
import collections
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"(x\d+p\d+|xp\d+|x\d+f?)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_(_\d+)?$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[(){},.;:\[\]]")
INSTANCE = re.compile(r"(?s)\n  (\S+) (\\\S+ |\S+) \((.*?)\n  \);")


def function_of(master):
    return DRIVE.sub("", VT_SUFFIX.sub("", master))


def is_register(master):
    return function_of(master) in ("DFFHQN", "SDFH")


def register_name(instance):
    """u_config.acknowledge_rdata[0]$_DFFE_PP_ names the register u_config.acknowledge_rdata[0]."""
    return REGISTER_SUFFIX.sub("", instance)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def lef_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
    return outputs


class Netlist:
    """A flat gate-level module: instances with pin-to-net maps, the input ports, and each net's driver."""

    def __init__(self, path, outputs):
        self.path = path
        self.masters = {}
        self.pins = {}
        self.inputs = set()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for statement in re.split(r";|\bendmodule\b", text):
            words = TOKEN.findall(statement)
            if not words or words[0] in ("module", "output", "wire", "inout"):
                continue
            if words[0] == "assign":
                raise SystemExit(f"eco_scan_netlist: {path} has an assign, which this reader does not take")
            if words[0] == "input":
                self.declare(words)
            else:
                self.instance(words)
        self.drivers = {}
        for name, master in self.masters.items():
            for pin, nets in self.pins[name].items():
                if pin in outputs.get(master, ()):
                    for net in nets:
                        if net in self.drivers:
                            raise SystemExit(f"eco_scan_netlist: net {net} has two drivers in {path}")
                        self.drivers[net] = (name, pin)
        self.registers = {}
        for name, master in self.masters.items():
            if is_register(master):
                register = register_name(name)
                if register in self.registers:
                    raise SystemExit(f"eco_scan_netlist: register {register} has two instances in {path}")
                self.registers[register] = name

    def declare(self, words):
        names = [word for word in words[1:] if word != ","]
        if names and names[0] == "[":
            high, low = int(names[1]), int(names[3])
            for name in names[5:]:
                self.inputs.update(f"{unescape(name)}[{index}]" for index in range(min(high, low), max(high, low) + 1))
        else:
            self.inputs.update(unescape(name) for name in names)

    def instance(self, words):
        master, name = words[0], unescape(words[1])
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                nets = []
                index += 3
                while True:
                    word = words[index]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif word not in ("{", "}", ","):
                        nets.append(unescape(word))
                    index += 1
                pins[pin] = nets
            index += 1
        if name in self.masters:
            raise SystemExit(f"eco_scan_netlist: instance {name} appears twice in {self.path}")
        self.masters[name] = master
        self.pins[name] = pins

    def net(self, name, pin):
        nets = self.pins[name].get(pin)
        return nets[0] if nets and len(nets) == 1 else None


def scan_source(netlist, net):
    """The register output or port behind a scan net, through buffers and inverter pairs."""
    inversions = 0
    for _ in range(1000):
        if net not in netlist.drivers:
            break
        instance, pin = netlist.drivers[net]
        master = netlist.masters[instance]
        if is_register(master):
            if inversions % 2:
                raise SystemExit(f"eco_scan_netlist: an odd number of inverters lies before {net}")
            return ("register", register_name(instance), pin)
        if function_of(master) == "INV":
            inversions += 1
        elif not function_of(master).startswith("BUF") and not function_of(master).startswith("HB"):
            raise SystemExit(f"eco_scan_netlist: scan net {net} passes {master} {instance}")
        net = netlist.net(instance, "A")
    if inversions % 2 or net not in netlist.inputs:
        raise SystemExit(f"eco_scan_netlist: scan net {net} starts at no register and no input")
    return ("port", net)


def written(name, inputs):
    if re.fullmatch(r"[A-Za-z_]\w*", name) or (name in inputs and re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", name)):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="registers that the patch names, one a line")
    parser.add_argument("--kit", required=True, help="the kit set-up, for the LEF files")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--scan-twin", action="append", default=[], metavar="FLOP=SCAN",
                        help="scan twin of a new register's master")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = open(args.kit).read()
    lefs = [path for key in ("cell_lefs", "macro_lefs")
            for path in re.search(r"set kit\(%s\) \{([^}]*)\}" % key, kit).group(1).split()]
    outputs = lef_outputs(lefs)
    routed = Netlist(args.routed, outputs)
    patched = Netlist(args.patched, outputs)
    twins = dict(item.split("=", 1) for item in args.scan_twin)

    listed = {line.strip() for line in open(args.registers) if line.strip() and not line.startswith("#")}
    added = set(patched.registers) - set(routed.registers)
    lost = set(routed.registers) - set(patched.registers)
    if lost:
        raise SystemExit(f"eco_scan_netlist: the patched netlist lacks registers {sorted(lost)[:5]}")
    if not added <= listed:
        raise SystemExit(f"eco_scan_netlist: new registers that the list leaves out: {sorted(added - listed)[:5]}")
    if not listed <= set(patched.registers):
        raise SystemExit(f"eco_scan_netlist: listed registers missing: {sorted(listed - set(patched.registers))[:5]}")

    # each register's scan input: the patched output of its routed predecessor, or a new register's placeholder;
    # a register keeps its routed instance name where synthesis gave it another suffix
    edits = {}
    renamed = {}
    for register, instance in patched.registers.items():
        if register in routed.registers:
            routed_instance = routed.registers[register]
            source = scan_source(routed, routed.net(routed_instance, "SI"))
            if source[0] == "register":
                scan_input = patched.net(patched.registers[source[1]], source[2])
            else:
                scan_input = source[1]
            edits[instance] = (routed.masters[routed_instance], scan_input)
            if routed_instance != instance:
                if routed_instance in patched.masters:
                    raise SystemExit(f"eco_scan_netlist: {routed_instance} names another instance of the patched netlist")
                renamed[instance] = routed_instance
        else:
            master = patched.masters[instance]
            if master not in twins:
                raise SystemExit(f"eco_scan_netlist: no scan twin for {master}")
            edits[instance] = (twins[master], args.scan_enable)

    # chain ends: the last register of each chain drives its scan output
    tails = {}
    for chain in range(args.chains):
        source = scan_source(routed, f"scan_out[{chain}]")
        if source[0] != "register":
            raise SystemExit(f"eco_scan_netlist: scan_out[{chain}] comes from no register")
        tails[f"scan_out[{chain}]"] = patched.net(patched.registers[source[1]], source[2])

    counts = collections.Counter()

    def rewrite(match):
        master, written_name, body = match.group(1), match.group(2), match.group(3)
        name = unescape(written_name.strip())
        if name in edits:
            twin, scan_input = edits[name]
            counts["registers"] += 1
            if name in renamed:
                written_name = "\\" + renamed[name] + " "
            return (f"\n  {twin} {written_name}({body},\n    .SE({args.scan_enable}),\n"
                    f"    .SI({written(scan_input, patched.inputs)})\n  );")
        port = re.search(r"\.Y\((scan_out\[\d+\])\)", body)
        if port:
            if not function_of(master).startswith("BUF"):
                raise SystemExit(f"eco_scan_netlist: {port.group(1)} is driven by {master}, not a buffer")
            counts["scan outputs"] += 1
            body = re.sub(r"\.A\([^)]*\)", f".A({written(tails[port.group(1)], patched.inputs)})", body)
            return f"\n  {master} {written_name}({body}\n  );"
        return match.group(0)

    text = INSTANCE.sub(rewrite, open(args.patched).read())
    if counts["registers"] != len(edits) or counts["scan outputs"] != args.chains:
        raise SystemExit(f"eco_scan_netlist: rewrote {counts['registers']} of {len(edits)} registers and "
                         f"{counts['scan outputs']} of {args.chains} scan outputs")
    with open(args.out, "w") as out:
        out.write(text)
    print(f"eco_scan_netlist: {len(edits)} registers as scan flops, {len(added)} of them new, "
          f"{args.chains} chain ends joined, {len(renamed)} renamed to their routed instance")
    for instance, name in sorted(renamed.items()):
        print(f"eco_scan_netlist: {instance} takes the routed name {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
