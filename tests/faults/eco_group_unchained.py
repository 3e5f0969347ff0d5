"""Deliberate test bug for the scan shift check: one new 15-flop group of the ECO left off its chain.

eco_group_unchained.py NETLIST [STAGE] joins the 1.0 flop that follows group s<STAGE>_reference (4 to 7,
default 5) straight to the net ahead of the group's entry buffer, and ties that buffer's input low, so the
chain shifts as in 1.0 and the group's 15 flops are in no chain.
"""

import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PASS_CELL = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")


def main():
    path = sys.argv[1]
    stage = sys.argv[2] if len(sys.argv) > 2 else "5"
    text = open(path).read()

    # cells and their pins, with the raw text of each connection
    cells = {}
    loads = defaultdict(list)
    for found in CELL.finditer(text):
        master, name = found.group(1), found.group(2).lstrip("\\")
        pins = {pin: (net, found.start(3) + match.start(2), found.start(3) + match.end(2))
                for match in PIN.finditer(found.group(3)) for pin, net in [match.groups()]}
        cells[name] = (master, pins)
        for pin, (net, _, _) in pins.items():
            if pin not in ("Y", "QN", "Q"):
                loads[net.strip()].append((name, pin))

    entry = f"u_decide.eco_scan_entry_{stage}"
    if entry not in cells:
        sys.exit(f"no scan entry buffer {entry} in {path}")
    group = f"u_decide.s{stage}_reference["
    entry_pins = cells[entry][1]

    # follow the group to the 1.0 flop after it
    net = entry_pins["Y"][0].strip()
    members = []
    following = None
    for _ in range(200):
        scan = [name for name, pin in loads[net] if pin == "SI"]
        passing = [name for name, pin in loads[net] if pin == "A" and PASS_CELL.match(cells[name][0])]
        if len(scan) == 1 and scan[0].startswith(group):
            members.append(scan[0])
            net = cells[scan[0]][1]["QN"][0].strip()
        elif len(scan) == 1:
            following = scan[0]
            break
        elif not scan and len(passing) == 1:
            net = cells[passing[0]][1]["Y"][0].strip()
        else:
            sys.exit(f"{path}: the chain through {entry} splits or stops at net {net}")
    if following is None or len(members) != 15:
        sys.exit(f"{path}: found {len(members)} flops of s{stage}_reference ahead of {following}, not 15")

    # 1.0 flop back on the net ahead of the group, entry buffer tied low
    ahead = entry_pins["A"][0]
    _, start, end = cells[following][1]["SI"]
    _, entry_start, entry_end = entry_pins["A"]
    edits = sorted([(start, end, ahead), (entry_start, entry_end, "1'b0")], reverse=True)
    for begin, finish, replacement in edits:
        text = text[:begin] + replacement + text[finish:]
    open(path, "w").write(text)
    print(f"{path}: {following} SI back on {ahead.strip()}, {entry} tied low, "
          f"{len(members)} flops of s{stage}_reference left off the chain")


if __name__ == "__main__":
    main()
