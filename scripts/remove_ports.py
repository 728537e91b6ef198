#!/usr/bin/env python3
"""Copy a gate netlist with some outputs of its top module turned into plain wires."""

import argparse
import re
import sys


def matches(name, ports):
    bare = name.lstrip("\\").split("[")[0].strip()
    return bare in ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    names = [n.strip() for n in header.group(1).split(",")]
    kept = [n for n in names if not matches(n, args.port)]
    removed = len(names) - len(kept)
    if not removed:
        sys.exit(f"remove_ports: {' '.join(args.port)} not among the ports of {args.top}")
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    declared = 0

    def to_wire(match):
        nonlocal declared
        if matches(match.group(3), args.port):
            declared += 1
            return f"{match.group(1)}wire{match.group(2)}{match.group(3)}{match.group(4)}"
        return match.group(0)

    body = re.sub(r"(^\s*)output(\s+(?:\[[^\]]*\]\s*)?)(\\?[^\s;,]+)(\s*;)", to_wire, body, flags=re.M)
    if not declared:
        sys.exit(f"remove_ports: no output declaration of {' '.join(args.port)}")
    ports = ",\n    ".join(kept)
    result = f"{text[:header.start()]}module {args.top} ({ports});{body}{text[body_end:]}"
    open(args.out, "w").write(result)
    print(f"remove_ports: {removed} port names and {declared} declarations of {' '.join(args.port)} made wires")


if __name__ == "__main__":
    main()
