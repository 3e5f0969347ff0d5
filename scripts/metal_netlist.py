#!/usr/bin/env python3
"""Applies the mapping table of a metal-only change to the routed netlist before it, and writes the list of used spares."""

import argparse
import json
import re
import sys


def read_table(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"metal_netlist: {path}:{number}: {len(fields)} fields, 5 expected")
        cell, pin, old, new, function = fields
        rows.append({"cell": cell, "pin": pin, "old": old, "new": new, "function": function, "line": number})
    if not rows:
        sys.exit(f"metal_netlist: {path} has no rows")
    return rows


def verilog_name(name):
    return name + " " if name.startswith("\\") else name


def find_instance(text, cell):
    pattern = re.compile(r"^\s*(\w+)\s+" + re.escape(verilog_name(cell)) + r"\s*\(", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"metal_netlist: {len(found)} instances named {cell}")
    start = found[0].end()
    end = text.index(");", start)
    return found[0].group(1), start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist before the change")
    parser.add_argument("--spare-map", required=True, help="spare map of that layout")
    parser.add_argument("--out", required=True, help="edited netlist")
    parser.add_argument("--used", required=True, help="used spares, as JSON")
    parser.add_argument("--count", required=True, help="sign-off goal of rerouted nets, as TOML")
    parser.add_argument("--target", default="metal-netlist", help="make target, for the header of --count")
    args = parser.parse_args()

    rows = read_table(args.table)
    text = open(args.netlist).read()
    spare_map = json.load(open(args.spare_map))
    group_of = {cell["name"]: group["name"] for group in spare_map["groups"] for cell in group["cells"]}

    # every pin on the net that the table gives for 1.2, then moved
    new_nets = set()
    masters = {}
    for row in rows:
        master, start, end = find_instance(text, row["cell"])
        masters[row["cell"]] = master
        body = text[start:end]
        connection = re.compile(r"\.(" + re.escape(row["pin"]) + r")\(([^()]*)\)")
        found = list(connection.finditer(body))
        if len(found) > 1:
            sys.exit(f"metal_netlist: line {row['line']}: pin {row['pin']} of {row['cell']} named twice")
        current = found[0].group(2).strip() if found else "-"
        if current == "":
            current = "-"
        if current != row["old"]:
            sys.exit(f"metal_netlist: line {row['line']}: {row['cell']}/{row['pin']} is on {current}, "
                     f"the table says {row['old']}")
        wiring = f".{row['pin']}({verilog_name(row['new'])})"
        if found:
            body = body[:found[0].start()] + wiring + body[found[0].end():]
        else:
            body = body.rstrip() + f",\n    {wiring}"
        text = text[:start] + body + text[end:]
        if row["new"].startswith("metal_"):
            new_nets.add(row["new"])
        elif not re.search(r"[\s(,]" + re.escape(verilog_name(row["new"]).strip()) + r"[\s),;]", text):
            sys.exit(f"metal_netlist: line {row['line']}: net {row['new']} is not in the netlist")

    # declarations of the new nets, after the module's port list
    for net in sorted(new_nets):
        if re.search(r"\bwire\s+" + re.escape(net) + r"\s*;", text):
            sys.exit(f"metal_netlist: net {net} already exists")
    header_end = text.index(");", text.index("module ")) + 2
    wires = "".join(f"\n wire {net};" for net in sorted(new_nets))
    text = text[:header_end] + wires + text[header_end:]
    open(args.out, "w").write(text)

    # used spares, with their group and the nets on their pins after the change
    used = {}
    for row in rows:
        cell = row["cell"]
        if not cell.startswith("spare_"):
            continue
        if cell not in group_of:
            sys.exit(f"metal_netlist: {cell} is not in the spare map")
        entry = used.setdefault(cell, {"name": cell, "group": group_of[cell], "master": masters[cell], "pins": {}})
        entry["pins"][row["pin"]] = row["new"]
    flops = []
    for cell, entry in used.items():
        if "CLK" not in entry["pins"]:
            continue
        qn = entry["pins"]["QN"]
        si = entry["pins"]["SI"]
        after = [row["cell"] for row in rows if row["pin"] == "SI" and row["new"] == qn]
        before = [row["cell"] for row in rows if row["pin"] == "SI" and row["old"] == si]
        if len(after) != 1 or len(before) != 1:
            sys.exit(f"metal_netlist: {cell} is not spliced between two chain flops")
        flops.append({"name": cell, "clock": entry["pins"]["CLK"], "scan_to": after[0],
                      "scan_driver_net": si})
    result = {"generated_by": "scripts/metal_netlist.py from " + args.table, "base": args.netlist,
              "used": sorted(used.values(), key=lambda entry: entry["name"]), "flops": flops,
              "new_nets": sorted(new_nets),
              "changed_nets": sorted({row["old"] for row in rows if row["old"] != "-"} |
                                     {row["new"] for row in rows})}
    json.dump(result, open(args.used, "w"), indent=1)
    with open(args.count, "w") as goal:
        goal.write(f"# Generated by scripts/metal_netlist.py from {args.table} (make {args.target}); do not edit.\n"
                   "# Every net that the table names may be rerouted, and no other.\n"
                   f"[[goal]]\nfigure = \"nets_rerouted\"\nmax = {len(result['changed_nets'])}\n")
    print(f"metal_netlist: {len(rows)} pins moved, {len(used)} spares used, {len(new_nets)} new nets, "
          f"{len(result['changed_nets'])} nets changed")


if __name__ == "__main__":
    main()
