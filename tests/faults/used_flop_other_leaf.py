"""Deliberate test bug for the floorplan check: a metal change's spare flop spliced into another leaf's chain.

used_flop_other_leaf.py NETLIST DEF USED [FLOP] takes FLOP (default: the used list's first flop) out from
between its two flops and joins those again. It then splices FLOP, QN to SI, between the first two neighbours
that share another leaf of its clock. Its CLK stays on its own leaf, and the used list gets the new neighbours
and SI net, so that the three files still agree and only the leaf of the neighbours is wrong.
"""

import json
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def plain(name):
    return name.replace("\\", "").strip()


def def_name(name):
    return plain(name).replace("[", "\\[").replace("]", "\\]")


def set_pin(text, inst, pin, net):
    cell = re.compile(r"\n\s*\w+\s+" + re.escape(inst) + r"\s*\((.*?)\);", re.S).search(text)
    found = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, cell.start(1), cell.end(1))
    ending = " " if net.startswith("\\") else ""
    return text[:found.start(1)] + net + ending + text[found.end(1):]


def move_pin(text, inst, pin, target):
    nets = text.index("\nNETS ")
    found = re.compile(r"\( " + re.escape(def_name(inst)) + " " + pin + r" \) ?").search(text, nets)
    if found is None:
        sys.exit(f"{plain(inst)} {pin} is on no net of the DEF")
    text = text[:found.start()] + text[found.end():]
    head = re.compile(r"^\s*- " + re.escape(def_name(target)) + " ", re.M).search(text, nets)
    if head is None:
        sys.exit(f"no net {plain(target)} in the DEF")
    return text[:head.end()] + f"( {def_name(inst)} {pin} ) " + text[head.end():]


def main():
    netlist_path, layout_path, used_path = sys.argv[1:4]
    used = json.load(open(used_path))
    if not used.get("flops"):
        sys.exit(f"no used flops in {used_path}")
    flop = next((entry for entry in used["flops"] if len(sys.argv) < 5 or entry["name"] == sys.argv[4]), None)
    if flop is None:
        sys.exit(f"{sys.argv[4]} is not a used flop of {used_path}")
    text = open(netlist_path).read()

    # scan flops with their raw names and nets
    flops = {}
    driver = {}
    for found in CELL.finditer(text):
        master, name = found.group(1), found.group(2)
        pins = dict(PIN.findall(found.group(3)))
        if master.startswith("SDF") and {"CLK", "SI", "QN"} <= set(pins):
            flops[plain(name)] = (name, pins)
            driver[plain(pins["QN"])] = plain(name)
    spare, after = flops.get(plain(flop["name"])), flops.get(plain(flop["scan_to"]))
    if None in (spare, after):
        sys.exit(f"{flop['name']} or the flop after it is not a scan flop with CLK, SI and QN in {netlist_path}")
    leaf = plain(spare[1]["CLK"])
    near = {plain(flop["name"]), plain(flop["scan_to"]), driver.get(plain(spare[1]["SI"]))}

    # first pair of another leaf of the same clock, joined QN to SI, on neither side of the flop
    clock = leaf.rsplit("_", 1)[-1]
    others = [(name, entry) for name, entry in flops.items()
              if plain(entry[1]["CLK"]) != leaf and plain(entry[1]["CLK"]).endswith(f"_{clock}")
              and driver.get(plain(entry[1]["SI"])) in flops and name not in near]
    pair = next(((driver[plain(entry[1]["SI"])], name) for name, entry in others
                 if plain(flops[driver[plain(entry[1]["SI"])]][1]["CLK"]) == plain(entry[1]["CLK"])
                 and driver[plain(entry[1]["SI"])] not in near), None)
    if pair is None:
        sys.exit(f"no two neighbouring flops of another leaf in {netlist_path}")
    tail = flops[pair[1]]
    old_si, spare_qn, new_si = spare[1]["SI"], spare[1]["QN"], tail[1]["SI"]

    # netlist: rejoin the old neighbours, splice between the new ones
    text = set_pin(text, after[0], "SI", old_si)
    text = set_pin(text, spare[0], "SI", new_si)
    text = set_pin(text, tail[0], "SI", spare_qn)
    open(netlist_path, "w").write(text)

    layout = open(layout_path).read()
    layout = move_pin(layout, after[0], "SI", old_si)
    layout = move_pin(layout, spare[0], "SI", new_si)
    layout = move_pin(layout, tail[0], "SI", spare_qn)
    open(layout_path, "w").write(layout)

    for entry in used.get("used", []):
        if plain(entry["name"]) == plain(flop["name"]) and "SI" in entry.get("pins", {}):
            entry["pins"]["SI"] = plain(new_si)
    flop["scan_to"] = pair[1]
    if "scan_from" in flop:
        flop["scan_from"] = pair[0]
    if "scan_driver_net" in flop:
        flop["scan_driver_net"] = plain(new_si)
    json.dump(used, open(used_path, "w"), indent=1)
    print(f"{netlist_path}, {layout_path}, {used_path}: {plain(flop['name'])} on {leaf} moved between {pair[0]} "
          f"and {pair[1]} on {plain(tail[1]['CLK'])}")


if __name__ == "__main__":
    main()
