#!/usr/bin/env python3
"""Supply feed points of a pmud outline, on the M9 straps of a DEF, for the sign-off's IR check and the router's analysis."""

import argparse
import re
import sys

# 16 um bumps at 43.2 um on each rail, VDD and VSS staggered by 21.6 um, each joined to the one
# M9 strap of its net under it at five points along 16 um of that strap
BUMP_PITCH = 43.2
ORIGIN = {"VDD": (7.36, 13.6), "VSS": (25.76, 35.2)}
POINTS = 5
POINT_STEP = 4.0
TOLERANCE = 0.01


def m9_straps(path):
    """Centre x and extent in y of each vertical M9 strap, by net."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = text.find("\nSPECIALNETS"), text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        raise ValueError("no SPECIALNETS section")
    straps = {"VDD": [], "VSS": []}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for match in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            x, y0 = int(match.group(2)) / units, int(match.group(3)) / units
            x1 = match.group(4)
            y1 = int(match.group(5)) / units if match.group(5) != "*" else y0
            if x1 == "*" or int(x1) / units == x:
                straps[net].append((x, min(y0, y1), max(y0, y1)))
    if not straps["VDD"] or not straps["VSS"]:
        raise ValueError("no vertical M9 straps of VDD and VSS")
    return straps


def feed_points(straps):
    points = {}
    for net, (origin_x, origin_y) in ORIGIN.items():
        chosen = []
        for x, low, high in sorted(straps[net]):
            if abs((x - origin_x) / BUMP_PITCH - round((x - origin_x) / BUMP_PITCH)) * BUMP_PITCH > TOLERANCE:
                continue
            # a bump near the strap's end keeps the points that reach the strap
            y = origin_y
            while y <= high + TOLERANCE:
                if y >= low - TOLERANCE:
                    chosen.extend((x, y + step * POINT_STEP) for step in range(POINTS)
                                  if y + step * POINT_STEP <= high + TOLERANCE)
                y += BUMP_PITCH
        if not chosen:
            raise ValueError(f"no feed point falls on an M9 strap of {net}")
        points[net] = chosen
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF with the power grid")
    parser.add_argument("--toml", help="sign-off [power] sources")
    parser.add_argument("--vsrc", nargs=2, metavar=("VDD", "VSS"), help="source files of the router's analysis")
    parser.add_argument("--source", default="", help="line naming the generator")
    args = parser.parse_args()
    try:
        points = feed_points(m9_straps(args.layout))
    except (ValueError, AttributeError) as error:
        sys.exit(f"feed points: {error}")

    if args.toml:
        with open(args.toml, "w") as handle:
            handle.write(f"# {args.source}\n" if args.source else "")
            handle.write("# Feed points: 16 um bumps at 43.2 um on each rail, VDD and VSS staggered by 21.6 um, each\n"
                         "# bump joined to the one M9 strap of its net under it, at five points along 16 um of that strap.\n")
            handle.write("[power]\n")
            for net in ("VDD", "VSS"):
                handle.write(f"sources.{net} = [\n")
                for at in range(0, len(points[net]), 5):
                    row = ", ".join(f'["M9", {x:.2f}, {y:.1f}]' for x, y in points[net][at:at + 5])
                    handle.write(f"  {row},\n")
                handle.write("]\n")
    if args.vsrc:
        for net, path in zip(("VDD", "VSS"), args.vsrc):
            with open(path, "w") as handle:
                for x, y in points[net]:
                    handle.write(f"{x:.3f}, {y:.3f}, 0.2, {0.7 if net == 'VDD' else 0.0}\n")
    print(f"feed points: {len(points['VDD'])} on VDD, {len(points['VSS'])} on VSS")


if __name__ == "__main__":
    main()
