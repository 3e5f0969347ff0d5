#!/usr/bin/env python3
"""Spare cell groups of pmud: the plan on the routed 1.1 layout, and the map of the spared layout."""

import argparse
import fnmatch
import glob
import gzip
import importlib.util
import json
import math
import os
import re
import sys
import textwrap

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BOUND_UM = 15.0
DEDICATED_BOUND_UM = 5.0
PREFIX = "spare_"

# one group: role, function family, count
GROUP = [("flop", "SDFH", 2), ("tielo", "TIELO", 1), ("tiehi", "TIEHI", 1), ("xor", "XOR2", 1),
         ("aoi", "AOI22", 1), ("oai", "OAI22", 1), ("nand", "NAND2", 2), ("nor", "NOR2", 2),
         ("buf", "BUF", 1), ("hold", "HB", 2), ("inv", "INV", 2)]
# The flop is the block's own scan flop, and its inputs stay low so that it is no clock sink and
# joins no chain.
FLOP_MASTER = "SDFHx1_ASAP7_75t_L"
FLOP_TIES = {"D": 0, "SI": 0, "SE": 0, "CLK": 0}
TIE_OUTPUT = {"TIELO": "L", "TIEHI": "H"}
DATABASE_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

# decision stages that get a group of their own, by the stage map's name
DECISION_STAGES = ["t+13", "t+14", "t+15", "t+16"]


class PlanError(Exception):
    pass


