#!/usr/bin/env python3
"""Routing tracks that the power straps take on M5 to M7, from a DEF and the technology LEF."""

import argparse
import re
import sys

# preferred direction: the DEF's TRACKS axis whose tracks run along the layer
LAYERS = {"M5": "X", "M6": "Y", "M7": "X"}


def layer_rules(path):
    rules = {}
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER" and words[1] in LAYERS and words[1] not in rules:
            layer = words[1]
            rules[layer] = {}
        elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
        elif layer and len(words) == 2 and words[0] in ("WIDTH", "SPACING") and words[0].lower() not in rules[layer]:
            rules[layer][words[0].lower()] = float(words[1])
    missing = [name for name in LAYERS if set(rules.get(name, {})) != {"width", "spacing"}]
    if missing:
        raise ValueError(f"no width or spacing for {', '.join(missing)} in {path}")
    return rules


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tracks = {}
    for match in re.finditer(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        axis, start, count, step, layer = match.groups()
        if layer in LAYERS and LAYERS[layer] == axis:
            tracks[layer] = [(int(start) + i * int(step)) / units for i in range(int(count))]
    straps = {layer: [] for layer in LAYERS}
    start, end = text.find("\nSPECIALNETS"), text.find("\nEND SPECIALNETS")
    for match in re.finditer(r"(M5|M6|M7) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", text[start:end]):
        layer, width, x0, y0, x1, y1 = match.groups()
        x0, y0 = int(x0) / units, int(y0) / units
        x1 = x0 if x1 == "*" else int(x1) / units
        y1 = y0 if y1 == "*" else int(y1) / units
        vertical = x0 == x1
        if vertical == (LAYERS[layer] == "X"):
            straps[layer].append((x0 if vertical else y0, int(width) / units))
    if set(tracks) != set(LAYERS) or not all(straps.values()):
        raise ValueError("the DEF lacks tracks or straps on M5 to M7")
    return tracks, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF with the power grid")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()
    try:
        rules = layer_rules(args.tech_lef)
        tracks, straps = read_def(args.layout)
    except (OSError, ValueError, AttributeError) as error:
        sys.exit(f"strap tracks: {error}")

    print(f"{'layer':6s} {'tracks':>7s} {'taken':>7s} {'share':>7s}  straps")
    for layer in LAYERS:
        reach = {width: width / 2 + rules[layer]["spacing"] + rules[layer]["width"] / 2
                 for width in {width for _, width in straps[layer]}}
        centres = sorted(set(straps[layer]))
        taken = 0
        for track in tracks[layer]:
            if any(abs(track - centre) < reach[width] - 1e-6 for centre, width in centres):
                taken += 1
        widths = ", ".join(f"{width:.3f} um" for width in sorted(reach))
        print(f"{layer:6s} {len(tracks[layer]):7d} {taken:7d} {100 * taken / len(tracks[layer]):6.1f}%  "
              f"{len(centres)} of {widths}")


if __name__ == "__main__":
    main()
