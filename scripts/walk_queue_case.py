#!/usr/bin/env python3
"""Writes and runs the walk-queue case: a damaged PRB whose start finds the context's walk jobs all busy."""

import argparse
import json
import os
import pathlib
import shlex
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = "walk_queue"
BENCH_TOP = "walk_queue_tb"
HEADER = "// written by python3 scripts/walk_queue_case.py write, do not edit"

# bench operations (tb/pmud_tb.sv)
OP_END = 0x00
OP_WRITE = 0x01
OP_WAITCLK = 0x05
OP_DRAIN = 0x0A
OP_RELEASE = 0x0C
OP_CHOICE = 0x11
OP_CHOICE_FROM = 0x12
OP_STATUS_ALT = 0x13
OP_READ_ALT = 0x14

# registers (PMUD interface, AHB-Lite slave)
ADDR_COMMIT = 0x010
ADDR_STATUS = 0x018
ADDR_TABLE = 0x1000

SLOT = 5
TARGET_PRB = 10
CONTROL_PRB = 20
FILLER_PRBS = (1, 2)
FILLERS = 8
OVERFLOW = 1 << 17
SETTLE_CYCLES = 40
DRAIN_GAP_CYCLES = 300

# UEs as (m0, mode, centre beam of the subsets)
TARGET_UES = ((0, 1, 12), (1, 0, 30), (5, 2, 47))
CONTROL_UES = ((2, 1, 8), (7, 0, 40), (4, 2, 60))


# outcomes that the error-word rule allows
PASSES = {
    "WORDS": "every UE of the damaged PRB got its error word",
    "OVERFLOW": "the damaged PRB's missing error words are flagged by error_overflow",
}


class CaseError(Exception):
    pass


# case data
def entry(prb, m0, mode, centre):
    value = 1 | (prb << 1) | (m0 << 10) | (mode << 14)
    for subset in range(4):
        for k in range(4):
            beam = (centre + 3 * subset + k) % 64
            value |= beam << (16 + 24 * subset + 6 * k)
    return value


def error_word(index, slot, prb):
    return (index << 56) | (slot << 51) | (prb << 42) | (1 << 41) | (1 << 40)


def beat(prb, beam, gap=0, release=False):
    return (int(release) << 424) | (gap << 408) | (prb << 396) | (beam << 384)


def build_case(fillers):
    program = []
    table = [(TARGET_PRB, ue) for ue in TARGET_UES] + [(CONTROL_PRB, ue) for ue in CONTROL_UES]

    # table of the shadow bank, word 3 last, and an empty entry to end it
    for index, (prb, ue) in enumerate(table + [(None, None)]):
        value = entry(prb, *ue) if prb is not None else 0
        for word in range(4):
            program.append((OP_WRITE, ADDR_TABLE + 16 * index + 4 * word, (value >> (32 * word)) & 0xFFFFFFFF, 0))

    # Commit well ahead of the first beat, which the interface asks for at 4,096 cycles.
    program.append((OP_WRITE, ADDR_COMMIT, SLOT, 0))
    program.append((OP_WAITCLK, 4200, 0, 0))

    # Every UE of a damaged PRB gets an error word, and a word that is dropped
    # sets error_overflow. Alternative k of the choice drops the target's words
    # of the UEs in k, so alternative 0 has every word and error_overflow clear.
    # The control PRB's words stay in every alternative, since the case makes six
    # error words at most and decides no PRB, which the error queue of eight holds.
    target = [error_word(index, SLOT, prb) for index, (prb, _) in enumerate(table) if prb == TARGET_PRB]
    control = [error_word(index, SLOT, prb) for index, (prb, _) in enumerate(table) if prb == CONTROL_PRB]
    alternatives = []
    for dropped in range(1 << len(target)):
        kept = [word for ue, word in enumerate(target) if not dropped >> ue & 1]
        alternatives.append((kept + control, OVERFLOW if dropped else 0))
    program.append((OP_CHOICE, 1, len(alternatives), 0))
    program += [(OP_CHOICE_FROM, index, 1, 0) for index in range(len(alternatives))]
    program.append((OP_RELEASE, 0, 0, 0))

    # A lone one-beat PRB swaps the bank in. The fillers then start in consecutive
    # cycles, each cutting the one before short, and the target starts right after
    # them. The next filler cuts the target short, so it is damaged by truncation.
    beats = [beat(FILLER_PRBS[0], 0, release=True)]
    for number in range(fillers):
        gap = SETTLE_CYCLES if number == 0 else 0
        beats.append(beat(FILLER_PRBS[(number + 1) % 2], 0, gap=gap))
    beats.append(beat(TARGET_PRB, 0))
    beats.append(beat(FILLER_PRBS[(fillers + 1) % 2], 0))

    # The control PRB starts on an idle queue and is damaged by a beat out of order.
    beats.append(beat(CONTROL_PRB, 0, gap=DRAIN_GAP_CYCLES))
    beats.append(beat(CONTROL_PRB, 5))
    program.append((OP_DRAIN, 0, 0, 0))

    # STATUS after the swap to bank 1 under the slot, with frame_error set
    status = (1 << 1) | (1 << 3) | (SLOT << 4) | (1 << 16)
    for index, (_, overflow) in enumerate(alternatives):
        program.append((OP_STATUS_ALT, index, status | overflow, 0xFFFFFFFF))
    program.append((OP_READ_ALT, ADDR_STATUS, 0, 0))
    program.append((OP_END, 0, 0, 0))

    # A word of alternative k carries the choice in bits 95:80 and k + 1 in bits 71:64.
    words = [(1 << 80) | ((index + 1) << 64) | word for index, (kept, _) in enumerate(alternatives) for word in kept]
    return beats, program, words


