#!/usr/bin/env python3
"""Worst static drop of each rail by floorplan region, scaled to the sign-off's workload by a reference layout."""

import argparse
import csv
import os
import sys

from check_floorplan import Layout, read_settings, read_sizes
from region_density import regions_of


def worst_by_region(path, supply, regions):
    worst = {name: 0.0 for name, _ in regions}
    overall = 0.0
    rows = 0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            x, y = float(row["X location"]), float(row["Y location"])
            drop = abs(supply - float(row["Voltage"]))
            overall = max(overall, drop)
            rows += 1
            for name, (x0, y0, x1, y1) in regions:
                if x0 <= x < x1 and y0 <= y < y1:
                    worst[name] = max(worst[name], drop)
    if not rows:
        raise ValueError(f"{path} holds no voltages")
    return worst, overall


def analysis(folder, layout, settings, sizes):
    _, regions = regions_of(Layout(layout), settings, sizes)
    result = {}
    for net, supply in (("VDD", 0.7), ("VSS", 0.0)):
        result[net] = worst_by_region(os.path.join(folder, f"voltage_{net}.csv"), supply, regions)
    return regions, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="analysis folder with voltage_VDD.csv and voltage_VSS.csv")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--reference", nargs=3, metavar=("FOLDER", "DEF", "SETTINGS"),
                        help="the same analysis of a signed-off layout")
    parser.add_argument("--reference-mv", type=float, help="that layout's sign-off drop, worst rail, in mV")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--limit", type=float, default=2.0, help="percent of 0.7 V per rail")
    args = parser.parse_args()

    sizes = read_sizes(args.platform)
    try:
        regions, result = analysis(args.folder, args.layout, read_settings(args.settings), sizes)
        scale = None
        if args.reference:
            folder, layout, settings = args.reference
            _, reference = analysis(folder, layout, read_settings(settings), sizes)
            worst = max(reference[net][1] for net in reference)
            scale = args.reference_mv / 1000 / worst
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"ir regions: {error}")

    print(f"{'region':34s} {'VDD mV':>8s} {'VSS mV':>8s}" + (f" {'sign-off estimate':>18s}" if scale else ""))
    estimates = []
    for name, _ in regions + [("whole core", None)]:
        values = [result[net][0].get(name, result[net][1]) if name != "whole core" else result[net][1]
                  for net in ("VDD", "VSS")]
        line = f"{name:34s} {1000 * values[0]:8.1f} {1000 * values[1]:8.1f}"
        if scale:
            estimate = 100 * scale * max(values) / 0.7
            estimates.append(estimate)
            line += f" {estimate:17.2f}%"
        print(line)
    if scale:
        print(f"scale {scale:.4f} of this analysis, from the reference sign-off drop of {args.reference_mv} mV")
        if max(estimates) > args.limit:
            print(f"ir regions: the estimate {max(estimates):.2f}% is over {args.limit}%")
            sys.exit(1)


if __name__ == "__main__":
    main()
