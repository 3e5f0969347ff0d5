#!/usr/bin/env python3
"""Holds a placed pmud DEF and the layout settings to the floorplan and scan targets.

Checked: the frozen core outline, macro places and orientations,
halos and channel blockages, the flush-or-clear rule at the core edges, the capture column, the result and host strip
and their region groups, pin sides and layers,
routing and supply layers, and the scan chains (count, clock domain, length, balance, ends).
Exit 1 if any check fails.
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

from spare_list import SpareMap, SpareMapError, UsedSpares, plain as unescaped

TOLERANCE = 0.1
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
SPARE_TIED_PINS = ("D", "SI", "SE", "CLK")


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


def read_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    """DEF statements of a section, each as a list of words up to its ';'."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.regions = {}
        self.groups = {}
        section = None
        body = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    self.parse(section, body)
                    section = None
                    body = []
                else:
                    body.append(line)
                continue
            if words[0] == "UNITS":
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                self.die = [value / self.units for value in numbers[:4]]
            elif words[0] == "ROW":
                x, y = float(words[3]) / self.units, float(words[4]) / self.units
                count, step = int(words[7]), float(words[11]) / self.units
                self.rows.append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "REGIONS", "GROUPS"):
                section = words[0]

    def parse(self, section, body):
        for words in statements(body):
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                place = [word for word in ("PLACED", "FIXED", "FIRM", "COVER") if word in words]
                entry = {"master": words[2], "placed": bool(place)}
                if place:
                    at = words.index(place[0])
                    entry["x"] = float(words[at + 2]) / self.units
                    entry["y"] = float(words[at + 3]) / self.units
                    entry["orient"] = words[at + 5]
                self.components[words[1]] = entry
            elif section == "PINS":
                entry = {"net": words[words.index("NET") + 1] if "NET" in words else None,
                         "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
                         "layers": [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]}
                for key in ("PLACED", "FIXED"):
                    if key in words:
                        at = words.index(key)
                        entry["x"] = float(words[at + 2]) / self.units
                        entry["y"] = float(words[at + 3]) / self.units
                self.pins[words[1]] = entry
            elif section == "BLOCKAGES":
                if "PLACEMENT" in words and "RECT" in words:
                    at = words.index("RECT")
                    numbers = [float(word) / self.units for word in words[at:] if re.match(r"^-?\d+$", word)]
                    self.blockages.append({"soft": "SOFT" in words, "box": numbers[:4]})
            elif section == "NETS":
                connections = []
                for i, word in enumerate(words):
                    if word == "(" and i + 2 < len(words):
                        connections.append((words[i + 1], words[i + 2]))
                self.nets[words[1]] = connections
            elif section == "REGIONS":
                numbers = [float(word) / self.units for word in words if re.match(r"^-?\d+$", word)]
                self.regions[words[1]] = numbers[:4]
            elif section == "GROUPS":
                end = words.index("+") if "+" in words else len(words)
                region = words[words.index("REGION") + 1] if "REGION" in words else None
                self.groups[words[1]] = {"members": set(words[2:end]), "region": region}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--eco-flops", type=int, default=0,
                        help="most flops that an ECO may add to one chain, beyond the balance of one")
    parser.add_argument("--spares", help="spare map of a spared layout, whose listed flops stay out of the chains")
    parser.add_argument("--used", help="used list of a metal change, whose flops join the chains (with --spares)")
    args = parser.parse_args()

    try:
        spares = SpareMap(args.spares) if args.spares else None
        used = UsedSpares(args.used) if args.used else None
        if used and not spares:
            raise SpareMapError("--used needs --spares")
    except SpareMapError as error:
        print(f"FAIL  spare flops: could not run: {error}")
        sys.exit(1)
    settings = read_settings(args.settings)
    sizes = read_sizes(args.platform)
    layout = Layout(args.layout)
    failures = []

    def check(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            failures.append(name)

    # core outline from the rows
    core = (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[1] for row in layout.rows) + 0.27)
    width, height = core[2] - core[0], core[3] - core[1]

    # starting utilization: synthesized cells and macros over the core
    cell_area = macro_area = 0.0
    for line in open(args.netlist):
        match = re.match(r"^\s*(\w+)\s+\\?\S+\s*\($", line)
        if match and match.group(1) in sizes:
            w, h = sizes[match.group(1)]
            if match.group(1).startswith("fakeram"):
                macro_area += w * h
            else:
                cell_area += w * h
    utilization = (cell_area + macro_area) / (width * height)
    # A derivative outline is sized at a starting utilization of its own, from the frozen netlist,
    # so the netlist given may stand a point off it.
    if "start_utilization" in settings:
        check("starting utilization", abs(utilization - settings["start_utilization"]) < 0.01,
              f"{100 * utilization:.2f}% of the core from the netlist, sized at {100 * settings['start_utilization']:.1f}% "
              "(within one point)")
    check("outline", abs(width - settings["core_width"]) < TOLERANCE and abs(height - settings["core_height"]) < TOLERANCE,
          f"core {width:.3f} x {height:.3f} um, frozen at {settings['core_width']} x {settings['core_height']}; "
          f"{100 * utilization:.2f}% starting utilization from {cell_area:.0f} um2 of cells "
          f"and {macro_area:.0f} um2 of macros")

    # macros
    macros = {}
    for name, entry in layout.components.items():
        if entry["master"].startswith("fakeram") and entry["placed"]:
            w, h = sizes[entry["master"]]
            if entry["orient"] in ("E", "W", "FE", "FW"):
                w, h = h, w
            index = re.search(r"u_ram\\?\[(\d+)\\?\]", name)
            macros[name] = dict(entry, box=(entry["x"], entry["y"], entry["x"] + w, entry["y"] + h),
                                index=int(index.group(1)) if index else None)
    buffers = {m["index"]: m for m in macros.values() if m["master"] == "fakeram7_64x256"}
    tables = {m["index"]: m for m in macros.values() if m["master"] == "fakeram_256x128"}
    check("macro count", sorted(buffers) == [0, 1, 2, 3] and sorted(tables) == [0, 1],
          f"{len(buffers)} buffer and {len(tables)} UE-table macros")
    if sorted(buffers) == [0, 1, 2, 3] and sorted(tables) == [0, 1]:
        west, east = (buffers[0], buffers[1]), (buffers[2], buffers[3])
        orients = [m["orient"] for m in west + east]
        check("buffer orientation", orients == ["FN", "FN", "N", "N"],
              f"west column {orients[:2]} (mirrored, pins east), east column {orients[2:]} (pins west)")
        channel = east[0]["box"][0] - west[0]["box"][2]
        aligned = all(abs(a["box"][0] - b["box"][0]) < TOLERANCE for a, b in (west, east))
        gaps = [high["box"][1] - low["box"][3] for low, high in (west, east)]
        stacked = all(abs(gap - settings["buffer_row_gap"]) < TOLERANCE for gap in gaps) and \
            abs(west[0]["box"][1] - east[0]["box"][1]) < TOLERANCE
        check("buffer block", abs(channel - settings["buffer_channel"]) < TOLERANCE and aligned and stacked,
              f"2 x 2 block, channel {channel:.3f} um (target {settings['buffer_channel']}), "
              f"rows {gaps[0]:.3f} um apart (target {settings['buffer_row_gap']})")
        left = min(m["box"][0] for m in buffers.values())
        right = max(m["box"][2] for m in buffers.values())
        bottom = min(m["box"][1] for m in buffers.values())
        top = max(m["box"][3] for m in buffers.values())
        middle_x = ((left + right) / 2 - core[0]) / width
        middle_y = ((bottom + top) / 2 - core[1]) / height
        check("buffer block place", 1 / 3 < middle_x < 2 / 3 and abs(middle_y - 0.5) < 0.05,
              f"centre at {100 * middle_x:.0f}% of the width and {100 * middle_y:.0f}% of the height")
        inset = [core[2] - m["box"][2] for m in tables.values()]
        halves = sorted(((m["box"][1] + m["box"][3]) / 2 - core[1]) / height for m in tables.values())
        check("UE-table macros", all(abs(value - settings["uetable_inset"]) < TOLERANCE for value in inset)
              and all(m["orient"] == "N" for m in tables.values()) and halves[0] < 0.5 < halves[1],
              f"east sides {', '.join(f'{value:.3f}' for value in inset)} um in from the core edge, "
              f"orientations {[m['orient'] for m in tables.values()]} (pins west), one in each half")

    # each macro flush with a core edge or clear of it
    clearance = settings["edge_clearance"]
    for name, macro in sorted(macros.items()):
        box = macro["box"]
        gaps = [box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]]
        ok = all(-TOLERANCE <= gap < TOLERANCE or gap >= clearance for gap in gaps)
        check(f"edge rule {name}", ok, "gaps to west, south, east, north " +
              " ".join(f"{gap:.2f}" for gap in gaps) + f" um, flush or at least {clearance}")

    # halos: no row and no cell within the halo of a macro
    halo = settings["macro_halo"] - 0.01
    rows_in = cells_in = 0
    for macro in macros.values():
        x0, y0, x1, y1 = macro["box"]
        x0, y0, x1, y1 = x0 - halo, y0 - halo, x1 + halo, y1 + halo
        rows_in += sum(1 for row in layout.rows if row[0] < x1 and row[2] > x0 and y0 < row[1] + 0.135 < y1)
        for entry in layout.components.values():
            if entry["placed"] and not entry["master"].startswith("fakeram") and entry["master"] in sizes:
                cx = entry["x"] + sizes[entry["master"]][0] / 2
                cy = entry["y"] + sizes[entry["master"]][1] / 2
                cells_in += x0 < cx < x1 and y0 < cy < y1
    check("halos", rows_in == 0 and cells_in == 0,
          f"{rows_in} rows and {cells_in} cells within {settings['macro_halo']} um of a macro")

    # soft blockages in narrow channels between macros
    boxes = [m["box"] for m in macros.values()]
    narrow = unblocked = 0
    for a in boxes:
        for b in boxes:
            for gap, low, high, region in (
                    (b[0] - a[2], max(a[1], b[1]), min(a[3], b[3]), lambda l, h: (a[2], l, b[0], h)),
                    (b[1] - a[3], max(a[0], b[0]), min(a[2], b[2]), lambda l, h: (l, a[3], h, b[1]))):
                if 0.01 < gap < settings["narrow_channel"] and high > low:
                    narrow += 1
                    want = region(low, high)
                    if not any(block["soft"] and all(abs(block["box"][i] - want[i]) < TOLERANCE for i in range(4))
                               for block in layout.blockages):
                        unblocked += 1
    check("channel blockages", unblocked == 0,
          f"{narrow} channels under {settings['narrow_channel']} um, {unblocked} without a soft blockage")

    # capture column at the west edge
    depth = settings["capture_depth"]
    capture = [(name, entry) for name, entry in layout.components.items()
               if name.startswith("u_capture.") and entry["master"].startswith(("DFF", "SDF")) and entry["placed"]]
    far = [name for name, entry in capture if entry["x"] + sizes[entry["master"]][0] > core[0] + depth + TOLERANCE]
    check("capture column", capture and not far,
          f"{len(capture) - len(far)} of {len(capture)} capture flops within {depth} um of the west edge"
          + (f", such as {far[0]} outside" if far else ""))

    # result flops and AHB slave in the strip east of the UE-table macros, or between them where
    # the tables stand flush with the east edge
    table_boxes = [m["box"] for m in macros.values() if m["master"] == "fakeram_256x128"]
    table_east = max((box[2] for box in table_boxes), default=None)
    between = settings.get("host_place") == "between"
    host = [(name, entry) for name, entry in layout.components.items() if entry["placed"] and (
        name.startswith("u_ahb.") or name.startswith("u_decide.res_eco_")
        or (re.match(r"u_decide\.res_(valid|data)", name) and entry["master"].startswith(("DFF", "SDF"))))]
    if between and len(table_boxes) == 2:
        table_west = min(box[0] for box in table_boxes)
        gap = (min(box[3] for box in table_boxes) + settings["macro_halo"] - TOLERANCE,
               max(box[1] for box in table_boxes) - settings["macro_halo"] + TOLERANCE)
        strip = (table_west - TOLERANCE, gap[0], core[2] + TOLERANCE, gap[1])
        place = "between the UE tables"
    elif table_east is not None and not between:
        strip = (table_east + settings["macro_halo"] - TOLERANCE, core[1] - TOLERANCE, core[2] + TOLERANCE,
                 core[3] + TOLERANCE)
        place = "east of the UE tables"
    else:
        strip = None
        place = "in the host region, which the UE tables do not give"
    outside = [name for name, entry in host if strip is None
               or not (strip[0] <= entry["x"] and strip[1] <= entry["y"] and entry["y"] <= strip[3])]
    results = sum(1 for name, _ in host if name.startswith("u_decide.res_") and not name.startswith("u_decide.res_eco_"))
    eco_cells = sum(1 for name, _ in host if name.startswith("u_decide.res_eco_"))
    check("host strip", strip is not None and results > 0 and len(host) > results and not outside,
          f"{len(host) - len(outside)} of {len(host)} result flops ({results}), ECO result cells ({eco_cells}) "
          f"and AHB slave cells {place}"
          + (f", such as {outside[0]} outside" if outside else ""))

    # Region groups: the placer keeps a cell in its region only while the cell is a member of the
    # region's group, so a cell left out of the group can drift out in a later stage or ECO.
    def group_region(name):
        for group in layout.groups.values():
            if name in group["members"]:
                return layout.regions.get(group["region"])
        return None

    def inside_strip(box):
        return box is not None and strip is not None and box[0] >= strip[0] and box[1] >= strip[1] - TOLERANCE \
            and box[3] <= strip[3] + TOLERANCE

    outside_strip = [name for name, _ in host if not inside_strip(group_region(name))]
    outside_capture = [name for name, _ in capture
                       if (group_region(name) or [0, 0, core[2]])[2] > core[0] + depth + TOLERANCE]
    check("region groups", layout.regions and layout.groups and host and capture
          and not outside_strip and not outside_capture,
          f"{len(layout.regions)} regions, {len(layout.groups)} groups; "
          f"{len(host) - len(outside_strip)} of {len(host)} host strip cells and "
          f"{len(capture) - len(outside_capture)} of {len(capture)} capture flops in a group of their region"
          + (f", such as {(outside_strip + outside_capture)[0]} outside" if outside_strip or outside_capture else ""))

    # pins by side and layer
    die = layout.die
    low = die[1] + settings["west_pin_span"][0] * (die[3] - die[1]) if isinstance(settings["west_pin_span"], float) \
        else die[1] + float(settings["west_pin_span"][0]) * (die[3] - die[1])
    high = die[1] + float(settings["west_pin_span"][1]) * (die[3] - die[1])
    sides = {"west": [], "east": [], "south": []}
    wrong = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if re.match(r"^(bs_|clk$|rst_n$)", name):
            side, layers = "west", settings["edge_pin_layers"]
            ok = abs(pin["x"] - die[0]) < 1 and low <= pin["y"] <= high
        elif re.match(r"^(res_|ahb_|hclk$|hresetn$)", name):
            side, layers = "east", settings["edge_pin_layers"]
            ok = abs(pin["x"] - die[2]) < 1
            # in front of a UE table only the layers that pass over it
            if "east_front_layers" in settings and any(box[1] - settings["macro_halo"] < pin.get("y", 0)
                                                       < box[3] + settings["macro_halo"] for box in table_boxes):
                layers = settings["east_front_layers"]
        elif name.startswith("scan_"):
            side, layers = "south", settings["south_pin_layers"]
            ok = abs(pin["y"] - die[1]) < 1
        else:
            wrong.append(name)
            continue
        sides[side].append(name)
        if not ok or not set(pin["layers"]) <= set(layers):
            wrong.append(f"{name} ({','.join(pin['layers'])} at {pin.get('x', 0):.1f} {pin.get('y', 0):.1f})")
    check("pin sides", not wrong and all(sides.values()),
          f"west {len(sides['west'])}, east {len(sides['east'])}, south {len(sides['south'])}; "
          f"out of place: {', '.join(wrong[:5]) or 'none'}")

    # routing layers and supply pins
    signal_top = settings["signal_layers"].split("-")[-1]
    clock_top = settings["clock_layers"].split("-")[-1]
    supply = {layer for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    high_signal = [name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")
                   and any(int(layer[1:]) > int(signal_top[1:]) for layer in pin["layers"])]
    check("routing layers", signal_top == "M7" and clock_top == "M7" and supply == {settings["supply_pin_layer"]}
          and settings["supply_pin_layer"] == "M9" and not high_signal,
          f"signals up to {signal_top}, clocks up to {clock_top}, supply pins on {sorted(supply)}, "
          f"signal pins above {signal_top}: {len(high_signal)}")

    # scan chains
    pins_of = defaultdict(dict)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                pins_of[inst][pin] = net
    drivers = {}
    loads = defaultdict(list)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if layout.pins.get(pin, {}).get("net") == net and not pin.startswith("scan_out"):
                    drivers[net] = ("PIN", pin)
            elif pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master(inst):
        return layout.components.get(inst, {}).get("master", "")

    def domain(net):
        for _ in range(64):
            inst, pin = drivers.get(net, (None, None))
            if inst == "PIN":
                return pin
            if inst is None:
                return None
            net = pins_of[inst].get("CLK") or pins_of[inst].get("A")
        return None

    flops = [inst for inst in layout.components if master(inst).startswith("SDFH")]
    clk_chains = int(settings["scan_clk_chains"])
    hclk_chains = int(settings["scan_hclk_chains"])
    limit = int(settings["scan_chain_limit"])
    chains = {}
    problems = []
    for index in range(clk_chains + hclk_chains):
        net = layout.pins.get(f"scan_in[{index}]", {}).get("net")
        end = f"scan_out[{index}]"
        members = []
        seen = set()
        while net:
            # next SI or the chain's port, through buffers that repair put in
            following = None
            frontier = [net]
            reached = False
            for _ in range(24):
                ahead = []
                for current in frontier:
                    if ("PIN", end) in layout.nets.get(current, []):
                        reached = True
                    for inst, pin in loads.get(current, []):
                        if pin == "SI" and inst not in seen and following is None:
                            following = inst
                        elif pin == "A" and master(inst).startswith(("BUF", "HB", "INV", "CKINV")):
                            ahead.append(pins_of[inst].get("Y"))
                frontier = [current for current in ahead if current]
                if reached or following:
                    break
            if reached:
                break
            if following is None:
                net = None
                break
            members.append(following)
            seen.add(following)
            net = pins_of[following].get("QN")
        if not net:
            problems.append(f"chain {index} does not reach {end}")
        chains[index] = members
    chained = {inst for members in chains.values() for inst in members}
    want = {index: ("clk" if index < clk_chains else "hclk") for index in chains}
    for index, members in chains.items():
        domains = {domain(pins_of[inst].get("CLK")) for inst in members}
        if members and domains != {want[index]}:
            problems.append(f"chain {index} clocked by {sorted(str(d) for d in domains)}, wants {want[index]}")
        if len(members) > limit:
            problems.append(f"chain {index} holds {len(members)} flops, over {limit}")
    # The balance of one widens by every flop that a change added to a chain since the layout was stitched.
    spread = 1 + args.eco_flops + (len(used.flops) if used else 0)
    for name, group in (("clk", range(clk_chains)), ("hclk", range(clk_chains, clk_chains + hclk_chains))):
        lengths = [len(chains[index]) for index in group]
        if lengths and max(lengths) - min(lengths) > spread:
            problems.append(f"{name} chains range from {min(lengths)} to {max(lengths)} flops, "
                            f"more than {spread} apart")
    unchained = [inst for inst in flops if inst not in chained]
    if args.spares:
        used_flops = set(used.flops) if used else set()
        listed = set(spares.flops) - used_flops
        spare_problems = []
        tie_low = {net for net, connections in layout.nets.items()
                   if any(pin == "L" and master(inst).startswith("TIELO") for inst, pin in connections)}
        for spare in spares.flops:
            if spare in used_flops:
                continue
            if not master(spare).startswith("SDFH"):
                spare_problems.append(f"spare flop {spare} is {master(spare) or 'not in the DEF'}")
                continue
            for pin in SPARE_TIED_PINS:
                if pins_of[spare].get(pin) not in tie_low:
                    spare_problems.append(f"spare flop {spare}: {pin} on {pins_of[spare].get(pin) or 'nothing'}, "
                                          "not on a tie-low net")
            if spare in chained:
                spare_problems.append(f"spare flop {spare} is in a scan chain")
        unlisted = [inst for inst in unchained if inst not in listed]
        if unlisted:
            spare_problems.append(f"{len(unlisted)} scan flops in no chain and not in the spare list, "
                                  f"such as {unlisted[0]}")
        if len(spares.flops) != spares.planned["flops"]:
            spare_problems.append(f"the spare list names {len(spares.flops)} flops, planned {spares.planned['flops']}")
        if len(unchained) != spares.planned["flops"] - len(used_flops):
            spare_problems.append(f"{len(unchained)} scan flops in no chain, planned {spares.planned['flops']}"
                                  + (f" less {len(used_flops)} used" if used else ""))
        check("spare flops", not spare_problems,
              f"{len(unchained)} scan flops in no chain, {len(spares.flops)} in the spare list "
              f"({spares.planned['flops']} planned" + (f", {len(used_flops)} used" if used else "") + "); "
              + ("; ".join(spare_problems[:4]) or "each tied low"))
        flops = [inst for inst in flops if inst not in listed]
    elif unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")

    # Each used flop sits in a chain between two flops of its own clock leaf, so that the splice
    # adds no skew between neighbours of the chain.
    if used:
        position = {unescaped(inst): (index, at) for index, members in chains.items()
                    for at, inst in enumerate(members)}
        clock_of = {unescaped(inst): unescaped(pins_of[inst].get("CLK") or "nothing") for inst in layout.components}
        def_names = {unescaped(inst): inst for inst in layout.components}
        used_problems = []
        placed = []
        for name, flop in sorted(used.flops.items()):
            if name not in position:
                used_problems.append(f"used flop {name} is in no scan chain")
                continue
            index, at = position[name]
            members = [unescaped(inst) for inst in chains[index]]
            before = members[at - 1] if at > 0 else f"scan_in[{index}]"
            after = members[at + 1] if at + 1 < len(members) else f"scan_out[{index}]"
            clock = clock_of.get(name)
            if clock != flop["clock"]:
                used_problems.append(f"used flop {name} is clocked by {clock}, the used list gives {flop['clock']}")
            if after != flop["scan_to"] or flop.get("scan_from", before) != before:
                used_problems.append(f"used flop {name} sits between {before} and {after} in chain {index}, "
                                     f"the used list gives {flop.get('scan_from', 'any flop')} and {flop['scan_to']}")
            scan_in = unescaped(pins_of[def_names[name]].get("SI") or "nothing")
            if flop.get("scan_driver_net", scan_in) != scan_in:
                used_problems.append(f"used flop {name} SI on {scan_in}, the used list gives {flop['scan_driver_net']}")
            leaves = [clock_of.get(neighbour, "a port") for neighbour in (before, after)]
            if leaves != [clock, clock]:
                used_problems.append(f"used flop {name} on {clock} sits in chain {index} between {before} on "
                                     f"{leaves[0]} and {after} on {leaves[1]}, not between two flops of its own leaf")
            placed.append(f"{name} in chain {index} between {before} and {after}, all on {clock}")
        check("used flops", not used_problems,
              f"{len(used.flops)} used, chain spread allowed {spread} ({args.eco_flops} ECO flops and "
              f"{len(used.flops)} used); " + ("; ".join(used_problems[:4]) or "; ".join(placed) or "none listed"))

    plain = [inst for inst in layout.components if re.match(r"^DFF", master(inst))]
    lengths = [len(chains[index]) for index in sorted(chains)]
    check("scan chains", not problems and len(chains) == clk_chains + hclk_chains,
          f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
          f"{len(chained)} of {len(flops)} scan flops chained, {len(plain)} plain flops left out; "
          + ("; ".join(problems[:4]) or f"clk chains 0 to {clk_chains - 1}, hclk chains {clk_chains} and {clk_chains + 1}"))

    print(f"{len(failures)} failed" if failures else "all floorplan and scan targets met")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
