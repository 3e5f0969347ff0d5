#!/usr/bin/env python3
"""Reads the hand-off views of pmud as an integrator does: pin map, supplies, obstructions, port arcs and clock latency."""

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

# edges and layers of the floorplan
EDGES = [
    ("west", ("M4", "M6"), re.compile(r"^(bs_\S+|clk|rst_n)$")),
    ("east", ("M4", "M6"), re.compile(r"^(res_\S+|ahb_\S+|hclk|hresetn)$")),
    ("south", ("M5", "M7"), re.compile(r"^scan_\S+$")),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]

# port groups timed against their budgets
GROUPS = [
    ("bs_* inputs", "input", re.compile(r"^bs_(valid|data|beam|symbol|prb)\b")),
    ("bs_ready", "output", re.compile(r"^bs_ready$")),
    ("res_* outputs", "output", re.compile(r"^res_")),
    ("ahb_* inputs", "input", re.compile(r"^ahb_")),
    ("ahb_* outputs", "output", re.compile(r"^ahb_")),
]
CLOCKS = ("clk", "hclk")


class ViewError(Exception):
    pass


def bus_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# LEF

def read_lef(path):
    macro = {"pins": {}, "obs": defaultdict(list)}
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            head = words[0]
            try:
                if head == "MACRO":
                    macro["name"] = words[1]
                elif head == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif head == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                    section = "pin"
                elif head == "OBS":
                    section = "obs"
                    layer = None
                elif head == "DIRECTION" and section == "pin":
                    pin["direction"] = words[1]
                elif head == "USE" and section == "pin":
                    pin["use"] = words[1]
                elif head == "LAYER":
                    layer = words[1]
                elif head == "RECT":
                    box = tuple(float(word) for word in words[1:5])
                    if section == "pin":
                        pin["shapes"].append((layer, box))
                    elif section == "obs":
                        macro["obs"][layer].append(box)
                    else:
                        raise ViewError(f"{path}:{number}: RECT outside a pin or OBS")
                elif head == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
                    pin = None
                    section = None
                elif head == "END" and len(words) > 1 and words[1] == macro.get("name"):
                    section = None
            except (IndexError, ValueError) as error:
                raise ViewError(f"{path}:{number}: cannot read '{line}' ({error})")
    if "name" not in macro or "size" not in macro:
        raise ViewError(f"{path}: no MACRO with a SIZE")
    if not macro["pins"]:
        raise ViewError(f"{path}: no pins")
    return macro


def pin_edge(shapes, width, height):
    edges = set()
    for _, (x0, y0, x1, y1) in shapes:
        if x0 <= 0.0:
            edges.add("west")
        if x1 >= width:
            edges.add("east")
        if y0 <= 0.0:
            edges.add("south")
        if y1 >= height:
            edges.add("north")
    return edges


def runs(names):
    """Names in order, with consecutive bits of one bus joined (bs_data[0:191])."""
    text = []
    for name in names:
        bus, bit = bus_key(name)
        if text and bit >= 0 and text[-1][0] == bus and abs(bit - text[-1][2]) == 1 \
                and (text[-1][1] == text[-1][2] or bit - text[-1][2] == text[-1][2] - text[-1][3]):
            text[-1] = [bus, text[-1][1], bit, text[-1][2]]
        else:
            text.append([bus, bit, bit, bit])
    return ", ".join(bus if first < 0 else f"{bus}[{first}]" if first == last else f"{bus}[{first}:{last}]"
                     for bus, first, last, _ in text)