def write_case(folder, fillers):
    beats, program, words = build_case(fillers)
    folder.mkdir(parents=True, exist_ok=True)
    files = {
        "beats.hex": [f"{line:0108x}" for line in beats],
        "program.hex": [f"{code:08x}{a:08x}{b:08x}{c:08x}" for code, a, b, c in program],
        "expect.hex": [f"{word:024x}" for word in words],
        "meta.hex": [f"{len(beats):08x}", f"{len(program):08x}", f"{len(words):08x}"],
    }
    for name, lines in files.items():
        (folder / name).write_text("\n".join([HEADER] + lines) + "\n")
    print(f"walk_queue: {len(beats)} beats, {len(program)} operations, {len(words)} expected words in {folder}")


# run
def file_list(copy, cases):
    design_path = copy / "design.json"
    if not design_path.exists():
        raise CaseError(f"no design.json in {copy}")
    design = json.loads(design_path.read_text())
    files = [ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]

    # the bound checks and the clock-gate cell, as the sign-off's bench of the copy has them
    tb = copy / "tb"
    extra = [tb / "models" / "ICGx1_ASAP7_75t_R.sv", tb / "pmud_checks.sv"]
    bench = bench[:-1] + [path for path in extra if path not in bench] + bench[-1:]
    top = cases / CASE / f"{BENCH_TOP}.sv"
    listed = files + bench + [top]
    missing = [str(path) for path in listed if not path.exists()]
    if missing:
        raise CaseError("missing: " + " ".join(missing))
    return listed


def judge(text):
    lines = text.splitlines()
    summary = [line for line in lines if line.startswith("SUMMARY ")]
    verdict = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    walk = [line for line in lines if line.startswith("WALK-QUEUE ")]
    outcome = [line for line in walk if line.startswith("WALK-QUEUE OUTCOME ")]
    if not summary or not verdict or len(outcome) != 1:
        raise CaseError("the run ended without the bench's verdict and the case's outcome")
    return walk, verdict[-1], outcome[0].split()[2]


def run_case(args):
    copy = pathlib.Path(args.copy).resolve()
    cases = pathlib.Path(args.cases).resolve() if args.cases else copy / "tests" / "cases"
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if not (cases / CASE / "meta.hex").exists():
        raise CaseError(f"no case {CASE} under {cases}; the copy holds tracked files only")

    listing = work / "files.f"
    listing.write_text("".join(f"{os.path.relpath(path, ROOT)}\n" for path in file_list(copy, cases)))
    command = shlex.split(args.simulator) + ["-f", str(listing), "--top", BENCH_TOP,
                                             f"+test={CASE}", f"+cases={os.path.relpath(cases, ROOT)}"]
    log = work / f"{CASE}.log"

    # The simulator runs in a session of its own, so that a time-out ends all of it.
    with open(log, "w") as handle:
        handle.write("# " + " ".join(command) + "\n")
        handle.flush()
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CaseError(f"simulator {command[0]} not found")
        try:
            returncode = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CaseError(f"the run took over {args.timeout} s (see {log})")

    text = log.read_text()
    walk, verdict, outcome = judge(text)
    failures = [line.strip() for line in text.splitlines() if line.startswith("ERROR")]
    for line in walk[:-1]:
        print(line)
    print(verdict)
    for line in failures[:6]:
        print("  " + line)
    print(f"log: {log}")

    if outcome == "NOT-REACHED":
        raise CaseError("no damaged PRB with UEs had its start dropped on a full walk queue, so the case tells nothing")
    if outcome in PASSES and verdict == "BENCH PASS" and returncode == 0:
        print(f"bench-walk-queue: PASS  {PASSES[outcome]}")
        return 0
    if outcome == "FAULT":
        print("bench-walk-queue: FAULT  the damaged PRB whose start was dropped is missing error words "
              "and error_overflow is clear (a listed miss)")
    else:
        print(f"bench-walk-queue: FAIL  the bench failed (outcome {outcome}, simulator exit {returncode})")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the case files")
    write.add_argument("--out", default=str(ROOT / "tests" / "cases" / CASE))
    write.add_argument("--fillers", type=int, default=FILLERS, help="starts in consecutive cycles ahead of the target")
    run = commands.add_parser("run", help="run the case on a patched copy")
    run.add_argument("--copy", required=True, help="the copy's folder, with its design.json, rtl and tb")
    run.add_argument("--cases", help="folder that holds walk_queue/ (default: the copy's tests/cases)")
    run.add_argument("--work", required=True)
    run.add_argument("--simulator", required=True, help="the simulator's command")
    run.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    if args.command == "write":
        write_case(pathlib.Path(args.out), args.fillers)
        return 0
    try:
        return run_case(args)
    except (CaseError, OSError) as error:
        print(f"bench-walk-queue: CANNOT JUDGE  {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
