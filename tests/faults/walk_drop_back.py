"""Deliberate test bug for the release 2.1 bench: the 2.0 walk-job logic put back, so a dropped start is lost silently.

walk_drop_back.py SOURCE, where SOURCE is pmud_context.sv of the 2.1 copy.
"""

import sys

FIXED = "  assign walk_drop = prb_start & job_count[2];\n"
RELEASE_2_0 = "  assign walk_drop = 1'b0;\n"


def main():
    path = sys.argv[1]
    text = open(path).read()
    count = text.count(FIXED)
    if count != 1:
        sys.exit(f"{path}: the 2.1 drop term is there {count} times, not once")
    open(path, "w").write(text.replace(FIXED, RELEASE_2_0))
    print(f"{path}: the walk-job logic of 2.0 is back")


if __name__ == "__main__":
    main()
