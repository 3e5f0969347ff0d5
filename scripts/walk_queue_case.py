#!/usr/bin/env python3
"""Writes and runs the walk-queue cases, in which PRB starts come while the context's walk jobs are busy."""

import argparse
import cmath
import importlib.util
import json
import math
import os
import pathlib
import random
import re
import shlex
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = "walk_queue"
COMPLETE_CASE = "walk_queue_complete"
BOUNDARY_CASE = "walk_queue_boundary"
CASES = (CASE, COMPLETE_CASE, BOUNDARY_CASE)
JOBS_CASE = "walk_jobs"
BENCH_TOP = "walk_queue_tb"
PORTS_TOP = "pmud_tb"
HEADER = "// written by python3 scripts/walk_queue_case.py write, do not edit"
MODEL = "build/pmud_metal/src/model"
RELEASED_WALK = "build/pmud_metal/src/tests/cases/walk"
BENCH = "build/pmud_metal/src/tb/pmud_tb.sv"

# bench operations (tb/pmud_tb.sv)
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_WAITBEATS = 0x04
OP_WAITCLK = 0x05
OP_WAITHCLK = 0x06
OP_CRESET = 0x07
OP_HRESET = 0x08
OP_DRAIN = 0x0A
OP_POLL = 0x0B
OP_RELEASE = 0x0C
OP_STATUS_FROM = 0x0F
OP_CHOICE = 0x11
OP_CHOICE_FROM = 0x12
OP_STATUS_ALT = 0x13
OP_READ_ALT = 0x14

# registers (PMUD interface, AHB-Lite slave)
ADDR_CARRIER = 0x004
ADDR_COMMIT = 0x010
ADDR_STATUS = 0x018
ADDR_STATUS_CLEAR = 0x01C
ADDR_HOST_STATUS = 0x020
ADDR_TABLE = 0x1000

SLOT = 5
TARGET_PRB = 10
CONTROL_PRB = 20
FILLER_PRBS = (1, 2)
FILLERS = 8
OVERFLOW = 1 << 17
FULL_MASK = 0xFFFFFFFF
COMMIT_LEAD_CYCLES = 4200
SETTLE_CYCLES = 40
DRAIN_GAP_CYCLES = 300

# A STATUS change made by a command shows within 12 clk + 10 hclk of the
# write plus 5 clk (PMUD interface, Commands and wait states); 40 hclk is 100 ns.
CLEAR_SETTLE_HCLK = 40

# UEs as (m0, mode, centre beam of the subsets)
TARGET_UES = ((0, 1, 12), (1, 0, 30), (5, 2, 47))
CONTROL_UES = ((2, 1, 8), (7, 0, 40), (4, 2, 60))

# complete and boundary cases: shift 7, n_id 301, no group hopping
CARRIER = 7 | (301 << 4)
SIGNAL_SHIFT = 7

# UEs of a decided PRB as (m0, mode, centre, sent), where sent is
# (hypothesis, subset, amplitude) or None for a UE that sends nothing
DROPPED_PRB = 10
OTHER_PAIR_PRB = 20
SAME_PAIR_PRB = 30
COMPLETE_UES = {
    DROPPED_PRB: ((0, 1, 12, (2, 1, 120.0)), (1, 0, 30, (1, 3, 90.0)), (2, 2, 47, (3, 0, 150.0))),
    OTHER_PAIR_PRB: ((3, 0, 5, (0, 2, 110.0)), (4, 1, 36, None), (5, 0, 52, (1, 1, 80.0))),
    SAME_PAIR_PRB: ((6, 2, 20, (1, 2, 100.0)), (7, 0, 44, (0, 0, 130.0)), (4, 1, 60, (3, 3, 70.0))),
}
SHORT_PRBS = (3, 4, 5)
SHORT_UES = ((6, 0, 16, None), (9, 2, 33, None), (2, 1, 50, None))
LAST_PRB = 6
LAST_UES = ((0, 1, 10, (2, 1, 120.0)), (1, 0, 28, None), (2, 2, 55, (1, 3, 90.0)))

# symbol of the first half of each decided PRB
FIRST_SYMBOL = {DROPPED_PRB: 2, OTHER_PAIR_PRB: 4, SAME_PAIR_PRB: 6, LAST_PRB: 8}
NOISE = 4.0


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


