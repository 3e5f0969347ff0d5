#!/usr/bin/env python3
"""DEF steps of the metal-only stage: hold every unchanged wire, splice the new routes, compare layers.

hold    writes a scratch DEF in which every net with wiring becomes a special net whose shapes are
        the old wires, so that the router sees them as fixed metal and routes only the changed nets.
        With --keep-above, a changed net whose old wiring reaches above that layer keeps it: the
        branches to the pins it lost are cut back, and only its new pins are routed, to the kept
        pin nearest to them.
splice  copies the changed nets' routes from the routed scratch DEF into the edited DEF.
layers  lists, for each routing and via layer, the nets whose wiring there differs between two DEFs.
"""

import argparse
import json
import re
import sys

WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def sections(text):
    """Start and end offsets of the NETS section's body."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("metal_route: no NETS section")
    return start, end


def net_entries(body):
    """(name, text) of every entry of a NETS or SPECIALNETS body."""
    entries = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        entries.append((match.group(1), match.group(0)))
    return entries


def split_entry(entry):
    """Connections and options of a net entry, without its wiring, and the wiring statements."""
    head = entry.rstrip().rstrip(";")
    parts = re.split(r"\s\+\s", " " + head)
    kept, wiring = [], []
    for part in parts:
        part = part.strip()
        if re.match(r"(ROUTED|FIXED|COVER|NOSHIELD)\b", part):
            wiring.append(part)
        elif part:
            kept.append(part)
    return kept, wiring


def tokens_of(statement):
    return re.findall(r"\(|\)|[^\s()]+", statement)


def shapes(wiring, net):
    """Wire rectangles (layer, x0, y0, x1, y1) and vias (name, x, y) of regular wiring."""
    rects, vias = [], []
    for statement in wiring:
        for segment in re.split(r"\bNEW\b", re.sub(r"^(ROUTED|FIXED|COVER|NOSHIELD)\s+", "", statement)):
            words = tokens_of(segment)
            if not words:
                continue
            layer = words.pop(0)
            if layer not in WIDTH:
                sys.exit(f"metal_route: net {net}: layer {layer} in its wiring")
            width = WIDTH[layer]
            points = []
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("TAPER", "VIRTUAL"):
                    index += 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if len(values) == 4 and points:
                        # a patch, relative to the last point
                        x, y = points[-1][:2]
                        dx0, dy0, dx1, dy1 = (int(value) for value in values)
                        rects.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
                    else:
                        x = points[-1][0] if values[0] == "*" else int(values[0])
                        y = points[-1][1] if values[1] == "*" else int(values[1])
                        extension = int(values[2]) if len(values) > 2 else width // 2
                        points.append((x, y, extension))
                    index = close + 1
                elif word == "RECT":
                    index += 1
                else:
                    if not points:
                        sys.exit(f"metal_route: net {net}: via {word} before any point")
                    vias.append((word, points[-1][0], points[-1][1]))
                    index += 1
            for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
                if x0 == x1 and y0 == y1:
                    continue
                if y0 == y1:
                    low, high = (x0, e0), (x1, e1)
                    if x1 < x0:
                        low, high = high, low
                    rects.append((layer, low[0] - low[1], y0 - width // 2, high[0] + high[1], y0 + width // 2))
                elif x0 == x1:
                    low, high = (y0, e0), (y1, e1)
                    if y1 < y0:
                        low, high = high, low
                    rects.append((layer, x0 - width // 2, low[0] - low[1], x0 + width // 2, high[0] + high[1]))
                else:
                    sys.exit(f"metal_route: net {net}: diagonal segment")
    return rects, vias


def special_path(layer, x0, y0, x1, y1):
    """A rectangle as a special path with zero extension, grown by one unit where its centre is not on the grid."""
    width, height = x1 - x0, y1 - y0
    if height % 2 and width % 2:
        y1 += 1
        height += 1
    if height % 2 == 0 and (width % 2 or width >= height):
        centre = (y0 + y1) // 2
        return f"NEW {layer} {height} ( {x0} {centre} 0 ) ( {x1} {centre} 0 )"
    centre = (x0 + x1) // 2
    return f"NEW {layer} {width} ( {centre} {y0} 0 ) ( {centre} {y1} 0 )"


# Kept nets. A changed net whose old wiring reaches a layer that the patch must leave as it is keeps
# that wiring. The branches that led only to the pins it lost are cut back to the nearest junction,
# piece by piece, and its new pins are routed as a small net to the kept pin nearest to them. The
# cut stops on any piece it cannot remove whole.

def connections(head):
    return [tuple(pair) for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


def components(text):
    start = re.search(r"^COMPONENTS \d+ ;\n", text, re.M)
    end = re.search(r"^END COMPONENTS\n", text, re.M)
    placed = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text[start.end():end.start()], re.M):
        placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return placed


def read_lef(paths):
    """Size and pin rectangles of every macro, in DEF units."""
    macros = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", open(path).read(), re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
                        pins.setdefault(pin.group(1), []).append((layer, x0, y0, x1, y1))
            macros[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), pins)
    return macros


def pin_rects(instance, pin, placed, macros):
    if instance == "PIN":
        return []
    master, x, y, orient = placed[instance]
    width, height, pins = macros[master]
    rects = []
    for layer, x0, y0, x1, y1 in pins.get(pin, []):
        if orient == "N":
            box = (x0, y0, x1, y1)
        elif orient == "S":
            box = (width - x1, height - y1, width - x0, height - y0)
        elif orient == "FN":
            box = (width - x1, y0, width - x0, y1)
        elif orient == "FS":
            box = (x0, height - y1, x1, height - y0)
        else:
            sys.exit(f"metal_route: {instance} has orientation {orient}, which the cut does not handle")
        rects.append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))
    return rects


def wiring_items(wiring, net, text):
    """Each wiring statement as a piece: a wire, a via or a patch, with its shape."""
    items = []
    for statement in wiring:
        for segment in re.split(r"\bNEW\b", re.sub(r"^(ROUTED|FIXED|COVER|NOSHIELD)\s+", "", statement)):
            words = tokens_of(segment)
            if not words:
                continue
            layer, rest = words[0], words[1:]
            item = None
            if len(rest) >= 4 and rest[0] == "(" and rest[3] == ")":
                x, y = int(rest[1]), int(rest[2])
                tail = rest[4:]
                if len(tail) == 4 and tail[0] == "(" and tail[3] == ")":
                    x1 = x if tail[1] == "*" else int(tail[1])
                    y1 = y if tail[2] == "*" else int(tail[2])
                    rects, _ = shapes([f"ROUTED {layer} ( {x} {y} ) ( {x1} {y1} )"], net)
                    if len(rects) == 1:
                        item = {"kind": "wire", "layer": layer, "ends": [(x, y), (x1, y1)], "rect": rects[0][1:]}
                elif len(tail) == 1 and tail[0] not in ("RECT", "MASK"):
                    bottom = layer_of_via(tail[0], text)
                    item = {"kind": "via", "layers": (bottom, f"M{int(bottom[1]) + 1}"), "point": (x, y)}
                elif len(tail) == 7 and tail[:2] == ["RECT", "("] and tail[6] == ")":
                    dx0, dy0, dx1, dy1 = (int(value) for value in tail[2:6])
                    item = {"kind": "patch", "layer": layer, "point": (x, y),
                            "rect": (x + dx0, y + dy0, x + dx1, y + dy1)}
            if item is None:
                sys.exit(f"metal_route: net {net}: wiring '{segment.strip()}' is not a piece that the cut handles")
            item["text"] = segment.strip()
            items.append(item)
    return items


def inside(rect, point):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def attached(items, index, point, layer, gone):
    """Pieces other than index and those gone that touch point on layer."""
    found = []
    for other, item in enumerate(items):
        if other == index or other in gone:
            continue
        if item["kind"] == "via":
            if item["point"] == point and layer in item["layers"]:
                found.append(other)
        elif item["layer"] == layer and inside(item["rect"], point):
            found.append(other)
    return found


def touching(first, second):
    """Whether two pieces meet; a patch meets what stands at the point it hangs from."""
    if first["kind"] == "via" and second["kind"] == "via":
        return first["point"] == second["point"] and bool(set(first["layers"]) & set(second["layers"]))
    if first["kind"] == "via" or second["kind"] == "via":
        via, shape = (first, second) if first["kind"] == "via" else (second, first)
        return shape["layer"] in via["layers"] and (inside(shape["rect"], via["point"]) or
                                                    shape["kind"] == "patch" and shape["point"] == via["point"])
    if first["layer"] != second["layer"]:
        return False
    for patch, shape in ((first, second), (second, first)):
        if patch["kind"] == "patch" and inside(shape["rect"], patch["point"]):
            return True
    return (first["rect"][0] <= second["rect"][2] and second["rect"][0] <= first["rect"][2]
            and first["rect"][1] <= second["rect"][3] and second["rect"][1] <= first["rect"][3])


def cut_branch(items, landing, gone, net):
    """Removes the chain of pieces from a lost pin's via back to the first junction."""
    index, layer = landing, items[landing]["layers"][0]
    point = None
    while True:
        item = items[index]
        if item["kind"] == "via":
            gone.add(index)
            here = item["point"]
            other = item["layers"][1] if layer == item["layers"][0] else item["layers"][0]
            for patch, piece in enumerate(items):
                if piece["kind"] == "patch" and piece["point"] == here and piece["layer"] in item["layers"]:
                    gone.add(patch)
            following = [next_index for next_index in attached(items, index, here, other, gone)
                         if items[next_index]["kind"] != "patch"]
            if len(following) != 1:
                return
            index, layer, point = following[0], other, here
            if items[index]["kind"] == "wire" and point not in items[index]["ends"]:
                return
            continue
        far = item["ends"][1] if point == item["ends"][0] else item["ends"][0]
        for other, piece in enumerate(items):
            if other == index or other in gone or not touching(item, piece):
                continue
            at_end = any(piece["kind"] == "via" and piece["point"] == end or
                         piece["kind"] != "via" and inside(piece["rect"], end) for end in (point, far))
            if not at_end:
                sys.exit(f"metal_route: net {net}: the cut would have to shorten '{item['text']}'")
        gone.add(index)
        following = [next_index for next_index in attached(items, index, far, item["layer"], gone)
                     if items[next_index]["kind"] != "patch"]
        if len(following) != 1:
            return
        index, point = following[0], far
        if items[index]["kind"] == "wire" and point not in items[index]["ends"]:
            return
        if items[index]["kind"] == "via":
            layer = item["layer"]


