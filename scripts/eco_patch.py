#!/usr/bin/env python3
"""Writes the cells of an ECO as layout commands, from the netlist of the changed RTL.

For each register named by --rebuild, the cells of its next-state cone are copied from the
new netlist back to registers and ports of the old one. A register that the old netlist lacks
is created; one that it has keeps its cell and gets the new cone on its D pin. The output is a
Tcl file of eco_cell, eco_connect and eco_register lines for flow/eco_reference.tcl.
"""
import argparse
import glob
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
SKIP = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def output_pins(lef_files):
    outputs = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in CELL.finditer(body):
        kind, name, pins = match.groups()
        if kind in SKIP:
            continue
        connections = {}
        for pin in PIN.finditer(pins):
            net = pin.group(2).strip()
            if net.startswith("\\"):
                net = net[1:].strip()
            connections[pin.group(1)] = net
        cells[name.lstrip("\\")] = (kind, connections)
    if not cells:
        sys.exit(f"eco_patch: no cells read from {path}")
    return cells


def is_register(kind):
    return kind.startswith("DFF") or kind.startswith("SDF")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rebuild", nargs="+", required=True, help="regular expressions of register names")
    parser.add_argument("--prefix", default="eco", help="prefix of the new cells' and nets' names")
    parser.add_argument("--region", help="regular expression of registers whose cone cells join their region")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_files = [name for pattern in args.lef for name in glob.glob(pattern)]
    outputs = output_pins(lef_files)
    new = read_netlist(args.new)
    old = read_netlist(args.old)

    driver = {}
    for name, (kind, connections) in new.items():
        if kind not in outputs:
            sys.exit(f"eco_patch: no LEF for {kind}")
        for pin, net in connections.items():
            if pin in outputs[kind]:
                driver[net] = (name, pin)

    # Synthesis buffered the new netlist for its own placement; the layout repairs the copy
    # itself, so the copy reads through buffers.
    def resolve(net):
        while net in driver and new[driver[net][0]][0].startswith("BUF"):
            net = new[driver[net][0]][1]["A"]
        return net

    patterns = [re.compile(pattern) for pattern in args.rebuild]
    targets = sorted(name for name, (kind, _) in new.items()
                     if is_register(kind) and any(p.fullmatch(name) for p in patterns))
    if not targets:
        sys.exit("eco_patch: no register matches --rebuild")

    # cone of each target, back to registers that are not rebuilt and to ports
    rebuilt = set(targets)
    copied = {}
    served = {}
    boundary = set()
    for target in targets:
        stack = [new[target][1]["D"]]
        while stack:
            net = resolve(stack.pop())
            if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                sys.exit(f"eco_patch: constant {net} in the cone of {target}")
            source = driver.get(net)
            if source is None:
                boundary.add(("port", net, None))
                continue
            cell, pin = source
            kind = new[cell][0]
            if cell in copied:
                served[cell].add(target)
            if is_register(kind) or kind.startswith("fakeram"):
                if cell not in rebuilt:
                    if cell not in old:
                        sys.exit(f"eco_patch: {target} reads {cell}, which the old netlist lacks; rebuild it too")
                    boundary.add(("register", cell, pin))
                continue
            if cell in copied:
                continue
            copied[cell] = target
            served[cell] = {target}
            for input_pin, input_net in new[cell][1].items():
                if input_pin not in outputs[kind]:
                    stack.append(input_net)

    # names: every copied cell and internal net gets the prefix, registers keep theirs
    def unit_of(name):
        return name.rsplit(".", 1)[0] + "." if "." in name else ""

    # Cells of the result registers alone join the host strip and carry res_ in their names.
    region = re.compile(args.region) if args.region else None
    in_region = {cell: bool(region) and all(region.fullmatch(t) for t in served[cell]) for cell in copied}
    cell_name = {}
    for index, cell in enumerate(sorted(copied)):
        kind = f"res_{args.prefix}" if in_region[cell] else args.prefix
        cell_name[cell] = f"{unit_of(copied[cell])}{kind}_{index}"
    net_name = {}

    def net_ref(net):
        net = resolve(net)
        source = driver.get(net)
        if source is None:
            return f"port {tcl_word(net)}"
        cell, pin = source
        if cell in copied or (cell in rebuilt and cell not in old):
            if net not in net_name:
                owner = copied.get(cell, cell)
                net_name[net] = f"{unit_of(owner)}{args.prefix}_net_{len(net_name)}"
            return f"new {tcl_word(net_name[net])}"
        return f"pin {tcl_word(cell)} {pin}"

    lines = [f"# Generated by scripts/eco_patch.py from {args.new} against {args.old}; do not edit"]
    for target in targets:
        kind, connections = new[target]
        status = "changed" if target in old else "new"
        if status == "changed" and old[target][0] != kind:
            sys.exit(f"eco_patch: {target} is {old[target][0]} in the old netlist, {kind} in the new")
        pins = " ".join(f"{pin} {{{net_ref(net)}}}" for pin, net in sorted(connections.items())
                        if pin not in ("CLK",))
        lines.append(f"eco_register {status} {kind} {tcl_word(target)} {{{pins}}}")
    for cell in sorted(copied, key=lambda c: int(cell_name[c].rsplit("_", 1)[1])):
        kind, connections = new[cell]
        pins = " ".join(f"{pin} {{{net_ref(net)}}}" for pin, net in sorted(connections.items()))
        place = "region" if in_region[cell] else "core"
        lines.append(f"eco_cell {kind} {tcl_word(cell_name[cell])} {place} {{{pins}}}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    kinds = Counter(new[cell][0] for cell in copied)
    registers = Counter("changed" if t in old else "new" for t in targets)
    print(f"eco_patch: {len(targets)} registers ({registers['new']} new, {registers['changed']} changed), "
          f"{len(copied)} cells, {len(boundary)} boundary nets, {len(net_name)} new nets")
    print("eco_patch: cells " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    for kind, name, pin in sorted(boundary):
        if kind == "port":
            print(f"eco_patch: reads port {name}")


if __name__ == "__main__":
    main()
