#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a stitched netlist of genoa_phv in Verilator."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

CHAINS = 16
SHIFT_MARGIN = 400
HARNESS = "tb/scan_shift_tb.sv"
CLOCK_GATE_MODEL = "models/cells/ICGx1_ASAP7_75t_R.sv"
MACRO_MODELS = {
    "fakeregfile_128x64": "models/fakeregfile_128x64.sv",
    "fakeram7_64x256": "models/fakeram7_64x256.sv",
}
CLOCK_GATE_CELLS = {"ICGx1_ASAP7_75t_R"}
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
SCAN_FLOP_PREFIX = "SDF"

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
STITCH = re.compile(r"^scan_stitch: chain\s+(\d+) on (\w+)\s+(\d+) flops", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.instances = {}
        self.driver = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            pins = dict(PIN.findall(body))
            self.instances[name] = (master, pins, match.start(3), match.end(3))
        for name, (master, pins, _, _) in self.instances.items():
            for pin, net in pins.items():
                if pin in ("QN", "Q", "Y", "GCLK") and net:
                    self.driver[net] = (name, pin)
        for target, source in ASSIGN.findall(self.text):
            self.driver[target] = ("assign", source)

    def masters(self):
        return sorted({master for master, _, _, _ in self.instances.values()})

    def scan_flops(self):
        return [name for name, (master, _, _, _) in self.instances.items() if master.startswith(SCAN_FLOP_PREFIX)]

    def trace(self, chain):
        """Walks back from scan_out[chain] to scan_in[chain]: the flops from the first, and the inversions."""
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        for _ in range(1_000_000):
            if net == f"scan_in[{chain}]":
                return list(reversed(flops)), inversions
            if net not in self.driver:
                raise ValueError(f"net {net} has no driver")
            name, pin = self.driver[net]
            if name == "assign":
                net = pin
                continue
            master, pins, _, _ = self.instances[name]
            if master.startswith(SCAN_FLOP_PREFIX) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins["SI"]
            elif master.startswith(BUFFER_PREFIXES):
                net = pins["A"]
            elif master.startswith(INVERTER_PREFIXES):
                inversions += 1
                net = pins["A"]
            else:
                raise ValueError(f"net {net} is driven by {master} {name}, which no chain passes through")
        raise ValueError("the chain does not end")

    def skip_flop(self, chain, path):
        """Writes a copy in which the middle flop of one chain is bypassed, so that the chain is one flop short."""
        flops, _ = self.trace(chain)
        middle = len(flops) // 2
        skipped = flops[middle]
        after = flops[middle + 1]
        master, pins, start, end = self.instances[after]
        body = self.text[start:end]
        new_body, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", f".SI({self.instances[skipped][1]['SI']})", body)
        if count != 1:
            raise ValueError(f"{after} has no single SI connection")
        with open(path, "w") as out:
            out.write(self.text[:start] + new_body + self.text[end:])
        return skipped


def stitch_report(path):
    chains = {}
    for chain, clock, length in STITCH.findall(open(path).read()):
        chains[int(chain)] = (clock, int(length))
    return chains


def liberty_files(kit_mk):
    for line in open(kit_mk):
        if line.startswith("KIT_LIBS_SS"):
            return line.split(":=", 1)[1].split()
    raise SystemExit(f"scan_shift: no KIT_LIBS_SS in {kit_mk}")


def cell_models(masters, libraries, out_dir):
    """Verilog of every standard cell in use, from the kit's Liberty; the clock gate, which has no function there, is the project's own."""
    read = []
    for library in libraries:
        plain = os.path.join(out_dir, "lib", os.path.basename(library).removesuffix(".gz"))
        os.makedirs(os.path.dirname(plain), exist_ok=True)
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as source, open(plain, "w") as target:
            shutil.copyfileobj(source, target)
        read.append(f"read_liberty -ignore_miss_func {plain}")
    cells = [m for m in masters if m not in MACRO_MODELS and m not in CLOCK_GATE_CELLS]
    other_gates = [m for m in masters if m.startswith("ICG") and m not in CLOCK_GATE_CELLS]
    if other_gates:
        raise SystemExit(f"scan_shift: no model of the clock gates {' '.join(other_gates)}")
    script = os.path.join(out_dir, "cells.ys")
    with open(script, "w") as out:
        out.write("\n".join(read) + "\n")
        out.write("select " + " ".join(cells) + "\n")
        out.write(f"write_verilog -noattr -selected {os.path.join(out_dir, 'cells.v')}\n")
    log = os.path.join(out_dir, "cells.log")
    result = subprocess.run(["yosys", "-q", "-s", script], stdout=open(log, "w"), stderr=subprocess.STDOUT,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise SystemExit(f"scan_shift: Liberty to Verilog failed, see {log}")
    written = set(re.findall(r"^module\s+(\w+)", open(os.path.join(out_dir, "cells.v")).read(), re.M))
    missing = sorted(set(cells) - written)
    if missing:
        raise SystemExit(f"scan_shift: no Liberty model of {' '.join(missing)}")
    return os.path.join(out_dir, "cells.v")


def build(netlist, cells, out_dir, threads):
    obj = os.path.join(out_dir, "obj")
    sources = [HARNESS, netlist, cells, CLOCK_GATE_MODEL] + list(MACRO_MODELS.values())
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
               "scan_shift_tb", "--x-assign", "unique", "--x-initial", "unique", "-j", str(threads),
               "--build-jobs", str(threads), "-Mdir", obj, "-o", "scan_shift_tb"] + sources
    log = os.path.join(out_dir, "build.log")
    if subprocess.run(command, stdout=open(log, "w"), stderr=subprocess.STDOUT).returncode != 0:
        raise SystemExit(f"scan_shift: Verilator build failed, see {log}")
    return os.path.join(obj, "scan_shift_tb")


def shift(binary, out_dir, cycles, hold):
    """scan_in and scan_out at every falling edge, from a random start state, with one clock held or none."""
    log = os.path.join(out_dir, f"shift_{hold or 'both'}.log")
    run = subprocess.run([binary, f"+cycles={cycles}", f"+hold={hold}", "+verilator+rand+reset+2",
                          "+verilator+seed+7"], capture_output=True, text=True, timeout=1800)
    with open(log, "w") as out:
        out.write(run.stdout + run.stderr)
    if run.returncode != 0 or "SHIFT DONE" not in run.stdout:
        raise SystemExit(f"scan_shift: simulation did not finish, see {log}")
    samples = []
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "SHIFT":
            samples.append((int(fields[2], 16), int(fields[3], 16)))
    if len(samples) != cycles:
        raise SystemExit(f"scan_shift: {len(samples)} samples of {cycles} in {log}")
    return samples


def measure(samples, chain, longest):
    """Every delay and polarity at which the chain's output repeats its input, from the first full sample on."""
    cycles = len(samples)
    inputs = sum(((scan_in >> chain) & 1) << n for n, (scan_in, _) in enumerate(samples))
    outputs = sum(((scan_out >> chain) & 1) << n for n, (_, scan_out) in enumerate(samples))
    full = (1 << cycles) - 1
    found = []
    for delay in range(1, min(longest, cycles - SHIFT_MARGIN // 2)):
        window = full ^ ((1 << delay) - 1)
        difference = (outputs ^ (inputs << delay)) & window
        if difference == 0:
            found.append((delay, False))
        elif difference == window:
            found.append((delay, True))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="log with the stitch's lines, one per chain")
    parser.add_argument("--kit-mk", required=True, help="kit set-up that lists the slow Liberty files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip-flop", type=int, metavar="CHAIN",
                        help="check a copy of the netlist in which one flop of CHAIN is bypassed")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    expected = stitch_report(args.report)
    if sorted(expected) != list(range(CHAINS)):
        raise SystemExit(f"scan_shift: {args.report} reports chains {sorted(expected)}, not 0 to {CHAINS - 1}")

    netlist = Netlist(args.netlist)
    simulated = args.netlist
    if args.skip_flop is not None:
        simulated = os.path.join(args.out, f"skip_chain{args.skip_flop}.v")
        skipped = netlist.skip_flop(args.skip_flop, simulated)
        print(f"scan_shift: {simulated} bypasses {skipped} on chain {args.skip_flop}")
        netlist = Netlist(simulated)

    failures = []
    traced = {}
    on_chain = set()
    for chain in range(CHAINS):
        try:
            flops, inversions = netlist.trace(chain)
        except ValueError as error:
            failures.append(f"chain {chain}: {error}")
            continue
        traced[chain] = (len(flops), inversions % 2 == 1)
        on_chain.update(flops)
    scan_flops = set(netlist.scan_flops())
    if on_chain != scan_flops:
        failures.append(f"{len(scan_flops - on_chain)} scan flops lie on no chain")
    reported = sum(length for _, length in expected.values())
    if reported != len(scan_flops):
        failures.append(f"the stitch reports {reported} flops on chains, the netlist holds {len(scan_flops)}")

    cells = cell_models(netlist.masters(), liberty_files(args.kit_mk), args.out)
    binary = build(simulated, cells, args.out, args.threads)
    longest = max(length for _, length in expected.values())
    cycles = longest + SHIFT_MARGIN
    runs = {hold: shift(binary, args.out, cycles, hold) for hold in ("", "clk", "pclk")}

    # each chain shifts by its length with both clocks and with its own clock alone, and stands still
    # while its clock is held
    print(f"{'chain':>5} {'clock':>5} {'stitched':>8} {'traced':>6} {'shifted':>7} {'polarity':>9} "
          f"{'own clock':>9} {'held':>5}  result")
    for chain in range(CHAINS):
        clock, length = expected[chain]
        traced_length, traced_inverted = traced.get(chain, (None, None))
        found = measure(runs[""], chain, longest + SHIFT_MARGIN // 2)
        alone = measure(runs["pclk" if clock == "clk" else "clk"], chain, longest + SHIFT_MARGIN // 2)
        outputs = {(scan_out >> chain) & 1 for _, scan_out in runs[clock]}
        shifted = found[0][0] if len(found) == 1 else None
        polarity = ("inverted" if found[0][1] else "true") if len(found) == 1 else "-"
        ok = (len(found) == 1 and shifted == length and traced_length == length and found[0][1] == traced_inverted)
        own = alone == found
        held = len(outputs) == 1
        if not ok:
            seen = ", ".join(f"{d} {'inverted' if i else 'true'}" for d, i in found) or "no delay"
            failures.append(f"chain {chain}: stitched {length}, traced {traced_length}, shifted {seen}")
        if not own:
            failures.append(f"chain {chain}: does not shift on {clock} alone")
        if not held:
            failures.append(f"chain {chain}: moves while {clock} is held")
        print(f"{chain:>5} {clock:>5} {length:>8} {str(traced_length):>6} {str(shifted):>7} {polarity:>9} "
              f"{'shifts' if own else 'no':>9} {'still' if held else 'moves':>5}  "
              f"{'pass' if ok and own and held else 'FAIL'}")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"scan_shift: {verdict}, {CHAINS} chains, {len(scan_flops)} scan flops, {cycles} shift cycles at 10 ns")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
