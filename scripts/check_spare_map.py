#!/usr/bin/env python3
"""Holds the spare cell groups of a spared pmud layout to their map and to the spare rules."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np

from spare_list import SpareMap, SpareMapError, UsedSpares, plain

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPARE = re.compile(r"^(spare_g\d{3})_\w+$")
FAMILY = re.compile(r"^(INV|BUF|NAND2|NOR2|AOI22|OAI22|XOR2|HB|SDFH|TIELO|TIEHI)[x\d]")
RECIPE = {"INV": 2, "BUF": 1, "NAND2": 2, "NOR2": 2, "AOI22": 1, "OAI22": 1, "XOR2": 1, "HB": 2, "SDFH": 2,
          "TIELO": 1, "TIEHI": 1}
FLOP_MASTER = "SDFHx1_ASAP7_75t_L"
TIE_OUTPUT = {"TIELO": ("L", "lo"), "TIEHI": ("H", "hi")}
VERILOG_CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
VERILOG_PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
TOLERANCE = 0.001


class CheckError(Exception):
    pass


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            try:
                values[match.group(1)] = float(match.group(2))
            except ValueError:
                values[match.group(1)] = match.group(2)
    return values


def read_lef(platform):
    """Size, class and signal pins of every master; the first file that defines a master wins."""
    masters = {}
    paths = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not paths:
        raise CheckError(f"no LEF files under {platform}/lef")
    for path in paths:
        name = pin = None
        entry = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                entry = {"size": None, "class": None, "inputs": [], "outputs": []}
                if name in masters:
                    entry = {"size": None, "class": None, "inputs": [], "outputs": [], "ignored": True}
                else:
                    masters[name] = entry
            elif entry is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                entry["class"] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                entry["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                entry["inputs" if words[1] == "INPUT" else "outputs"].append(pin)
            elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                for kind in ("inputs", "outputs"):
                    if pin in entry[kind]:
                        entry[kind].remove(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = entry = None
    return masters


class Layout:
    """What the checks need of a spared DEF: rows, spare cells, flops, macros, regions, groups,
    placement blockages, and the connections of every net that touches a spare cell."""

    def __init__(self, path):
        self.units = None
        self.rows = []
        self.spares = {}
        self.flops = {}
        self.macros = {}
        self.regions = {}
        self.groups = {}
        self.blockages = []
        self.nets = {}
        self.sections = set()
        section = None
        statement = []
        net = None
        with open(path) as handle:
            for line in handle:
                if section == "NETS":
                    stripped = line.lstrip()
                    if stripped.startswith("END NETS"):
                        self.add_net(net)
                        self.sections.add(section)
                        section = net = None
                    elif stripped.startswith("- "):
                        self.add_net(net)
                        net = [stripped]
                    elif net is not None and stripped.startswith("("):
                        net.append(stripped)
                    elif net is not None:
                        self.add_net(net)
                        net = None
                    continue
                words = line.split()
                if not words:
                    continue
                if section:
                    if words[0] == "END" and len(words) > 1 and words[1] == section:
                        self.sections.add(section)
                        section = None
                        continue
                    statement += words
                    if statement[-1] == ";":
                        if statement[0] == "-":
                            self.parse(section, statement[:-1])
                        statement = []
                    continue
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "ROW":
                    self.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "REGIONS", "GROUPS", "BLOCKAGES", "NETS"):
                    section = words[0]
        missing = {"COMPONENTS", "NETS"} - self.sections
        if self.units is None or not self.rows or missing:
            raise CheckError(f"{path}: no " + ", ".join(sorted(missing) + (["UNITS"] if self.units is None else [])
                                                        + ([] if self.rows else ["ROW"])))

    def parse(self, section, words):
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            spare = SPARE.match(name)
            if not (spare or master.startswith(("DFF", "SDF", "fakeram"))):
                return
            place = next((word for word in ("PLACED", "FIXED", "FIRM", "COVER") if word in words), None)
            entry = {"master": master, "placed": place is not None}
            if place:
                at = words.index(place)
                entry["x"] = int(words[at + 2]) / self.units
                entry["y"] = int(words[at + 3]) / self.units
            if spare:
                self.spares[name] = entry
            if master.startswith(("DFF", "SDF")):
                self.flops[name] = entry
            elif master.startswith("fakeram"):
                self.macros[name] = entry
        elif section == "REGIONS":
            numbers = [int(word) / self.units for word in words if re.match(r"^-?\d+$", word)]
            self.regions[words[1]] = numbers[:4]
        elif section == "GROUPS":
            end = words.index("+") if "+" in words else len(words)
            region = words[words.index("REGION") + 1] if "REGION" in words else None
            self.groups[words[1]] = (set(words[2:end]), region)
        elif section == "BLOCKAGES" and "PLACEMENT" in words and "RECT" in words:
            at = words.index("RECT")
            box = [int(word) / self.units for word in words[at:] if re.match(r"^-?\d+$", word)][:4]
            self.blockages.append(("soft" if "SOFT" in words else "hard", box))

    def add_net(self, lines):
        if not lines:
            return
        text = " ".join(lines)
        if "spare_g" not in text:
            return
        head = text.split(" + ")[0].split(";")[0]
        self.nets[head.split()[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


class Netlist:
    """Cell instances of a flat Verilog netlist, with every net's pins."""

    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", open(path).read(), flags=re.S)
        self.cells = {}
        self.nets = defaultdict(list)
        for found in VERILOG_CELL.finditer(text):
            master, name = found.group(1), found.group(2).lstrip("\\")
            if master in ("module", "input", "output", "inout", "wire"):
                continue
            pins = {pin: net.strip().lstrip("\\") for pin, net in VERILOG_PIN.findall(found.group(3))}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if net:
                    self.nets[net].append((name, pin))
        for target, source in re.findall(r"\bassign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", text):
            for net in (target, source):
                self.nets[net.lstrip("\\")].append(("assign", net))
        if not self.cells:
            raise CheckError(f"no cells in {path}")