def subsets(centre):
    return [[(centre + 3 * subset + k) % 64 for k in range(4)] for subset in range(4)]


def error_word(index, slot, prb):
    return (index << 56) | (slot << 51) | (prb << 42) | (1 << 41) | (1 << 40)


def beat(prb, beam, gap=0, release=False, symbol=0, elements=()):
    line = (int(release) << 424) | (gap << 408) | (prb << 396) | (symbol << 392) | (beam << 384)
    for n, (i, q) in enumerate(elements):
        line |= ((i & 0xFFFF) << (32 * n)) | ((q & 0xFFFF) << (32 * n + 16))
    return line


def choice_operations(alternatives):
    program = [(OP_CHOICE, 1, len(alternatives), 0)]
    program += [(OP_CHOICE_FROM, index, 1, 0) for index in range(len(alternatives))]
    return program


def status_operations(alternatives):
    program = [(OP_STATUS_ALT, index, value, mask) for index, (_, value, mask) in enumerate(alternatives)]
    program.append((OP_READ_ALT, ADDR_STATUS, 0, 0))
    return program


def choice_words(alternatives):
    # A word of alternative k carries the choice in bits 95:80 and k + 1 in bits 71:64.
    return [(1 << 80) | ((index + 1) << 64) | word for index, (kept, _, _) in enumerate(alternatives) for word in kept]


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
    program.append((OP_WAITCLK, COMMIT_LEAD_CYCLES, 0, 0))

    # STATUS after the swap to bank 1 under the slot, with frame_error set
    status = (1 << 1) | (1 << 3) | (SLOT << 4) | (1 << 16)

    # Every UE of a damaged PRB gets an error word, and a word that is dropped
    # sets error_overflow. Alternative k of the choice drops the target's words
    # of the UEs in k, so alternative 0 has every word. The control PRB's words
    # stay in every alternative, since the case makes six error words at most
    # and decides no PRB, which the error queue of eight holds.
    # Alternative 0 leaves error_overflow free. From release 2.1 on, a filler
    # start dropped on a full queue sets it although the target's start may
    # still have found a job free.
    target = [error_word(index, SLOT, prb) for index, (prb, _) in enumerate(table) if prb == TARGET_PRB]
    control = [error_word(index, SLOT, prb) for index, (prb, _) in enumerate(table) if prb == CONTROL_PRB]
    alternatives = [(target + control, status, FULL_MASK & ~OVERFLOW)]
    for dropped in range(1, 1 << len(target)):
        kept = [word for ue, word in enumerate(target) if not dropped >> ue & 1]
        alternatives.append((kept + control, status | OVERFLOW, FULL_MASK))
    program += choice_operations(alternatives)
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

    program += status_operations(alternatives)
    program.append((OP_END, 0, 0, 0))
    return beats, program, choice_words(alternatives)


