#!/usr/bin/env python3
"""Cells added, removed or resized after global route on the worst paths to the endpoints that the RC check missed."""

import argparse
import sys
from pathlib import Path


def read_components(path):
    """Instance name to master from a DEF's COMPONENTS section."""
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
            elif inside and words[0] == "-" and len(words) >= 3:
                masters[words[1].replace("\\", "")] = words[2]
    if not masters:
        raise ValueError(f"{path}: no components")
    return masters


def read_paths(path):
    cells = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n") != "endpoint\tpart\tinstance\tmaster":
            raise ValueError(f"{path}: not a path cell table")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            cells.setdefault(fields[0], set()).add((fields[1], fields[2].replace("\\", "")))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoints", required=True, help="the endpoints that the check missed, one a line")
    parser.add_argument("--estimate-paths", required=True, help="path cells timed at global route")
    parser.add_argument("--extracted-paths", required=True, help="path cells timed on the extracted layout")
    parser.add_argument("--estimate-def", required=True)
    parser.add_argument("--extracted-def", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.endpoints) if line.strip()]
    before = read_components(args.estimate_def)
    after = read_components(args.extracted_def)
    early = read_paths(args.estimate_paths)
    late = read_paths(args.extracted_paths)
    missing = [name for name in names if name not in early or name not in late]
    if missing:
        print(f"path_changes: no path traced to {len(missing)} endpoints, first {missing[0]}")
        return 1

    rows = ["endpoint\tadded\tremoved\tresized\tparts"]
    changed = {"data": 0, "clock": 0}
    touched = 0
    for name in names:
        added = {cell for part, cell in late[name] if cell not in before}
        removed = {cell for part, cell in early[name] if cell not in after}
        resized = {cell for part, cell in early[name] | late[name]
                   if cell in before and cell in after and before[cell] != after[cell]}
        parts = {part for part, cell in early[name] | late[name] if cell in added | removed | resized}
        for part in parts:
            changed[part] += 1
        touched += bool(parts)
        rows.append(f"{name}\t{len(added)}\t{len(removed)}\t{len(resized)}\t{','.join(sorted(parts)) or '-'}")
    Path(args.out).write_text("\n".join(rows) + "\n")
    print(f"path_changes: {touched} of {len(names)} endpoints have a cell added, removed or resized after global "
          f"route on their worst path ({changed['data']} on the data path, {changed['clock']} on the launch clock "
          f"path); {len(names) - touched} have none; table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
