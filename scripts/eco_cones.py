#!/usr/bin/env python3
"""Functional patch of an ECO: the fan-in cones of the changed registers, taken from the synthesized netlist of the
patched RTL and mapped onto the netlist of the routed database.

Registers keep their names through the flow, while gates and nets are renamed. A cone is therefore walked back from
each listed register towards registers, macros and ports, which are found by name in the routed netlist. Each net of
the cone that carries the same function as a routed net is taken from the routed netlist and the walk stops there;
the candidates come from random simulation of both netlists and each is proved by a SAT solver before it is used.
Every other gate of the cone is new. Buffers are looked through, since repair adds and removes them."""

import argparse
import collections
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"(x\d+p\d+|xp\d+|x\d+f?)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_(_\d+)?$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[(){},.;:\[\]]")

# patterns of the random simulation, and the fewest ones or zeros of a net that is matched by function
WIDTH = 8192
SPARSE = 4


def function_of(master):
    """AO32x1_ASAP7_75t_L and AO32x2_ASAP7_75t_R are both AO32."""
    return DRIVE.sub("", VT_SUFFIX.sub("", master))


def is_buffer(master):
    return function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def is_inverter(master):
    return function_of(master) == "INV"


def is_register(master):
    return function_of(master) in ("DFFHQN", "SDFH", "DFFHQ", "DFFLQN", "DFFLQ")


