"""Deliberate test bug for the floorplan check: one AHB pin moved from the east edge to the north edge.

compact_pin_side.py DEF moves ahb_hready to the middle of the north edge, on its own layer.
"""

import re
import sys


def main():
    path = sys.argv[1]
    text = open(path).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pin = re.compile(r"(\n\s*- ahb_hready \+ NET ahb_hready .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
    found = pin.search(text)
    if die is None or found is None:
        sys.exit(f"no die area or no placed pin ahb_hready in {path}")
    x = (int(die.group(1)) + int(die.group(3))) // 2
    y = int(die.group(4))
    text = text[:found.start(2)] + f"{x} {y}{found.group(4)}S" + text[found.end(5):]
    open(path, "w").write(text)
    print(f"{path}: ahb_hready moved from ({found.group(2)}, {found.group(3)}) to the north edge at ({x}, {y})")


if __name__ == "__main__":
    main()
