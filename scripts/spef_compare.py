"""Nets whose extracted capacitance differs between two SPEF files, with the neighbours whose coupling moved."""

import argparse
import collections
import json
import re
import sys

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def fail(message):
    print(f"spef-compare: FAIL  {message}")
    sys.exit(1)


def read(path):
    names = {}
    totals = {}
    ground = collections.Counter()
    pin_net = {}
    pairs = []
    scale = None
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT"):
                _, size, unit = line.split()
                if unit.upper() not in UNITS:
                    fail(f"{path}:{number}: unknown capacitance unit {unit}")
                scale = float(size) * UNITS[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line[:1] == "*" and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, net, total = line.split()
                totals[net] = float(total)
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*END", "*INDUC")):
                section = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                pin_net[line.split()[1]] = net
            elif section == "cap" and line.strip():
                parts = line.split()
                if len(parts) == 3:
                    ground[net] += float(parts[2])
                elif len(parts) == 4:
                    pairs.append((net, parts[1], parts[2], float(parts[3])))
                else:
                    fail(f"{path}:{number}: unparsed capacitance line: {line.strip()}")
    if scale is None or not totals:
        fail(f"{path}: no *C_UNIT or no *D_NET, not a SPEF file")

    # A coupling node is a net's own node (*net:index) or a pin of an instance or port (*inst:pin).
    def owner(node):
        return pin_net.get(node, node.split(":")[0])

    coupling = collections.defaultdict(collections.Counter)
    for net, one, two, value in pairs:
        other = owner(two) if owner(one) == net else owner(one)
        coupling[net][other] += value

    name = lambda key: names.get(key, key)
    return ({name(key): value * scale for key, value in totals.items()},
            {name(key): value * scale for key, value in ground.items()},
            {name(key): {name(other): value * scale for other, value in found.items()} for key, found in coupling.items()})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--match", default="", help="list only nets whose name matches this regular expression")
    parser.add_argument("--neighbours", type=int, default=3, help="neighbours listed per net, largest change first")
    parser.add_argument("--json", help="write every changed net with its total, ground and coupling change (fF)")
    args = parser.parse_args()

    total_before, ground_before, coupling_before = read(args.before)
    total_after, ground_after, coupling_after = read(args.after)

    changed = {}
    for net in sorted(set(total_before) & set(total_after)):
        before = coupling_before.get(net, {})
        after = coupling_after.get(net, {})
        moved = {other: (before.get(other, 0.0), after.get(other, 0.0)) for other in set(before) | set(after)
                 if abs(before.get(other, 0.0) - after.get(other, 0.0)) > 1e-9}
        if abs(total_before[net] - total_after[net]) > 1e-9 or moved:
            changed[net] = {"total": (total_before[net], total_after[net]),
                            "ground": (ground_before.get(net, 0.0), ground_after.get(net, 0.0)), "coupling": moved}
    only_before = sorted(set(total_before) - set(total_after))
    only_after = sorted(set(total_after) - set(total_before))

    print(f"nets: {len(total_before)} before, {len(total_after)} after; {len(changed)} changed, "
          f"{len(only_before)} only before, {len(only_after)} only after")
    pattern = re.compile(args.match)
    listed = [(net, entry) for net, entry in changed.items() if pattern.search(net)]
    listed.sort(key=lambda item: -abs(item[1]["total"][1] - item[1]["total"][0]))
    for net, entry in listed:
        before, after = entry["total"]
        moved = sorted(entry["coupling"].items(), key=lambda item: -abs(item[1][1] - item[1][0]))
        words = ", ".join(f"{other} {old:.4f} -> {new:.4f}" for other, (old, new) in moved[:args.neighbours])
        print(f"{net}  {before:.4f} -> {after:.4f} fF ({after - before:+.4f})" + (f"  {words}" if words else ""))
    if args.match:
        print(f"{len(listed)} changed nets match '{args.match}'")

    if args.json:
        with open(args.json, "w") as out:
            json.dump({"changed": changed, "only_before": only_before, "only_after": only_after}, out, indent=1)


if __name__ == "__main__":
    main()