def keep_plans(args, text, body, changed):
    base = open(args.base).read()
    start, end = sections(base)
    base_entries = dict(net_entries(base[start.end():end.start()]))
    edited_entries = dict(net_entries(body))
    placed = components(text)
    macros = read_lef(args.lef)
    limit = int(args.keep_above[1:])
    plans = {}
    for name in sorted(changed):
        if name not in base_entries:
            continue
        head, wiring = split_entry(base_entries[name])
        if not wiring:
            continue
        items = wiring_items(wiring, name, base)
        top = max(int(item["layers"][1][1:]) if item["kind"] == "via" else int(item["layer"][1:]) for item in items)
        if top <= limit:
            continue
        old_pins = connections(head[0])
        new_head, _ = split_entry(edited_entries[name])
        new_pins = connections(new_head[0])
        removed = [pin for pin in old_pins if pin not in new_pins]
        added = [pin for pin in new_pins if pin not in old_pins]
        staying = [pin for pin in old_pins if pin in new_pins]
        if not staying:
            sys.exit(f"metal_route: net {name} keeps none of its pins, so its wiring cannot be kept")

        # the via that lands on each pin
        landing = {}
        for index, item in enumerate(items):
            if item["kind"] != "via":
                continue
            if any(items[other]["kind"] != "patch"
                   for other in attached(items, index, item["point"], item["layers"][0], set())):
                continue
            owners = [pin for pin in old_pins
                      if any(layer == item["layers"][0] and inside(rect, item["point"])
                             for layer, *rect in pin_rects(*pin, placed, macros))]
            if len(owners) != 1:
                sys.exit(f"metal_route: net {name}: the via at {item['point']} lands on {len(owners)} pins")
            landing.setdefault(owners[0], []).append(index)
        gone = set()
        for pin in removed:
            for index in landing.get(pin, []):
                cut_branch(items, index, gone, name)

        # what is left must be one piece of metal that reaches every pin kept
        left = [index for index in range(len(items)) if index not in gone]
        reached = {left[0]}
        frontier = [left[0]]
        while frontier:
            index = frontier.pop()
            for other in left:
                if other not in reached and touching(items[index], items[other]):
                    reached.add(other)
                    frontier.append(other)
        if len(reached) != len(left):
            sys.exit(f"metal_route: net {name}: the kept wiring falls apart after the cut")
        unreached = [pin for pin in staying if not any(index in reached for index in landing.get(pin, []))]
        if unreached:
            sys.exit(f"metal_route: net {name}: the kept wiring no longer reaches {unreached}")

        # new pins go to the kept pin nearest to them
        anchor = None
        if added:
            spots = [placed[instance][1:3] for instance, _ in added]
            anchor = min(staying, key=lambda pin: min(
                abs(items[index]["point"][0] - x) + abs(items[index]["point"][1] - y)
                for index in landing[pin] for x, y in spots))
        held_pins = [pin for pin in staying if pin != anchor]
        skip = set(landing[anchor]) if anchor else set()
        skip |= {index for index, item in enumerate(items) if item["kind"] == "patch"
                 and any(items[via]["point"] == item["point"] for via in skip)}
        statements = [items[index]["text"] for index in left if index not in skip]
        rects, vias = shapes(["ROUTED " + " NEW ".join(statements)], name)
        head_line = "- metal_held_" + name + "".join(f" ( {instance} {pin} )" for instance, pin in held_pins)
        tap = None
        if anchor:
            tap = f"    - {name}" + "".join(f" ( {instance} {pin} )" for instance, pin in [anchor] + added) \
                + " + USE SIGNAL ;\n"
        plans[name] = {"held": special_entry(head_line, ["USE SIGNAL"], rects, vias, text), "tap": tap,
                       "wiring": [items[index]["text"] for index in left],
                       "cut": [items[index]["text"] for index in sorted(gone)],
                       "removed": [list(pin) for pin in removed], "added": [list(pin) for pin in added],
                       "anchor": list(anchor) if anchor else None}
    return plans


