"""Deliberate test bug for the scan shift check: one scan chain cut at a flop's scan input in a layout netlist.

compact_chain_cut.py NETLIST [INSTANCE] ties SI of the first scan flop whose name starts with INSTANCE
(default u_decide.res_data) low, so nothing shifts past it.
"""

import re
import sys


def main():
    path = sys.argv[1]
    prefix = sys.argv[2] if len(sys.argv) > 2 else "u_decide.res_data"
    text = open(path).read()
    cell = re.compile(r"(\n\s*SDF\w+\s+\\?" + re.escape(prefix) + r"\S*\s*\(.*?\.SI\()([^()]*)(\))", re.S)
    found = cell.search(text)
    if found is None:
        sys.exit(f"no scan flop {prefix}* in {path}")
    text = text[:found.start(2)] + "1'b0" + text[found.end(2):]
    open(path, "w").write(text)
    print(f"{path}: SI of {found.group(1).split()[1]} tied low, was {found.group(2).strip()}")


if __name__ == "__main__":
    main()
