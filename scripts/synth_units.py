#!/usr/bin/env python3
"""Cells, area and registers per top-level unit of a hierarchical netlist."""

import argparse
import re
import sys
from collections import defaultdict

CELL_LINE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
MODULE_LINE = re.compile(r"^module\s+([\w$\\]+)")


def read_modules(path):
    modules = {}
    name = None
    for line in open(path):
        head = MODULE_LINE.match(line)
        if head:
            name = head.group(1)
            modules[name] = []
            continue
        if line.startswith("endmodule"):
            name = None
            continue
        cell = CELL_LINE.match(line)
        if name and cell and cell.group(1) not in ("module", "input", "output", "wire", "assign"):
            modules[name].append((cell.group(1), cell.group(2).lstrip("\\")))
    return modules


def read_areas(path):
    areas = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and re.match(r"^[\d.]+$", fields[1]) and fields[2] != "cells":
            areas[fields[2]] = float(fields[1]) / int(fields[0])
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="hierarchical netlist")
    parser.add_argument("usage", help="cell usage report with count, area and cell per line")
    parser.add_argument("--top", default="pmud")
    parser.add_argument("--sync", nargs="*", default=["pmud_sync", "pmud_reset_sync"],
                        help="modules whose instances are synchronizers")
    parser.add_argument("--sync-list", help="file for the synchronizer instance paths")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    areas = read_areas(args.usage)

    def base(module):
        return module.split("$")[0]

    # leaf totals of one module, macros apart
    totals = {}

    def total(module):
        if module in totals:
            return totals[module]
        cells = area = registers = macros = 0
        for kind, _ in modules[module]:
            if kind in modules:
                sub = total(kind)
                cells += sub[0]
                area += sub[1]
                registers += sub[2]
                macros += sub[3]
            elif kind.startswith("fakeram"):
                macros += 1
            else:
                cells += 1
                area += areas.get(kind, 0.0)
                registers += kind.startswith(("DFF", "SDF"))
        totals[module] = (cells, area, registers, macros)
        return totals[module]

    if args.top not in modules:
        sys.exit(f"no module {args.top} in {args.netlist}")

    # synchronizer instance paths
    syncs = []

    def walk(module, path):
        for kind, name in modules[module]:
            if kind not in modules:
                continue
            inner = f"{path}.{name}" if path else name
            if base(kind) in args.sync:
                syncs.append(inner)
            else:
                walk(kind, inner)

    walk(args.top, "")
    if args.sync_list:
        with open(args.sync_list, "w") as out:
            out.write("".join(path + "\n" for path in sorted(syncs)))

    units = defaultdict(lambda: [0, 0.0, 0, 0, 0])
    for kind, name in modules[args.top]:
        if kind in modules:
            key = (name, base(kind))
            cells, area, registers, macros = total(kind)
        else:
            key = ("(top)", args.top)
            cells, area, registers, macros = 1, areas.get(kind, 0.0), 0, 0
        entry = units[key]
        entry[0] += cells
        entry[1] += area
        entry[2] += registers
        entry[3] += macros

    print(f"{'unit':<22} {'module':<16} {'cells':>8} {'area_um2':>10} {'registers':>10} {'macros':>7}")
    sums = [0, 0.0, 0, 0]
    for (name, module), (cells, area, registers, macros, _) in sorted(units.items()):
        print(f"{name:<22} {module:<16} {cells:>8} {area:>10.1f} {registers:>10} {macros:>7}")
        sums = [sums[0] + cells, sums[1] + area, sums[2] + registers, sums[3] + macros]
    print(f"{'total':<22} {'':<16} {sums[0]:>8} {sums[1]:>10.1f} {sums[2]:>10} {sums[3]:>7}")


if __name__ == "__main__":
    main()
