"""Streams a routed DEF to GDS with the cells' own layouts (merge_gds.py DEF GDS --lef .. --cells ..)."""

import argparse
import sys

import klayout.db as db

# Layer numbers of the platform's GDS: drawn on datatype 0, pins on 251, labels on 2.
LAYERS = {"M1": 19, "M2": 20, "V0": 18, "V1": 21} | {f"M{n}": 10 * n for n in range(3, 10)} | {f"V{n}": 10 * n + 5 for n in range(2, 10)}
DRAWN, LABEL, PIN = 0, 2, 251


def layer_map():
    rules = []
    for name, number in LAYERS.items():
        rules.append(f"{name} : {number}/{DRAWN}")
        if name.startswith("M"):
            rules += [f"{name}.PIN : {number}/{PIN}", f"{name}.LABEL : {number}/{LABEL}"]
    return db.LayerMap.from_string("\n".join(rules))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--black-boxes", nargs="*", default=[], help="macros with no layout, left empty")
    args = parser.parse_args()

    libraries = []
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.layer_map = layer_map()
    config.create_other_layers = False
    config.dbu = libraries[0].dbu
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.macro_resolution_mode = 0
    config.macro_layouts = libraries

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # cells: the libraries' layouts, and nothing but the outside pins of a black box
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
    missing = []
    for cell in layout.each_cell():
        if cell.name not in macros:
            continue
        if cell.name in args.black_boxes:
            cell.clear_shapes()
            cell.clear_insts()
        elif cell.is_empty() or not any(library.has_cell(cell.name) for library in libraries):
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # The DEF reader puts the block's pins on the pin datatype alone; the decks read drawn metal.
    for name, number in LAYERS.items():
        if not name.startswith("M"):
            continue
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        drawn = layout.layer(number, DRAWN)
        top.shapes(drawn).insert(db.Region(top.shapes(pins)))

    layout.write(args.gds_file)
    print(f"merge_gds: {args.gds_file}, top {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
