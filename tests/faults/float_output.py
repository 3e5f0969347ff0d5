"""Deliberate test bug for the reset check: the port buffer of one output left on a net with no driver.

float_output.py NETLIST [PORT] moves the buffer's A pin onto a new wire that nothing drives, as an
ECO that removed the driver would leave it, so the port is unknown after reset.
"""

import re
import sys


def main():
    path = sys.argv[1]
    port = sys.argv[2] if len(sys.argv) > 2 else "res_valid"
    text = open(path).read()
    buffer = re.compile(r"(\n\s*\w+\s+\S+\s*\(\.A\()([^()]*)(\),\s*\.Y\(" + re.escape(port) + r"\)\);)")
    found = buffer.search(text)
    if found is None:
        sys.exit(f"no port buffer on {port} in {path}")
    floating = f"{port}_floating"
    text = text[:found.start(2)] + floating + text[found.end(2):]
    first_wire = text.index("\n wire ")
    text = text[:first_wire] + f"\n wire {floating};" + text[first_wire:]
    open(path, "w").write(text)
    print(f"{path}: port buffer of {port} moved from {found.group(2).strip()} to the undriven {floating}")


if __name__ == "__main__":
    main()
