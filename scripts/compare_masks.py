#!/usr/bin/env python3
"""Layer-by-layer XOR of two merged pmud GDS files, which fails if any base layer differs."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7"))
METAL_OR_VIA = re.compile(r"^(M[1-9]|V[0-9])(\.\w+)?$")
WIRING = [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(10)]
MAP_ENTRY = re.compile(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'")
MAX_THREADS = 4


class CheckError(Exception):
    pass


def read_layer_map(path):
    """Names of the kit's GDS layers, from the LEF/DEF layer map of its KLayout technology file
    (platforms/asap7/KLayout/asap7.lyt, reader-options/lefdef/layer-map). Every name M1 to M9 and
    V0 to V9, with the .PIN and .LABEL datatypes, is wiring, and all else is base."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"technology file {path}: {error}")
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    names = {}
    for name, layer, datatype in MAP_ENTRY.findall(text):
        names[(int(layer), int(datatype))] = name
    drawn = {name for name in names.values() if "." not in name}
    missing = [name for name in WIRING if name not in drawn]
    if missing:
        raise CheckError(f"the layer map of {path} has no {', '.join(missing)}")
    return names


def classify(key, names):
    """metal/via, base, or None where a wiring layer number carries a datatype the map does not name."""
    name = names.get(key)
    if name is not None:
        return ("metal/via" if METAL_OR_VIA.match(name) else "base"), name
    wiring_numbers = {layer for (layer, _), entry in names.items() if METAL_OR_VIA.match(entry)}
    if key[0] in wiring_numbers:
        return None, "-"
    return "base", "-"


def read_gds(path):
    if not os.path.isfile(path):
        raise CheckError(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layers_of(layout):
    return {(info.layer, info.datatype): index for index in layout.layer_indexes()
            for info in [layout.get_info(index)]}


def flat_shapes(cell, index, window):
    """Flattened polygons of a layer that touch the window, unmerged."""
    if index is None:
        return db.Region()
    shapes = cell.begin_shapes_rec(index)
    shapes.region = window
    region = db.Region(shapes)
    region.merged_semantics = False
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="GDS of the earlier release (1.2)")
    parser.add_argument("changed", help="GDS of the metal change (1.3)")
    parser.add_argument("--tech", default=os.path.join(PLATFORM, "KLayout", "asap7.lyt"),
                        help="the kit's KLayout technology file, whose LEF/DEF layer map names the layers")
    parser.add_argument("--report", help="file for the report, besides standard output")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, choices=range(1, MAX_THREADS + 1))
    parser.add_argument("--tile-um", type=float, default=20.0)
    args = parser.parse_args()

    lines = []
    failures = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    def finish(code):
        if args.report:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        sys.exit(code)

    started = time.time()
    try:
        names = read_layer_map(args.tech)
        reference, reference_top = read_gds(args.reference)
        changed, changed_top = read_gds(args.changed)
        read_seconds = time.time() - started
        if abs(reference.dbu - changed.dbu) > 1e-12:
            raise CheckError(f"database units differ: {reference.dbu} and {changed.dbu} um")
        if reference_top.name != changed_top.name:
            raise CheckError(f"top cells differ: {reference_top.name} and {changed_top.name}")
        reference_layers, changed_layers = layers_of(reference), layers_of(changed)
        keys = sorted(set(reference_layers) | set(changed_layers))
        classes = {key: classify(key, names) for key in keys}
        unclassified = [f"{key[0]}/{key[1]}" for key in keys if classes[key][0] is None]
        if unclassified:
            raise CheckError("unclassified layers, on metal or via numbers with a datatype that the layer map "
                             f"does not name: {', '.join(unclassified)}")
        drawn = [key for key in keys
                 if any(key in layers and not top.bbox(layers[key]).empty()
                        for layers, top in ((reference_layers, reference_top), (changed_layers, changed_top)))]
        kinds = {classes[key][0] for key in drawn}
        if kinds != {"base", "metal/via"}:
            raise CheckError(f"the files hold no shapes on {' and no '.join(sorted({'base', 'metal/via'} - kinds))} "
                             "layers")

        # Flat XOR of every layer in one tiled pass, so that each tile is fetched once.
        processor = db.TilingProcessor()
        processor.threads = args.threads
        processor.tile_size(args.tile_um, args.tile_um)
        processor.dbu = reference.dbu
        differences = {}
        for number, key in enumerate(keys):
            for prefix, layout_layers, top in (("a", reference_layers, reference_top),
                                               ("b", changed_layers, changed_top)):
                if key in layout_layers:
                    processor.input(f"{prefix}{number}", top.begin_shapes_rec(layout_layers[key]))
                else:
                    processor.input(f"{prefix}{number}", db.Region())
            differences[key] = db.Region()
            processor.output(f"x{number}", differences[key])
            processor.queue(f"_output(x{number}, a{number} ^ b{number})")
        processor.execute("mask XOR")
        xor_seconds = time.time() - started - read_seconds

        # shapes on each side that touch the XOR, and which of them the other side lacks
        rows = []
        for key in keys:
            difference = differences[key].merged()
            if difference.is_empty():
                continue
            ours = flat_shapes(reference_top, reference_layers.get(key), difference)
            theirs = flat_shapes(changed_top, changed_layers.get(key), difference)
            rows.append((key, classes[key], difference.count(), difference.area() * reference.dbu ** 2,
                         ours.not_in(theirs).count(), theirs.not_in(ours).count()))
    except (CheckError, RuntimeError, OSError) as error:
        say(f"FAIL  masks: could not run: {error}")
        finish(1)

    say(f"Masks of {args.changed} against {args.reference}, flattened top cell {reference_top.name}")
    say(f"Layers named by the LEF/DEF layer map of {args.tech}")
    say()
    say(f"{'layer':<8} {'name':<9} {'class':<10} {'XOR polygons':>12} {'XOR area um2':>13} "
        f"{'only before':>11} {'only after':>10}")
    for (layer, datatype), (kind, name), polygons, area, only_before, only_after in rows:
        say(f"{f'{layer}/{datatype}':<8} {name:<9} {kind:<10} {polygons:>12} {area:>13.5f} "
            f"{only_before:>11} {only_after:>10}")
    if not rows:
        say("no layer differs")
    say()
    counts = {kind: sum(1 for key in keys if classes[key][0] == kind) for kind in ("base", "metal/via")}
    changed_base = [f"{layer}/{datatype}" for (layer, datatype), (kind, _), *_ in rows if kind == "base"]
    changed_wiring = [f"{layer}/{datatype}" for (layer, datatype), (kind, _), *_ in rows if kind == "metal/via"]
    say(f"{len(keys)} layers compared, {counts['base']} base and {counts['metal/via']} metal or via; "
        f"{len(changed_base)} base and {len(changed_wiring)} metal or via layers differ")
    say("Only before and only after count the unmerged shapes that touch the XOR and that the other file "
        "lacks. Text labels are not compared.")
    say(f"read {read_seconds:.0f} s, XOR {xor_seconds:.0f} s on {args.threads} threads in "
        f"{args.tile_um:g} um tiles, {time.time() - started:.0f} s in all")
    if changed_base:
        failures.append(f"base layers differ: {', '.join(changed_base)}")
    for failure in failures:
        say(f"FAIL  {failure}")
    if not failures:
        say("PASS  every base layer is the same, so the change is in metal and via layers only")
    finish(1 if failures else 0)


if __name__ == "__main__":
    main()