def special_entry(head, options, rects, vias, text):
    # special nets take no non-default rule; its spacing is not held around them
    lines = [f"    {head}"] + [f"      + {option}" for option in options if option.startswith("USE ")]
    paths = [special_path(*rect) for rect in rects]
    paths += [f"NEW {layer_of_via(via, text)} {WIDTH[layer_of_via(via, text)]} ( {x} {y} ) {via}"
              for via, x, y in vias]
    paths[0] = "+ ROUTED " + paths[0][len("NEW "):]
    lines += [f"      {path}" for path in paths]
    return "\n".join(lines) + " ;\n"


def hold(args):
    text = open(args.defin).read()
    changed = set(json.load(open(args.used))["changed_nets"])
    changed = {name.lstrip("\\") for name in changed}
    start, end = sections(text)
    body = text[start.end():end.start()]
    plans = keep_plans(args, text, body, changed) if args.keep_above else {}
    regular, held = [], []
    found = set()
    for name, entry in net_entries(body):
        kept, wiring = split_entry(entry)
        if name in changed:
            found.add(name)
            if wiring:
                sys.exit(f"metal_route: changed net {name} still has wiring")
            if name in plans:
                held.append(plans[name]["held"])
                if plans[name]["tap"]:
                    regular.append(plans[name]["tap"])
                continue
            regular.append(entry)
            continue
        if not wiring:
            regular.append(entry)
            continue
        rects, vias = shapes(wiring, name)
        held.append(special_entry(kept[0], kept[1:], rects, vias, text))
    missing = {name for name in changed if name not in found}
    if missing:
        sys.exit(f"metal_route: changed nets not in the DEF: {' '.join(sorted(missing))}")

    # the held nets join the special nets
    special = re.search(r"^SPECIALNETS (\d+) ;\n", text, re.M)
    special_end = re.search(r"^END SPECIALNETS\n", text, re.M)
    count = int(special.group(1)) + len(held)
    out = (text[:special.start()] + f"SPECIALNETS {count} ;\n" + text[special.end():special_end.start()]
           + "".join(held) + text[special_end.start():start.start()]
           + f"NETS {len(regular)} ;\n" + "".join(entry.rstrip("\n") + "\n" for entry in regular)
           + text[end.start():])
    open(args.out, "w").write(out)
    if args.keep_above:
        for plan in plans.values():
            del plan["held"], plan["tap"]
        json.dump(plans, open(args.keep_out, "w"), indent=1)
        for name, plan in sorted(plans.items()):
            target = f", {len(plan['added'])} new pins routed to {' '.join(plan['anchor'])}" if plan["added"] else ""
            print(f"metal_route: {name} keeps its wiring above {args.keep_above}, "
                  f"{len(plan['cut'])} pieces cut back from {len(plan['removed'])} lost pins{target}")
    print(f"metal_route: {len(held)} nets held as special wiring, {len(regular)} regular, "
          f"{len(found)} of them to route")


