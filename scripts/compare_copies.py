#!/usr/bin/env python3
"""Fails unless a release copy holds the reference copy's bench, cases and model unchanged."""

import argparse
import filecmp
import json
import pathlib
import sys


def tree(folder):
    return {path.relative_to(folder).as_posix() for path in folder.rglob("*") if path.is_file()}


def compare_folder(reference, copy, name):
    faults = []
    left = reference / name
    right = copy / name
    if not left.is_dir() or not right.is_dir():
        return [f"{name}/ is missing in {'the reference' if not left.is_dir() else 'the copy'}"]
    left_files = tree(left)
    right_files = tree(right)
    faults += [f"{name}/{path} is only in the reference" for path in sorted(left_files - right_files)]
    faults += [f"{name}/{path} is only in the copy" for path in sorted(right_files - left_files)]
    for path in sorted(left_files & right_files):
        if not filecmp.cmp(left / path, right / path, shallow=False):
            faults.append(f"{name}/{path} differs")
    return faults, len(left_files)


def relative(value, root):
    # each copy's design.json names its files from the repository root
    if isinstance(value, str):
        return value.replace(root, "<copy>")
    if isinstance(value, list):
        return [relative(item, root) for item in value]
    if isinstance(value, dict):
        return {key: relative(item, root) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the reference copy (2.1)")
    parser.add_argument("--copy", required=True, help="the copy under test (3.0)")
    parser.add_argument("--folders", nargs="+", required=True)
    parser.add_argument("--design-keys", nargs="+", required=True, help="design.json entries to compare")
    parser.add_argument("--patch", help="the copy's own patch")
    parser.add_argument("--patch-under", help="the only folder that the patch may touch")
    args = parser.parse_args()

    reference = pathlib.Path(args.reference)
    copy = pathlib.Path(args.copy)
    faults = []
    counted = 0
    for name in args.folders:
        result = compare_folder(reference, copy, name)
        if isinstance(result, list):
            faults += result
            continue
        folder_faults, count = result
        faults += folder_faults
        counted += count

    designs = []
    for root in (reference, copy):
        path = root / "design.json"
        if not path.is_file():
            sys.exit(f"compare_copies: FAIL  no {path}")
        designs.append(relative(json.loads(path.read_text()), str(root)))
    for key in args.design_keys:
        if key not in designs[0] or key not in designs[1]:
            faults.append(f"design.json has no '{key}' entry in one copy")
        elif designs[0][key] != designs[1][key]:
            faults.append(f"design.json '{key}' differs")

    touched = []
    if args.patch:
        for line in pathlib.Path(args.patch).read_text().splitlines():
            if line.startswith("+++ ") or line.startswith("--- "):
                name = line[4:].split("\t")[0]
                if name != "/dev/null":
                    touched.append(name[2:] if name[:2] in ("a/", "b/") else name)
        if not touched:
            faults.append(f"{args.patch} touches no file")
        if args.patch_under:
            faults += [f"{args.patch} touches {name}, outside {args.patch_under}"
                       for name in sorted(set(touched)) if not name.startswith(args.patch_under)]

    if faults:
        for fault in faults:
            print(f"compare_copies: {fault}")
        print(f"compare_copies: FAIL  {len(faults)} differences")
        sys.exit(1)
    print(f"compare_copies: PASS  {counted} files under {', '.join(args.folders)} and design.json "
          f"{', '.join(args.design_keys)} equal; the patch touches {len(set(touched))} files under {args.patch_under}")


if __name__ == "__main__":
    main()
