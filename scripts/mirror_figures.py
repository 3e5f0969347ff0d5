#!/usr/bin/env python3
"""Two-copy figures of a pmud hard block from its LEF, the supply grid of its layout and the platform."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import feed_points  # noqa: E402

# Coordinates are held in integer half nanometres, so that the centre line of any shape on the
# 1 nm grid is exact.
SCALE = 2000


def units(text):
    return round(float(text) * SCALE)


def microns(value):
    return value / SCALE


def nanometres(value):
    return value * 1000 / SCALE


class InputError(Exception):
    pass


# platform

def read_tech(path):
    layers = {}
    order = []
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2 and name is None and not line.rstrip().endswith(";"):
            name = words[1]
            layers[name] = {}
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            if layers[name].get("type") == "ROUTING":
                order.append(name)
            name = None
        elif name and len(words) == 2 and words[0] in ("TYPE", "DIRECTION") and words[0].lower() not in layers[name]:
            layers[name][words[0].lower()] = words[1]
    directions = {layer: layers[layer].get("direction") for layer in order}
    if not directions or None in directions.values():
        raise InputError(f"no routing layers with a direction in {path}")
    return order, directions


def read_tracks(path):
    tracks = {}
    pattern = re.compile(r"make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)")
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            layer, x_offset, x_pitch, y_offset, y_pitch = match.groups()
            entry = tracks.setdefault(layer, {"x": set(), "y": set()})
            entry["x"].add((units(x_offset), units(x_pitch)))
            entry["y"].add((units(y_offset), units(y_pitch)))
    if not tracks:
        raise InputError(f"no make_tracks lines in {path}")
    return tracks


def read_site(platform, name):
    for path in sorted((platform / "lef").glob("*.lef")):
        text = path.read_text(errors="replace")
        match = re.search(rf"^SITE {re.escape(name)}\b.*?SIZE (\S+) BY (\S+) ;", text, re.S | re.M)
        if match:
            return units(match.group(1)), units(match.group(2))
    raise InputError(f"no site {name} in {platform / 'lef'}")


def read_routing_range(path):
    text = open(path).read()
    low = re.search(r"MIN_ROUTING_LAYER\s*\??=\s*(\S+)", text)
    high = re.search(r"MAX_ROUTING_LAYER\s*\??=\s*(\S+)", text)
    if not low or not high:
        raise InputError(f"no MIN_ROUTING_LAYER or MAX_ROUTING_LAYER in {path}")
    return low.group(1), high.group(1)


# layout settings

def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_grid_pitches(power_script, settings):
    pitches = {}
    for line in open(power_script):
        match = re.search(r"add_pdn_stripe .*-layer (\S+) .*-pitch \$(\w+)", line)
        if match:
            layer, variable = match.groups()
            if variable not in settings:
                raise InputError(f"{power_script} takes ${variable}, which the settings do not set")
            pitches[layer] = units(settings[variable])
    if not pitches:
        raise InputError(f"no add_pdn_stripe with a pitch in {power_script}")
    return pitches


# block abstract

def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        raise InputError(f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise InputError(f"pin {name}: unparsed line '{line.strip()}'")
                shapes.append((layer, *(units(word) for word in words[1:])))
        if not shapes:
            raise InputError(f"pin {name} has no shape")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise InputError(f"no pins in {path}")
    blocked = {}
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.S | re.M)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                blocked.setdefault(layer, []).append(tuple(units(word) for word in words[1:5]))
    return units(size.group(1)), units(size.group(2)), pins, blocked


# supply grid of the layout

def read_def_grid(path):
    die = None
    shapes = {}
    net = None
    inside = False
    stripe = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN) \( (\S+) (\S+) \) \( (\S+) (\S+) \)")
    scale = None
    for line in open(path):
        if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
            scale = SCALE // int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
        elif line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside:
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            match = stripe.search(line)
            if match:
                layer, _, x0, y0, x1, y1 = match.groups()
                if x1 == "*" or x1 == x0:
                    shapes.setdefault((layer, "x"), {}).setdefault(net, set()).add(int(x0) * scale)
                elif y1 == "*" or y1 == y0:
                    shapes.setdefault((layer, "y"), {}).setdefault(net, set()).add(int(y0) * scale)
                else:
                    raise InputError(f"diagonal supply shape in {path}: '{line.strip()}'")
    if scale is None or die is None or not shapes:
        raise InputError(f"no units, die area or supply shapes in {path}")
    return (die[0] * scale, die[1] * scale), shapes


# residue sets

def period_of(positions):
    period = 0
    for values in positions.values():
        values = sorted(values)
        for low, high in zip(values, values[1:]):
            period = math.gcd(period, high - low)
    return period


def phases(positions, period):
    return {net: {value % period for value in values} for net, values in positions.items()}


def shifts(reference, placed, period, by_net=True):
    """Shifts d (mod period) that carry the placed copy's phases onto the reference's."""
    if not by_net:
        reference = {"any": set().union(*reference.values())}
        placed = {"any": set().union(*placed.values())}
    if set(reference) != set(placed):
        return set()
    first = next(iter(placed))
    start = next(iter(placed[first]))
    found = set()
    for target in reference[first]:
        shift = (target - start) % period
        if all({(value + shift) % period for value in placed[net]} == reference[net] for net in placed):
            found.add(shift)
    return found


def combine(constraints):
    """Residues that meet every (modulus, allowed residues) constraint, modulo their common modulus."""
    modulus, allowed = 1, {0}
    for period, residues in constraints:
        joint = modulus * period // math.gcd(modulus, period)
        allowed = {value + step * modulus for value in allowed for step in range(joint // modulus)
                   if (value + step * modulus) % period in residues}
        modulus = joint
        if not allowed:
            break
    return modulus, allowed


def mirror(value, extent, flipped):
    return extent - value if flipped else value


# pins

def pin_edge(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    if y0 == 0:
        return "south"
    if y1 == height:
        return "north"
    return "inside"


def pin_constraints(pins, tracks, directions, width, height, flips):
    """Per axis, the residues of the origin that put each signal pin on a track of its layer."""
    constraints = {"x": {}, "y": {}}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer not in tracks or layer not in directions:
                raise InputError(f"pin {name} is on {layer}, which has no tracks")
            axis = "y" if directions[layer] == "HORIZONTAL" else "x"
            centre = (y0 + y1) // 2 if axis == "y" else (x0 + x1) // 2
            if (y0 + y1 if axis == "y" else x0 + x1) % 2:
                raise InputError(f"pin {name} has its centre line off the 0.5 nm grid")
            extent = height if axis == "y" else width
            placed = mirror(centre, extent, flips[axis])
            lines = tracks[layer][axis]
            period = math.lcm(*(pitch for _, pitch in lines))
            allowed = {(offset + step * pitch - placed) % period
                       for offset, pitch in lines for step in range(period // pitch)}
            constraints[axis].setdefault(layer, []).append((name, period, allowed))
    return constraints


def off_track(entries, origin):
    """Distinct offsets (past a track, to the nearest track) of a layer's pins for one origin."""
    offsets = set()
    for _, period, allowed in entries:
        past = min((-(value - origin)) % period for value in allowed)
        offsets.add((past, min(past, period - past)))
    return offsets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="block abstract")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout with the supply grid")
    parser.add_argument("--settings", required=True, help="layout settings of that layout")
    parser.add_argument("--power", default="flow/power.tcl", help="power grid script")
    parser.add_argument("--platform", required=True, help="platform folder (tracks, technology, site)")
    parser.add_argument("--release", required=True, help="release named in the report")
    args = parser.parse_args()

    try:
        platform = Path(args.platform)
        order, directions = read_tech(platform / "lef" / "asap7_tech_1x_201209.lef")
        tracks = read_tracks(platform / "openRoad" / "make_tracks.tcl")
        low_layer, high_layer = read_routing_range(platform / "config.mk")
        settings = read_settings(args.settings)
        if "site" not in settings:
            raise InputError(f"no site in {args.settings}")
        _, row_height = read_site(platform, settings["site"])
        grid_pitches = read_grid_pitches(args.power, settings)
        width, height, pins, blocked = read_lef(args.lef)
        die, grid = read_def_grid(args.layout)
    except (OSError, InputError, ValueError) as error:
        sys.exit(f"mirror figures: {error}")

    problems = []
    supply_layer = settings.get("supply_pin_layer", "M9")

    # abstract against layout
    if die != (width, height):
        problems.append(f"LEF size {microns(width)} x {microns(height)} um differs from the DEF die "
                        f"{microns(die[0])} x {microns(die[1])} um")
    supply_pins = {name: {(x0 + x1) // 2 for layer, x0, _, x1, _ in pin["shapes"] if layer == supply_layer}
                   for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if supply_pins != grid.get((supply_layer, "x")):
        problems.append(f"the LEF's {supply_layer} supply pins are not the DEF's {supply_layer} straps")

    # strap pitches of the layout against the settings
    layer_periods = {}
    for (layer, axis), positions in sorted(grid.items()):
        period = period_of(positions)
        if period == 0:
            problems.append(f"{layer}: one strap per net, no pitch")
            continue
        if layer not in grid_pitches:
            problems.append(f"{layer}: straps in the DEF, but no stripe in {args.power}")
        elif period != grid_pitches[layer]:
            problems.append(f"{layer}: straps repeat every {microns(period)} um, settings give "
                            f"{microns(grid_pitches[layer])} um")
        layer_periods[(layer, axis)] = period
    for layer in sorted(set(grid_pitches) - {layer for layer, _ in grid}):
        problems.append(f"{layer}: a stripe in {args.power}, but no straps in the DEF")
    for layer in ("M1", "M2"):
        if (layer, "y") not in layer_periods:
            problems.append(f"{layer}: no rails in the DEF")
        elif layer_periods[(layer, "y")] != 2 * row_height:
            problems.append(f"{layer} rails repeat every {microns(layer_periods[(layer, 'y')])} um, not every "
                            f"two rows of {microns(row_height)} um")

    # The keep-out bound below counts on no wire crossing a copy on the routing layers.
    routing = order[order.index(low_layer):order.index(high_layer) + 1]
    for layer in routing:
        if (0, 0, width, height) not in blocked.get(layer, []):
            problems.append(f"{layer}: the LEF does not block the whole outline")

    # every pin on track at R0
    unflipped = {"x": False, "y": False}
    straight = pin_constraints(pins, tracks, directions, width, height, unflipped)
    for axis in ("x", "y"):
        for layer, entries in straight[axis].items():
            for name, period, allowed in entries:
                if 0 not in allowed:
                    past = min((-value) % period for value in allowed)
                    problems.append(f"pin {name} on {layer} is {nanometres(min(past, period - past)):.1f} nm off "
                                    f"its track in the block")
    if problems:
        for problem in problems:
            print(f"mirror figures: {problem}", file=sys.stderr)
        sys.exit(f"mirror figures: {len(problems)} problem(s) in the inputs of release {args.release}")

    placement = {axis: math.lcm(*(entries[0][1] for entries in straight[axis].values())) for axis in ("x", "y")}

    # feed pattern of the sign-off's IR figure, bump centres by net
    bump_pitch = units(feed_points.BUMP_PITCH)
    centre_rise = units((feed_points.POINTS - 1) * feed_points.POINT_STEP / 2)
    feed = {"x": {net: {units(x) % bump_pitch} for net, (x, _) in feed_points.ORIGIN.items()},
            "y": {net: {(units(y) + centre_rise) % bump_pitch} for net, (_, y) in feed_points.ORIGIN.items()}}

    edges = {}
    for name, pin in pins.items():
        if pin["use"] == "SIGNAL":
            edge = pin_edge(pin["shapes"][0], width, height)
            edges[edge] = edges.get(edge, 0) + 1

    extent = {"x": width, "y": height}
    print(f"Release {args.release}: {args.lef} on {args.layout}")
    print(f"outline {microns(width):.3f} x {microns(height):.3f} um, {sum(edges.values())} signal pins "
          f"(west {edges.get('west', 0)}, east {edges.get('east', 0)}, south {edges.get('south', 0)}, "
          f"north {edges.get('north', 0)})")
    print(f"placement grid: every pin on its track at R0 with the origin on a multiple of "
          f"{microns(placement['x']):.3f} um in x and {microns(placement['y']):.3f} um in y")
    for axis in ("x", "y"):
        layers = ", ".join(f"{layer} {microns(period):g}" for (layer, along), period in sorted(layer_periods.items())
                           if along == axis)
        print(f"supply pattern in {axis}: {layers}, feed {microns(bump_pitch):g} um")
    print()

    # orientations
    groups = {"supply pins and feed": {}, "grid inside": {}}
    for (layer, axis), period in layer_periods.items():
        group = "supply pins and feed" if layer == supply_layer else "grid inside"
        groups[group].setdefault(axis, []).append((layer, grid[(layer, axis)], period))
    for axis in ("x", "y"):
        groups["supply pins and feed"].setdefault(axis, []).append((f"feed {axis}", feed[axis], bump_pitch))

    results = {}
    for orientation, flips in (("R0", unflipped), ("MY", {"x": True, "y": False}), ("MX", {"x": False, "y": True})):
        placed = pin_constraints(pins, tracks, directions, width, height, flips)
        offsets = []
        fixes = {}
        for axis in ("x", "y"):
            for layer, entries in sorted(placed[axis].items()):
                for past, nearest in sorted(off_track(entries, 0)):
                    if past:
                        offsets.append(f"{layer} {nanometres(past):g} nm past a track ({nanometres(nearest):g} nm "
                                       f"from the nearest)")
            fixes[axis] = combine([(period, allowed) for entries in placed[axis].values()
                                   for _, period, allowed in entries])
        unfixed = [axis for axis in ("x", "y") if not fixes[axis][1]]
        print(f"{orientation}, origin on the grid: pins off track: {', '.join(offsets) if offsets else 'none'}")
        if unfixed:
            print(f"    no origin puts every pin on track (none in {' and '.join(unfixed)})")

        steps = {axis: [fixes[axis]] for axis in ("x", "y")}
        for group, by_axis in groups.items():
            found = {}
            swapped = []
            for axis in ("x", "y"):
                constraints = []
                for label, positions, period in by_axis.get(axis, []):
                    reference = phases(positions, period)
                    moved = phases({net: {mirror(value, extent[axis], flips[axis]) for value in values}
                                    for net, values in positions.items()}, period)
                    allowed = shifts(reference, moved, period)
                    if not allowed and shifts(reference, moved, period, by_net=False):
                        swapped.append(label)
                    constraints.append((period, allowed))
                found[axis] = combine(constraints)
                steps[axis].append(found[axis])
            if all(found[axis][1] for axis in ("x", "y")):
                text = ", ".join(f"{axis} {residue_text(*found[axis])}" for axis in ("x", "y"))
            elif swapped:
                text = "no step, VDD falls on VSS on " + ", ".join(swapped)
            else:
                text = "no step"
            print(f"    {group} with an R0 copy: {text}")
        results[orientation] = {axis: combine(steps[axis]) for axis in ("x", "y")}
    print()

    # R0 copies side by side and stacked
    vertical = [layer for layer in routing if directions[layer] == "VERTICAL"]
    horizontal = [layer for layer in routing if directions[layer] == "HORIZONTAL"]
    arrangements = (("side by side", "x", ("east", "west"), vertical),
                    ("stacked", "y", ("north", "south"), horizontal))
    for label, axis, facing, layers in arrangements:
        modulus, allowed = results["R0"][axis]
        if allowed != {0}:
            print(f"R0 copies {label}: the step is not one residue of {microns(modulus)} um: {sorted(allowed)}")
            sys.exit(f"mirror figures: no single step in {axis} for release {args.release}")
        # Every wire from a facing pin leaves the gap through one of its two ends, since the
        # abstract blocks the routing layers over both copies, so one end carries at least half of them.
        count = sum(edges.get(edge, 0) for edge in facing)
        density = sum(1 / microns(pitch) for layer in layers for _, pitch in tracks[layer][axis])
        need = math.ceil(count / 2) / density
        smallest = math.ceil(extent[axis] / modulus) * modulus
        roomy = math.ceil((extent[axis] + units(need)) / modulus) * modulus
        print(f"R0 copies {label}: {axis} step a multiple of {microns(modulus):.3f} um")
        print(f"  smallest step {microns(smallest):.3f} um, "
              f"{microns(smallest - extent[axis]):.3f} um between the copies")
        print(f"  {count} pins face the gap ({facing[0]} {edges.get(facing[0], 0)}, "
              f"{facing[1]} {edges.get(facing[1], 0)}), {math.ceil(count / 2)} at least leave by one end, "
              f"on {density:.1f} tracks per um of {', '.join(layers)}: at least {need:.2f} um")
        print(f"  smallest step with that room {microns(roomy):.3f} um, "
              f"keep-out {microns(roomy - extent[axis]):.3f} um")
    print(f"mirror figures: inputs consistent, every pin of release {args.release} on track at R0")


def residue_text(modulus, allowed):
    values = sorted(allowed)
    if values == [0]:
        return f"step {microns(modulus):g} um x k"
    return "step " + " or ".join(f"{microns(value):g} + {microns(modulus):g} um x k" for value in values)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"mirror figures: {error}")