def check_lef(macro, failures):
    width, height = macro["size"]
    print(f"LEF: macro {macro['name']}, {width:.3f} x {height:.3f} um, {len(macro['pins'])} pins")
    placed = {}
    for name, pin in macro["pins"].items():
        if name in SUPPLIES:
            continue
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
            continue
        rule = next((edge for edge in EDGES if edge[2].match(name)), None)
        if rule is None:
            failures.append(f"pin {name} belongs to no edge group")
            continue
        edge, layers, _ = rule
        found = pin_edge(pin["shapes"], width, height)
        used = sorted({layer for layer, _ in pin["shapes"]})
        if found != {edge}:
            failures.append(f"pin {name} is on {'/'.join(sorted(found)) or 'no edge'}, not {edge}")
        if not set(used) <= set(layers):
            failures.append(f"pin {name} is on {'/'.join(used)}, not {'/'.join(layers)}")
        placed[name] = (edge, used, pin["shapes"][0][1])
    signal = {name for name in macro["pins"] if name not in SUPPLIES}

    print()
    print("edge   bus               pins  from (um)  to (um)  layers")
    for edge, layers, _ in EDGES:
        names = [name for name, place in placed.items() if place[0] == edge]
        if not names:
            failures.append(f"no pin on the {edge} edge")
            continue
        along = 0 if edge == "south" else 1
        names.sort(key=lambda name: placed[name][2][along] if along == 0 else -placed[name][2][along])
        buses = defaultdict(list)
        for name in names:
            buses[bus_key(name)[0]].append(name)
        for bus, members in buses.items():
            low = min(placed[name][2][along] for name in members)
            high = max(placed[name][2][along + 2] for name in members)
            count = f"{bus}[{len(members)}]" if bus_key(members[0])[1] >= 0 else bus
            used = ", ".join(f"{layer} {sum(layer in placed[name][1] for name in members)}" for layer in layers)
            print(f"{edge:6} {count:16} {len(members):5}  {low:9.3f} {high:8.3f}  {used}")
        order = runs(names)
        if order.count(",") < 12:
            print(f"{edge:6} order, {'west to east' if along == 0 else 'north to south'}: {order}")

    print()
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            failures.append(f"supply pin {name} is missing")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if pin["use"] != use or layers != [SUPPLY_LAYER]:
            failures.append(f"supply pin {name} is {pin['use']} on {'/'.join(layers)}, not {use} on {SUPPLY_LAYER}")
        boxes = sorted(box for _, box in pin["shapes"])
        centres = [round((box[0] + box[2]) / 2, 3) for box in boxes]
        widths = sorted({round(box[2] - box[0], 3) for box in boxes})
        pitch = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        print(f"supply {name}: {len(boxes)} straps on {'/'.join(layers)}, width {'/'.join(map(str, widths))} um, "
              f"pitch {'/'.join(map(str, pitch))} um, centres x = {centres[0]} to {centres[-1]} um, "
              f"y = {min(box[1] for box in boxes):.3f} to {max(box[3] for box in boxes):.3f} um")

    whole = (0.0, 0.0, width, height)
    routing = sorted((layer for layer in macro["obs"] if re.match(r"^M\d+$", layer)), key=lambda layer: int(layer[1:]))
    others = sorted(layer for layer in macro["obs"] if layer not in routing)
    print(f"obstructions: {', '.join(routing) or 'none'} on routing layers; also {', '.join(others) or 'nothing else'}")
    for layer in BLOCKED_LAYERS:
        boxes = macro["obs"].get(layer, [])
        if not any(all(abs(a - b) < 1e-6 for a, b in zip(box, whole)) for box in boxes):
            failures.append(f"obstruction on {layer} does not cover the whole block")
    for layer in routing:
        if layer not in BLOCKED_LAYERS:
            failures.append(f"obstruction on {layer}, which only the supply pins may use")
    return signal


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ViewError(f"{path}:{line}: cannot read the Liberty text here")


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    stream = list(tokens(text, path))
    index = 0

    def group():
        nonlocal index
        node = {"attrs": {}, "groups": []}
        while index < len(stream) and stream[index] != "}":
            name = stream[index]
            index += 1
            if index >= len(stream):
                raise ViewError(f"{path}: ends inside '{name}'")
            if stream[index] == ":":
                index += 1
                value = []
                while stream[index] != ";":
                    value.append(stream[index].strip('"'))
                    index += 1
                index += 1
                node["attrs"][name] = " ".join(value)
            elif stream[index] == "(":
                index += 1
                args = []
                while stream[index] != ")":
                    if stream[index] != ",":
                        args.append(stream[index].strip('"'))
                    index += 1
                index += 1
                if index < len(stream) and stream[index] == "{":
                    index += 1
                    child = group()
                    if index >= len(stream) or stream[index] != "}":
                        raise ViewError(f"{path}: group {name} is not closed")
                    index += 1
                    child["type"], child["args"] = name, args
                    node["groups"].append(child)
                else:
                    if index < len(stream) and stream[index] == ";":
                        index += 1
                    node["attrs"].setdefault(name, args)
            else:
                raise ViewError(f"{path}: unexpected '{stream[index]}' after '{name}'")
        return node

    try:
        top = group()
    except IndexError:
        raise ViewError(f"{path}: ends inside a group")
    libraries = [child for child in top["groups"] if child["type"] == "library"]
    if len(libraries) != 1 or index != len(stream):
        raise ViewError(f"{path}: not one library group")
    return libraries[0]


