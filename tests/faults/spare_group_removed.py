"""Deliberate test bug for the spare checks: one spare group's cells and tie nets deleted from the layout.

spare_group_removed.py DEF NETLIST [GROUP] deletes GROUP (default: the last one in the DEF) from the routed DEF
and netlist, as a spare stage that lost it would leave them, and keeps the map as it is.
"""

import re
import sys


def main():
    layout, netlist = sys.argv[1], sys.argv[2]
    text = open(layout).read()
    groups = re.findall(r"^\s*- (spare_g\d{3})_\w+ ", text, re.M)
    if not groups:
        sys.exit(f"no spare cells in {layout}")
    group = sys.argv[3] if len(sys.argv) > 3 else sorted(groups)[-1]
    cell = re.compile(r"^\s*- " + group + r"_\w+ [^;]*;\n", re.M)
    net = re.compile(r"^\s*- " + group + r"_(?:lo|hi) [^;]*;\n", re.M)
    components = re.search(r"^COMPONENTS (\d+) ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;$(.*?)^END NETS$", text, re.M | re.S)
    body, cells = cell.subn("", components.group(2))
    net_body, tie_nets = net.subn("", nets.group(2))
    if cells != 16 or tie_nets != 2:
        sys.exit(f"{group}: {cells} cells and {tie_nets} tie nets in {layout}, not 16 and 2")
    text = (text[:components.start()] + f"COMPONENTS {int(components.group(1)) - cells} ;" + body
            + text[components.end(2):nets.start()] + f"NETS {int(nets.group(1)) - tie_nets} ;" + net_body
            + text[nets.end(2):])
    text = re.sub(r" " + group + r"_\w+(?= )", "", text)
    open(layout, "w").write(text)

    text = open(netlist).read()
    text, instances = re.subn(r"\n\s*\w+\s+" + group + r"_\w+\s*\([^;]*\);", "", text)
    text, wires = re.subn(r"\n\s*wire\s+" + group + r"_(?:lo|hi)\s*;", "", text)
    if instances != 16:
        sys.exit(f"{group}: {instances} instances in {netlist}, not 16")
    open(netlist, "w").write(text)
    print(f"{layout}, {netlist}: {group} deleted, {cells} cells and {tie_nets} tie nets")


if __name__ == "__main__":
    main()
