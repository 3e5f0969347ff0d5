"""Deliberate test bug for the released floorplan: one despread buffer macro moved 2.16 um north in a layout DEF.

macro_moved.py DEF moves u_buffer.u_ram[0] by one standard row.
"""

import re
import sys


def main():
    path = sys.argv[1]
    text = open(path).read()
    macro = re.compile(r"(\n\s*- u_buffer\.u_ram\\\[0\\\]\S* fakeram7_64x256 .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) )(-?\d+)( \) )", re.S)
    found = macro.search(text)
    if found is None:
        sys.exit(f"no placed buffer macro u_buffer.u_ram[0] in {path}")
    moved = int(found.group(3)) + 2160
    text = text[:found.start(3)] + str(moved) + text[found.end(3):]
    open(path, "w").write(text)
    print(f"{path}: u_buffer.u_ram[0] moved from y {found.group(3)} to {moved}")


if __name__ == "__main__":
    main()
