#!/usr/bin/env python3
"""Fails unless two abstracts of pmud have the same outline, signal pins and supply pins."""

import argparse
import pathlib
import re
import sys


class LefError(Exception):
    pass


def read_macro(path):
    """Outline and pins of the one macro in a LEF: pin name to direction, use and shapes."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    macro = None
    outline = {}
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if key == "MACRO":
            if macro is not None:
                raise LefError(f"{path}:{number}: a second macro, {words[1]}")
            macro = words[1]
        elif macro is None:
            continue
        elif in_obstruction:
            if key == "END" and len(words) == 1:
                in_obstruction = False
        elif key == "OBS":
            in_obstruction = True
        elif pin is None and key in ("SIZE", "ORIGIN", "FOREIGN", "CLASS", "SYMMETRY", "SITE"):
            outline[key] = " ".join(words[1:])
        elif key == "PIN":
            pin = words[1]
            if pin in pins:
                raise LefError(f"{path}:{number}: pin {pin} twice")
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
        elif pin is not None and key == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and key == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and key == "LAYER":
            layer = words[1]
        elif pin is not None and key == "RECT":
            if layer is None:
                raise LefError(f"{path}:{number}: a pin shape before any layer")
            try:
                rect = tuple(round(float(value), 4) for value in words[-4:])
            except ValueError:
                raise LefError(f"{path}:{number}: shape not understood: {raw.strip()}")
            pins[pin]["shapes"].add((layer, rect))
        elif pin is not None and key == "END" and len(words) == 2 and words[1] == pin:
            pin = None
            layer = None
        elif key == "END" and len(words) == 2 and words[1] == macro:
            break
        elif pin is not None and key in ("PORT", "END", "SHAPE", "ANTENNADIFFAREA", "ANTENNAGATEAREA",
                                         "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
            continue
        elif pin is not None:
            raise LefError(f"{path}:{number}: pin line not understood: {raw.strip()}")
    if macro is None:
        raise LefError(f"{path}: no macro")
    if "SIZE" not in outline:
        raise LefError(f"{path}: macro {macro} has no SIZE")
    for name, entry in pins.items():
        if not entry["shapes"]:
            raise LefError(f"{path}: pin {name} has no shape")
    return macro, outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the released abstract")
    parser.add_argument("candidate", help="the new abstract")
    args = parser.parse_args()

    try:
        reference = read_macro(args.reference)
        candidate = read_macro(args.candidate)
    except LefError as error:
        print(f"compare_lef: FAIL  {error}")
        sys.exit(1)

    faults = []
    if reference[0] != candidate[0]:
        faults.append(f"macro {candidate[0]} against {reference[0]}")
    for key in sorted(set(reference[1]) | set(candidate[1])):
        if reference[1].get(key) != candidate[1].get(key):
            faults.append(f"{key} {candidate[1].get(key)} against {reference[1].get(key)}")
    old_pins, new_pins = reference[2], candidate[2]
    faults += [f"pin {name} is gone" for name in sorted(set(old_pins) - set(new_pins))]
    faults += [f"pin {name} is new" for name in sorted(set(new_pins) - set(old_pins))]
    moved = 0
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                faults.append(f"pin {name} {field} {new[field]} against {old[field]}")
        if old["shapes"] != new["shapes"]:
            moved += 1
            first = sorted(old["shapes"] ^ new["shapes"])[0]
            faults.append(f"pin {name} has other shapes, such as {first[0]} {' '.join(map(str, first[1]))}")

    supplies = sum(1 for entry in new_pins.values() if entry["use"] in ("POWER", "GROUND"))
    if faults:
        for fault in faults:
            print(f"compare_lef: {fault}")
        print(f"compare_lef: FAIL  {len(faults)} differences ({moved} pins moved or reshaped)")
        sys.exit(1)
    print(f"compare_lef: PASS  outline {candidate[1]['SIZE']}, {len(new_pins) - supplies} signal pins and "
          f"{supplies} supply pins equal in name, direction, use, layer and shape")


if __name__ == "__main__":
    main()
