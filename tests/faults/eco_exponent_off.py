"""Deliberate test bug for the release 1.1 bench: the noise reference's exponent one too large.

eco_exponent_off.py SOURCE, where SOURCE is pmud_decide.sv of the patched copy. Above 2^10 the field
then carries e + 1 over a mantissa halved, and below it the field is unchanged.
"""

import sys

RIGHT = "exponent = 5'(b - 9);"
WRONG = "exponent = 5'(b - 8);"


def main():
    path = sys.argv[1]
    text = open(path).read()
    count = text.count(RIGHT)
    if count != 1:
        sys.exit(f"{path}: the exponent search is there {count} times, not once")
    open(path, "w").write(text.replace(RIGHT, WRONG))
    print(f"{path}: exponent of the noise reference is now one too large")


if __name__ == "__main__":
    main()