def unit(value, units, path):
    match = re.match(r"^1\s*(\w+)$", value.replace(" ", ""))
    if not match or match.group(1).lower() not in units:
        raise ViewError(f"{path}: unit '{value}' is not one of {', '.join(units)}")
    return units[match.group(1).lower()]


def numbers(args):
    return [float(word) for arg in args for word in arg.replace("\\", " ").replace(",", " ").split()]


def lookup(table, templates, point):
    """Bilinear value of a table at point ({variable: value}), extended linearly past its ends like STA."""
    template = templates.get(table["args"][0], {}) if table["args"] else {}
    variables = [template.get(f"variable_{axis}") for axis in (1, 2) if template.get(f"variable_{axis}")]
    axes = []
    for axis, variable in enumerate(variables, 1):
        index = table["attrs"].get(f"index_{axis}") or template.get(f"index_{axis}")
        axes.append((variable, numbers(index)))
    values = numbers(table["attrs"]["values"])
    if not axes:
        return values[0]

    def segment(values_along, x):
        if len(values_along) == 1:
            return 0, 0.0
        low = max(0, min(len(values_along) - 2, sum(1 for v in values_along[1:-1] if v <= x)))
        span = values_along[low + 1] - values_along[low]
        return low, (x - values_along[low]) / span

    (first_var, first), rest = axes[0], axes[1:]
    i, fi = segment(first, point[first_var])
    if not rest:
        return values[i] + fi * (values[min(i + 1, len(first) - 1)] - values[i])
    second_var, second = rest[0]
    j, fj = segment(second, point[second_var])
    columns = len(second)
    if len(values) != len(first) * columns:
        raise ViewError(f"table of {len(values)} values for a {len(first)} x {columns} template")
    at = lambda a, b: values[a * columns + b]
    i1, j1 = min(i + 1, len(first) - 1), min(j + 1, columns - 1)
    low = at(i, j) + fj * (at(i, j1) - at(i, j))
    high = at(i1, j) + fj * (at(i1, j1) - at(i1, j))
    return low + fi * (high - low)


