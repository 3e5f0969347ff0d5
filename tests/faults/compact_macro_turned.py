"""Deliberate test bug for the floorplan check: the south UE-table macro turned to FN in a layout DEF.

compact_macro_turned.py DEF turns u_uetable.u_ram[0], so that its pins face east, into the edge.
"""

import re
import sys


def main():
    path = sys.argv[1]
    text = open(path).read()
    macro = re.compile(r"(\n\s*- u_uetable\.u_ram\\\[0\\\]\S* fakeram_256x128 .*?(?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \) )(\w+)", re.S)
    found = macro.search(text)
    if found is None:
        sys.exit(f"no placed UE-table macro u_uetable.u_ram[0] in {path}")
    text = text[:found.start(2)] + "FN" + text[found.end(2):]
    open(path, "w").write(text)
    print(f"{path}: u_uetable.u_ram[0] turned from {found.group(2)} to FN")


if __name__ == "__main__":
    main()
