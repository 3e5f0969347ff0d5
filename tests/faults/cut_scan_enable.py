"""Deliberate test bug for the scan shift check: one scan flop's SE pin tied low in a layout netlist.

The chain still traces through SI and QN, so only shifting finds that this flop loads D in place of
its scan input. cut_scan_enable.py NETLIST [INSTANCE], where INSTANCE is how the flop's name starts.
"""

import re
import sys


def main():
    path = sys.argv[1]
    prefix = sys.argv[2] if len(sys.argv) > 2 else "u_decide.res_valid"
    text = open(path).read()
    cell = re.compile(r"(\n\s*SDF\w+\s+\\?" + re.escape(prefix) + r"\S*\s*\(.*?\.SE\()([^()]*)(\))", re.S)
    found = cell.search(text)
    if found is None:
        sys.exit(f"no scan flop {prefix}* in {path}")
    text = text[:found.start(2)] + "1'b0" + text[found.end(2):]
    open(path, "w").write(text)
    print(f"{path}: SE of {found.group(1).split()[1]} tied low, was {found.group(2).strip()}")


if __name__ == "__main__":
    main()
