"""Deliberate test bug for the spare map check: one used spare dropped from the used list of a metal change.

used_spare_unlisted.py USED [CELL] drops CELL, or the first used spare that is no flop, and leaves the layout
as it is, so the cell is off its tie nets and in no list. A dropped flop leaves the flop list as well.
"""

import json
import sys


def main():
    path = sys.argv[1]
    used = json.load(open(path))
    entries = used.get("used")
    if not entries:
        sys.exit(f"no used spares in {path}")
    flops = {entry.get("name") for entry in used.get("flops", [])}
    names = [entry.get("name") for entry in entries]
    wanted = sys.argv[2] if len(sys.argv) > 2 else next((name for name in names if name not in flops), names[0])
    if wanted not in names:
        sys.exit(f"{wanted} is not in the used list of {path}")
    del entries[names.index(wanted)]
    used["flops"] = [entry for entry in used.get("flops", []) if entry.get("name") != wanted]
    json.dump(used, open(path, "w"), indent=1)
    print(f"{path}: {wanted} dropped from the used list, {len(entries)} left")


if __name__ == "__main__":
    main()