VIA_LAYERS = {}


def layer_of_via(name, text):
    """Bottom routing layer of a via, from the DEF's VIAS or the via's name."""
    if name not in VIA_LAYERS:
        found = re.search(r"^\s*- " + re.escape(name) + r"\b.*?(?:LAYERS (M\d)|RECT (M\d))", text, re.M)
        if found:
            VIA_LAYERS[name] = found.group(1) or found.group(2)
        else:
            number = re.search(r"(\d)", name)
            if not number:
                sys.exit(f"metal_route: no layers known for via {name}")
            VIA_LAYERS[name] = f"M{number.group(1)}"
    return VIA_LAYERS[name]


def splice(args):
    edited = open(args.edited).read()
    routed = open(args.routed).read()
    changed = {name.lstrip("\\") for name in json.load(open(args.used))["changed_nets"]}
    plans = json.load(open(args.keep)) if args.keep else {}
    start, end = sections(routed)
    routes = {name: entry for name, entry in net_entries(routed[start.end():end.start()]) if name in changed}
    missing = changed - set(routes) - {name for name, plan in plans.items() if not plan["added"]}
    if missing:
        sys.exit(f"metal_route: no route for {' '.join(sorted(missing))}")
    start, end = sections(edited)
    body = edited[start.end():end.start()]
    replaced = 0
    pieces = []
    last = 0
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        name = match.group(1)
        if name in plans:
            pieces.append(body[last:match.start()])
            pieces.append(kept_entry(match.group(0), plans[name], routes.get(name)))
            last = match.end()
            replaced += 1
        elif name in routes:
            kept_old, _ = split_entry(match.group(0))
            kept_new, wiring = split_entry(routes[name])
            if kept_old != kept_new:
                sys.exit(f"metal_route: net {name} has other connections in the routed DEF")
            if not wiring:
                sys.exit(f"metal_route: net {name} is not routed")
            pieces.append(body[last:match.start()])
            pieces.append(routes[name].rstrip("\n") + "\n")
            last = match.end()
            replaced += 1
    pieces.append(body[last:])
    if replaced != len(changed):
        sys.exit(f"metal_route: {replaced} of {len(changed)} changed nets replaced")
    open(args.out, "w").write(edited[:start.end()] + "".join(pieces) + edited[end.start():])
    print(f"metal_route: {replaced} routes spliced")


