"""Deliberate test bug for the release 1.1 bench: a UE with every hypothesis masked takes release 1.0's operand again.

eco_operand_back.py SOURCE, where SOURCE is pmud_decide.sv of the patched copy.
"""

import sys

FIXED = "win_operand = no_noise ? NOISE_W'(floor) : s2_noise[0];"
RELEASE_1_0 = "win_operand = operand_of[0];"


def main():
    path = sys.argv[1]
    text = open(path).read()
    count = text.count(FIXED)
    if count != 1:
        sys.exit(f"{path}: the 1.1 operand of an all-masked UE is there {count} times, not once")
    open(path, "w").write(text.replace(FIXED, RELEASE_1_0))
    print(f"{path}: all-masked UE takes operand_of[0] again")


if __name__ == "__main__":
    main()