def connection_problems(source, pins_of, members_of, spare_map, lef, used=None):
    """Inputs on their group's tie nets, tie nets driven by the group's tie cells and loading only
    the group, outputs open. pins_of(cell) gives {pin: net}, members_of(net) the net's pins. The
    cells of a used list are left to used_problems."""
    problems = []
    tie_nets = 0
    used = used or {}
    unlisted = "" if not used else ", a used spare that is not in the used list"
    for group in spare_map.groups:
        cells = {cell["name"]: cell["master"] for cell in group["cells"]}
        expected = {}
        for family, (pin, suffix) in TIE_OUTPUT.items():
            ties = [name for name, master in cells.items() if master.startswith(family)]
            net = f"{group['name']}_{suffix}"
            expected[net] = ties[0] if len(ties) == 1 else None
            if len(ties) == 1 and ties[0] not in used and pins_of(ties[0]).get(pin) != net:
                problems.append(f"{source}: {ties[0]} drives {pins_of(ties[0]).get(pin) or 'nothing'}, not {net}"
                                + unlisted)
        for net, tie in expected.items():
            members = members_of(net)
            if not members:
                problems.append(f"{source}: no tie net {net}")
                continue
            tie_nets += 1
            outside = [f"{inst} {pin}" for inst, pin in members if inst not in cells]
            if outside and tie not in used:
                problems.append(f"{source}: tie net {net} reaches {outside[0]} outside its group")
        for name, master in cells.items():
            if master not in lef or name in used:
                continue
            pins = pins_of(name)
            for pin in lef[master]["inputs"]:
                if pins.get(pin) not in expected:
                    problems.append(f"{source}: {name} {pin} on {pins.get(pin) or 'nothing'}, "
                                    f"not on {group['name']}_lo or _hi" + unlisted)
            if FAMILY.match(master) and FAMILY.match(master).group(1) in TIE_OUTPUT:
                continue
            for pin in lef[master]["outputs"]:
                net = pins.get(pin)
                others = [member for member in members_of(net) if member != (name, pin)] if net else []
                if others:
                    problems.append(f"{source}: output {name} {pin} loads {others[0][0]} {others[0][1]} on {net}"
                                    + unlisted)
    return problems, tie_nets


