#!/usr/bin/env python3
"""Fails unless the named lines of two base digests (die, macro, ...) are equal."""

import argparse
import sys


def read_lines(path):
    lines = {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                words = line.split()
                lines[words[0]] = " ".join(words[1:])
    except OSError as error:
        sys.exit(f"compare_digest: FAIL  {path}: {error.strerror}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--lines", nargs="+", required=True, help="classes to compare, such as die and macro")
    args = parser.parse_args()

    reference = read_lines(args.reference)
    candidate = read_lines(args.candidate)
    faults = []
    for name in args.lines:
        if name not in reference or name not in candidate:
            faults.append(f"no '{name}' line in {args.reference if name not in reference else args.candidate}")
        elif reference[name] != candidate[name]:
            faults.append(f"{name}: {candidate[name]} against {reference[name]}")
    if faults:
        for fault in faults:
            print(f"compare_digest: {fault}")
        print(f"compare_digest: FAIL  {', '.join(args.lines)} differ from {args.reference}")
        sys.exit(1)
    print(f"compare_digest: PASS  {', '.join(args.lines)} equal to {args.reference}")


if __name__ == "__main__":
    main()
