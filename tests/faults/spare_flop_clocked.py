"""Deliberate test bug for the spare checks: one spare flop's CLK taken off its tie net onto a real clock net.

spare_flop_clocked.py FILE... changes the first spare flop in each routed netlist (.v) or DEF given, onto the
clock net of the first 1.0 scan flop, so that netlist and DEF still agree.
"""

import re
import sys


def netlist_edit(text, path):
    flop = re.search(r"\n\s*SDFH\w+\s+(spare_g\d{3}_flop\d)\s*\((.*?)\);", text, re.S)
    clock = re.search(r"\n\s*SDFH\w+\s+\\?u_\S+\s*\(\s*\.CLK\((clknet_\w+)\s*\)", text)
    if flop is None or clock is None:
        sys.exit(f"no spare flop or no clocked scan flop in {path}")
    pin = re.compile(r"\.CLK\(([^()]*)\)").search(text, flop.start(2), flop.end(2))
    if pin is None:
        sys.exit(f"{flop.group(1)} has no CLK connection in {path}")
    return flop.group(1), clock.group(1).strip(), text[:pin.start(1)] + clock.group(1) + text[pin.end(1):]


def layout_edit(text, path, flop, clock):
    nets = text.index("\nNETS ")
    pin = re.compile(r"\( " + re.escape(flop) + r" CLK \)\s?").search(text, nets)
    target = re.compile(r"^\s*- " + re.escape(clock) + r" ", re.M).search(text, nets)
    if pin is None or target is None:
        sys.exit(f"{flop} CLK or net {clock} not found in {path}")
    removed = pin.group(0)
    text = text[:pin.start()] + text[pin.end():]
    at = target.end() if target.end() < pin.start() else target.end() - len(removed)
    return text[:at] + f"( {flop} CLK ) " + text[at:]


def main():
    flop = clock = None
    for path in sorted(sys.argv[1:], key=lambda name: not name.endswith(".v")):
        text = open(path).read()
        if path.endswith(".v"):
            flop, clock, text = netlist_edit(text, path)
        elif flop is None:
            sys.exit("give the netlist first, so that the DEF takes the same flop and net")
        else:
            text = layout_edit(text, path, flop, clock)
        open(path, "w").write(text)
        print(f"{path}: {flop} CLK on {clock}")


if __name__ == "__main__":
    main()
