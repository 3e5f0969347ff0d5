#!/usr/bin/env python3
"""Worst setup slack at SS of the registers of each named unit, from a stage-paths table."""

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="reports/stage_paths.tsv of a routed layout")
    parser.add_argument("--unit", action="append", required=True, metavar="NAME=REGEX",
                        help="a unit and the pattern of its endpoints")
    args = parser.parse_args()

    units = []
    for item in args.unit:
        name, _, pattern = item.partition("=")
        units.append((name, re.compile(pattern)))
    worst = {name: None for name, _ in units}
    with open(args.paths) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            for name, pattern in units:
                if pattern.match(row["endpoint"]):
                    slack = float(row["slack"])
                    if row["group"] == "asynchronous":
                        continue
                    if worst[name] is None or slack < worst[name][0]:
                        worst[name] = (slack, row["endpoint"], row["startpoint"])
                    break
    for name, entry in worst.items():
        if entry is None:
            sys.exit(f"unit_slack: no endpoint of {name}")
        print(f"{name:20s} {entry[0]:8.1f} ps  {entry[2]} -> {entry[1]}")


if __name__ == "__main__":
    main()
