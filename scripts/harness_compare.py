#!/usr/bin/env python3
"""Compares the harness's margins at the block's pins with the block's flat timing of the same ports, by port group."""

import argparse
import csv
import sys

CORNERS = (("slow", "SS"), ("fast", "FF"))
# The model's reset arcs hold the clock insertion, which the block's one-period bound on the reset
# wires ignores, so the views read that group better than flat timing by about the insertion. The
# SoC bounds those wires on the netlist (integration notes), and the group is shown but not judged.
UNJUDGED = {"resets": "reset arcs hold the clock insertion, which the block's bound ignores"}


def group_of(name, direction):
    base = name.split("[")[0]
    if base.startswith("scan_"):
        return "scan_*"
    if base in ("rst_n", "hresetn"):
        return "resets"
    if base == "bs_ready":
        return "bs_ready"
    for prefix in ("bs_", "res_", "ahb_"):
        if base.startswith(prefix):
            return f"{prefix}* {'inputs' if direction == 'input' else 'outputs'}"
    return f"other {direction}s"


def read_table(path):
    try:
        with open(path) as handle:
            return {row["pin"]: row for row in csv.DictReader(handle, delimiter="\t")}
    except OSError as error:
        sys.exit(f"harness_compare: {path}: {error.strerror}")


def worst(rows, names, column):
    found = [(float(rows[name][column]), name) for name in names if rows[name][column] != "none"]
    return min(found) if found else None


def cell(value):
    return "none" if value is None else f"{value[0]:.1f} ({value[1]})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="harness build folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, required=True,
                        help="ps by which the views may give more margin than flat timing in a group")
    parser.add_argument("--source", default="", help="command that made the folder, for the report")
    parser.add_argument("--views", default="harness",
                        help="timing of the views: harness (the placed harness) or top (the block alone)")
    args = parser.parse_args()

    pins = read_table(f"{args.folder}/{'pins' if args.views == 'harness' else args.views + '_pins'}.tsv")
    groups = {}
    for name, row in pins.items():
        groups.setdefault(group_of(name, row["direction"]), []).append(name)

    problems = []
    optimistic = []
    lines = [f"harness comparison of {args.source or args.folder}, tolerance {args.tolerance:g} ps",
             f"group           pins corner  setup flat (worst pin)        setup {args.views:8}(worst pin)     "
             f"hold flat (worst pin)         hold {args.views:8}(worst pin)      views - flat (setup, hold)"]
    for corner, label in CORNERS:
        flat = read_table(f"{args.folder}/flat_{corner}.tsv")
        harness = read_table(f"{args.folder}/{args.views}_{corner}.tsv")
        for name in pins:
            for table, source in ((flat, "flat"), (harness, "harness")):
                if name not in table:
                    problems.append(f"{label}: {name} missing from the {args.views if source == 'harness' else source} timing")
        if problems:
            break

        for group in sorted(groups):
            names = groups[group]
            figures = [worst(table, names, column)
                       for column in ("setup", "hold") for table in (flat, harness)]
            gaps = []
            for column, (flat_worst, harness_worst) in zip(("setup", "hold"), (figures[0:2], figures[2:4])):
                if flat_worst is None or harness_worst is None:
                    gaps.append("-")
                    continue
                gap = harness_worst[0] - flat_worst[0]
                gaps.append(f"{gap:+.1f}")
                if gap > args.tolerance:
                    if group in UNJUDGED:
                        gaps[-1] += " (not judged)"
                    else:
                        optimistic.append(f"{group} {column} at {label}: the views give {gap:.1f} ps more "
                                          f"than flat timing ({harness_worst[0]:.1f} against {flat_worst[0]:.1f} ps)")
            lines.append(f"{group:15} {len(names):4} {label:6}  " + "  ".join(f"{cell(value):28}" for value in figures)
                         + "  " + ", ".join(gaps))

        # every check of the flat timing must reach the views, and every margin must hold
        for name in pins:
            for column in ("setup", "hold"):
                flat_value, harness_value = flat[name][column], harness[name][column]
                if flat_value != "none" and harness_value == "none":
                    problems.append(f"{label}: {column} of {name} is timed flat but not in the {args.views}")
                if harness_value != "none" and float(harness_value) < 0:
                    problems.append(f"{label}: {column} of {name} misses by {-float(harness_value):.1f} ps in the {args.views}")
    for group, reason in UNJUDGED.items():
        lines.append(f"not judged: {group}, {reason}")

    failures = problems + [f"views optimistic: {text}" for text in optimistic]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
    print("\n".join(lines))
    if failures:
        print("\n".join(f"harness_compare: {failure}" for failure in failures[:20]))
        sys.exit(f"harness_compare: {len(failures)} problems")
    print(f"harness_compare: every pin timed in both, every {args.views} margin met, and no group better "
          f"in the views than flat by over {args.tolerance:g} ps")


if __name__ == "__main__":
    main()
