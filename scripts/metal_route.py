#!/usr/bin/env python3
"""DEF steps of the metal-only stage: hold every unchanged wire, splice the new routes, compare layers.

hold    writes a scratch DEF in which every net with wiring becomes a special net whose shapes are
        the old wires, so that the router sees them as fixed metal and routes only the changed nets.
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


def hold(args):
    text = open(args.defin).read()
    changed = set(json.load(open(args.used))["changed_nets"])
    changed = {name.lstrip("\\") for name in changed}
    start, end = sections(text)
    body = text[start.end():end.start()]
    regular, held = [], []
    found = set()
    for name, entry in net_entries(body):
        kept, wiring = split_entry(entry)
        if name in changed:
            found.add(name)
            if wiring:
                sys.exit(f"metal_route: changed net {name} still has wiring")
            regular.append(entry)
            continue
        if not wiring:
            regular.append(entry)
            continue
        rects, vias = shapes(wiring, name)
        # special nets take no non-default rule; its spacing is not held around them
        lines = [f"    {kept[0]}"] + [f"      + {option}" for option in kept[1:] if option.startswith("USE ")]
        paths = [special_path(*rect) for rect in rects]
        paths += [f"NEW {layer_of_via(via, text)} {WIDTH[layer_of_via(via, text)]} ( {x} {y} ) {via}"
                  for via, x, y in vias]
        paths[0] = "+ ROUTED " + paths[0][len("NEW "):]
        lines += [f"      {path}" for path in paths]
        held.append("\n".join(lines) + " ;\n")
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
    start, end = sections(routed)
    routes = {name: entry for name, entry in net_entries(routed[start.end():end.start()]) if name in changed}
    missing = changed - set(routes)
    if missing:
        sys.exit(f"metal_route: no route for {' '.join(sorted(missing))}")
    start, end = sections(edited)
    body = edited[start.end():end.start()]
    replaced = 0
    pieces = []
    last = 0
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        name = match.group(1)
        if name in routes:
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
    command = commands.add_parser("splice")
    command.add_argument("edited")
    command.add_argument("routed")
    command.add_argument("--used", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("layers")
    command.add_argument("before")
    command.add_argument("after")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "layers": layers}[args.command](args)


if __name__ == "__main__":
    main()
