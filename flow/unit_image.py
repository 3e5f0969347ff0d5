"""Picture of a placed or routed pmud DEF with each unit in its own colour (unit_image.py DEF PNG --lef ..)."""

import argparse
import struct
import sys
import zlib

# Units by instance prefix, in data-flow order. A cell whose name starts with none of these
# (clock tree, repair and hold buffers, port buffers, top-level glue) is drawn as other.
UNITS = [
    ("capture", (225, 87, 89), ["u_capture.", "u_framer."]),
    ("despreader", (242, 142, 43), ["u_despread."]),
    ("buffer", (156, 117, 95), ["u_buffer."]),
    ("lane", (237, 201, 72), ["u_lane."]),
    ("combiner", (89, 161, 79), ["u_combine."]),
    ("context", (118, 183, 178), ["u_context."]),
    ("decision", (78, 121, 167), ["u_decide."]),
    ("uetable", (176, 122, 161), ["u_uetable."]),
    ("control", (255, 157, 167), ["u_control."]),
    ("host", (70, 40, 120), ["u_ahb.", "u_cdc.", "u_reset_"]),
]
OTHER = (186, 186, 186)
BACKGROUND = (255, 255, 255)
OUTLINE = (90, 90, 90)
SKIPPED = ("FILLER", "TAPCELL", "DECAP")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if name.startswith(tuple(prefixes)):
            return index
    return len(UNITS)


def read_components(path):
    """Die box in microns and (master, unit, x, y, orientation) of every placed cell."""
    units = 1000.0
    die = None
    cells = []
    inside = False
    pending = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                    die = [value / units for value in numbers[:4]]
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            pending += words
            if pending[-1] != ";":
                continue
            statement, pending = pending, []
            place = next((word for word in ("PLACED", "FIXED") if word in statement), None)
            if statement[0] != "-" or place is None or statement[2].startswith(SKIPPED):
                continue
            at = statement.index(place)
            name = statement[1].replace("\\", "")
            cells.append((statement[2], unit_of(name), float(statement[at + 2]) / units,
                          float(statement[at + 3]) / units, statement[at + 5]))
    if die is None or not inside:
        raise SystemExit(f"{path}: no DIEAREA or COMPONENTS")
    return die, cells


def write_png(path, width, height, rows, text):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    raw = b"".join(b"\0" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\0" + text.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--width", type=int, default=420, help="picture width in pixels")
    parser.add_argument("--note", default="", help="text kept in the PNG's comment")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_components(args.def_file)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = round((die[3] - die[1]) * scale)

    # area of each unit in every pixel
    layers = [[0.0] * (width * height) for _ in range(len(UNITS) + 1)]
    macro_edges = []
    missing = set()
    for master, unit, x, y, orientation in cells:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left = (x - die[0]) * scale
        right = left + cell_width * scale
        top = (die[3] - y - cell_height) * scale
        bottom = top + cell_height * scale
        if master.startswith("fakeram"):
            macro_edges.append((left, top, right, bottom))
        layer = layers[unit]
        for row in range(max(0, int(top)), min(height, int(bottom) + 1)):
            overlap_y = min(bottom, row + 1) - max(top, row)
            if overlap_y <= 0:
                continue
            for column in range(max(0, int(left)), min(width, int(right) + 1)):
                overlap_x = min(right, column + 1) - max(left, column)
                if overlap_x > 0:
                    layer[row * width + column] += overlap_x * overlap_y
    if missing:
        raise SystemExit(f"no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")

    # Smooth over 3 x 3 pixels, because the rows are narrower than a pixel and stripe otherwise.
    kernel = [(-1, -1, 1), (-1, 0, 2), (-1, 1, 1), (0, -1, 2), (0, 0, 4), (0, 1, 2), (1, -1, 1), (1, 0, 2), (1, 1, 1)]
    for unit, layer in enumerate(layers):
        smooth = [0.0] * (width * height)
        for row in range(height):
            for column in range(width):
                value = layer[row * width + column]
                if value == 0:
                    continue
                for step_row, step_column, share in kernel:
                    target_row, target_column = row + step_row, column + step_column
                    if 0 <= target_row < height and 0 <= target_column < width:
                        smooth[target_row * width + target_column] += value * share / 16
        layers[unit] = smooth

    # colour mix of each pixel, faded where it is sparsely filled
    colours = [colour for _, colour, _ in UNITS] + [OTHER]
    rows = []
    for row in range(height):
        line = []
        for column in range(width):
            index = row * width + column
            shares = [layer[index] for layer in layers]
            total = sum(shares)
            if total <= 0:
                line += BACKGROUND
                continue
            weight = min(1.0, 2.0 * total)
            for channel in range(3):
                mixed = sum(share * colour[channel] for share, colour in zip(shares, colours)) / total
                line.append(round(weight * mixed + (1 - weight) * BACKGROUND[channel]))
        rows.append(line)

    # macro edges and the die outline, one pixel wide
    def frame(left, top, right, bottom):
        left, top = max(0, int(left)), max(0, int(top))
        right, bottom = min(width - 1, int(right)), min(height - 1, int(bottom))
        for column in range(left, right + 1):
            rows[top][3 * column:3 * column + 3] = OUTLINE
            rows[bottom][3 * column:3 * column + 3] = OUTLINE
        for row in range(top, bottom + 1):
            rows[row][3 * left:3 * left + 3] = OUTLINE
            rows[row][3 * right:3 * right + 3] = OUTLINE

    for box in macro_edges:
        frame(*box)
    frame(0, 0, width - 1, height - 1)

    write_png(args.png_file, width, height, rows, args.note)
    counts = [0] * (len(UNITS) + 1)
    for _, unit, _, _, _ in cells:
        counts[unit] += 1
    names = [name for name, _, _ in UNITS] + ["other"]
    print(f"{args.png_file}: {width} x {height} px, " + ", ".join(f"{name} {count}" for name, count in zip(names, counts)))


if __name__ == "__main__":
    sys.exit(main())
