#!/usr/bin/env python3
"""Copies of flat gate-level netlists edited for an equivalence check."""
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=~#])
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire"}
FLOP_PINS = {"CLK", "D", "SE", "SI", "Q", "QN", "RESET", "RESETN", "SET", "SETN"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}


def fail(message):
    print(f"netlist_edit: {message}", file=sys.stderr)
    sys.exit(1)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}

    def is_flop(self):
        return "CLK" in self.pins and "D" in self.pins and ("Q" in self.pins or "QN" in self.pins)


class Netlist:
    """One flat module. Edits are kept as spans of the text, so that every other line is written as it was read."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.tokens = []
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                fail(f"{path}: cannot read the text at offset {position}: {self.text[position:position + 40]!r}")
            if match.lastgroup != "space":
                self.tokens.append((match.lastgroup, match.group(), match.start(), match.end()))
            position = match.end()
        self.header_ports = {}
        self.declarations = {}
        self.instances = []
        self.edits = []
        self.parse()
        self.names = {bare(text) for kind, text, start, end in self.tokens if kind in ("name", "escaped")}

    def expect(self, index, text):
        if index >= len(self.tokens) or self.tokens[index][1] != text:
            found = self.tokens[index][1] if index < len(self.tokens) else "the end"
            fail(f"{self.path}: expected '{text}' and found '{found}'")
        return index + 1

    def statement_end(self, index):
        depth = 0
        while index < len(self.tokens):
            text = self.tokens[index][1]
            if text in ("(", "[", "{"):
                depth += 1
            elif text in (")", "]", "}"):
                depth -= 1
            elif text == ";" and depth == 0:
                return index
            index += 1
        fail(f"{self.path}: a statement has no end")

    def skip_group(self, index):
        index = self.expect(index, "(")
        depth = 1
        while depth:
            if index >= len(self.tokens):
                fail(f"{self.path}: a parenthesis is not closed")
            text = self.tokens[index][1]
            depth += text == "("
            depth -= text == ")"
            index += 1
        return index

    def parse(self):
        index = self.expect(0, "module")
        index = self.expect(index + 1, "(")
        while self.tokens[index][1] != ")":
            kind, text = self.tokens[index][:2]
            if kind in ("name", "escaped"):
                self.header_ports[bare(text)] = index
            index += 1
        self.header_close = index
        index = self.expect(index + 1, ";")
        self.body_start = self.tokens[index - 1][3]
        while self.tokens[index][1] != "endmodule":
            last = self.statement_end(index)
            head = self.tokens[index][1]
            if head in DECLARATIONS:
                self.read_declaration(index, last)
            elif head == "module":
                fail(f"{self.path}: holds more than one module, and only a flat netlist can be edited")
            elif head != "assign":
                self.read_instance(index, last)
            index = last + 1
        self.endmodule = self.tokens[index][2]
        if any(token[1] == "module" for token in self.tokens[index:]):
            fail(f"{self.path}: holds more than one module, and only a flat netlist can be edited")

    def read_declaration(self, index, last):
        direction, start = self.tokens[index][1], self.tokens[index][2]
        index += 1
        if self.tokens[index][1] == "[":
            while self.tokens[index][1] != "]":
                index += 1
            index += 1
        names = [bare(text) for kind, text, _, _ in self.tokens[index:last] if kind in ("name", "escaped")]
        for name in names:
            self.declarations[name] = (direction, start, len(names))

    def read_instance(self, index, last):
        first = index
        cell = self.tokens[index][1]
        index += 1
        if self.tokens[index][1] == "#":
            index = self.skip_group(index + 1)
        kind, name = self.tokens[index][:2]
        if kind not in ("name", "escaped"):
            fail(f"{self.path}: cannot read the instance of {cell} at offset {self.tokens[index][2]}")
        instance = Instance(cell, bare(name), self.tokens[first][2], self.tokens[last][3])
        index = self.expect(index + 1, "(")
        while self.tokens[index][1] != ")":
            if self.tokens[index][1] == ",":
                index += 1
                continue
            index = self.expect(index, ".")
            pin = self.tokens[index][1]
            close = self.skip_group(index + 1) - 1
            instance.pins[pin] = (self.tokens[index + 1][3], self.tokens[close][2])
            index = close + 1
        self.instances.append(instance)

    def connection(self, instance, pin):
        start, end = instance.pins[pin]
        return self.text[start:end].strip()

    def flop(self, register):
        """The flip-flop of a register, named as the register or with the synthesis suffix after '$'."""
        found = [instance for instance in self.instances
                 if instance.is_flop() and (instance.name == register or instance.name.startswith(register + "$"))]
        if len(found) > 1:
            fail(f"{self.path}: the name {register} is ambiguous: " + ", ".join(sorted(i.name for i in found)))
        return found[0] if found else None

    def add_input(self, name):
        if name in self.names:
            fail(f"{self.path}: the new port {name} would take the name of a net or an instance")
        self.names.add(name)
        close = self.tokens[self.header_close][2]
        self.edits.append((close, close, f",\n    {escape(name)}"))
        self.edits.append((self.body_start, self.body_start, f"\n input {escape(name)};"))

    def remove_output(self, port):
        if port not in self.header_ports:
            fail(f"{self.path}: has no port {port}")
        direction, declaration, count = self.declarations.get(port, (None, None, 0))
        if direction != "output":
            fail(f"{self.path}: {port} is not an output")
        if count != 1:
            fail(f"{self.path}: {port} shares its declaration with other names")
        index = self.header_ports[port]
        if self.tokens[index - 1][1] == ",":
            self.edits.append((self.tokens[index - 1][2], self.tokens[index][3], ""))
        elif self.tokens[index + 1][1] == ",":
            self.edits.append((self.tokens[index][2], self.tokens[index + 1][3], ""))
        else:
            fail(f"{self.path}: {port} is the only port")
        self.edits.append((declaration, declaration + len("output"), "wire"))

    def cut(self, instance, port):
        start, end = instance.pins["D"]
        self.edits.append((start, end, escape(port)))

    def take_out(self, instance, port):
        """Removes a flip-flop and drives its outputs from a port, so that any reader of them is seen."""
        unknown = set(instance.pins) - FLOP_PINS
        if unknown:
            fail(f"{self.path}: {instance.name} has pins {', '.join(sorted(unknown))} that are not a flip-flop's")
        self.edits.append((instance.start, instance.end, ""))
        for pin, invert in (("Q", ""), ("QN", "~")):
            if pin in instance.pins and self.connection(instance, pin):
                self.edits.append((self.endmodule, self.endmodule,
                                   f" assign {self.connection(instance, pin)} = {invert}{escape(port)};\n"))

    def reconnect(self, instance, pin, net):
        start, end = instance.pins[pin]
        self.edits.append((start, end, net))

    def write(self, path):
        pieces = []
        position = 0
        for start, end, replacement in sorted(self.edits, key=lambda edit: (edit[0], edit[1])):
            if start < position:
                fail(f"{self.path}: two edits overlap at offset {start}")
            pieces.append(self.text[position:start])
            pieces.append(replacement)
            position = end
        pieces.append(self.text[position:])
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("".join(pieces))


def read_points(path):
    points = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if line in points:
            fail(f"{path}:{number}: {line} is listed twice")
        points.append(line)
    if not points:
        fail(f"{path} lists no register")
    return points


def cut_points(arguments):
    """A listed register of both netlists has its D cut in both, and one only in the candidate is taken out of it."""
    base = Netlist(arguments.base)
    candidate = Netlist(arguments.candidate)
    cut = []
    new = []
    for register in read_points(arguments.points):
        in_base = base.flop(register)
        in_candidate = candidate.flop(register)
        if in_base and in_candidate:
            base.cut(in_base, register)
            candidate.cut(in_candidate, register)
            cut.append(register)
        elif in_candidate:
            candidate.take_out(in_candidate, register)
            new.append(register)
        elif in_base:
            fail(f"{register} is in {arguments.base} but missing from {arguments.candidate}")
        else:
            fail(f"{register} is missing from both {arguments.base} and {arguments.candidate}")

    # one port a register, of the same name in both copies, so that the inputs stay common
    for register in cut + new:
        base.add_input(register)
        candidate.add_input(register)
    for port in arguments.remove_output:
        base.remove_output(port)
        candidate.remove_output(port)

    base.write(arguments.base_out)
    candidate.write(arguments.candidate_out)
    print(f"netlist_edit: {len(cut)} registers cut in both, {len(new)} taken out of the candidate, "
          f"{len(arguments.remove_output)} outputs removed")
    for register in cut:
        print(f"netlist_edit: cut {register}")
    for register in new:
        print(f"netlist_edit: taken out {register}")


REGISTER_INSTANCE = re.compile(r"^\s*(?:SDFH|DFFHQN?)\w*\s+\\(\S+?)(\$_[A-Z0-9_]+_) ", re.M)


def remove_outputs(arguments):
    netlist = Netlist(arguments.netlist)
    for port in arguments.remove_output:
        netlist.remove_output(port)
    netlist.write(arguments.out)
    print(f"netlist_edit: {len(arguments.remove_output)} outputs removed from {arguments.netlist}")
    if not arguments.names_of:
        return

    # a register takes the instance name that the other netlist gives it, where only the suffix differs
    names = {}
    for register, suffix in REGISTER_INSTANCE.findall(Path(arguments.names_of).read_text()):
        if register in names:
            fail(f"{arguments.names_of}: register {register} has two instances")
        names[register] = register + suffix
    text = Path(arguments.out).read_text()
    renamed = 0
    for register, suffix in REGISTER_INSTANCE.findall(text):
        if register in names and names[register] != register + suffix:
            old = f"\\{register}{suffix} "
            if text.count(old) != 1:
                fail(f"{arguments.out}: {register}{suffix} appears {text.count(old)} times")
            text = text.replace(old, f"\\{names[register]} ")
            print(f"netlist_edit: {register}{suffix} takes the name {names[register]}")
            renamed += 1
    Path(arguments.out).write_text(text)
    print(f"netlist_edit: {renamed} registers take the instance names of {arguments.names_of}")


def move_input(arguments):
    """Moves the first input of the cell that drives a register's D to another register's output."""
    netlist = Netlist(arguments.netlist)
    target = netlist.flop(arguments.register)
    source = netlist.flop(arguments.source)
    for register, found in ((arguments.register, target), (arguments.source, source)):
        if not found:
            fail(f"{arguments.netlist}: {register} is missing")
    data = netlist.connection(target, "D")
    drivers = [instance for instance in netlist.instances
               if any(pin in OUTPUT_PINS and netlist.connection(instance, pin) == data for pin in instance.pins)]
    if len(drivers) != 1:
        fail(f"{arguments.netlist}: the D net {data} of {arguments.register} has {len(drivers)} drivers")
    driver = drivers[0]
    inputs = sorted(pin for pin in driver.pins if pin not in OUTPUT_PINS and netlist.connection(driver, pin))
    if not inputs:
        fail(f"{arguments.netlist}: {driver.name} has no input")
    pin = inputs[0]
    net = netlist.connection(source, "QN" if "QN" in source.pins else "Q")
    if netlist.connection(driver, pin) == net:
        fail(f"{arguments.netlist}: pin {pin} of {driver.name} is on {net} already")
    print(f"netlist_edit: {driver.cell} {driver.name} pin {pin} moved from {netlist.connection(driver, pin)} to {net}")
    netlist.reconnect(driver, pin, net)
    netlist.write(arguments.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cut = commands.add_parser("cut", help="cut the listed registers of a base and a candidate netlist")
    cut.add_argument("--points", required=True, help="registers that may differ, one a line")
    cut.add_argument("--base", required=True)
    cut.add_argument("--candidate", required=True)
    cut.add_argument("--base-out", required=True)
    cut.add_argument("--candidate-out", required=True)
    cut.add_argument("--remove-output", action="append", default=[])
    cut.set_defaults(run=cut_points)

    remove = commands.add_parser("remove-output", help="turn outputs of a netlist into wires")
    remove.add_argument("netlist")
    remove.add_argument("--remove-output", action="append", required=True)
    remove.add_argument("--out", required=True)
    remove.add_argument("--names-of", help="netlist whose register instance names the copy takes")
    remove.set_defaults(run=remove_outputs)

    move = commands.add_parser("move-input", help="change the function of one register")
    move.add_argument("netlist")
    move.add_argument("--register", required=True)
    move.add_argument("--source", required=True, help="register whose output the moved input takes")
    move.add_argument("--out", required=True)
    move.set_defaults(run=move_input)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
