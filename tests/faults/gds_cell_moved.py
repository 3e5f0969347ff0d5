"""Deliberate test bug for the mask comparison: one cell instance of the merged GDS moved one site east.

gds_cell_moved.py GDS [MASTER] moves the lowest, then westmost, instance of MASTER (default SDFHx1_ASAP7_75t_L)
in the top cell and leaves the routing as it is, as a metal change that let the placer touch a cell would.
"""

import sys

import klayout.db as db

SITE_UM = 0.054


def main():
    path = sys.argv[1]
    master = sys.argv[2] if len(sys.argv) > 2 else "SDFHx1_ASAP7_75t_L"
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if not layout.has_cell(master):
        sys.exit(f"no cell {master} in {path}")
    index = layout.cell(master).cell_index()
    placed = [inst for inst in top.each_inst() if inst.cell_index == index]
    if not placed:
        sys.exit(f"no instance of {master} in the top cell of {path}")
    inst = min(placed, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
    before = inst.dtrans.disp
    inst.transform(db.DTrans(SITE_UM, 0))
    layout.write(path)
    print(f"{path}: {master} at {before.x:.3f} {before.y:.3f} moved {SITE_UM} um east")


if __name__ == "__main__":
    main()
