#!/usr/bin/env python3
"""Leakage of the spare cells by corner, from the kit's Liberty: each master's state-dependent leakage, mean over its states, times its count."""

import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys


def leakage_of(masters, files):
    found = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[unit.group(1)] if unit else None
        for master in masters:
            start = re.search(r"cell\s*\(\s*\"?" + re.escape(master) + r"\"?\s*\)\s*\{", text)
            if not start or master in found:
                continue
            end = re.search(r"\n  cell\s*\(", text[start.end():])
            body = text[start.end():start.end() + end.start()] if end else text[start.end():]
            values = [float(v) for v in re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*\"?([0-9.eE+-]+)", body)]
            if not values:
                sys.exit(f"spare_leakage: {master} has no leakage in {path}")
            if scale is None:
                sys.exit(f"spare_leakage: no leakage unit in {path}")
            found[master] = (min(values) * scale, sum(values) / len(values) * scale)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spare_map")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--corners", nargs="+", default=["TT", "SS", "FF"])
    args = parser.parse_args()

    spare_map = json.load(open(args.spare_map))
    counts = collections.Counter(cell["master"] for group in spare_map["groups"] for cell in group["cells"])
    if not counts:
        sys.exit("spare_leakage: no spare cells in the map")
    for corner in args.corners:
        files = sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", f"*_LVT_{corner}_*.lib*")))
        found = leakage_of(counts, files)
        missing = sorted(set(counts) - set(found))
        if missing:
            sys.exit(f"spare_leakage: no leakage at {corner} for {', '.join(missing)}")
        mean = sum(found[master][1] * count for master, count in counts.items())
        print(f"{corner}: {sum(counts.values())} spare cells, {mean * 1e6:.3f} uW over the mean of their states")


if __name__ == "__main__":
    main()
