"""Close-up picture of a metal-only change: cells, the used spares and the rerouted nets' wires.

patch_image.py DEF PNG --used USED.json --lef LEF.. --window X0 Y0 X1 Y1 (um)
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_image import read_sizes, write_png  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from metal_route import net_entries, sections, shapes, split_entry  # noqa: E402

LAYER_COLOURS = {"M2": (66, 133, 244), "M3": (52, 168, 83), "M4": (251, 188, 5), "M5": (171, 71, 188)}
CELL = (215, 215, 215)
SPARE = (120, 190, 230)
USED = (219, 68, 55)
BACKGROUND = (255, 255, 255)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--used", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True)
    parser.add_argument("--scale", type=float, default=20.0, help="pixels per um")
    args = parser.parse_args()

    used = json.load(open(args.used))
    used_cells = {entry["name"] for entry in used["used"]}
    changed = {name.lstrip("\\") for name in used["changed_nets"]}
    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (value * units for value in args.window)
    scale = args.scale / units
    width, height = int((x1 - x0) * scale), int((y1 - y0) * scale)
    rows = [[BACKGROUND] * width for _ in range(height)]

    def fill(left, bottom, right, top, colour, outline=False):
        a, b = int((left - x0) * scale), int((right - x0) * scale)
        c, d = int((y1 - top) * scale), int((y1 - bottom) * scale)
        a, b, c, d = max(a, 0), min(b, width - 1), max(c, 0), min(d, height - 1)
        for row in range(c, d + 1):
            for column in range(a, b + 1):
                if not outline or row in (c, d) or column in (a, b):
                    rows[row][column] = colour

    # cells, spares lighter and used spares in red
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for match in component.finditer(text):
        name, master = match.group(1), match.group(2)
        if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
            continue
        x, y = int(match.group(3)), int(match.group(4))
        cell_width, cell_height = (value * units for value in sizes[master])
        if match.group(5) in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if x + cell_width < x0 or x > x1 or y + cell_height < y0 or y > y1:
            continue
        if name in used_cells:
            fill(x, y, x + cell_width, y + cell_height, USED)
        elif name.startswith("spare_"):
            fill(x, y, x + cell_width, y + cell_height, SPARE)
        else:
            fill(x, y, x + cell_width, y + cell_height, CELL, outline=True)

    # wires of the rerouted nets, lower layers first
    start, end = sections(text)
    rectangles = []
    for name, entry in net_entries(text[start.end():end.start()]):
        if name in changed:
            rectangles += shapes(split_entry(entry)[1], name)[0]
    for layer in ("M2", "M3", "M4", "M5"):
        for rectangle in rectangles:
            if rectangle[0] == layer:
                fill(*rectangle[1:], LAYER_COLOURS[layer])

    note = (f"{os.path.basename(args.def_file)}: window {args.window} um; used spares red, other spares blue, "
            "rerouted wires M2 blue, M3 green, M4 yellow, M5 violet")
    write_png(args.png_file, width, height, [[value for pixel in row for value in pixel] for row in rows], note)
    print(f"patch_image: {args.png_file} {width} x {height}, {len(rectangles)} wire shapes")


if __name__ == "__main__":
    main()