# decided PRBs, from the reference model of release 1.1 or later
def load_model(folder):
    path = pathlib.Path(folder) / "pmud_model.py"
    if not path.exists():
        raise CaseError(f"no model at {path}; make metal-source builds the 1.3 copy")
    spec = importlib.util.spec_from_file_location("pmud_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    if not hasattr(module, "reference_field"):
        raise CaseError(f"the model at {path} predates the noise reference field of release 1.1")
    return module


class Stimulus:
    def __init__(self, pm, seed):
        self.pm = pm
        self.model = pm.Pmud()
        self.rng = random.Random(seed)
        self.program = []
        self.beats = []
        self.sent = {}

    def write(self, address, value):
        if self.model.ahb_write(address, value) != self.pm.OKAY:
            raise CaseError(f"the model refuses the write of {value:08x} to 0x{address:03x}")
        self.program.append((OP_WRITE, address, value, 0))

    def table(self, plan):
        for index, (prb, ue) in enumerate(plan + [(None, None)]):
            value = 0
            if prb is not None:
                m0, mode, centre, sent = ue
                value = self.pm.make_entry(prb, m0, mode, subsets(centre))
                self.sent[index] = sent
            for word in range(4):
                self.write(ADDR_TABLE + 16 * index + 4 * word, (value >> (32 * word)) & 0xFFFFFFFF)

    def commit(self, slot):
        self.write(ADDR_COMMIT, slot)
        self.program.append((OP_WAITCLK, COMMIT_LEAD_CYCLES, 0, 0))
        self.model.sequence_ready()

    def send(self, prb, symbol, beam, elements, gap=0, release=False):
        self.beats.append(beat(prb, beam, gap, release, symbol, elements))
        self.model.beat(prb, symbol, beam, elements, None if release else gap)

    def one_beat(self, prb, gap=0, release=False):
        self.send(prb, 0, 0, [(0, 0)] * 12, gap, release)

    def complete(self, prb, ues):
        preview = self.model.preview(prb)
        loaded = [(fields["m0"], fields["mode"]) for fields in preview["loaded"]]
        if loaded != [(m0, mode) for m0, mode, _, _ in ues]:
            raise CaseError(f"PRB {prb} would load {loaded}, not its planned UEs")
        first = FIRST_SYMBOL[prb]
        for index, elements in enumerate(self.signal(preview, first)):
            self.send(prb, first + index // 64, index % 64, elements)

    def signal(self, preview, first):
        u, ncs = preview["sequence"]
        scale = (1 << SIGNAL_SHIFT) / math.sqrt(2)
        base = [cmath.exp(1j * math.pi * self.pm.PHI[u][n] / 4) for n in range(12)]
        senders = []
        for fields in preview["loaded"]:
            sent = self.sent[fields["index"]]
            if sent is None:
                continue
            hypothesis, subset, amplitude = sent
            offset = self.pm.HYP_OFFSETS[fields["mode"]][hypothesis]
            halves = []
            for half in range(2):
                k = (fields["m0"] + offset + ncs[first + half]) % 12
                halves.append([amplitude * scale * base[n] * cmath.exp(2j * math.pi * k * n / 12) for n in range(12)])
            gains = {beam: self.rng.uniform(0.4, 1.0) * cmath.exp(2j * math.pi * self.rng.random())
                     for beam in sorted(set(fields["subsets"][subset]))}
            senders.append((halves, gains))
        sigma = NOISE * scale
        beats = []
        for index in range(128):
            values = [complex(self.rng.gauss(0, sigma), self.rng.gauss(0, sigma)) for _ in range(12)]
            for halves, gains in senders:
                if index % 64 in gains:
                    gain = gains[index % 64]
                    values = [v + gain * x for v, x in zip(values, halves[index // 64])]
            beats.append([(clamp(round(v.real)), clamp(round(v.imag))) for v in values])
        return beats


def clamp(value):
    return max(-32768, min(32767, value))


def prb_of(word):
    return (word >> 42) & 0x1FF


def check_words(words, prbs):
    found = sorted({prb_of(word) for word in words})
    if found != sorted(prbs):
        raise CaseError(f"the model gives words for PRBs {found}, expected {sorted(prbs)}")
    if not any(not (word >> 40) & 1 for word in words if not (word >> 41) & 1):
        raise CaseError("no UE is detected, so the words tell little")


def build_complete(pm):
    stimulus = Stimulus(pm, 2101)
    stimulus.write(ADDR_CARRIER, CARRIER)
    plan = [(prb, ue) for prb in (DROPPED_PRB, OTHER_PAIR_PRB, SAME_PAIR_PRB) for ue in COMPLETE_UES[prb]]
    stimulus.table(plan)
    stimulus.commit(SLOT)

    # C's start is the fifth in consecutive cycles. The first short PRB's walk starts
    # in the cycle after its own start at the earliest, when the next start damages
    # it, and holds its job until it reads its one entry (the first of C) three
    # cycles later. A start in the cycle that frees a job is still dropped, so C is
    # dropped (release 2.1). The interface does not give these cycles, so the
    # choice also takes C queued and decided as in release 2.0, with
    # error_overflow clear.
    choice_at = len(stimulus.program)
    stimulus.program.append((OP_RELEASE, 0, 0, 0))

    # The lone PRB swaps the bank in, and the short ones all keep its pair, since
    # none completes. C cuts the fourth short. E and F follow back to back, and
    # one of them takes the pair and set that C would have used.
    stimulus.one_beat(FILLER_PRBS[0], release=True)
    for number in range(4):
        stimulus.one_beat(FILLER_PRBS[(number + 1) % 2], gap=SETTLE_CYCLES if number == 0 else 0)
    for prb in (DROPPED_PRB, OTHER_PAIR_PRB, SAME_PAIR_PRB):
        stimulus.complete(prb, COMPLETE_UES[prb])
    stimulus.program.append((OP_DRAIN, 0, 0, 0))

    queued = list(stimulus.model.words)
    check_words(queued, (DROPPED_PRB, OTHER_PAIR_PRB, SAME_PAIR_PRB))
    status = stimulus.model.status()
    if not status & (1 << 16) or status & OVERFLOW:
        raise CaseError(f"the model's STATUS {status:08x} should show frame_error alone among the sticky bits")
    dropped = [word for word in queued if prb_of(word) != DROPPED_PRB]
    alternatives = [(dropped, status | OVERFLOW, FULL_MASK), (queued, status, FULL_MASK)]
    stimulus.program[choice_at:choice_at] = choice_operations(alternatives)
    stimulus.program += status_operations(alternatives)

    # clear error_overflow and see it clear
    stimulus.program.append((OP_WRITE, ADDR_STATUS_CLEAR, OVERFLOW, 0))
    stimulus.program.append((OP_WAITHCLK, CLEAR_SETTLE_HCLK, 0, 0))
    stimulus.program.append((OP_READ, ADDR_STATUS, status & ~OVERFLOW, FULL_MASK))
    stimulus.program.append((OP_END, 0, 0, 0))
    return stimulus.beats, stimulus.program, choice_words(alternatives)


def build_boundary(pm):
    stimulus = Stimulus(pm, 2102)
    stimulus.write(ADDR_CARRIER, CARRIER)
    plan = [(prb, ue) for prb, ue in zip(SHORT_PRBS, SHORT_UES)] + [(LAST_PRB, ue) for ue in LAST_UES]
    stimulus.table(plan)
    stimulus.commit(SLOT)
    stimulus.program.append((OP_RELEASE, 0, 0, 0))

    # Exactly four starts in consecutive cycles after the lone PRB: three one-beat
    # PRBs of one UE each, every one cut short by the next start, and a complete
    # PRB. The fourth start finds three jobs busy and the queue then holds four
    # for a cycle or more, but no fifth start comes, so nothing may be dropped.
    stimulus.one_beat(FILLER_PRBS[0], release=True)
    for number, prb in enumerate(SHORT_PRBS):
        stimulus.one_beat(prb, gap=SETTLE_CYCLES if number == 0 else 0)
    stimulus.complete(LAST_PRB, LAST_UES)
    stimulus.program.append((OP_DRAIN, 0, 0, 0))

    words = list(stimulus.model.words)
    check_words(words, SHORT_PRBS + (LAST_PRB,))
    errors = [word for word in words if (word >> 41) & 1]
    if len(errors) != len(SHORT_PRBS):
        raise CaseError(f"the model gives {len(errors)} error words, expected one for each short PRB")
    status = stimulus.model.status()
    if status & OVERFLOW or not status & (1 << 16):
        raise CaseError(f"the model's STATUS {status:08x} should show frame_error alone among the sticky bits")
    stimulus.program.append((OP_READ, ADDR_STATUS, status, FULL_MASK))
    stimulus.program.append((OP_END, 0, 0, 0))
    return stimulus.beats, stimulus.program, words


def write_case(name, folder, fillers, model):
    if name == CASE:
        beats, program, words = build_case(fillers)
        header = HEADER
    else:
        pm = load_model(model)
        builder = build_complete if name == COMPLETE_CASE else build_boundary
        beats, program, words = builder(pm)
        header = (f"// written by python3 scripts/walk_queue_case.py write {name} "
                  f"(model {os.path.relpath(os.path.abspath(model), ROOT)}), do not edit")
    write_files(folder, header, beats, program, words)
    print(f"{name}: {len(beats)} beats, {len(program)} operations, {len(words)} expected words in {folder}")


def write_files(folder, header, beats, program, words):
    width = 24 if any(word >> 64 for word in words) else 16
    folder.mkdir(parents=True, exist_ok=True)
    files = {
        "beats.hex": [f"{line:0108x}" for line in beats],
        "program.hex": [f"{code:08x}{a:08x}{b:08x}{c:08x}" for code, a, b, c in program],
        "expect.hex": [f"{word:0{width}x}" for word in words],
        "meta.hex": [f"{len(beats):08x}", f"{len(program):08x}", f"{len(words):08x}"],
    }
    for file_name, lines in files.items():
        (folder / file_name).write_text("\n".join([header] + lines) + "\n")


# walk_jobs: the released walk case and the three walk-queue cases in one bench run
JOBS_PARTS = (BOUNDARY_CASE, COMPLETE_CASE, CASE)
LIMITS = ("MAX_BEATS", "MAX_OPERATIONS", "MAX_WORDS", "MAX_ALTERNATIVES", "MAX_ALTERNATIVE_WORDS")

# Both resets as at power-on, fabric first: a compute reset replays the fabric's
# parameter set, which must already be back at its reset values by then.
PART_RESET_CYCLES = 20
PART_RESET_DELAY_PS = 100
RESET_SETTLE_HCLK = 60
POLL_LIMIT_HCLK = 4000

# The bench's drain waits for the last beat of the whole case, so a part ends on its
# own last beat and a fixed wait. Four queued walks of 256 entries take about 1,050
# cycles. A word still due at the resets is lost and counted missing, so a wait that
# is too short fails the run rather than passing it.
PART_QUIET_CYCLES = 2000


def read_hex(path):
    if not path.exists():
        raise CaseError(f"no {path}")
    values = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        try:
            values.append(int(text, 16))
        except ValueError:
            raise CaseError(f"{path}:{number}: {text!r} is not a hex word")
    return values


def read_case(folder):
    meta = read_hex(folder / "meta.hex")
    if len(meta) != 3:
        raise CaseError(f"{folder / 'meta.hex'} holds {len(meta)} counts, not 3")
    beats = read_hex(folder / "beats.hex")
    lines = read_hex(folder / "program.hex")
    program = [tuple((line >> shift) & FULL_MASK for shift in (96, 64, 32, 0)) for line in lines]
    words = read_hex(folder / "expect.hex")
    for name, values, count in (("beats.hex", beats, meta[0]), ("program.hex", program, meta[1]),
                                ("expect.hex", words, meta[2])):
        if len(values) != count:
            raise CaseError(f"{folder / name} holds {len(values)} lines where meta.hex gives {count}")
    return beats, program, words


def bench_limits(path):
    if not path.exists():
        raise CaseError(f"no bench {path}")
    text = path.read_text()
    limits = {}
    for name in LIMITS:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise CaseError(f"{path} gives no {name}")
        limits[name] = int(match.group(1))
    return limits


def choice_of(word):
    return (word >> 80) & 0xFFFF, (word >> 64) & 0xFF


def released(beat):
    return (beat >> 424) & 1


def part_seam():
    return [
        (OP_HRESET, PART_RESET_CYCLES, PART_RESET_DELAY_PS, 0),
        (OP_CRESET, PART_RESET_CYCLES, PART_RESET_DELAY_PS, 0),
        (OP_WAITHCLK, RESET_SETTLE_HCLK, 0, 0),
        (OP_READ, ADDR_HOST_STATUS, 0x1, 0x3),
        (OP_WRITE, ADDR_HOST_STATUS, 0x1, 0),
        (OP_READ, ADDR_HOST_STATUS, 0x0, 0x3),
        (OP_POLL, FULL_MASK, 0, POLL_LIMIT_HCLK),
    ]


def check_part(name, beats, program, words):
    ends = [index for index, operation in enumerate(program) if operation[0] == OP_END]
    if ends != [len(program) - 1]:
        raise CaseError(f"{name}: the program must end on its one END")
    if sum(1 for operation in program if operation[0] == OP_DRAIN) != 1:
        raise CaseError(f"{name}: the program must have exactly one DRAIN")
    if not beats or not released(beats[0]):
        raise CaseError(f"{name}: the first beat must wait for a release")
    releases = sum(1 for operation in program if operation[0] == OP_RELEASE)
    if releases != sum(released(beat) for beat in beats):
        raise CaseError(f"{name}: {releases} releases for {sum(released(beat) for beat in beats)} released beats")
    numbers = [operation[1] for operation in program if operation[0] == OP_CHOICE]
    if numbers != list(range(1, len(numbers) + 1)):
        raise CaseError(f"{name}: choices numbered {numbers}, not from 1 up")
    for word in words:
        number, alternative = choice_of(word)
        if (number == 0) != (alternative == 0) or number > len(numbers):
            raise CaseError(f"{name}: expected word {word:024x} names choice {number}, alternative {alternative}")
    return len(numbers)


def join_parts(parts, all_alternatives):
    beats, program, words = [], [], []
    choices = 0
    plain_errors = {}
    spans = []
    for number, (name, (part_beats, part_program, part_words)) in enumerate(parts):
        part_choices = check_part(name, part_beats, part_program, part_words)
        plain = [word for word in part_words if not word >> 64]

        # Words outside a choice are judged against the open choice, if any,
        # and error words outside a choice against one pool for the whole run.
        if plain and choices:
            raise CaseError(f"{name}: words outside a choice after the choices of an earlier part")
        for word in plain:
            if (word >> 41) & 1:
                if plain_errors.get(word, number) != number:
                    raise CaseError(f"{name}: error word {word:016x} is also expected in part "
                                    f"{plain_errors[word] + 1}, {parts[plain_errors[word]][0]}")
                plain_errors[word] = number

        if number:
            program += part_seam()
        offset = len(beats)
        first = len(program)
        opening = False
        for code, a, b, c in part_program[:-1]:
            if code == OP_WAITBEATS or (code == OP_STATUS_FROM and a != FULL_MASK):
                a += offset
            elif code == OP_CHOICE:
                opening = a == 1
                a += choices
            elif code == OP_CHOICE_FROM and opening:
                # The part starts from reset, so its first choice follows any alternative before it.
                b = all_alternatives
            elif code == OP_DRAIN and number < len(parts) - 1:
                program.append((OP_WAITBEATS, offset + len(part_beats), 0, 0))
                program.append((OP_WAITCLK, max(a, PART_QUIET_CYCLES), 0, 0))
                continue
            program.append((code, a, b, c))
        spans.append((name, offset, len(part_beats), first, len(program) - first, len(part_words),
                      [choices + index + 1 for index in range(part_choices)]))

        for word in part_words:
            if word >> 64:
                word = (word & ~(0xFFFF << 80)) | ((choice_of(word)[0] + choices) << 80)
            words.append(word)
        beats += part_beats
        choices += part_choices
    program.append((OP_END, 0, 0, 0))
    return beats, program, words, spans


def check_joined(beats, program, words, limits):
    sizes = (("beats", len(beats), "MAX_BEATS"), ("operations", len(program), "MAX_OPERATIONS"),
             ("words", len(words), "MAX_WORDS"))
    over = [f"{count} {what} (at most {limits[name]})" for what, count, name in sizes if count > limits[name]]
    if over:
        raise CaseError("the case does not fit the bench: " + ", ".join(over))

    alternatives = {}
    current = 0
    for index, (code, a, b, c) in enumerate(program):
        if code == OP_CHOICE:
            if a != current + 1 or not 1 <= b <= limits["MAX_ALTERNATIVES"]:
                raise CaseError(f"operation {index}: choice {a} with {b} alternatives after choice {current}")
            current = a
            alternatives[a] = b
        elif code in (OP_CHOICE_FROM, OP_STATUS_ALT) and (not current or a >= alternatives[current]):
            raise CaseError(f"operation {index}: alternative {a} of choice {current}, which has no such alternative")
        elif code == OP_WAITBEATS and a > len(beats):
            raise CaseError(f"operation {index}: waits for beat {a} of {len(beats)}")

    counts = {}
    for word in words:
        number, alternative = choice_of(word)
        if number and (number not in alternatives or alternative > alternatives[number]):
            raise CaseError(f"expected word {word:024x} names choice {number}, alternative {alternative}")
        counts[(number, alternative)] = counts.get((number, alternative), 0) + 1
    fullest = max((count for (number, _), count in counts.items() if number), default=0)
    if fullest > limits["MAX_ALTERNATIVE_WORDS"]:
        raise CaseError(f"an alternative holds {fullest} words (at most {limits['MAX_ALTERNATIVE_WORDS']})")

    releases = sum(1 for operation in program if operation[0] == OP_RELEASE)
    if releases != sum(released(beat) for beat in beats):
        raise CaseError(f"{releases} releases for {sum(released(beat) for beat in beats)} released beats")
    return len(alternatives)


def combine(args):
    base = pathlib.Path(os.path.abspath(args.base))
    cases = pathlib.Path(os.path.abspath(args.cases))
    bench = pathlib.Path(os.path.abspath(args.bench))
    limits = bench_limits(bench)
    parts = [(base.name, read_case(base))]
    parts += [(name, read_case(cases / name)) for name in JOBS_PARTS]
    beats, program, words, spans = join_parts(parts, (1 << limits["MAX_ALTERNATIVES"]) - 1)
    choices = check_joined(beats, program, words, limits)

    for name, first_beat, beat_count, first_operation, operation_count, word_count, numbers in spans:
        choice_text = ", choice " + " ".join(str(number) for number in numbers) if numbers else ""
        print(f"  {name}: beats {first_beat} to {first_beat + beat_count - 1}, operations {first_operation} "
              f"to {first_operation + operation_count - 1}, {word_count} words{choice_text}")
    header = (f"// written by python3 scripts/walk_queue_case.py combine --base {relative(base)} "
              f"--cases {relative(cases)}, do not edit")
    folder = pathlib.Path(args.out)
    write_files(folder, header, beats, program, words)
    print(f"{JOBS_CASE}: {len(beats)} beats (at most {limits['MAX_BEATS']}), {len(program)} operations "
          f"(at most {limits['MAX_OPERATIONS']}), {len(words)} expected words (at most {limits['MAX_WORDS']}), "
          f"{choices} choices, in {folder}")


def relative(path):
    return os.path.relpath(path, ROOT)


# run
def label(name):
    return "bench-walk-queue" if name == CASE else name


def file_list(copy, cases, top):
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
    listed = files + bench
    if top == BENCH_TOP:
        listed.append(cases / CASE / f"{BENCH_TOP}.sv")
    missing = [str(path) for path in listed if not path.exists()]
    if missing:
        raise CaseError("missing: " + " ".join(missing))
    return listed


def judge(text, watched):
    lines = text.splitlines()
    summary = [line for line in lines if line.startswith("SUMMARY ")]
    verdict = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    walk = [line for line in lines if line.startswith("WALK-QUEUE ")]
    outcome = [line for line in walk if line.startswith("WALK-QUEUE OUTCOME ")]
    if not summary or not verdict or (watched and len(outcome) != 1):
        raise CaseError("the run ended without the bench's verdict" + (" and the watch's outcome" if watched else ""))
    return lines, walk, verdict[-1], outcome[0].split()[2] if watched else None


def starts_in_order(walk):
    for line in walk:
        if line.startswith("WALK-QUEUE PRB starts in order:"):
            return line.split(":", 1)[1].split()
    raise CaseError("the watch gave no order of starts")


def deepest_queue(walk):
    for line in walk:
        if line.startswith("WALK-QUEUE starts "):
            return int(line.split("deepest queue ")[1].split()[0])
    raise CaseError("the watch gave no queue depth")


# Which condition the watch must show for each case, so that a pass cannot come
# from a stimulus that never reached it
def reached(name, walk, outcome):
    if name == CASE:
        return outcome != "NOT-REACHED", ("no PRB with UEs that never completed had its start dropped "
                                          "on a full walk queue")
    order = starts_in_order(walk)
    if name == COMPLETE_CASE:
        return f"{DROPPED_PRB}(dropped)" in order, f"the start of PRB {DROPPED_PRB} was not dropped"
    full = deepest_queue(walk) == 4 and not any(start.endswith("(dropped)") for start in order)
    return full, "the queue did not reach four jobs, or a start was dropped"


def run_case(args):
    copy = pathlib.Path(args.copy).resolve()
    cases = pathlib.Path(args.cases).resolve() if args.cases else copy / "tests" / "cases"
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    name = args.case
    if name == JOBS_CASE and not args.ports:
        raise CaseError(f"{JOBS_CASE} is judged at the ports alone (--ports)")
    top = PORTS_TOP if args.ports else BENCH_TOP
    target = label(name)
    if not (cases / name / "meta.hex").exists():
        raise CaseError(f"no case {name} under {cases}; the copy holds tracked files only")

    listing = work / f"{name}_{top}.f"
    listing.write_text("".join(f"{os.path.relpath(path, ROOT)}\n" for path in file_list(copy, cases, top)))
    command = shlex.split(args.simulator) + ["-f", str(listing), "--top", top,
                                             f"+test={name}", f"+cases={os.path.relpath(cases, ROOT)}"]
    log = work / f"{name}_{top}.log"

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

    lines, walk, verdict, outcome = judge(log.read_text(), not args.ports)
    failures = [line.strip() for line in lines if line.startswith("ERROR")]
    shown = [line for line in walk if not line.startswith("WALK-QUEUE OUTCOME ")]
    if name != CASE:
        shown = [line for line in shown if "never reached" not in line]
    for line in shown + [line for line in lines if line.startswith("CHOICE ") or line.startswith("SUMMARY ")]:
        print(line)
    print(verdict)
    for line in failures[:6]:
        print("  " + line)
    print(f"log: {log}")

    passed = verdict == "BENCH PASS" and returncode == 0
    if not args.ports:
        condition, missing = reached(name, walk, outcome)
        if not condition:
            raise CaseError(missing + ", so the case tells nothing")
    if name == CASE and not args.ports:
        if outcome in PASSES and passed:
            print(f"{target}: PASS  {PASSES[outcome]}")
            return 0
        if outcome == "FAULT":
            print(f"{target}: FAULT  the damaged PRB whose start was dropped is missing error words "
                  "and error_overflow is clear (a listed miss)")
            return 1
    elif passed:
        print(f"{target}: PASS  every word and STATUS read fits an outcome that the interface allows")
        return 0
    print(f"{target}: FAIL  the bench failed (simulator exit {returncode})")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the files of one case")
    write.add_argument("case", nargs="?", default=CASE, choices=CASES)
    write.add_argument("--out", help="the case's folder (default: tests/cases/CASE)")
    write.add_argument("--fillers", type=int, default=FILLERS,
                       help=f"starts in consecutive cycles ahead of the target ({CASE} only)")
    write.add_argument("--model", default=str(ROOT / MODEL),
                       help="model folder of release 1.1 or later, for the decided words of the other cases")
    joined = commands.add_parser("combine", help=f"write {JOBS_CASE}: the released walk case, then "
                                 f"{', '.join(JOBS_PARTS[:-1])} and {JOBS_PARTS[-1]}, with both resets "
                                 "between parts")
    joined.add_argument("--base", default=str(ROOT / RELEASED_WALK), help="the released walk case's folder")
    joined.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="folder of the walk-queue cases")
    joined.add_argument("--bench", default=str(ROOT / BENCH), help="the bench whose limits the case must fit")
    joined.add_argument("--out", required=True, help=f"the {JOBS_CASE} folder")
    run = commands.add_parser("run", help="run a case on a patched copy")
    run.add_argument("--case", default=CASE, choices=CASES + (JOBS_CASE,))
    run.add_argument("--copy", required=True, help="the copy's folder, with its design.json, rtl and tb")
    run.add_argument("--cases", help="folder that holds the case folders (default: the copy's tests/cases)")
    run.add_argument("--ports", action="store_true",
                     help=f"judge with the plain bench top {PORTS_TOP} alone, without the watch on the context")
    run.add_argument("--work", required=True)
    run.add_argument("--simulator", required=True, help="the simulator's command")
    run.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        if args.command == "write":
            if args.fillers != FILLERS and args.case != CASE:
                raise CaseError(f"--fillers applies to {CASE} alone")
            folder = pathlib.Path(args.out) if args.out else ROOT / "tests" / "cases" / args.case
            write_case(args.case, folder, args.fillers, args.model)
            return 0
        if args.command == "combine":
            combine(args)
            return 0
        return run_case(args)
    except (CaseError, OSError) as error:
        if args.command == "write":
            print(f"write {args.case}: FAILED  {error}")
        elif args.command == "combine":
            print(f"combine {JOBS_CASE}: FAILED  {error}")
        else:
            print(f"{label(args.case)}: CANNOT JUDGE  {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
