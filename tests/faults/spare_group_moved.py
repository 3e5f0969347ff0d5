"""Deliberate test bug for the spare checks: the capture column's spare group moved 14 um east of its flops.

spare_group_moved.py DEF MAP moves every cell of the map's group of kind capture in both files, so that they
still agree and only its distance to the capture flops is wrong.
"""

import json
import re
import sys

SHIFT_UM = 14.04


def main():
    layout, map_path = sys.argv[1], sys.argv[2]
    spare_map = json.load(open(map_path))
    group = next((group for group in spare_map.get("groups", []) if group.get("kind") == "capture"), None)
    if group is None:
        sys.exit(f"no capture group in {map_path}")
    text = open(layout).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    moved = 0
    for cell in group["cells"]:
        place = re.compile(r"^(\s*- " + re.escape(cell["name"]) + r" \S+ .*?(?:PLACED|FIXED) \( )(-?\d+)( )", re.M)
        found = place.search(text)
        if found is None:
            sys.exit(f"{cell['name']} is not placed in {layout}")
        x = int(found.group(2)) + round(SHIFT_UM * units)
        text = text[:found.start(2)] + str(x) + text[found.end(2):]
        cell["x_um"] = round(x / units, 3)
        moved += 1
    group["x_um"] = round(group["x_um"] + SHIFT_UM, 3)
    open(layout, "w").write(text)
    json.dump(spare_map, open(map_path, "w"), indent=1)
    print(f"{layout}, {map_path}: {group['name']} moved {SHIFT_UM} um east, {moved} cells")


if __name__ == "__main__":
    main()