def kept_entry(entry, plan, route):
    """A kept net: its wiring after the cut, and the route of its new pins."""
    head, _ = split_entry(entry)
    statements = list(plan["wiring"])
    if plan["added"]:
        tap_head, wiring = split_entry(route)
        expected = sorted(tuple(pin) for pin in [plan["anchor"]] + plan["added"])
        if sorted(connections(tap_head[0])) != expected:
            sys.exit(f"metal_route: the new pins of {head[0].split()[1]} are routed with other connections")
        if not wiring:
            sys.exit(f"metal_route: the new pins of {head[0].split()[1]} are not routed")
        for statement in wiring:
            body = re.sub(r"^(ROUTED|FIXED|COVER|NOSHIELD)\s+", "", statement)
            statements += [segment.strip() for segment in re.split(r"\bNEW\b", body) if segment.strip()]
    lines = [f"    {head[0]}"] + [f"      + {option}" for option in head[1:]]
    lines += [f"      + ROUTED {statements[0]}"] + [f"      NEW {statement}" for statement in statements[1:]]
    return "\n".join(lines) + " ;\n"


def wiring_by_layer(path):
    text = open(path).read()
    start, end = sections(text)
    result = {}
    for name, entry in net_entries(text[start.end():end.start()]):
        _, wiring = split_entry(entry)
        rects, vias = shapes(wiring, name)
        for rect in rects:
            result.setdefault((rect[0], name), []).append(rect[1:])
        for via, x, y in vias:
            result.setdefault(("via " + via, name), []).append((x, y))
    return {key: sorted(value) for key, value in result.items()}


