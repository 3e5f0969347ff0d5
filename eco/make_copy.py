#!/usr/bin/env python3
"""Copies the tracked design sources into a folder, applies the release patches there in order and writes the copy's design.json."""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, action="append", help="a patch, applied in the order given")
    parser.add_argument("--out", required=True, help="copy folder, relative to the repository root")
    parser.add_argument("sources", nargs="+", help="git pathspecs of the files to copy")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.is_absolute():
        sys.exit("make_copy: --out must be relative to the repository root")
    files = subprocess.run(["git", "ls-files", "-z", "--", *args.sources], check=True,
                           capture_output=True, text=True).stdout.split("\0")
    files = [name for name in files if name]
    if not files:
        sys.exit("make_copy: no tracked files under " + " ".join(args.sources))

    # fresh copy
    if out.exists():
        shutil.rmtree(out)
    for name in files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)

    # A hunk that needs an offset or fuzz means the patch was made on other
    # sources, so it counts as a failure even though patch accepts it.
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", os.path.abspath(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        print(result.stderr, end="", file=sys.stderr)
        loose = [line for line in result.stdout.splitlines() if "offset" in line or "fuzz" in line]
        if result.returncode != 0 or loose:
            sys.exit(f"make_copy: {patch} does not apply cleanly to the sources")

    # design.json of the copy, its paths from the repository root
    design = json.loads((out / "design.json").read_text())

    def moved(path):
        return str(out / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{run} +cases={out / 'tests' / 'cases'}" for run in bench["plusargs"]]
    design["model"] = moved(design["model"])
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"make_copy: {len(files)} files in {out}, patched with {' then '.join(args.patch)}")


if __name__ == "__main__":
    main()