def read_liberty(path, transition, load):
    library = parse_liberty(path)
    attrs = library["attrs"]
    to_ps = unit(attrs.get("time_unit", ""), {"ps": 1.0, "ns": 1000.0}, path)
    capacitive = attrs.get("capacitive_load_unit")
    if not capacitive or len(capacitive) != 2:
        raise ViewError(f"{path}: no capacitive_load_unit")
    to_ff = float(capacitive[0]) * unit("1" + capacitive[1], {"ff": 1.0, "pf": 1000.0}, path)
    templates = {child["args"][0]: {key: value for key, value in child["attrs"].items()}
                 for child in library["groups"] if child["type"] == "lu_table_template"}
    cells = [child for child in library["groups"] if child["type"] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, not one")
    pins = {}

    def visit(node):
        for child in node["groups"]:
            if child["type"] == "pin":
                pins[child["args"][0]] = child
            elif child["type"] == "bus":
                visit(child)

    visit(cells[0])
    if not pins:
        raise ViewError(f"{path}: no pins")

    arcs = {}
    for name, pin in pins.items():
        capacitance = float(pin["attrs"].get("capacitance", "0")) * to_ff
        point = {"related_pin_transition": transition / to_ps, "constrained_pin_transition": transition / to_ps,
                 "input_net_transition": transition / to_ps, "total_output_net_capacitance": (capacitance + load) / to_ff}
        for timing in (child for child in pin["groups"] if child["type"] == "timing"):
            kind = timing["attrs"].get("timing_type", "combinational")
            related = timing["attrs"].get("related_pin", name)
            tables = [table for table in timing["groups"]
                      if table["type"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not tables:
                continue
            try:
                values = [lookup(table, templates, point) * to_ps for table in tables]
            except (KeyError, ValueError, ZeroDivisionError) as error:
                raise ViewError(f"{path}: pin {name}, {kind} arc: cannot read its table ({error})")
            entry = arcs.setdefault((name, related, kind), [min(values), max(values)])
            entry[0], entry[1] = min(entry[0], min(values)), max(entry[1], max(values))
    return library["args"][0], {name: pin["attrs"].get("direction") for name, pin in pins.items()}, arcs


# SDC written by the views

def read_sdc(path):
    clocks, uncertainty, delays = {}, defaultdict(dict), defaultdict(dict)
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line.startswith("create_clock"):
            match = re.search(r"-name (\S+) -period ([\d.]+)", line)
            if not match:
                raise ViewError(f"{path}:{number}: cannot read '{line}'")
            clocks[match.group(1)] = float(match.group(2))
        elif line.startswith("set_clock_uncertainty"):
            match = re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \{?(\w+)\}?$", line)
            if not match:
                raise ViewError(f"{path}:{number}: cannot read '{line}'")
            uncertainty[match.group(3)][match.group(1)] = float(match.group(2))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = re.match(r"set_(input|output)_delay ([\d.-]+) -clock \[get_clocks \{(\w+)\}\] (.*)"
                             r"\[get_ports \{([^}]+)\}\]$", line)
            if not match:
                raise ViewError(f"{path}:{number}: cannot read '{line}'")
            side = "max" if "-max" in match.group(4) else "min" if "-min" in match.group(4) else "both"
            for port in match.group(5).split():
                for bound in (("max", "min") if side == "both" else (side,)):
                    delays[port][bound] = (match.group(1), match.group(3), float(match.group(2)))
    if not clocks:
        raise ViewError(f"{path}: no clocks")
    return clocks, uncertainty, delays


def read_allowed(path):
    """Ports that sign-off allows to be unread or constant, which therefore have no arc."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    names = [name for entry in config.get("allow", []) if entry.get("what") in ("unread_input", "constant_output")
             for name in entry.get("names", [])]
    return lambda port: any(port == name or port.startswith(name + "[") for name in names)


def report_timing(corner, library, directions, arcs, clocks, uncertainty, delays, allowed, failures):
    print()
    print(f"Liberty {library} ({corner})")
    latency = {}
    for clock in CLOCKS:
        early = arcs.get((clock, clock, "min_clock_tree_path"))
        late = arcs.get((clock, clock, "max_clock_tree_path"))
        if not early or not late:
            failures.append(f"{library}: no clock tree path on {clock}")
            continue
        latency[clock] = (early[0], late[1])
        print(f"  {clock} insertion: {early[0]:.1f} ps earliest, {late[1]:.1f} ps latest")
    if set(latency) != set(CLOCKS):
        return

    setup = corner == "SS"
    check = "setup" if setup else "hold"
    print(f"  {check} at the ports, worst pin of each group, counted with the clock insertion that hurts")
    print("  group           clock  pins  worst pin         arc (ps)  insertion  need (ps)  margin (ps)")
    for title, direction, pattern in GROUPS:
        ports = sorted(port for port, bounds in delays.items()
                       if pattern.match(port) and "max" in bounds and bounds["max"][0] == direction)
        if not ports:
            failures.append(f"{library}: no {title} in the constraints")
            continue
        worst = None
        skipped = [port for port in ports if allowed(port)]
        for port in ports:
            if port in skipped:
                continue
            _, clock, outside_max = delays[port]["max"]
            outside_min = delays[port].get("min", (None, clock, 0.0))[2]
            period = clocks[clock]
            early, late = latency[clock]
            if directions.get(port) != direction:
                failures.append(f"{library}: {port} is missing or not an {direction}")
                continue
            if direction == "input":
                arc = arcs.get((port, clock, "setup_rising" if setup else "hold_rising"))
                if not arc:
                    failures.append(f"{library}: {port} has no {check} arc to {clock}")
                    continue
                if setup:
                    value, insertion = arc[1], late
                    need = period - outside_max - uncertainty[clock]["setup"]
                    margin = need - (value + insertion)
                else:
                    value, insertion = arc[1], early
                    need = outside_min - uncertainty[clock]["hold"]
                    margin = (need + insertion) - value
            else:
                arc = arcs.get((port, clock, "rising_edge"))
                if not arc:
                    failures.append(f"{library}: {port} has no clock-to-output arc from {clock}")
                    continue
                if setup:
                    value, insertion = arc[1], early
                    need = period - outside_max - uncertainty[clock]["setup"]
                    margin = need - (value - insertion)
                else:
                    value, insertion = arc[0], late
                    need = uncertainty[clock]["hold"] - outside_min
                    margin = (value - insertion) - need
            if worst is None or margin < worst[-1]:
                worst = (port, clock, value, insertion, need, margin)
        if worst:
            port, clock, value, insertion, need, margin = worst
            print(f"  {title:15} {clock:5} {len(ports) - len(skipped):5}  {port:16} {value:8.1f}  {insertion:9.1f}  "
                  f"{need:9.1f}  {margin:11.1f}")
            if margin < 0:
                failures.append(f"{library}: {title} miss their {check} budget by {-margin:.1f} ps at {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--ss", required=True, help="Liberty at the slow corner")
    parser.add_argument("--ff", required=True, help="Liberty at the fast corner")
    parser.add_argument("--sdc", required=True, help="function-mode constraints written with the views")
    parser.add_argument("--config", default="signoff/pmud.toml", help="sign-off configuration, for the unread and constant ports")
    parser.add_argument("--transition", type=float, default=20.0, help="clock and data transition at the pins (ps)")
    parser.add_argument("--load", type=float, default=5.0, help="load outside each output (fF)")
    args = parser.parse_args()

    failures = []
    try:
        macro = read_lef(args.lef)
        lef_pins = check_lef(macro, failures)
        clocks, uncertainty, delays = read_sdc(args.sdc)
        allowed = read_allowed(args.config)
        print()
        print(f"Timing at {args.transition:g} ps transitions and {args.load:g} fF outside each output; "
              f"budgets from {os.path.basename(args.sdc)}")
        for corner, path in (("SS", args.ss), ("FF", args.ff)):
            library, directions, arcs = read_liberty(path, args.transition, args.load)
            signal = {name for name in directions if name not in SUPPLIES}
            if signal != lef_pins:
                only_lib, only_lef = sorted(signal - lef_pins), sorted(lef_pins - signal)
                failures.append(f"{library}: pins differ from the LEF (only in the Liberty: "
                                f"{' '.join(only_lib[:5]) or 'none'}; only in the LEF: {' '.join(only_lef[:5]) or 'none'})")
            report_timing(corner, library, directions, arcs, clocks, uncertainty, delays, allowed, failures)
    except (OSError, ViewError, tomllib.TOMLDecodeError) as error:
        print(f"read_views: {error}")
        return 2

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"read_views: {'failed, ' + str(len(failures)) + ' findings' if failures else 'every pin and arc found, budgets met'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
