#!/usr/bin/env python3
"""Cell density of a placed pmud DEF, region by region around the buffer block and the UE tables."""

import argparse
import sys

from check_floorplan import Layout, read_settings, read_sizes

FILL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")


def overlap(low_a, high_a, low_b, high_b):
    return max(0.0, min(high_a, high_b) - max(low_a, low_b))


def regions_of(layout, settings, sizes):
    """Boxes of the regions, from the macros' places and the settings."""
    rows = layout.rows
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)
    buffers, tables = [], []
    for entry in layout.components.values():
        if entry["master"].startswith("fakeram") and entry["placed"]:
            width, height = sizes[entry["master"]]
            box = (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)
            (tables if entry["master"] == "fakeram_256x128" else buffers).append(box)
    if len(buffers) != 4 or len(tables) != 2:
        raise ValueError(f"{len(buffers)} buffer and {len(tables)} UE-table macros placed, 4 and 2 expected")
    halo = settings["macro_halo"]
    capture_right = core[0] + settings["capture_depth"]
    block = (min(b[0] for b in buffers) - halo, min(b[1] for b in buffers) - halo,
             max(b[2] for b in buffers) + halo, max(b[3] for b in buffers) + halo)
    table_west = min(t[0] for t in tables) - halo
    south_top = min(t[3] for t in tables) + halo
    north_bottom = max(t[1] for t in tables) - halo
    regions = [
        ("capture column", (core[0], core[1], capture_right, core[3])),
        ("despreader band", (capture_right, block[1], block[0], block[3])),
        ("north band", (capture_right, block[3], table_west, core[3])),
        ("south band", (capture_right, core[1], table_west, block[1])),
        ("gap before the UE tables", (block[2], block[1], table_west, block[3])),
    ]
    if settings.get("host_place") == "between":
        regions.append(("east logic between the UE tables", (table_west, south_top, core[2], north_bottom)))
    else:
        east = max(t[2] for t in tables) + halo
        regions.append(("east strip", (east, core[1], core[2], core[3])))
    return core, regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed DEF")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limit", type=float, default=None, help="highest density in percent; exit 1 above it")
    parser.add_argument("--out", help="table in reStructuredText")
    parser.add_argument("--source", default="", help="line naming the run")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_sizes(args.platform)
    layout = Layout(args.layout)
    if not layout.rows or not layout.components:
        sys.exit("region density: no rows or components in the DEF")
    try:
        core, regions = regions_of(layout, settings, sizes)
    except ValueError as error:
        sys.exit(f"region density: {error}")

    unknown = sorted({entry["master"] for entry in layout.components.values() if entry["master"] not in sizes})
    if unknown:
        sys.exit(f"region density: no LEF size for {', '.join(unknown[:3])}")

    # row area of a region: rows are cut at the macro halos, so this is the placeable area
    table = []
    total_rows = total_cells = 0.0
    for name, (x0, y0, x1, y1) in regions:
        rows = sum(overlap(row[0], row[2], x0, x1) * overlap(row[1], row[1] + 0.27, y0, y1) for row in layout.rows)
        cells = 0.0
        for entry in layout.components.values():
            if not entry["placed"] or entry["master"].startswith("fakeram") or entry["master"].startswith(FILL_PREFIXES):
                continue
            width, height = sizes[entry["master"]]
            centre_x, centre_y = entry["x"] + width / 2, entry["y"] + height / 2
            if x0 <= centre_x < x1 and y0 <= centre_y < y1:
                cells += width * height
        total_rows += rows
        total_cells += cells
        table.append((name, (x0, y0, x1, y1), rows, cells))

    lines = [f"{'region':34s} {'box (um)':>30s} {'rows um2':>9s} {'cells um2':>9s} {'density':>8s}"]
    worst = 0.0
    for name, box, rows, cells in table:
        density = 100 * cells / rows if rows else 0.0
        worst = max(worst, density) if rows > 100 else worst
        lines.append(f"{name:34s} {'%.1f %.1f %.1f %.1f' % box:>30s} {rows:9.0f} {cells:9.0f} {density:7.1f}%")
    lines.append(f"{'all regions':34s} {'':>30s} {total_rows:9.0f} {total_cells:9.0f} {100 * total_cells / total_rows:7.1f}%")
    print("\n".join(lines))

    if args.out:
        with open(args.out, "w") as handle:
            if args.source:
                handle.write(f".. {args.source}\n\n")
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            handle.write("   * - Region\n     - Box (µm)\n     - Rows (µm²)\n     - Cells (µm²)\n     - Density\n")
            for name, box, rows, cells in table:
                handle.write(f"   * - {name}\n     - {'%.1f, %.1f to %.1f, %.1f' % box}\n     - {rows:,.0f}\n"
                             f"     - {cells:,.0f}\n     - {100 * cells / rows if rows else 0:.1f}%\n")
    if args.limit is not None and worst > args.limit:
        print(f"region density: {worst:.1f}% is over {args.limit}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
