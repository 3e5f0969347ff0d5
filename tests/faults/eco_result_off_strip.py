"""Deliberate test bug for the floorplan check: one ECO result cell left out of the host strip's region group.

eco_result_off_strip.py DEF [CELL] drops CELL (default: the first u_decide.res_eco_ cell listed) from the
group host_strip in the GROUPS section. Its placement stays, so only the group membership is wrong.
"""

import re
import sys


def main():
    path = sys.argv[1]
    wanted = sys.argv[2] if len(sys.argv) > 2 else None
    text = open(path).read()
    groups = re.search(r"^GROUPS \d+ ;$(.*?)^END GROUPS$", text, re.S | re.M)
    if groups is None:
        sys.exit(f"no GROUPS section in {path}")
    strip = re.compile(r"- host_strip(\s.*?);", re.S).search(text, groups.start(1), groups.end(1))
    if strip is None:
        sys.exit(f"no group host_strip in {path}")

    # the member and the blank before it
    for member in re.finditer(r"\s+(\S+)", strip.group(1)):
        name = member.group(1)
        if name == "+":
            break
        if name == wanted or (wanted is None and name.startswith("u_decide.res_eco_")):
            start, end = strip.start(1) + member.start(), strip.start(1) + member.end()
            open(path, "w").write(text[:start] + text[end:])
            print(f"{path}: {name} dropped from group host_strip")
            return
    sys.exit(f"{wanted or 'no u_decide.res_eco_ cell'} is not in group host_strip of {path}")


if __name__ == "__main__":
    main()
