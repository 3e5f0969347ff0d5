"""Deliberate test bug for the gating check: one clock gate's enable tied high in a layout netlist.

gate_enable_stuck.py NETLIST [GATE] ties the ENA pin of GATE's cell to 1'b1 in place, as an ECO that
lost the enable would leave it, so the gate's registers are clocked in every cycle. GATE is the
instance path of the gate. The default, the owner gate of context set 0, clocks a bank that holds
when no load is asked, so the bench still passes and only the gating check sees the fault.
"""

import re
import sys


def main():
    path = sys.argv[1]
    gate = sys.argv[2] if len(sys.argv) > 2 else "u_context.g_bank[0].u_owner_gate"
    text = open(path).read()
    cell = re.compile(r"\n\s*ICG\w+\s+\\" + re.escape(gate + ".u_cell") + r"\s+\((.*?)\);", re.S)
    found = cell.search(text)
    if found is None:
        sys.exit(f"no clock gate cell {gate}.u_cell in {path}")
    enable = re.compile(r"\.ENA\(([^()]*)\)").search(text, found.start(1), found.end(1))
    if enable is None:
        sys.exit(f"{gate}.u_cell has no ENA connection in {path}")
    text = text[:enable.start(1)] + "1'b1" + text[enable.end(1):]
    open(path, "w").write(text)
    print(f"{path}: ENA of {gate}.u_cell tied to 1'b1, was {enable.group(1).strip()}")


if __name__ == "__main__":
    main()