def is_tie(master):
    return function_of(master) in ("TIELO", "TIEHI")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# boolean functions of the cells, from Liberty

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [term()]
        while peek() in ("+", "|"):
            take()
            terms.append(term())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def term():
        factors = [xor()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(xor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def xor():
        left = factor()
        while peek() == "^":
            take()
            left = ("xor", [left, factor()])
        return left

    def factor():
        word = take()
        if word == "!":
            node = ("not", factor())
        elif word == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif word in ("0", "1"):
            node = ("const", int(word))
        else:
            node = ("var", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"function {text} not read to its end")
    return tree


def liberty_functions(paths):
    """Output pins and their functions, by cell."""
    functions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = parse_function(match.group(1))
    return functions


def lef_outputs(paths):
    """Output pins of every macro in the LEF files."""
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


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    parts = [evaluate(node, values, mask) for node in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


class Netlist:
    """A flat gate-level module: instances with pin-to-net maps, the ports, and who drives and reads each net."""

    def __init__(self, path, outputs):
        self.path = path
        self.masters = {}
        self.pins = {}
        self.inputs = set()
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for statement in re.split(r";|\bendmodule\b", text):
            words = TOKEN.findall(statement)
            if not words or words[0] in ("module", "output", "wire", "inout"):
                continue
            if words[0] == "assign":
                raise SystemExit(f"eco_cones: {path} has an assign, which this reader does not take")
            if words[0] == "input":
                self.declare(words)
            else:
                self.instance(words)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, master in self.masters.items():
            for pin, nets in self.pins[name].items():
                for bit, net in enumerate(nets):
                    key = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]")
                    if pin in outputs.get(master, ()):
                        if net in self.drivers:
                            raise SystemExit(f"eco_cones: net {net} has two drivers in {path}")
                        self.drivers[net] = key
                    else:
                        self.loads[net].append(key)

    def declare(self, words):
        names = [word for word in words[1:] if word != ","]
        if names and names[0] == "[":
            high, low = int(names[1]), int(names[3])
            for name in names[5:]:
                self.inputs.update(f"{unescape(name)}[{index}]" for index in range(min(high, low),
                                                                                    max(high, low) + 1))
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
            raise SystemExit(f"eco_cones: instance {name} appears twice in {self.path}")
        self.masters[name] = master
        self.pins[name] = pins

    def net(self, name, pin):
        nets = self.pins[name].get(pin)
        if not nets:
            return None
        if len(nets) != 1:
            raise SystemExit(f"eco_cones: pin {pin} of {name} is a bus")
        return nets[0]


def register_name(instance):
    """u_config.acknowledge_rdata[0]$_DFFE_PP_ names the register u_config.acknowledge_rdata[0]."""
    return REGISTER_SUFFIX.sub("", instance)


class Logic:
    """The combinational view of a netlist: each net is a gate's output or a leaf (register, macro, port)."""

    def __init__(self, netlist, functions, constants):
        self.netlist = netlist
        self.functions = functions
        self.constants = constants
        self.values = {}

    def leaf_key(self, net):
        """A name that the same leaf has in both netlists, or None for a gate's output."""
        netlist = self.netlist
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.drivers:
            return ("undriven", netlist.path, net)
        instance, pin = netlist.drivers[net]
        master = netlist.masters[instance]
        if is_register(master):
            return ("register", register_name(instance), pin)
        if master not in self.functions or pin not in self.functions[master]:
            return ("macro", instance, pin)
        return None

    def gate(self, net):
        instance, pin = self.netlist.drivers[net]
        master = self.netlist.masters[instance]
        tree = self.functions[master][pin]
        inputs = {name: self.netlist.net(instance, name) for name in self.netlist.pins[instance]
                  if name not in self.functions[master]}
        return instance, master, tree, inputs

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == "port" and key[1] in self.constants:
                    self.values[current] = (1 << WIDTH) - 1 if self.constants[key[1]] else 0
                else:
                    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
                    self.values[current] = random.Random(seed).getrandbits(WIDTH)
                stack.pop()
                continue
            _, _, tree, inputs = self.gate(current)
            pending = [source for source in inputs.values() if source not in self.values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            self.values[current] = evaluate(tree, {name: self.values[source] for name, source in inputs.items()},
                                            (1 << WIDTH) - 1)
        return self.values[net]

    def clauses(self, net, variables, clauses, limit):
        """Tseitin clauses of the cone of net, with leaves shared by key; the literal of net, or None past limit."""
        literal = {}
        stack = [net]
        gates = 0
        while stack:
            current = stack[-1]
            if current in literal:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == "port" and key[1] in self.constants:
                    variable = variables.setdefault(("constant",), len(variables) + 1)
                    clauses.append([-variable])
                    literal[current] = -variable if self.constants[key[1]] else variable
                else:
                    literal[current] = variables.setdefault(key, len(variables) + 1)
                stack.pop()
                continue
            _, _, tree, inputs = self.gate(current)
            pending = [source for source in inputs.values() if source not in literal]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            gates += 1
            if gates > limit:
                return None
            literal[current] = encode(tree, {name: literal[source] for name, source in inputs.items()},
                                      variables, clauses)
        return literal[net]


def encode(tree, pins, variables, clauses):
    kind = tree[0]
    if kind == "var":
        return pins[tree[1]]
    if kind == "const":
        variable = variables.setdefault(("constant",), len(variables) + 1)
        clauses.append([-variable])
        return -variable if tree[1] else variable
    if kind == "not":
        return -encode(tree[1], pins, variables, clauses)
    parts = [encode(node, pins, variables, clauses) for node in tree[1]]
    output = len(variables) + 1
    variables[("node", output)] = output
    if kind == "and":
        for part in parts:
            clauses.append([-output, part])
        clauses.append([output] + [-part for part in parts])
    elif kind == "or":
        for part in parts:
            clauses.append([output, -part])
        clauses.append([-output] + parts)
    else:
        left = parts[0]
        for right in parts[1:]:
            result = len(variables) + 1
            variables[("node", result)] = result
            clauses.extend([[-result, left, right], [-result, -left, -right], [result, -left, right],
                            [result, left, -right]])
            left = result
        clauses.extend([[-output, left], [output, -left]])
    return output


def proved_equal(first, first_net, second, second_net, inverted, solver, limit):
    """True only when the solver shows that no leaf values tell the two nets apart."""
    variables = {}
    clauses = []
    left = first.clauses(first_net, variables, clauses, limit)
    right = second.clauses(second_net, variables, clauses, limit)
    if left is None or right is None:
        return False
    if inverted:
        right = -right
    clauses.append([left, right])
    clauses.append([-left, -right])
    with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
        handle.write(f"p cnf {len(variables)} {len(clauses)}\n")
        for clause in clauses:
            handle.write(" ".join(str(item) for item in clause) + " 0\n")
        path = handle.name
    try:
        result = subprocess.run(solver + [path], capture_output=True, text=True, timeout=120)
    finally:
        os.unlink(path)
    answer = re.search(r"^(s )?(sat|unsat|SATISFIABLE|UNSATISFIABLE)\s*$", result.stdout, re.M)
    if not answer:
        raise SystemExit(f"eco_cones: the solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")
    return answer.group(2).lower().startswith("unsat")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="registers that the patch names, one a line")
    parser.add_argument("--kit", required=True, help="the kit set-up, for the LEF and slow-corner Liberty files")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held in functional mode")
    parser.add_argument("--scan-twin", action="append", default=[], metavar="FLOP=SCAN",
                        help="master of a new register in the routed netlist, by the synthesized one's")
    parser.add_argument("--solver", default="z3 -dimacs", help="SAT solver that reads DIMACS")
    parser.add_argument("--prefix", default="eco1_", help="start of the names of new gates and nets")
    parser.add_argument("--out", required=True, help="the patch, one edit a line")
    args = parser.parse_args()

    kit = open(args.kit).read()
    lefs = [path for key in ("cell_lefs", "macro_lefs")
            for path in re.search(r"set kit\(%s\) \{([^}]*)\}" % key, kit).group(1).split()]
    libraries = [path for match in re.finditer(r"set kit\(lib,SS,\w+\) \{([^}]*)\}", kit)
                 for path in match.group(1).split()]
    if not lefs or not libraries:
        raise SystemExit(f"eco_cones: {args.kit} names no LEF or no slow-corner Liberty")
    outputs = lef_outputs(lefs)
    functions = liberty_functions(libraries)
    routed = Netlist(args.routed, outputs)
    patched = Netlist(args.patched, outputs)
    twins = dict(item.split("=", 1) for item in args.scan_twin)
    constants = {name: int(value) for name, value in (item.split("=", 1) for item in args.constant)}
    solver = args.solver.split()

    # registers by name
    def registers(netlist):
        found = {}
        for name, master in netlist.masters.items():
            if is_register(master):
                register = register_name(name)
                if register in found:
                    raise SystemExit(f"eco_cones: register {register} has two instances in {netlist.path}")
                found[register] = name
        return found

    routed_registers = registers(routed)
    patched_registers = registers(patched)
    listed = [line.strip() for line in open(args.registers) if line.strip() and not line.startswith("#")]
    missing = [register for register in listed if register not in patched_registers]
    if missing:
        raise SystemExit(f"eco_cones: the patched netlist has no register {', '.join(missing)}")
    added = [register for register in listed if register not in routed_registers]
    changed = [register for register in listed if register in routed_registers]
    unlisted = sorted(set(patched_registers) - set(routed_registers) - set(listed))
    if unlisted:
        raise SystemExit(f"eco_cones: new registers that the list leaves out: {', '.join(unlisted[:5])}")
    gone = sorted(set(routed_registers) - set(patched_registers))
    if gone:
        raise SystemExit(f"eco_cones: registers of the routed netlist that the patched one lacks: {gone[:5]}")

    routed_logic = Logic(routed, functions, constants)
    patched_logic = Logic(patched, functions, constants)

    # routed nets through buffers and inverter pairs; a port's own buffer stands for the port
    def routed_root(net):
        for _ in range(1000):
            if net not in routed.drivers:
                return net
            instance, _ = routed.drivers[net]
            master = routed.masters[instance]
            source = routed.net(instance, "A")
            if source is None or source in routed.inputs:
                return net
            if is_buffer(master):
                net = source
            elif is_inverter(master) and source in routed.drivers \
                    and is_inverter(routed.masters[routed.drivers[source][0]]):
                inner = routed.net(routed.drivers[source][0], "A")
                if inner is None or inner in routed.inputs:
                    return net
                net = inner
            else:
                return net
        raise SystemExit(f"eco_cones: buffers of {net} do not end")

    port_nets = {}
    for port in routed.inputs:
        port_nets[port] = port
        for instance, _ in routed.loads.get(port, []):
            if is_buffer(routed.masters[instance]):
                port_nets[port] = routed.net(instance, "Y")
                break

    # routed nets by simulated value, roots only
    by_value = collections.defaultdict(list)
    for net in routed.drivers:
        instance, _ = routed.drivers[net]
        if is_buffer(routed.masters[instance]) and routed_root(net) != net:
            continue
        if routed_logic.leaf_key(net) is not None and routed_logic.leaf_key(net)[0] == "macro" \
                and not routed.masters[instance].startswith("fake"):
            continue
        by_value[routed_logic.value(net)].append(net)
    mask = (1 << WIDTH) - 1

    mapped = {}
    created = []
    created_nets = []
    stats = collections.Counter()
    new_register_nets = {}
    for register in added:
        instance = patched_registers[register]
        for pin, nets in patched.pins[instance].items():
            if pin in outputs[patched.masters[instance]]:
                new_register_nets[nets[0]] = f"{args.prefix}q_{len(new_register_nets)}"

    def new_gate(master, connections):
        instance = f"{args.prefix}g_{len(created)}"
        created.append((instance, master, connections))
        return instance

    def new_net():
        net = f"{args.prefix}n_{len(created_nets)}"
        created_nets.append(net)
        return net

    def leaf(net):
        """The routed net of a leaf of the patched netlist, None for a new register, '' for a gate."""
        key = patched_logic.leaf_key(net)
        if key is None:
            return ""
        if key[0] == "port":
            if key[1] not in port_nets:
                raise SystemExit(f"eco_cones: input {key[1]} is not a port of the routed netlist")
            stats["port leaves"] += 1
            return port_nets[key[1]]
        if key[0] == "register":
            if key[1] not in routed_registers:
                return None
            stats["register leaves"] += 1
            return routed_root(routed.net(routed_registers[key[1]], key[2]))
        if key[0] == "macro":
            instance, pin = key[1], key[2]
            if instance not in routed.masters:
                raise SystemExit(f"eco_cones: {instance} of the patched netlist is not in the routed netlist")
            match = re.match(r"(\w+)\[(\d+)\]$", pin)
            if match:
                nets = routed.pins[instance][match.group(1)]
                stats["macro leaves"] += 1
                return routed_root(nets[len(nets) - 1 - int(match.group(2))])
            stats["macro leaves"] += 1
            return routed_root(routed.net(instance, pin))
        raise SystemExit(f"eco_cones: patched net {net} has no driver")

    def matched(net):
        """A routed net proved equal to the patched net, or its complement, or None."""
        value = patched_logic.value(net)
        ones = bin(value).count("1")
        if ones < SPARSE or ones > WIDTH - SPARSE:
            return None
        for inverted, candidates in ((False, by_value.get(value, [])), (True, by_value.get(~value & mask, []))):
            for candidate in candidates[:4]:
                stats["proofs tried"] += 1
                if proved_equal(patched_logic, net, routed_logic, candidate, inverted, solver, 20000):
                    return candidate, inverted
        return None

    def resolve(net):
        if net in mapped:
            return mapped[net]
        if net in new_register_nets:
            mapped[net] = new_register_nets[net]
            return mapped[net]
        found = leaf(net)
        if found is None:
            raise SystemExit(f"eco_cones: {net} comes from a register that is neither routed nor listed")
        if found:
            mapped[net] = found
            return found
        match = matched(net)
        if match:
            candidate, inverted = match
            if inverted:
                output = new_net()
                new_gate("INVx1_ASAP7_75t_R", [("A", candidate), ("Y", output)])
                stats["nets matched as a complement"] += 1
                mapped[net] = output
            else:
                stats["nets matched"] += 1
                mapped[net] = candidate
            return mapped[net]
        instance, master, _, inputs = patched_logic.gate(net)
        routed_inputs = [(pin, resolve(source)) for pin, source in inputs.items()]
        if net in mapped:
            return mapped[net]
        if is_buffer(master):
            stats["buffers looked through"] += 1
            mapped[net] = routed_inputs[0][1]
            return mapped[net]
        connections = list(routed_inputs)
        for pin in functions[master]:
            output = new_net()
            connections.append((pin, output))
            mapped[patched.net(instance, pin)] = output
        new_gate(master, connections)
        stats["gates created"] += 1
        return mapped[net]

    sys.setrecursionlimit(100000)
    edits = []
    for register in added:
        instance = patched_registers[register]
        master = patched.masters[instance]
        connections = []
        for pin, nets in patched.pins[instance].items():
            if pin in outputs[master]:
                connections.append((pin, new_register_nets[nets[0]]))
            elif pin == "CLK":
                connections.append((pin, "@clock"))
            else:
                connections.append((pin, resolve(nets[0])))
        edits.append(("register", instance, twins.get(master, master), connections))
    for register in changed:
        patched_instance = patched_registers[register]
        routed_instance = routed_registers[register]
        master = patched.masters[patched_instance]
        for pin, nets in patched.pins[patched_instance].items():
            if pin == "CLK" or pin in outputs[master]:
                continue
            target = resolve(nets[0])
            before = routed.net(routed_instance, pin)
            if routed_root(before) == target:
                stats["listed registers whose input is unchanged"] += 1
                continue
            edits.append(("rewire", routed_instance, pin, target, before))

    with open(args.out, "w") as out:
        for net in sorted(set(new_register_nets.values())) + created_nets:
            out.write(f"net\t{net}\n")
        for instance, master, connections in created:
            out.write(f"gate\t{instance}\t{master}\n")
            for pin, net in connections:
                out.write(f"connect\t{instance}\t{pin}\t{net}\n")
        for edit in edits:
            if edit[0] == "register":
                _, instance, master, connections = edit
                out.write(f"register\t{instance}\t{master}\n")
                for pin, net in connections:
                    out.write(f"connect\t{instance}\t{pin}\t{net}\n")
            else:
                _, instance, pin, net, before = edit
                out.write(f"rewire\t{instance}\t{pin}\t{net}\t{before}\n")

    kinds = collections.Counter(function_of(master) for _, master, _ in created)
    print(f"eco_cones: {len(added)} registers added, {len(changed)} changed, "
          f"{sum(1 for edit in edits if edit[0] == 'rewire')} register inputs rewired, {len(created)} gates new")
    for name, count in sorted(stats.items()):
        print(f"eco_cones: {count} {name}")
    print("eco_cones: new gates by function: " + ", ".join(f"{name} {count}" for name, count in kinds.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