# kit: masters, sizes, pins and leakage

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"size": None, "inputs": [], "outputs": []}
            elif name is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                kind = "inputs" if words[1] == "INPUT" else "outputs"
                masters[name][kind].append(pin)
            elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                for kind in ("inputs", "outputs"):
                    if pin in masters[name][kind]:
                        masters[name][kind].remove(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            text = match.group(2)
            if text.startswith("{") and text.endswith("}"):
                values[match.group(1)] = text[1:-1].split()
            else:
                try:
                    values[match.group(1)] = float(text)
                except ValueError:
                    values[match.group(1)] = text
    return values


def drive(master):
    """Drive strength in the kit's naming: x1 is 1, xp33 is 0.33, x1p5 is 1.5, x6f is 6."""
    match = re.search(r"x(p?)(\d+)(?:p(\d+))?f?_ASAP7", master)
    if not match:
        return math.inf
    if match.group(1):
        return float("0." + match.group(2))
    return float(match.group(2) + ("." + match.group(3) if match.group(3) else ""))


def choose_masters(lef, dont_use):
    """Smallest LVT drive of each family that the flow's dont_use list leaves usable."""
    chosen = {}
    notes = []
    for _, family, _ in GROUP:
        if family == "SDFH":
            if FLOP_MASTER not in lef:
                raise PlanError(f"no {FLOP_MASTER} in the LEF")
            chosen[family] = FLOP_MASTER
            continue
        if family == "HB":
            pattern = re.compile(r"^HB(\d)xp\d+_ASAP7_75t_L$")
            members = sorted((int(pattern.match(m).group(1)), m) for m in lef if pattern.match(m))
        else:
            pattern = re.compile(rf"^{family}x[p\d]\w*_ASAP7_75t_L$")
            members = sorted((drive(m), m) for m in lef if pattern.match(m))
        if not members:
            raise PlanError(f"the kit has no LVT {family}")
        usable = [(key, m) for key, m in members if not any(fnmatch.fnmatchcase(m, p) for p in dont_use)]
        if usable:
            chosen[family] = usable[0][1]
        else:
            # Every HB size is an xp67 one, which the flow's dont_use covers; a spare is placed
            # by hand, so the smallest is taken and the exception written down.
            chosen[family] = members[0][1]
            notes.append(f"{members[0][1]} is on the flow's dont_use list, as is every {family} master; "
                         "taken as the smallest of its family")
    return chosen, notes


def liberty_cells(paths, names):
    """Leakage by input state of the named cells, from Liberty text."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name in names:
            at = text.find(f"cell ({name})")
            if at < 0 or name in found:
                continue
            end = text.find("\n  cell (", at + 1)
            body = text[at:end if end > 0 else len(text)]
            states = {}
            for match in re.finditer(r"leakage_power\s*\(\)\s*\{\s*value\s*:\s*([-\d.eE]+)\s*;\s*when\s*:\s*\"([^\"]*)\"", body):
                states[match.group(2)] = states.get(match.group(2), 0.0) + float(match.group(1))
            found[name] = states
    missing = [name for name in names if name not in found]
    if missing:
        raise PlanError(f"no Liberty for {', '.join(missing)}")
    return found


def literal_state(condition):
    literals = {}
    for word in condition.strip("() ").split("*"):
        word = word.strip("() ")
        if not re.match(r"^!?\w+$", word):
            raise PlanError(f"leakage condition not understood: {condition}")
        literals[word.lstrip("!")] = 0 if word.startswith("!") else 1
    return literals


def tie_values(master, inputs, states):
    """Input values of least leakage, from the Liberty conditions on the inputs alone."""
    best = None
    for condition, value in states.items():
        literals = literal_state(condition)
        if not set(inputs) <= set(literals):
            continue
        if best is None or value < best[1]:
            best = ({pin: literals[pin] for pin in inputs}, value)
    if best is None:
        raise PlanError(f"{master}: no leakage state names every input {inputs}")
    return best


# layout

class Layout:
    def __init__(self, path, net_prefix=None):
        self.units = 1000.0
        self.groups = {}
        self.rows = []
        self.components = {}
        self.regions = {}
        self.blockages = []
        self.nets = {}
        self.routes = {}
        section = None
        pending = []
        with open(path) as handle:
            for line in handle:
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
                        self.die = [v / self.units for v in numbers[:4]]
                    elif words[0] == "ROW":
                        self.rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                    elif words[0] in ("COMPONENTS", "REGIONS", "BLOCKAGES", "GROUPS") or \
                            (words[0] == "NETS" and net_prefix):
                        section = words[0]
                    continue
                if line.startswith("END " + section):
                    if section == "NETS" and pending:
                        self.net_statement(pending)
                    section = None
                    pending = []
                    continue
                if section == "NETS":
                    if line.lstrip().startswith("- "):
                        if pending:
                            self.net_statement(pending)
                        keep = line.split()[1].startswith(net_prefix)
                        pending = [line] if keep else []
                    elif pending:
                        pending.append(line)
                    continue
                pending += line.split()
                if not pending or pending[-1] != ";":
                    continue
                words, pending = pending, []
                if words[0] != "-":
                    continue
                if section == "COMPONENTS":
                    place = next((w for w in ("PLACED", "FIXED", "FIRM", "COVER") if w in words), None)
                    entry = {"master": words[2], "status": place}
                    if place:
                        at = words.index(place)
                        entry["x"] = int(words[at + 2])
                        entry["y"] = int(words[at + 3])
                        entry["orient"] = words[at + 5]
                    self.components[words[1]] = entry
                elif section == "REGIONS":
                    numbers = [int(w) for w in words if re.match(r"^-?\d+$", w)]
                    self.regions[words[1]] = numbers[:4]
                elif section == "GROUPS":
                    region = words[words.index("REGION") + 1] if "REGION" in words else None
                    end = words.index("+") if "+" in words else len(words) - 1
                    self.groups[words[1]] = {"region": region, "members": set(words[2:end])}
                elif section == "BLOCKAGES" and "PLACEMENT" in words and "RECT" in words:
                    at = words.index("RECT")
                    self.blockages.append([int(w) for w in words[at:] if re.match(r"^-?\d+$", w)][:4])
        if not self.rows or not self.components:
            raise PlanError(f"{path}: no rows or components")

    def net_statement(self, lines):
        text = "".join(lines)
        name = text.split()[1]
        at = text.find("+ ROUTED")
        head = text if at < 0 else text[:at]
        self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        self.routes[name] = "" if at < 0 else " ".join(text[at:].split())


class Sites:
    """Standard-cell site grid of the core: rows by y, sites by x."""

    def __init__(self, layout, lef):
        self.layout = layout
        step = {row[4] for row in layout.rows}
        if len(step) != 1:
            raise PlanError(f"rows of several site widths: {sorted(step)}")
        self.step = step.pop()
        ys = sorted({row[1] for row in layout.rows})
        self.height = ys[1] - ys[0]
        self.x0 = min(row[0] for row in layout.rows)
        self.y0 = ys[0]
        self.columns = (max(row[0] + row[3] * row[4] for row in layout.rows) - self.x0) // self.step
        self.count = (ys[-1] - ys[0]) // self.height + 1
        self.valid = np.zeros((self.count, self.columns), bool)
        self.orient = {}
        for x, y, orient, count, _ in layout.rows:
            row = (y - self.y0) // self.height
            column = (x - self.x0) // self.step
            self.valid[row, column:column + count] = True
            self.orient[row] = orient
        self.used = np.zeros_like(self.valid)
        self.region = np.zeros(self.valid.shape, np.int8)
        self.region_touched = np.zeros(self.valid.shape, bool)
        self.blocked = np.zeros_like(self.valid)
        self.region_names = sorted(layout.regions)
        for index, name in enumerate(self.region_names, 1):
            self.box_mask(self.region, layout.regions[name], index, inside=True)
            self.box_mask(self.region_touched, layout.regions[name], True)
        for box in layout.blockages:
            self.box_mask(self.blocked, box, True)
        self.cell_area = 0.0
        self.macro_area = 0.0
        self.lef = lef
        for name, entry in layout.components.items():
            master = entry["master"]
            if entry["status"] is None or master.startswith("FILLER"):
                continue
            if master not in lef or lef[master]["size"] is None:
                raise PlanError(f"no LEF size for {master}")
            width, height = lef[master]["size"]
            if master.startswith("fakeram"):
                self.macro_area += width * height
            else:
                self.cell_area += width * height
            self.mark(entry["x"], entry["y"], width, height)

    def box_mask(self, mask, box, value, inside=False):
        """Marks the sites that a box touches, or with inside those that lie wholly in it."""
        x0, y0, x1, y1 = box
        low, high = (math.ceil, math.floor) if inside else (math.floor, math.ceil)
        c0 = max(0, low((x0 - self.x0) / self.step))
        c1 = min(self.columns, high((x1 - self.x0) / self.step))
        r0 = max(0, low((y0 - self.y0) / self.height))
        r1 = min(self.count, high((y1 - self.y0) / self.height))
        if c1 > c0 and r1 > r0:
            mask[r0:r1, c0:c1] = value

    def mark(self, x, y, width_um, height_um):
        width = round(width_um * self.layout.units)
        height = round(height_um * self.layout.units)
        c0 = max(0, (x - self.x0) // self.step)
        c1 = min(self.columns, -(-(x + width - self.x0) // self.step))
        r0 = max(0, (y - self.y0) // self.height)
        r1 = min(self.count, -(-(y + height - self.y0) // self.height))
        if c1 > c0 and r1 > r0:
            self.used[r0:r1, c0:c1] = True

    @property
    def core_area(self):
        units = self.layout.units
        return self.columns * self.step / units * self.count * self.height / units

    def point(self, row, column, width=1):
        """Centre of a run of sites, in microns."""
        units = self.layout.units
        return ((self.x0 + (column + width / 2) * self.step) / units, (self.y0 + (row + 0.5) * self.height) / units)

    def index(self, x_um, y_um):
        units = self.layout.units
        column = int((x_um * units - self.x0) // self.step)
        row = int((y_um * units - self.y0) // self.height)
        return min(max(row, 0), self.count - 1), min(max(column, 0), self.columns - 1)

    def region_at(self, x_um, y_um):
        row, column = self.index(x_um, y_um)
        code = int(self.region[row, column])
        return self.region_names[code - 1] if code else None

    def free(self, region):
        """Free sites for a group of the region, or for one of no region, which keeps off the
        sites that a region's edge crosses."""
        open_sites = self.valid & ~self.used & ~self.blocked
        if region:
            return open_sites & (self.region == self.region_names.index(region) + 1)
        return open_sites & ~self.region_touched

    def fit(self, x_um, y_um, width_sites, free, reach_rows=200):
        """Free run of width_sites whose centre is nearest (Manhattan) to the point."""
        units = self.layout.units
        row0, _ = self.index(x_um, y_um)
        best = None
        for offset in range(reach_rows):
            for row in {row0 - offset, row0 + offset}:
                if not 0 <= row < self.count:
                    continue
                dy = abs((self.y0 + (row + 0.5) * self.height) / units - y_um)
                if best and dy >= best[0]:
                    continue
                line = free[row].astype(np.int32)
                sums = np.concatenate(([0], np.cumsum(line)))
                starts = np.nonzero(sums[width_sites:] - sums[:-width_sites] == width_sites)[0]
                if not len(starts):
                    continue
                centres = (self.x0 + (starts + width_sites / 2) * self.step) / units
                pick = int(np.argmin(np.abs(centres - x_um)))
                cost = dy + abs(centres[pick] - x_um)
                if best is None or cost < best[0]:
                    best = (cost, row, int(starts[pick]))
            if best and (offset + 1) * self.height / units > best[0]:
                break
        if best is None:
            raise PlanError(f"no free run of {width_sites} sites near {x_um:.2f} {y_um:.2f}")
        return best[1], best[2]

    def distance(self, seeds, labels=None):
        """Manhattan distance in microns from every site centre to the nearest seed site, and the
        label of that seed where seeds carry labels (0 for none)."""
        units = self.layout.units
        step_x = self.step / units
        step_y = self.height / units
        field = np.where(seeds, 0.0, np.inf)
        if labels is None:
            for column in range(1, self.columns):
                np.minimum(field[:, column], field[:, column - 1] + step_x, out=field[:, column])
            for column in range(self.columns - 2, -1, -1):
                np.minimum(field[:, column], field[:, column + 1] + step_x, out=field[:, column])
            for row in range(1, self.count):
                np.minimum(field[row], field[row - 1] + step_y, out=field[row])
            for row in range(self.count - 2, -1, -1):
                np.minimum(field[row], field[row + 1] + step_y, out=field[row])
            return field, None
        owner = labels.copy()
        sweeps = [(1, 1, step_x), (1, -1, step_x), (0, 1, step_y), (0, -1, step_y)]
        for axis, direction, step in sweeps:
            length = field.shape[axis]
            order = range(1, length) if direction > 0 else range(length - 2, -1, -1)
            for index in order:
                if axis == 1:
                    here, there = (slice(None), index), (slice(None), index - direction)
                else:
                    here, there = (index, slice(None)), (index - direction, slice(None))
                candidate = field[there] + step
                better = candidate < field[here]
                if better.any():
                    field[here] = np.where(better, candidate, field[here])
                    owner[here] = np.where(better, owner[there], owner[here])
        return field, owner


# stage map

def stage_patterns(path, stages):
    patterns = {stage: [] for stage in stages}
    for line in open(path):
        if line.startswith("#") or not line.strip() or line.startswith("pattern\t"):
            continue
        pattern, stage = line.rstrip("\n").split("\t")
        if stage in patterns and pattern.endswith("/D"):
            patterns[stage].append(re.compile(".*".join(re.escape(part) for part in pattern[:-2].split("*")) + "$"))
    for stage, found in patterns.items():
        if not found:
            raise PlanError(f"the stage map names no register of {stage}")
    return patterns


def plain_name(name):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", name.replace("\\", ""))


# plan

def group_cells(index, masters, ties):
    cells = []
    for role, family, count in GROUP:
        for number in range(count):
            suffix = role if family in TIE_OUTPUT else f"{role}{number}"
            cells.append({"name": f"{PREFIX}g{index:03d}_{suffix}", "role": role, "master": masters[family],
                          "ties": ties[family]})
    return cells


def place_group(sites, lef, group):
    free = sites.free(group["region"])
    row, column = sites.fit(group["x_um"], group["y_um"], 1, free)
    centre = sites.point(row, column)
    units = sites.layout.units
    for cell in group["cells"]:
        width = round(lef[cell["master"]]["size"][0] * units) // sites.step
        row, column = sites.fit(centre[0], centre[1], width, free)
        free[row, column:column + width] = False
        sites.used[row, column:column + width] = True
        cell["x_um"] = (sites.x0 + column * sites.step) / units
        cell["y_um"] = (sites.y0 + row * sites.height) / units
        cell["orient"] = sites.orient[row]
        cell["sites"] = [row, column, width]


def unplace_group(sites, group):
    for cell in group["cells"]:
        row, column, width = cell["sites"]
        sites.used[row, column:column + width] = False


def seeds_of(sites, groups):
    """Sites of the groups' cells, labelled with the group's place in the list plus one."""
    labels = np.zeros(sites.valid.shape, np.int32)
    for number, group in enumerate(groups, 1):
        for cell in group["cells"]:
            row, column, width = cell["sites"]
            labels[row, column:column + width] = number
    return labels > 0, labels


def worst_site(sites, field):
    masked = np.where(sites.valid, field, -1.0)
    at = np.unravel_index(int(np.argmax(masked)), masked.shape)
    return float(masked[at]), at


def lay_groups(sites, lef, layout, masters, ties, spacing, stage_map):
    """Dedicated groups, then the lattice, the added and the dropped groups, at one spacing."""
    units = layout.units

    # lattice points that are the nearest of some site, for the lattice origin of fewest points
    rows, columns = np.nonzero(sites.valid)
    site_x = (sites.x0 + (columns + 0.5) * sites.step) / units
    site_y = (sites.y0 + (rows + 0.5) * sites.height) / units
    core_x0, core_y0 = sites.x0 / units, sites.y0 / units
    best = None
    shifts = [i * spacing / 4 for i in range(4)]
    for shift_x in shifts:
        for shift_y in shifts:
            u = (site_x - core_x0 - shift_x + site_y - core_y0 - shift_y) / (2 * spacing)
            v = (site_x - core_x0 - shift_x - site_y + core_y0 + shift_y) / (2 * spacing)
            points = set(zip(np.round(u).astype(int).tolist(), np.round(v).astype(int).tolist()))
            if best is None or len(points) < len(best[2]):
                best = (shift_x, shift_y, points)
    shift_x, shift_y, points = best
    lattice = sorted(((m + n) * spacing + core_x0 + shift_x, (m - n) * spacing + core_y0 + shift_y) for m, n in points)

    groups = []

    def new_group(kind, x_um, y_um, region, beside=None):
        group = {"name": f"{PREFIX}g{len(groups):03d}", "kind": kind, "region": region,
                 "x_um": round(x_um, 3), "y_um": round(y_um, 3),
                 "cells": group_cells(len(groups), masters, ties)}
        if beside:
            group["beside"] = beside
        place_group(sites, lef, group)
        groups.append(group)
        return group

    # dedicated groups first, so that they take the free sites next to their registers
    patterns = stage_patterns(stage_map, DECISION_STAGES)
    registers = {stage: [] for stage in DECISION_STAGES}
    capture = []
    results = []
    for name, entry in layout.components.items():
        if entry["status"] is None or not entry["master"].startswith(("SDF", "DFF")):
            continue
        plain = plain_name(name)
        width, height = lef[entry["master"]]["size"]
        centre = (entry["x"] / units + width / 2, entry["y"] / units + height / 2)
        for stage, found in patterns.items():
            if any(pattern.match(plain) for pattern in found):
                registers[stage].append(centre)
        if plain.startswith("u_capture."):
            capture.append(centre)
        if re.match(r"u_decide\.res_(valid|data)", plain):
            results.append(centre)
    anchors = {}
    for stage in DECISION_STAGES:
        anchors[f"decision_{stage.replace('+', '')}"] = (stage, None, registers[stage])
    anchors["capture"] = ("capture", "capture", capture)
    anchors["result"] = ("result", "host_strip", results)
    for kind, (beside, region, points) in anchors.items():
        if not points:
            raise PlanError(f"no registers found for the {kind} group")
        if region and region not in layout.regions:
            raise PlanError(f"no region {region} in the layout")
        mean_x = sum(p[0] for p in points) / len(points)
        mean_y = sum(p[1] for p in points) / len(points)
        # the register nearest the registers' centroid, so the group sits among them
        x, y = min(points, key=lambda p: abs(p[0] - mean_x) + abs(p[1] - mean_y))
        group = new_group(kind, x, y, region or sites.region_at(x, y), beside)
        group["registers"] = points

    for x, y in lattice:
        new_group("grid", x, y, sites.region_at(x, y))

    # groups where the bound still fails, at the furthest site
    added = 0
    while True:
        field, _ = sites.distance(seeds_of(sites, groups)[0])
        worst, (row, column) = worst_site(sites, field)
        if worst <= BOUND_UM:
            break
        x, y = sites.point(row, column)
        new_group("grid", x, y, sites.region_at(x, y))
        added += 1

    # grid groups that no site needs, those nearest to the fewest sites first
    _, owner = sites.distance(*seeds_of(sites, groups))
    served = np.bincount(owner[sites.valid], minlength=len(groups) + 1)
    dropped = 0
    for number in sorted(range(1, len(groups) + 1), key=lambda n: served[n]):
        group = groups[number - 1]
        if group["kind"] != "grid":
            continue
        others = [g for g in groups if g is not group and not g.get("dropped")]
        field, _ = sites.distance(seeds_of(sites, others)[0])
        if worst_site(sites, field)[0] <= BOUND_UM:
            group["dropped"] = True
            unplace_group(sites, group)
            dropped += 1
    groups = [g for g in groups if not g.get("dropped")]
    return {"groups": groups, "lattice": len(lattice), "shift": (shift_x, shift_y), "added": added, "dropped": dropped}


def command_plan(args):
    settings = read_settings(args.settings)
    lef = read_lef(args.lef)
    masters, notes = choose_masters(lef, settings["dont_use"])
    liberty = glob.glob(os.path.join(args.platform, "lib", "NLDM", "asap7sc7p5t_*_LVT_TT_nldm_*.lib*"))
    leakage = liberty_cells(sorted(liberty), [masters[f] for _, f, _ in GROUP if f not in ("SDFH",) + tuple(TIE_OUTPUT)])
    ties = {"SDFH": dict(FLOP_TIES)}
    tie_notes = {}
    for _, family, _ in GROUP:
        master = masters[family]
        if family in TIE_OUTPUT:
            ties[family] = {}
            continue
        inputs = lef[master]["inputs"]
        if family == "SDFH":
            if set(inputs) != set(FLOP_TIES):
                raise PlanError(f"{master} has inputs {inputs}")
            continue
        ties[family], value = tie_values(master, inputs, leakage[master])
        tie_notes[family] = value
    for family in TIE_OUTPUT:
        if lef[masters[family]]["outputs"] != [TIE_OUTPUT[family]]:
            raise PlanError(f"{masters[family]} has outputs {lef[masters[family]]['outputs']}")

    layout = Layout(args.base)
    sites = Sites(layout, lef)
    units = layout.units
    group_area = sum(count * lef[masters[family]]["size"][0] * lef[masters[family]]["size"][1]
                     for _, family, count in GROUP)
    group_cells_count = sum(count for _, _, count in GROUP)
    cell_sites = sites.valid.sum()
    free_share = (sites.valid & ~sites.used).sum() / cell_sites

    print("masters and tie values (least TT leakage over the inputs' states):")
    for role, family, count in GROUP:
        master = masters[family]
        detail = " ".join(f"{pin}={value}" for pin, value in sorted(ties[family].items())) or "drives the tie net"
        leak = f", {tie_notes[family]:.0f} leakage units" if family in tie_notes else ""
        print(f"  {count} x {master:<22} {detail}{leak}")
    for note in notes:
        print(f"  note: {note}")

    # Pitch. A checkerboard lattice of spacing s (columns s apart, each column's points 2s apart and
    # every other column shifted by s) leaves no point further than s from a lattice point in
    # Manhattan distance. The bound is to a group's nearest cell, and the cells spread over a diamond
    # of radius r around the group's point (the group's area over the core's share of free sites).
    # So s = bound - r is safe wherever a group stands on its point, and s = bound holds where the
    # cells reach towards the site. Each spacing in that range is tried, with groups added where the
    # bound fails and dropped where no site needs them, and the one of fewest groups is kept.
    footprint = group_area / free_share
    radius = math.sqrt(footprint / 2)
    print(f"pitch: bound {BOUND_UM} um; group {group_area:.3f} um2 over {100 * free_share:.1f}% free sites "
          f"is a footprint of {footprint:.2f} um2, Manhattan radius r = {radius:.2f} um; "
          f"lattice spacing from {BOUND_UM} - r = {BOUND_UM - radius:.2f} um to {BOUND_UM} um")
    used = sites.used.copy()
    best = None
    trials = []
    for share in (1.0, 0.5, 0.0):
        spacing = BOUND_UM - share * radius
        sites.used = used.copy()
        trial = lay_groups(sites, lef, layout, masters, ties, spacing, args.stage_map)
        print(f"  spacing {spacing:.2f} um (columns {spacing:.2f} um apart, points {2 * spacing:.2f} um apart "
              f"in a column), origin shifted by {trial['shift'][0]:.2f}, {trial['shift'][1]:.2f} um: "
              f"{trial['lattice']} lattice points, {trial['added']} added, {trial['dropped']} dropped, "
              f"{len(trial['groups'])} groups")
        trials.append({"spacing_um": round(spacing, 3), "lattice_points": trial["lattice"], "added": trial["added"],
                       "dropped": trial["dropped"], "groups": len(trial["groups"])})
        if best is None or len(trial["groups"]) < len(best[1]["groups"]):
            best = (sites.used.copy(), trial, spacing)
    sites.used, trial, spacing = best
    groups = trial["groups"]
    print(f"spacing {spacing:.2f} um kept")

    # names in order, dedicated groups first
    for index, group in enumerate(groups):
        group["name"] = f"{PREFIX}g{index:03d}"
        for cell in group["cells"]:
            cell["name"] = re.sub(r"^spare_g\d{3}_", f"{group['name']}_", cell["name"])
    field, _ = sites.distance(seeds_of(sites, groups)[0])
    worst, _ = worst_site(sites, field)

    count = len(groups)
    counts = planned_counts(count, group_cells_count, group_area, sites)
    print(f"planned: {count} groups ({sum(1 for g in groups if g['kind'] != 'grid')} dedicated), "
          f"{counts['cells']} cells, {counts['flops']} flops, {counts['area_um2']:.1f} um2; utilization "
          f"{counts['utilization_pct_before']:.2f}% -> {counts['utilization_pct_after']:.2f}%; "
          f"worst site {worst:.2f} um from a group (bound {BOUND_UM} um)")
    for group in groups:
        if group["kind"] != "grid":
            distance = dedicated_distance(group)
            print(f"  {group['name']} {group['kind']:<13} beside {group['beside']}: {distance:.2f} um "
                  f"from the nearest register (bound {DEDICATED_BOUND_UM} um)")
            if distance > DEDICATED_BOUND_UM:
                raise PlanError(f"{group['name']} is {distance:.2f} um from its registers")

    plan = {"generated_by": "make spare-plan (scripts/spare_map.py plan)", "base": args.base,
            "bound_um": BOUND_UM, "dedicated_bound_um": DEDICATED_BOUND_UM,
            "pitch": {"group_area_um2": round(group_area, 4), "free_share": round(float(free_share), 4),
                      "radius_um": round(radius, 3), "spacing_um": round(spacing, 3),
                      "shift_um": [round(v, 3) for v in trial["shift"]], "lattice_points": trial["lattice"],
                      "added": trial["added"], "dropped": trial["dropped"], "trials": trials},
            "masters": masters, "master_notes": notes, "ties": ties,
            "planned": counts, "worst_distance_um": round(worst, 3), "groups": []}
    for group in groups:
        entry = {key: group[key] for key in ("name", "kind", "region", "x_um", "y_um")}
        if "beside" in group:
            entry["beside"] = group["beside"]
            entry["registers"] = [[round(x, 3), round(y, 3)] for x, y in group["registers"]]
        entry["cells"] = [{key: cell[key] for key in ("name", "role", "master", "x_um", "y_um", "orient", "ties")}
                          for cell in group["cells"]]
        plan["groups"].append(entry)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(plan, handle, indent=1)
    write_plan_tcl(plan, os.path.splitext(args.out)[0] + ".tcl", units)
    print(f"wrote {args.out} and its Tcl form")


def planned_counts(groups, cells_per_group, group_area, sites):
    before = sites.cell_area + sites.macro_area
    area = groups * group_area
    return {"groups": groups, "cells": groups * cells_per_group, "flops": 2 * groups,
            "area_um2": round(area, 3), "core_um2": round(sites.core_area, 1),
            "cell_area_um2_before": round(before, 1),
            "utilization_pct_before": round(100 * before / sites.core_area, 2),
            "utilization_pct_after": round(100 * (before + area) / sites.core_area, 2)}


def dedicated_distance(group):
    cells = group["cells"]
    x = sum(c["x_um"] for c in cells) / len(cells)
    y = sum(c["y_um"] for c in cells) / len(cells)
    return min(abs(px - x) + abs(py - y) for px, py in group["registers"])


def write_plan_tcl(plan, path, units):
    """The plan as Tcl lists: one line a cell, then its tie pins."""
    with open(path, "w") as handle:
        handle.write(f"# Generated by make spare-plan (scripts/spare_map.py plan) from {plan['base']}\n")
        handle.write("set spare_groups {\n")
        for group in plan["groups"]:
            handle.write(f"  {{{group['name']} {group['kind']} {{{group['region'] or ''}}}}}\n")
        handle.write("}\nset spare_cells {\n")
        for group in plan["groups"]:
            for cell in group["cells"]:
                ties = " ".join(f"{pin} {value}" for pin, value in sorted(cell["ties"].items()))
                handle.write(f"  {{{group['name']} {cell['name']} {cell['role']} {cell['master']} "
                             f"{round(cell['x_um'] * units)} {round(cell['y_um'] * units)} {DATABASE_ORIENT[cell['orient']]} {{{ties}}}}}\n")
        handle.write("}\n")
        handle.write(f"set spare_planned_cells {plan['planned']['cells']}\n")


# map

def load_unit_image():
    spec = importlib.util.spec_from_file_location("unit_image", os.path.join(ROOT, "flow", "unit_image.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def wire_by_layer(route, units):
    """Wire length of a DEF route in microns, by layer."""
    lengths = {}
    for part in re.split(r"\+ ROUTED|\bNEW\b", route):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            if "RECT" in part[:match.start()].split()[-1:]:
                break
            x, y = match.groups()
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / units
        if length:
            lengths[layer] = lengths.get(layer, 0.0) + length
    return lengths


def read_changes(path):
    """Figures of the stage's report: timing before and after, rerouted nets, hold next to each group."""
    figures = {"hold": {}}
    for line in open(path):
        match = re.match(r"^(setup at SS|hold at FF): ([-+\d.]+) ps before, ([-+\d.]+) ps after", line)
        if match:
            figures["setup" if match.group(1).startswith("setup") else "hold_ff"] = \
                (float(match.group(2)), float(match.group(3)))
        match = re.match(r"^nets rerouted (\d+): (\d+) spare tie nets, (\d+) 1\.1 nets", line)
        if match:
            figures["rerouted"] = tuple(int(value) for value in match.groups())
        match = re.match(r"^  (spare_g\d{3}) \S+\s+(\d+) pins, worst ([-+\d.]+) ps", line)
        if match:
            figures["hold"][match.group(1)] = (int(match.group(2)), float(match.group(3)))
        match = re.match(r"^worst hold next to a group: ([-+\d.]+) ps", line)
        if match:
            figures["hold_worst"] = float(match.group(1))
    missing = [key for key in ("setup", "hold_ff", "rerouted", "hold_worst") if key not in figures]
    if missing:
        raise PlanError(f"{path}: no {', '.join(missing)} line")
    return figures


def command_map(args):
    plan = json.load(open(args.plan))
    lef = read_lef(args.lef)
    layout = Layout(args.def_file, net_prefix=PREFIX)
    sites = Sites(layout, lef)
    units = layout.units
    changes = read_changes(args.changes)
    failures = []

    planned = {cell["name"]: (group, cell) for group in plan["groups"] for cell in group["cells"]}
    found = {name: entry for name, entry in layout.components.items() if name.startswith(PREFIX)}
    for name in sorted(set(found) - set(planned)):
        failures.append(f"{name} is in the layout but not in the plan")
    for name in sorted(set(planned) - set(found)):
        failures.append(f"{name} of the plan is not in the layout")

    members = {}
    for group_name, entry in layout.groups.items():
        for inst in entry["members"]:
            members[inst] = entry["region"]

    groups = []
    labels = np.zeros(sites.valid.shape, np.int32)
    moved = 0
    for number, group in enumerate(plan["groups"], 1):
        cells = []
        for cell in group["cells"]:
            entry = found.get(cell["name"])
            if entry is None:
                continue
            if entry["master"] != cell["master"]:
                failures.append(f"{cell['name']} is {entry['master']}, planned {cell['master']}")
            if entry["status"] not in ("PLACED", "FIXED"):
                failures.append(f"{cell['name']} is not placed")
                continue
            x, y = entry["x"] / units, entry["y"] / units
            if abs(x - cell["x_um"]) > 1e-6 or abs(y - cell["y_um"]) > 1e-6:
                moved += 1
            if members.get(cell["name"]) != group["region"]:
                failures.append(f"{cell['name']} is in region {members.get(cell['name'])}, its group in {group['region']}")
            width = lef[entry["master"]]["size"][0]
            row, column = sites.index(x + 0.001, y + 0.001)
            labels[row, column:column + round(width * units) // sites.step] = number
            cells.append({"name": cell["name"], "master": entry["master"], "x_um": round(x, 3), "y_um": round(y, 3)})
        centre_x = sum(c["x_um"] for c in cells) / max(len(cells), 1)
        centre_y = sum(c["y_um"] for c in cells) / max(len(cells), 1)
        groups.append({"name": group["name"], "kind": group["kind"], "region": group["region"],
                       "x_um": round(centre_x, 3), "y_um": round(centre_y, 3), "cells": cells})
        if "beside" in group:
            distance = min(abs(px - centre_x) + abs(py - centre_y) for px, py in group["registers"])
            groups[-1]["beside"] = group["beside"]
            groups[-1]["distance_um"] = round(distance, 3)
            if distance > plan["dedicated_bound_um"]:
                failures.append(f"{group['name']} is {distance:.2f} um from its registers, over {plan['dedicated_bound_um']} um")

    # tie nets: one TIELO and one TIEHI a group, driving every input of its cells
    tie_nets = []
    for group in plan["groups"]:
        for level, role, pin in (("lo", "tielo", "L"), ("hi", "tiehi", "H")):
            net = f"{group['name']}_{level}"
            tie_nets.append(net)
            connections = set(layout.nets.get(net, []))
            want = {(f"{group['name']}_{role}", pin)}
            for cell in group["cells"]:
                want |= {(cell["name"], tie) for tie, value in cell["ties"].items() if value == (level == "hi")}
            if net not in layout.nets:
                failures.append(f"no net {net}")
            elif connections != want:
                failures.append(f"{net} connects {len(connections)} pins, the plan {len(want)}, such as "
                                f"{sorted(connections ^ want)[0]}")
            elif not layout.routes.get(net):
                failures.append(f"{net} has no route")
    tie_wire = {}
    longest = (0.0, None)
    for net in tie_nets:
        lengths = wire_by_layer(layout.routes.get(net, ""), units)
        for layer, length in lengths.items():
            tie_wire[layer] = tie_wire.get(layer, 0.0) + length
        if sum(lengths.values()) > longest[0]:
            longest = (sum(lengths.values()), net)
    stray = sorted(net for net in layout.nets if net not in tie_nets)
    if stray:
        failures.append(f"nets with the spare prefix outside the plan, such as {stray[0]}")

    field, _ = sites.distance(labels > 0, labels)
    worst, (row, column) = worst_site(sites, field)
    worst_point = sites.point(row, column)
    if worst > plan["bound_um"]:
        failures.append(f"the site at {worst_point[0]:.2f} {worst_point[1]:.2f} um is {worst:.2f} um from a group")

    group_area = plan["pitch"]["group_area_um2"]
    area = sum(lef[c["master"]]["size"][0] * lef[c["master"]]["size"][1] for g in groups for c in g["cells"])
    made = {"groups": len(groups), "cells": sum(len(g["cells"]) for g in groups),
            "flops": sum(1 for g in groups for c in g["cells"] if c["master"] == FLOP_MASTER),
            "area_um2": round(area, 3)}
    for key, value in made.items():
        if abs(value - plan["planned"][key]) > 1e-6:
            failures.append(f"{key}: {value} in the layout, {plan['planned'][key]} planned")
    flops = [c["name"] for g in groups for c in g["cells"] if c["master"] == FLOP_MASTER]
    spare_map = {"generated_by": f"make {args.target} (scripts/spare_map.py map)", "def": args.def_file,
                 "planned": {key: plan["planned"][key] for key in ("groups", "cells", "flops", "area_um2")},
                 "utilization_pct": {"before": plan["planned"]["utilization_pct_before"],
                                     "after": plan["planned"]["utilization_pct_after"]},
                 "bound_um": plan["bound_um"], "groups": groups, "flops": flops, "tie_nets": tie_nets,
                 "worst_distance_um": round(worst, 3), "worst_site_um": [round(v, 3) for v in worst_point],
                 "dedicated": [{"group": g["name"], "beside": g["beside"], "distance_um": g["distance_um"]}
                               for g in groups if "beside" in g],
                 "moved_by_legalization": moved,
                 "tie_wire_um": {layer: round(length, 2) for layer, length in sorted(tie_wire.items())},
                 "longest_tie_net": {"net": longest[1], "wire_um": round(longest[0], 2)}}

    print(f"{made['groups']} groups, {made['cells']} cells, {made['flops']} flops, {made['area_um2']:.1f} um2 "
          f"(planned {plan['planned']['groups']}, {plan['planned']['cells']}, {plan['planned']['flops']}, "
          f"{plan['planned']['area_um2']:.1f}); {moved} cells off their planned places")
    print(f"tie nets: {sum(tie_wire.values()):.1f} um of wire ("
          + ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(tie_wire.items()))
          + f"), longest {longest[1]} {longest[0]:.1f} um")
    print(f"worst site {worst:.2f} um from a group, at {worst_point[0]:.2f} {worst_point[1]:.2f} um (bound {plan['bound_um']} um)")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        raise PlanError(f"{len(failures)} problems in the spared layout")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "spare_map.json"), "w") as handle:
        json.dump(spare_map, handle, indent=1)
    write_rst(os.path.join(args.out, "spare_map.rst"), plan, spare_map, changes, args)
    with open(os.path.join(args.out, "spare_count.toml"), "w") as handle:
        handle.write(f"# Generated by make {args.target} from the planned spare groups (scripts/spare_map.py); do not edit.\n"
                     f"[[goal]]\nfigure = \"cells_added\"\nmin = {plan['planned']['cells']}\nmax = {plan['planned']['cells']}\n")
    draw(os.path.join(args.out, "pmud_spares.png"), layout, lef, spare_map, args.width,
         f"Generated by make {args.target} from the spared 6_final.def")
    print(f"spare map written to {args.out}")


# The doc target copies the picture into doc/ under a name of its own (pmud_compact_spares.png for
# compact-spare-map), and the document has to name that copy.
def picture_name(args):
    if args.picture:
        return args.picture
    prefix = args.target[:-len("spare-map")].replace("-", "_") if args.target.endswith("spare-map") else ""
    return f"pmud_{prefix}spares.png"


def write_rst(path, plan, spare_map, changes, args):
    planned = plan["planned"]
    pitch = plan["pitch"]
    masters = plan["masters"]
    ties = plan["ties"]
    lines = [
        f".. Generated by ``make {args.target}`` (scripts/spare_map.py) from the spared layout; "
        f"copied here by ``make {args.target}-doc``.",
        "",
        "Spare cell groups",
        "=================",
        "",
        f"Release {args.release} adds {planned['groups']} groups of spare cells to the routed {args.base} layout, "
        "so that a later change of function can be made in the metal layers alone. "
        f"Every {args.base} cell keeps its place and master, "
        "and the spares stand on sites that held fill. Each group has its own TIELO and TIEHI, and their two "
        "nets (``spare_gNNN_lo`` and ``spare_gNNN_hi``) tie every input of the group. Outputs are left open.",
        "",
        "Group",
        "-----",
        "",
        "Every group holds the same 16 LVT cells, the smallest drive of each function that the flow's "
        "``dont_use`` list leaves usable. The kit's hold buffers come in xp67 sizes only, which that list "
        "covers, so the smallest of them is used. Each input is tied to the value of least leakage in the "
        "typical Liberty, except that a spare flop has D, SI, SE and CLK low. It is then no clock sink and "
        "sits in no scan chain.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Cells",
        "     - Master",
        "     - Inputs tied",
        "     - Output at rest",
    ]
    at_rest = {"SDFH": "QN unknown until a change drives CLK", "TIELO": "0", "TIEHI": "1"}
    functions = {"INV": lambda v: 1 - v["A"], "BUF": lambda v: v["A"], "HB": lambda v: v["A"],
                 "NAND2": lambda v: 1 - (v["A"] & v["B"]), "NOR2": lambda v: 1 - (v["A"] | v["B"]),
                 "XOR2": lambda v: v["A"] ^ v["B"],
                 "AOI22": lambda v: 1 - ((v["A1"] & v["A2"]) | (v["B1"] & v["B2"])),
                 "OAI22": lambda v: 1 - ((v["A1"] | v["A2"]) & (v["B1"] | v["B2"]))}
    for role, family, count in GROUP:
        tied = ", ".join(f"{pin} {value}" for pin, value in sorted(ties[family].items())) or "none"
        rest = at_rest.get(family) or str(functions[family](ties[family]))
        names = ", ".join(f"``{role}{k}``" for k in range(count)) if family not in TIE_OUTPUT else f"``{role}``"
        lines += [f"   * - {names}", f"     - ``{masters[family]}``", f"     - {tied}", f"     - {rest}"]
    lines += [
        "",
        f"A group takes {plan['pitch']['group_area_um2']:.2f} µm² of cells.",
        "",
        "Placement",
        "---------",
        "",
        f"Every standard-cell site lies within {plan['bound_um']:.0f} µm of a group, in Manhattan distance from "
        "the site's centre to the nearest site of a spare cell. The groups stand on a checkerboard lattice "
        "(columns s apart, each column's points 2s apart and every other column shifted by s), and no point "
        "is further than s from such a lattice in Manhattan distance. A group's cells spread over a diamond "
        f"of radius r = {pitch['radius_um']:.2f} µm ({pitch['group_area_um2']:.2f} µm² over the core's "
        f"{100 * pitch['free_share']:.1f}% of free sites). So s = {plan['bound_um']:.0f} − r is safe wherever a "
        f"group stands on its point, and s = {plan['bound_um']:.0f} µm holds where the cells reach towards the "
        "site. A lattice point on a macro, its halo, a blockage or a full spot takes the nearest free sites "
        "instead, so the generator then adds a group at each site that is still too far and drops every group "
        "that no site needs. It tries three spacings and keeps the one of fewest groups, each with the lattice "
        "origin of fewest points among 16 shifts:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Spacing s (µm)",
        "     - Lattice points",
        "     - Added",
        "     - Dropped",
        "     - Groups",
    ]
    for trial in pitch["trials"]:
        lines += [f"   * - {trial['spacing_um']:.2f}", f"     - {trial['lattice_points']}", f"     - {trial['added']}",
                  f"     - {trial['dropped']}", f"     - {trial['groups']}"]
    lines += [
        "",
        f"The layout uses s = {pitch['spacing_um']:.2f} µm. Its furthest site is "
        f"{spare_map['worst_distance_um']:.2f} µm from a group, at "
        f"({spare_map['worst_site_um'][0]:.2f}, {spare_map['worst_site_um'][1]:.2f}) µm.",
        "",
        "Six groups are placed beside registers that a later change is likely to touch: the decision's stage "
        "registers of t+13 to t+16 (the endpoints that ``scripts/stage_map.tsv`` gives those stages), the "
        "capture flops in the capture region, and the result flops in the host strip. Each is placed at the "
        f"register nearest to the registers' centroid, and its centre must be within "
        f"{plan['dedicated_bound_um']:.0f} µm of a register. A group in a region joins that region's group.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Beside",
        "     - Region",
        "     - Distance to the nearest register (µm)",
    ]
    for entry in spare_map["groups"]:
        if "beside" in entry:
            lines += [f"   * - ``{entry['name']}``", f"     - {entry['beside']}", f"     - {entry['region'] or 'none'}",
                      f"     - {entry['distance_um']:.2f}"]
    lines += [
        "",
        "Counts",
        "------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Figure",
        f"     - {args.base}",
        "     - With spares",
        "   * - spare groups, cells, flops",
        "     - 0, 0, 0",
        f"     - {planned['groups']}, {planned['cells']:,}, {planned['flops']}",
        "   * - cell and macro area (µm²)",
        f"     - {planned['cell_area_um2_before']:,.0f}",
        f"     - {planned['cell_area_um2_before'] + planned['area_um2']:,.0f} (spares {planned['area_um2']:.1f})",
        f"   * - utilization of the {planned['core_um2']:,.0f} µm² core",
        f"     - {planned['utilization_pct_before']:.2f}%",
        f"     - {planned['utilization_pct_after']:.2f}%",
        "",
        f"Timing in the stage's own session, with the extracted wires: setup at SS "
        f"{changes['setup'][0]:+.1f} ps before and {changes['setup'][1]:+.1f} ps after, hold at FF "
        f"{changes['hold_ff'][0]:+.1f} ps before and {changes['hold_ff'][1]:+.1f} ps after. "
        f"The router routed {changes['rerouted'][1]} tie nets, with "
        f"{sum(spare_map['tie_wire_um'].values()):.0f} µm of wire ("
        + ", ".join(f"{layer} {length:.0f} µm" for layer, length in spare_map["tie_wire_um"].items())
        + f"; the longest is ``{spare_map['longest_tie_net']['net']}`` at "
        f"{spare_map['longest_tie_net']['wire_um']:.1f} µm), and moved the wires of {changes['rerouted'][2]} {args.base} nets. "
        f"The worst hold slack of a register input within 10 µm of a group is {changes['hold_worst']:+.1f} ps.",
        "",
        "Groups",
        "------",
        "",
        "The picture shows the groups (red, the six placed beside registers in blue) over the spared layout, "
        "with the macros and the two regions outlined.",
        "",
        f".. image:: {picture_name(args)}",
        "   :width: 420",
        "",
        "Each group's centre is the mean of its cells' lower-left corners. The cells of group ``spare_gNNN`` are "
        "``spare_gNNN_<role><k>`` as in the table above, with the tie cells ``spare_gNNN_tielo`` and "
        f"``spare_gNNN_tiehi``. The spare map (``build/{os.path.basename(os.path.normpath(args.out))}/spare_map.json``) "
        "gives every cell's place. "
        "Hold is the worst slack of the register inputs within 10 µm of the group.",
        "",
    ]
    columns = [("Group", 12), ("Kind", 14), ("Region", 11), ("Centre x, y (µm)", 17), ("Hold (ps)", 12)]
    rule = " ".join("=" * width for _, width in columns)
    lines += [rule, " ".join(title.ljust(width) for title, width in columns).rstrip(), rule]
    for entry in spare_map["groups"]:
        hold = changes["hold"].get(entry["name"])
        values = [entry["name"], entry["kind"], entry["region"] or "none",
                  f"{entry['x_um']:.2f}, {entry['y_um']:.2f}", f"{hold[1]:+.1f}" if hold else "none in reach"]
        lines.append(" ".join(value.ljust(width) for value, (_, width) in zip(values, columns)).rstrip())
    lines.append(rule)
    text = []
    for line in lines:
        if line and not line.startswith((" ", ".", "=", "-", "spare_g")) and len(line) > 100:
            text += textwrap.wrap(line, 100, break_on_hyphens=False)
        else:
            text.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def draw(path, layout, lef, spare_map, width, note):
    """Cells in grey, macros and regions outlined, spare cells in red and dedicated groups in blue."""
    unit_image = load_unit_image()
    units = layout.units
    die = layout.die
    scale = width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    image = np.full((height, width, 3), 255, np.uint8)
    density = np.zeros((height, width))
    dedicated = {c["name"] for g in spare_map["groups"] if "beside" in g for c in g["cells"]}
    spare_boxes = []
    macros = []
    for name, entry in layout.components.items():
        master = entry["master"]
        if entry["status"] is None or master.startswith(("FILLER", "TAPCELL")):
            continue
        cell_width, cell_height = lef[master]["size"]
        left = (entry["x"] / units - die[0]) * scale
        top = (die[3] - entry["y"] / units - cell_height) * scale
        right, bottom = left + cell_width * scale, top + cell_height * scale
        if master.startswith("fakeram"):
            macros.append((left, top, right, bottom))
        elif name.startswith(PREFIX):
            spare_boxes.append((left, top, right, bottom, name in dedicated))
        else:
            row, column = int(top), int(left)
            if 0 <= row < height and 0 <= column < width:
                density[row, column] += cell_width * cell_height * scale * scale
    # Smooth over 3 x 3 pixels, because a row is narrower than a pixel.
    padded = np.pad(density, 1)
    smooth = sum(padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width] * weight
                 for dy, dx, weight in [(-1, -1, 1), (-1, 0, 2), (-1, 1, 1), (0, -1, 2), (0, 0, 4), (0, 1, 2),
                                        (1, -1, 1), (1, 0, 2), (1, 1, 1)]) / 16
    shade = np.clip(smooth, 0, 1)
    for channel in range(3):
        image[:, :, channel] = np.round(255 - shade * (255 - 170)).astype(np.uint8)

    def frame(box, colour):
        left, top, right, bottom = [int(round(v)) for v in box]
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(right, width - 1), min(bottom, height - 1)
        image[top, left:right + 1] = colour
        image[bottom, left:right + 1] = colour
        image[top:bottom + 1, left] = colour
        image[top:bottom + 1, right] = colour

    for box in macros:
        image[int(box[1]):int(box[3]), int(box[0]):int(box[2])] = (235, 235, 235)
        frame(box, (90, 90, 90))
    for name, box in layout.regions.items():
        frame(((box[0] / units - die[0]) * scale, (die[3] - box[3] / units) * scale,
               (box[2] / units - die[0]) * scale, (die[3] - box[1] / units) * scale), (150, 150, 150))
    for left, top, right, bottom, special in spare_boxes:
        colour = (40, 80, 200) if special else (215, 40, 40)
        image[max(int(top) - 1, 0):int(bottom) + 2, max(int(left) - 1, 0):int(right) + 2] = colour
    frame((0, 0, width - 1, height - 1), (90, 90, 90))
    unit_image.write_png(path, width, height, [list(row.reshape(-1)) for row in image], note)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("plan", help="groups, places and counts on the routed 1.1 DEF")
    plan.add_argument("--base", required=True, help="routed 1.1 DEF")
    plan.add_argument("--lef", nargs="+", required=True)
    plan.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    plan.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    plan.add_argument("--stage-map", default=os.path.join(ROOT, "scripts", "stage_map.tsv"))
    plan.add_argument("--out", required=True, help="plan JSON; the Tcl form goes beside it")
    spared = commands.add_parser("map", help="the spare map, its document and picture, from the spared DEF")
    spared.add_argument("--def", dest="def_file", required=True, help="spared DEF")
    spared.add_argument("--plan", required=True)
    spared.add_argument("--changes", required=True, help="the stage's spare_changes.txt")
    spared.add_argument("--lef", nargs="+", required=True)
    spared.add_argument("--width", type=int, default=600, help="picture width in pixels")
    spared.add_argument("--release", default="1.2", help="release that the spares are for")
    spared.add_argument("--base", default="1.1", help="name of the layout under the spares")
    spared.add_argument("--target", default="spare-map", help="make target named as the generator")
    spared.add_argument("--picture", help="name of the committed picture that the document shows "
                        "(default from --target: pmud_spares.png, pmud_compact_spares.png for compact-spare-map)")
    spared.add_argument("--out", required=True, help="folder of spare_map.json, spare_map.rst and pmud_spares.png")
    args = parser.parse_args()
    try:
        if args.command == "plan":
            command_plan(args)
        else:
            command_map(args)
    except (PlanError, OSError, KeyError, ValueError) as error:
        print(f"spare_map: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
