"""Deliberate test bug for the spare checks: one spare flop dropped from the spare map's flop list.

spare_name_dropped.py MAP [FLOP] drops FLOP, or the last flop listed, and leaves the planned counts as they are.
"""

import json
import sys


def main():
    path = sys.argv[1]
    spare_map = json.load(open(path))
    flops = spare_map.get("flops")
    if not flops:
        sys.exit(f"no flop list in {path}")
    names = [entry if isinstance(entry, str) else entry.get("name") for entry in flops]
    wanted = sys.argv[2] if len(sys.argv) > 2 else names[-1]
    if wanted not in names:
        sys.exit(f"{wanted} is not in the flop list of {path}")
    del flops[names.index(wanted)]
    json.dump(spare_map, open(path, "w"), indent=1)
    print(f"{path}: {wanted} dropped from the flop list, {len(flops)} left")


if __name__ == "__main__":
    main()