def used_problems(source, pins_of, members_of, spare_map, lef, used):
    """Each used spare as its entry lists it: listed pins on their nets, at least one input off the
    tie nets, other inputs still on the group's tie nets, other outputs open. A listed input may stay
    on its own group's tie net, as a constant of the change."""
    problems = []
    groups = {cell["name"]: (group["name"], cell["master"]) for group in spare_map.groups for cell in group["cells"]}
    tie_nets = {f"{group['name']}_{suffix}" for group in spare_map.groups for suffix in ("lo", "hi")}
    for name, entry in sorted(used.cells.items()):
        if name not in groups:
            problems.append(f"{source}: used spare {name} is no cell of the spare map")
            continue
        group, master = groups[name]
        if entry["group"] != group:
            problems.append(f"{source}: used spare {name} is of {group}, the used list gives {entry['group']}")
        if entry["master"] != master:
            problems.append(f"{source}: used spare {name} is a {master}, the used list gives {entry['master']}")
        if master not in lef:
            problems.append(f"{source}: used spare {name} has no LEF master {master}")
            continue
        raw = {pin: net for pin, net in pins_of(name).items() if net}
        pins = {pin: plain(net) for pin, net in raw.items()}
        inputs, outputs = lef[master]["inputs"], lef[master]["outputs"]
        own_ties = (f"{group}_lo", f"{group}_hi")
        for pin, net in sorted(entry["pins"].items()):
            if pin not in inputs and pin not in outputs:
                problems.append(f"{source}: used spare {name} has no pin {pin}")
            elif pins.get(pin) != net:
                problems.append(f"{source}: used spare {name} {pin} on {pins.get(pin) or 'nothing'}, "
                                f"the used list gives {net}")
            elif net in tie_nets and (pin in outputs or net not in own_ties):
                problems.append(f"{source}: used spare {name} {pin} is on the tie net {net}")
        if not any(pins.get(pin) not in tie_nets for pin in inputs):
            problems.append(f"{source}: used spare {name} has every input still on the tie nets")
        for pin in inputs:
            if pin not in entry["pins"] and pins.get(pin) not in (f"{group}_lo", f"{group}_hi"):
                problems.append(f"{source}: used spare {name} {pin} on {pins.get(pin) or 'nothing'}, "
                                f"neither listed nor on {group}_lo or _hi")
        for pin in outputs:
            if pin in entry["pins"] or not pins.get(pin):
                continue
            others = [member for member in members_of(raw[pin]) if member != (name, pin)]
            if others:
                problems.append(f"{source}: used spare {name} output {pin} loads {others[0][0]} {others[0][1]} "
                                f"on {pins[pin]}, not listed")
    return problems