def layers(args):
    before = wiring_by_layer(args.before)
    after = wiring_by_layer(args.after)
    changed = {}
    for key in set(before) | set(after):
        if before.get(key) != after.get(key):
            changed.setdefault(key[0], set()).add(key[1])
    report = {"changed_layers": sorted(changed), "nets_by_layer": {layer: sorted(nets) for layer, nets in changed.items()},
              "nets_rerouted": sorted({net for nets in changed.values() for net in nets})}
    json.dump(report, open(args.out, "w"), indent=1)
    for layer in sorted(changed):
        print(f"{layer:28s} {len(changed[layer]):3d} nets")
    print(f"metal_route: {len(report['nets_rerouted'])} nets rerouted on {len(changed)} layers and via kinds")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold")
    command.add_argument("defin")
    command.add_argument("--used", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--keep-above", help="routing layer above which a changed net keeps its wiring")
    command.add_argument("--base", help="DEF before the change, with the wiring to keep")
    command.add_argument("--lef", nargs="+", default=[], help="cell LEF files, for the pins under the kept wiring")
    command.add_argument("--keep-out", help="kept nets and their wiring, as JSON, for splice")
    command = commands.add_parser("splice")
    command.add_argument("edited")
    command.add_argument("routed")
    command.add_argument("--used", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--keep", help="kept nets from hold --keep-out")
    command = commands.add_parser("layers")
    command.add_argument("before")
    command.add_argument("after")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "hold" and args.keep_above and not (args.base and args.lef and args.keep_out):
        parser.error("--keep-above needs --base, --lef and --keep-out")
    {"hold": hold, "splice": splice, "layers": layers}[args.command](args)


if __name__ == "__main__":
    main()
