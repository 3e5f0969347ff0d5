"""Deliberate test bug for the release 1.3 bench: the 1.2 swap logic put back, so a stale start swaps again.

metal_swap_back.py SOURCE, where SOURCE is pmud_control.sv of the 1.3 copy.
"""

import sys

FIXED = """  assign swap = prb_start & bank_differs & ~swap_before;
  assign stale_start = prb_start & bank_differs & swap_before;
"""
RELEASE_1_2 = """  assign swap = prb_start & bank_differs;
  assign stale_start = 1'b0;
"""


def main():
    path = sys.argv[1]
    text = open(path).read()
    count = text.count(FIXED)
    if count != 1:
        sys.exit(f"{path}: the 1.3 swap logic is there {count} times, not once")
    open(path, "w").write(text.replace(FIXED, RELEASE_1_2))
    print(f"{path}: the swap logic of 1.2 is back")


if __name__ == "__main__":
    main()
