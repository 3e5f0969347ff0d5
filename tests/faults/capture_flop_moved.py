"""Deliberate test bug for the floorplan check: one capture flop moved 15 um east, out of the capture column.

capture_flop_moved.py DEF moves the first capture flop that it finds in the placed DEF.
"""

import re
import sys

SHIFT_UM = 15


def main():
    path = sys.argv[1]
    lines = open(path).read().split("\n")
    units = 1000
    for index, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        found = re.match(r"^(\s*- u_capture\.\S+ (?:DFF|SDF)\S* .*PLACED \( )(-?\d+)( -?\d+ \).*)$", line)
        if found:
            x = int(found.group(2)) + SHIFT_UM * units
            lines[index] = f"{found.group(1)}{x}{found.group(3)}"
            open(path, "w").write("\n".join(lines))
            print(f"{path}: {line.split()[1]} moved {SHIFT_UM} um east")
            return
    sys.exit(f"no placed capture flop in {path}")


if __name__ == "__main__":
    main()
