#!/usr/bin/env python3
"""both_resets_rounds.py KIND CASE_FOLDER keeps one kind of round in the both-resets part of an hreset case.

The hreset case of release 2.3 and 3.1 ends with rounds in which a compute reset overlaps the fabric
reset (operation 0x1A sets the compute reset, 0x1A with zero cycles ends the part): pair rounds
(0x18), error rounds (0x19) and other-slave rounds (0x1B), each followed by a wait of 20 hclk cycles.
The bench stops after 20 failures, so that the rounds of each kind are judged on their own, this
script rewrites program.hex and meta.hex in CASE_FOLDER with the rounds of KIND alone (pair, error or
other) in that part; everything before the part is kept. It fails when the folder holds no such part,
when a line does not parse, or when no round of KIND is left.
"""

import pathlib
import sys

KINDS = {"pair": 0x18, "error": 0x19, "other": 0x1B}
BOTH = 0x1A
WAIT_HCLK = 0x06
END = 0x00


def read_hex(path):
    lines = path.read_text().splitlines()
    header = [line for line in lines if line.startswith("//")]
    words = []
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("//"):
            continue
        try:
            words.append(int(line, 16))
        except ValueError:
            sys.exit(f"both_resets_rounds: {path}:{number}: not a hex word: {line!r}")
    return header, words


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in KINDS:
        sys.exit(__doc__)
    kind = KINDS[sys.argv[1]]
    folder = pathlib.Path(sys.argv[2])
    program_path = folder / "program.hex"
    meta_path = folder / "meta.hex"
    header, program = read_hex(program_path)
    meta_header, meta = read_hex(meta_path)
    if len(meta) != 3 or meta[1] != len(program):
        sys.exit(f"both_resets_rounds: {meta_path} does not count the {len(program)} operations of {program_path}")

    codes = [word >> 96 for word in program]
    starts = [index for index, code in enumerate(codes) if code == BOTH and (program[index] >> 32) & 0xFFFFFFFF]
    if not starts:
        sys.exit(f"both_resets_rounds: {program_path} has no both-resets part")
    first = starts[0]
    kept = program[:first]
    left = 0
    index = first
    while index < len(program):
        code = codes[index]
        if code in KINDS.values():
            if index + 1 >= len(program) or codes[index + 1] != WAIT_HCLK:
                sys.exit(f"both_resets_rounds: round at operation {index} is not followed by its wait")
            if code == kind:
                kept += program[index:index + 2]
                left += 1
            index += 2
        elif code in (BOTH, WAIT_HCLK) or code not in KINDS.values():
            kept.append(program[index])
            index += 1
            if code == END:
                break
    if left == 0:
        sys.exit(f"both_resets_rounds: no {sys.argv[1]} round in the both-resets part")
    program_path.write_text("\n".join(header + [f"{word:032x}" for word in kept]) + "\n")
    meta[1] = len(kept)
    meta_path.write_text("\n".join(meta_header + [f"{word:08x}" for word in meta]) + "\n")
    print(f"both_resets_rounds: {program_path}: {left} {sys.argv[1]} rounds kept in the both-resets part, "
          f"{len(kept)} of {len(program)} operations")


if __name__ == "__main__":
    main()