def used_report(path, spare_map, used, target="metal-spare-use-doc"):
    """Table of the cells each group has used and has left, for the spare map's document."""
    roles = re.compile(r"^spare_g\d{3}_([a-z]+)\d*$")
    rows = []
    untouched = 0
    for group in spare_map.groups:
        cells = [cell["name"] for cell in group["cells"]]
        taken = [name for name in cells if name in used.cells]
        if not taken:
            untouched += 1
            continue
        left = Counter(roles.match(name).group(1) for name in cells if name not in used.cells)
        rows.append((group["name"], ", ".join(f"``{name[len(group['name']) + 1:]}``" for name in taken),
                     ", ".join(f"{count} {role}" for role, count in left.items())))
    lines = [f".. Generated by scripts/check_spare_map.py --used-report (make {target}); do not edit.", "",
             "Used spare cells", "================", "",
             f"The metal change uses {counted(len(used.cells), 'spare cell')} of {counted(len(rows), 'group')}, "
             "connected as the second table gives. A pin left on its "
             "group's tie net there holds a constant input. Every other spare cell is tied as before, and the "
             f"other {untouched} groups keep all their cells.", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - Group", "     - Used", "     - Left"]
    for group, taken, left in rows:
        lines += [f"   * - ``{group}``", f"     - {taken}", f"     - {left}"]
    lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - Cell", "     - Pins"]
    for name, entry in sorted(used.cells.items()):
        lines += [f"   * - ``{name}``",
                  "     - " + ", ".join(f"{pin} ``{net}``" for pin, net in sorted(entry["pins"].items()))]
    if used.flops:
        lines += ["", "A used flop joins the scan chain of its clock leaf, between two flops of that leaf. Its "
                  "only output is QN, so it inverts the polarity of that chain at scan_out.", "",
                  ".. list-table::", "   :header-rows: 1", "", "   * - Flop", "     - Clock", "     - SI",
                  "     - QN to the SI of"]
        for name, flop in sorted(used.flops.items()):
            source = " ".join(text for key, text in (("scan_driver_net", f"``{flop.get('scan_driver_net')}``"),
                                                     ("scan_from", f"(from ``{flop.get('scan_from')}``)"))
                              if key in flop)
            lines += [f"   * - ``{name}``", f"     - ``{flop['clock']}``", f"     - {source or 'not listed'}",
                      f"     - ``{flop['scan_to']}``"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def stage_registers(stage_map, stage):
    patterns = []
    for line in open(stage_map):
        if line.startswith("#") or not line.strip() or line.startswith("pattern\t"):
            continue
        pattern, name = line.rstrip("\n").split("\t")
        if name == stage and pattern.endswith("/D"):
            patterns.append(re.compile(".*".join(re.escape(part) for part in pattern[:-2].split("*")) + "$"))
    return patterns


def plain_name(name):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", name.replace("\\", ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="spared routed DEF")
    parser.add_argument("--netlist", required=True, help="spared routed netlist")
    parser.add_argument("--map", required=True, help="spare map JSON")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--stage-map", default=os.path.join(ROOT, "scripts", "stage_map.tsv"))
    parser.add_argument("--dedicated-bound", type=float, default=5.0,
                        help="most distance of a dedicated group from its registers, where the map states none")
    parser.add_argument("--used", help="used list of a metal change, whose spares are off their tie nets")
    parser.add_argument("--used-report", help="reStructuredText table of the cells each group used and has left")
    parser.add_argument("--used-target", default="metal-spare-use-doc", help="make target named in the table's header")
    args = parser.parse_args()

    failures = []

    def check(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            failures.append(name)

    try:
        spare_map = SpareMap(args.map)
        spare_map.read_groups()
        settings = read_settings(args.settings)
        lef = read_lef(args.platform)
        layout = Layout(args.layout)
        netlist = Netlist(args.netlist)
        used = UsedSpares(args.used) if args.used else None
        if args.used_report and not used:
            raise CheckError("--used-report needs --used")
    except (CheckError, SpareMapError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  spare map: could not run: {error}")
        sys.exit(1)

    # groups against the map and the recipe
    mapped = {group["name"]: group for group in spare_map.groups}
    in_layout = defaultdict(dict)
    for name, entry in layout.spares.items():
        in_layout[SPARE.match(name).group(1)][name] = entry["master"]
    problems = []
    for group in spare_map.groups:
        cells = {cell["name"]: cell["master"] for cell in group["cells"]}
        placed = in_layout.get(group["name"], {})
        families = Counter(FAMILY.match(master).group(1) if FAMILY.match(master) else master
                           for master in cells.values())
        if families != Counter(RECIPE):
            problems.append(f"{group['name']} of the map holds {dict(families)}")
        flops = [master for master in cells.values() if master.startswith("SDFH")]
        if any(master != FLOP_MASTER for master in flops):
            problems.append(f"{group['name']} has flops {flops}, not {FLOP_MASTER}")
        if placed != cells:
            missing = sorted(set(cells) - set(placed))
            wrong = sorted(name for name in set(cells) & set(placed) if cells[name] != placed[name])
            problems.append(f"{group['name']}: {len(placed)} of {len(cells)} cells in the DEF"
                            + (f", {missing[0]} missing" if missing else "")
                            + (f", {wrong[0]} is {placed[wrong[0]]}" if wrong else ""))
        netlist_missing = [name for name, master in cells.items()
                           if netlist.cells.get(name, (None,))[0] != master]
        if netlist_missing:
            problems.append(f"{group['name']}: {netlist_missing[0]} is not a {cells[netlist_missing[0]]} "
                            "in the netlist")
    unmapped = sorted(set(in_layout) - set(mapped))
    if unmapped:
        problems.append(f"{len(unmapped)} groups in the DEF and not in the map, such as {unmapped[0]}")
    netlist_spares = {name for name in netlist.cells if SPARE.match(name)}
    unmapped_cells = sorted(netlist_spares - {cell["name"] for group in spare_map.groups for cell in group["cells"]})
    if unmapped_cells:
        problems.append(f"{len(unmapped_cells)} spare cells in the netlist and not in the map, "
                        f"such as {unmapped_cells[0]}")
    check("groups complete", not problems,
          f"{len(spare_map.groups)} groups in the map, {len(in_layout)} in the DEF, each of "
          f"{sum(RECIPE.values())} cells ({', '.join(f'{n} {f}' for f, n in RECIPE.items())}); "
          + ("; ".join(problems[:4]) or "all complete"))

    # totals against the plan
    cells_placed = len(layout.spares)
    flops_placed = sum(1 for entry in layout.spares.values() if entry["master"].startswith("SDFH"))
    area = sum(lef[entry["master"]]["size"][0] * lef[entry["master"]]["size"][1]
               for entry in layout.spares.values() if entry["master"] in lef)
    planned = spare_map.planned
    counts = {"groups": (len(in_layout), len(spare_map.groups)), "cells": (cells_placed, len(netlist_spares)),
              "flops": (flops_placed, len(spare_map.flops))}
    wrong = [f"{what} {found[0]} in the DEF, {found[1]} in the {'map' if what != 'cells' else 'netlist'}, "
             f"{planned[what]} planned" for what, found in counts.items() if set(found) != {planned[what]}]
    if abs(area - spare_map.planned_area) > 0.01 + 1e-6 * area:
        wrong.append(f"{area:.3f} um2 placed, {spare_map.planned_area:.3f} um2 planned")
    check("totals", not wrong,
          f"{len(in_layout)} groups, {cells_placed} cells, {flops_placed} flops, {area:.1f} um2 against "
          f"{planned['groups']}, {planned['cells']}, {planned['flops']}, {spare_map.planned_area:.1f} um2 planned"
          + (f"; {'; '.join(wrong[:3])}" if wrong else ""))

    # ties and open outputs, in the netlist and in the DEF
    def netlist_pins(cell):
        return netlist.cells.get(cell, (None, {}))[1]

    def_pins = defaultdict(dict)
    for net, members in layout.nets.items():
        for inst, pin in members:
            def_pins[inst][pin] = net
    for source, pins_of, members_of in (
            ("netlist", netlist_pins, lambda net: netlist.nets.get(net, [])),
            ("DEF", lambda cell: def_pins.get(cell, {}), lambda net: layout.nets.get(net, []))):
        problems, tie_nets = connection_problems(source, pins_of, members_of, spare_map, lef,
                                                 used.cells if used else None)
        listed = set()
        for entry in spare_map.tie_nets:
            listed.update([entry] if isinstance(entry, str) else
                          [value for value in (entry.values() if isinstance(entry, dict) else entry)
                           if isinstance(value, str) and value.endswith(("_lo", "_hi"))])
        wanted = {f"{group['name']}_{suffix}" for group in spare_map.groups for suffix in ("lo", "hi")}
        if listed != wanted:
            problems.append(f"the map's tie nets differ from its groups' in {len(listed ^ wanted)} names, "
                            f"such as {sorted(listed ^ wanted)[0]}")
        check(f"ties and open outputs ({source})", not problems,
              f"{tie_nets} tie nets of {2 * len(spare_map.groups)}; every input on its group's TIELO or TIEHI, "
              "every other output open" + (f", apart from {counted(len(used.cells), 'used spare')}" if used else "")
              + "; " + ("; ".join(problems[:4]) or "none out of place"))
        if used:
            problems = used_problems(source, pins_of, members_of, spare_map, lef, used)
            groups = sorted({entry["group"] for entry in used.cells.values()})
            constants = sum(1 for entry in used.cells.values() for net in entry["pins"].values()
                            if net in (f"{entry['group']}_lo", f"{entry['group']}_hi"))
            check(f"used spares ({source})", used.cells and not problems,
                  f"{counted(len(used.cells), 'used spare')} of {counted(len(groups), 'group')}, "
                  f"{len(used.flops)} of them flops; "
                  + ("; ".join(problems[:4]) or "each connected as its entry lists and off the tie nets, "
                     f"{constants} listed inputs left on their group's tie nets"))

    # places: on the rows, off macros, halos and placement blockages, in the map's place
    halo = float(settings["macro_halo"])
    keep_out = []
    for name, macro in layout.macros.items():
        if not macro["placed"] or macro["master"] not in lef:
            continue
        width, height = lef[macro["master"]]["size"]
        keep_out.append((f"macro {name} or its halo",
                         (macro["x"] - halo, macro["y"] - halo, macro["x"] + width + halo, macro["y"] + height + halo)))
    keep_out += [(f"{kind} placement blockage", box) for kind, box in layout.blockages]
    units = layout.units
    row_y = {row[1] for row in layout.rows}
    step = {row[3] for row in layout.rows}
    origin = min(row[0] for row in layout.rows)
    mapped_place = {cell["name"]: (cell["x_um"], cell["y_um"]) for group in spare_map.groups for cell in group["cells"]}
    problems = []
    boxes = {}
    for name, entry in sorted(layout.spares.items()):
        if not entry["placed"] or entry["master"] not in lef:
            problems.append(f"{name} is not placed or has no LEF")
            continue
        width, height = lef[entry["master"]]["size"]
        box = (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)
        boxes[name] = box
        if round(entry["y"] * units) not in row_y or any(round(entry["x"] * units - origin) % s for s in step):
            problems.append(f"{name} at {entry['x']:.3f} {entry['y']:.3f} is off the site grid")
        for what, other in keep_out:
            if box[0] < other[2] - TOLERANCE and box[2] > other[0] + TOLERANCE and \
                    box[1] < other[3] - TOLERANCE and box[3] > other[1] + TOLERANCE:
                problems.append(f"{name} at {entry['x']:.3f} {entry['y']:.3f} is on the {what}")
        where = mapped_place.get(name)
        if where and (abs(where[0] - entry["x"]) > TOLERANCE or abs(where[1] - entry["y"]) > TOLERANCE):
            problems.append(f"{name} at {entry['x']:.3f} {entry['y']:.3f} in the DEF, "
                            f"{where[0]:.3f} {where[1]:.3f} in the map")
    check("places", not problems and boxes,
          f"{len(boxes)} spare cells on the site grid, clear of {len(layout.macros)} macros with their "
          f"{halo} um halo and {len(layout.blockages)} placement blockages, where the map puts them; "
          + ("; ".join(problems[:4]) or "none out of place"))

    # Regions: a cell inside a region must be a member of that region's group, or the placer may
    # evict it; and the map's region of each group must be the one its cells stand in.
    member_of = {}
    for group, (members, region) in layout.groups.items():
        for member in members:
            member_of[member] = region
    problems = []
    for group in spare_map.groups:
        for cell in group["cells"]:
            box = boxes.get(cell["name"])
            if box is None:
                continue
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            inside = next((name for name, area in layout.regions.items()
                           if area[0] <= centre[0] <= area[2] and area[1] <= centre[1] <= area[3]), None)
            if inside != member_of.get(cell["name"]):
                problems.append(f"{cell['name']} stands in region {inside} and is in the group of "
                                f"{member_of.get(cell['name'])}")
            if (group["region"] or None) != inside:
                problems.append(f"{cell['name']} stands in region {inside}, its group's region in the map is "
                                f"{group['region']}")
    check("regions", not problems,
          f"{len(layout.regions)} regions; " + ("; ".join(problems[:3]) or
                                                 "every spare cell in a region is a member of its group"))

    # Reach: Manhattan distance from each site centre to the nearest site under a spare cell,
    # as two passes a row and two a column.
    rows = sorted(row_y)
    row_height = rows[1] - rows[0] if len(rows) > 1 else 1
    site = min(step)
    columns = (max(row[0] + row[2] * row[3] for row in layout.rows) - origin) // site
    valid = np.zeros((len(rows), columns), bool)
    for x, y, count, width in layout.rows:
        start = (x - origin) // site
        valid[rows.index(y), start:start + count * width // site] = True
    seeds = np.zeros_like(valid)
    for box in boxes.values():
        row = rows.index(round(box[1] * units)) if round(box[1] * units) in row_y else None
        if row is None:
            continue
        first = int((round(box[0] * units) - origin) // site)
        last = int(-(-(round(box[2] * units) - origin) // site))
        seeds[row, max(first, 0):min(last, columns)] = True
    field = np.where(seeds, 0.0, np.inf)
    step_x, step_y = site / units, row_height / units
    for column in range(1, columns):
        np.minimum(field[:, column], field[:, column - 1] + step_x, out=field[:, column])
    for column in range(columns - 2, -1, -1):
        np.minimum(field[:, column], field[:, column + 1] + step_x, out=field[:, column])
    for row in range(1, len(rows)):
        np.minimum(field[row], field[row - 1] + step_y, out=field[row])
    for row in range(len(rows) - 2, -1, -1):
        np.minimum(field[row], field[row + 1] + step_y, out=field[row])
    distances = np.where(valid, field, -1.0)
    worst_at = np.unravel_index(int(np.argmax(distances)), distances.shape)
    worst = float(distances[worst_at])
    beyond = int((distances > spare_map.bound + TOLERANCE).sum())
    worst_x = (origin + (worst_at[1] + 0.5) * site) / units
    worst_y = (rows[worst_at[0]] + row_height / 2) / units
    stated = f", {spare_map.worst} um in the map" if spare_map.worst is not None else ""
    check("reach", valid.any() and beyond == 0,
          f"{int(valid.sum())} sites, the worst at {worst_x:.3f} {worst_y:.3f} is {worst:.2f} um from a spare cell"
          f"{stated}, bound {spare_map.bound} um; {beyond} sites beyond it")

    # Dedicated groups beside their registers. The centre of a group is the mean of its cells'
    # lower-left corners, as the spare map gives it, so that its stated distances can be compared.
    problems = []
    measured = []
    for entry in spare_map.dedicated:
        name, beside = entry.get("group"), entry.get("beside")
        bound = float(entry.get("bound_um", spare_map.dedicated_bound or args.dedicated_bound))
        group = mapped.get(name)
        if group is None or beside is None:
            problems.append(f"dedicated entry {entry} names no group of the map or nothing beside")
            continue
        if beside == "capture":
            registers = [n for n in layout.flops if plain_name(n).startswith("u_capture.")]
        elif beside == "result":
            registers = [n for n in layout.flops if re.match(r"u_decide\.res_(valid|data)", plain_name(n))]
        else:
            patterns = stage_registers(args.stage_map, beside)
            registers = [n for n in layout.flops if any(p.match(plain_name(n)) for p in patterns)]
        points = []
        for register in registers:
            flop = layout.flops[register]
            if flop["placed"] and flop["master"] in lef:
                width, height = lef[flop["master"]]["size"]
                points.append((flop["x"] + width / 2, flop["y"] + height / 2))
        corners = [boxes[cell["name"]][:2] for cell in group["cells"] if cell["name"] in boxes]
        if not points or not corners:
            problems.append(f"{name}: {len(points)} registers of {beside} and {len(corners)} placed cells found")
            continue
        x = sum(corner[0] for corner in corners) / len(corners)
        y = sum(corner[1] for corner in corners) / len(corners)
        distance = min(abs(px - x) + abs(py - y) for px, py in points)
        measured.append(distance)
        if distance > bound + TOLERANCE:
            problems.append(f"{name} is {distance:.2f} um from the nearest register of {beside}, bound {bound} um")
        stated = entry.get("distance_um")
        if not isinstance(stated, (int, float)) or abs(stated - distance) > 0.01:
            problems.append(f"{name} is {distance:.3f} um from the nearest register of {beside}, "
                            f"the map states {stated}")
    check("dedicated groups", spare_map.dedicated and not problems,
          f"{len(spare_map.dedicated)} groups, centre to the nearest register centre {max(measured, default=0):.2f} um "
          "at most; " + ("; ".join(problems[:3]) or "each within its bound and as the map states"))

    if args.used_report and not failures:
        used_report(args.used_report, spare_map, used, args.used_target)
        print(f"used spares and what each group has left written to {args.used_report}")
    elif args.used_report:
        print(f"{args.used_report} not written, since a check failed")
    print(f"{len(failures)} failed" if failures else "every spare group complete, tied, open, placed and in reach")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
