"""Deliberate test bug for the target check: one clock tree buffer turned from LVT into RVT.

rvt_clock_buffer.py NETLIST DEF changes the same instance in both files, so that they still agree
and only the flavour target can fail.
"""

import re
import sys


def main():
    netlist, layout = sys.argv[1], sys.argv[2]
    text = open(netlist).read()
    found = re.search(r"\n\s*(\w+)_ASAP7_75t_L\s+(clkbuf_leaf_\w+)\s*\(", text)
    if found is None:
        sys.exit(f"no LVT leaf clock buffer in {netlist}")
    base, name = found.groups()
    text = text[:found.start(1)] + f"{base}_ASAP7_75t_R" + text[found.end(1) + len("_ASAP7_75t_L"):]
    open(netlist, "w").write(text)

    lines = open(layout).read().split("\n")
    changed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[1] == name and words[2] == f"{base}_ASAP7_75t_L":
            lines[index] = line.replace(f" {base}_ASAP7_75t_L ", f" {base}_ASAP7_75t_R ", 1)
            changed += 1
    if changed != 1:
        sys.exit(f"{name} is placed {changed} times in {layout}")
    open(layout, "w").write("\n".join(lines))
    print(f"{netlist}, {layout}: {name} is now {base}_ASAP7_75t_R")


if __name__ == "__main__":
    main()
