"""Deliberate test bug for the abstract comparison: res_valid moved one track north in a LEF.

lef_pin_moved.py LEF shifts every shape of the pin res_valid by 0.096 um.
"""

import re
import sys


def main():
    path = sys.argv[1]
    lines = open(path).read().split("\n")
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        if re.match(r"^\s*PIN res_valid\s*$", line):
            inside = True
        elif inside and re.match(r"^\s*END res_valid\s*$", line):
            break
        elif inside:
            shape = re.match(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$", line)
            if shape:
                x0, y0, x1, y1 = (float(value) for value in shape.group(2, 3, 4, 5))
                lines[index] = f"{shape.group(1)}{x0:g} {y0 + 0.096:g} {x1:g} {y1 + 0.096:g}{shape.group(6)}"
                moved += 1
    if not moved:
        sys.exit(f"no shape of pin res_valid in {path}")
    open(path, "w").write("\n".join(lines))
    print(f"{path}: {moved} shapes of res_valid moved 0.096 um north")


if __name__ == "__main__":
    main()
