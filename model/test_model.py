"""Self-checks of the reference model; run with pytest or as a script."""

import cmath
import math
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import pmud_model as pm  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent


def tone_elements(u, k, amplitude, gain=1.0, rng=None, sigma=0.0):
    elements = []
    for n in range(12):
        value = amplitude * gain * cmath.exp(1j * math.pi * pm.PHI[u][n] / 4) * cmath.exp(2j * math.pi * k * n / 12)
        if rng is not None:
            value += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        elements.append((max(-32768, min(32767, round(value.real))), max(-32768, min(32767, round(value.imag)))))
    return elements


def test_base_phase_matches_package():
    text = (ROOT / "rtl" / "pmud_pkg.sv").read_text()
    table = {int(u): int(word, 16) for u, word in re.findall(r"5'd(\d+): base_phase = 24'h([0-9a-fA-F]+);", text)}
    assert len(table) == 30
    for u in range(30):
        assert pm.base_phase_word(u) == table[u], u


def test_gold_zero_init_is_x1():
    x1 = [1] + [0] * 30
    for n in range(pm.NC + 200):
        x1.append(x1[n + 3] ^ x1[n])
    assert pm.gold(0, 200) == x1[pm.NC:pm.NC + 200]


def test_gold_x1_state_at_start():
    # x1(1569..1599) packed LSB first, the state that many implementations load directly
    x1 = [1] + [0] * 30
    for n in range(pm.NC):
        x1.append(x1[n + 3] ^ x1[n])
    assert sum(x1[pm.NC - 31 + i] << i for i in range(31)) == 0x54D21B24


def test_gold_is_linear_in_c_init():
    rng = random.Random(1)
    zero = pm.gold(0, 500)
    for _ in range(10):
        a = rng.randrange(1 << 31)
        b = rng.randrange(1 << 31)
        ca, cb, cab = pm.gold(a, 500), pm.gold(b, 500), pm.gold(a ^ b, 500)
        assert all(x ^ y ^ z == w for x, y, z, w in zip(ca, cb, zero, cab))


def test_gold_balance_and_hopping_ranges():
    c = pm.gold(0x2A5, 4000)
    ones = sum(c)
    assert 1800 < ones < 2200
    for n_id in (0, 1, 29, 30, 511, 1023):
        for slot in range(20):
            u, ncs = pm.slot_sequence(n_id, slot, 1)
            assert 0 <= u < 30
            assert len(ncs) == 14 and all(0 <= v < 12 for v in ncs)
        assert pm.group_number(n_id, 5, 0) == n_id % 30


def test_despread_table():
    for phi in (1, -1, 3, -3):
        for i, q in ((1000, -300), (-32768, 32767), (5, 7)):
            exact = complex(i, q) * math.sqrt(2) * cmath.exp(-1j * phi * math.pi / 4)
            re_, im_ = pm.despread_element(i, q, phi)
            assert abs(exact.real - re_) < 1e-6 and abs(exact.imag - im_) < 1e-6


def test_shift_round_saturate():
    assert pm.shift_round_saturate(3, 1) == 2
    assert pm.shift_round_saturate(-3, 1) == -1
    assert pm.shift_round_saturate(-5, 2) == -1
    assert pm.shift_round_saturate(-6, 2) == -1
    assert pm.shift_round_saturate(-7, 2) == -2
    assert pm.shift_round_saturate(65535, 0) == 511
    assert pm.shift_round_saturate(-65536, 7) == -512
    assert pm.shift_round_saturate(511 * 128 + 63, 7) == 511


def test_dft_matches_float():
    rng = random.Random(2)
    for _ in range(300):
        z = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(12)]
        x = pm.dft12(z)
        bound = 4 * abs(pm.DFT_K - math.sqrt(3) * 1024) * 2 * 1024 * math.sqrt(2) + 1
        for k in range(12):
            exact = sum(complex(*z[n]) * cmath.exp(-2j * math.pi * k * n / 12) for n in range(12))
            assert abs(complex(*x[k]) - 2048 * exact) <= bound
            assert abs(x[k][0]) < 1 << 26 and abs(x[k][1]) < 1 << 26
            rounded = complex(pm.round_bin(x[k][0]), pm.round_bin(x[k][1]))
            assert abs(rounded - exact / 4) <= 1.0


def test_full_scale_tone():
    z = [(round(511 * math.cos(2 * math.pi * 5 * n / 12)), round(511 * math.sin(2 * math.pi * 5 * n / 12))) for n in range(12)]
    bins = [(pm.round_bin(a), pm.round_bin(b)) for a, b in pm.dft12(z)]
    assert 1520 <= bins[5][0] <= 1535 and abs(bins[5][1]) <= 2
    z = [(511, 0)] * 12
    assert pm.round_bin(pm.dft12(z)[0][0]) == 1533


def test_despread_puts_tone_on_its_shift():
    for u in range(30):
        for m0 in range(12):
            for ncs in (0, 7):
                k = (m0 + ncs) % 12
                z = pm.despread(tone_elements(u, k, 9000), u, 7)
                energy = pm.energies(z, ncs)
                peak = max(range(12), key=lambda s: energy[s])
                assert peak == m0, (u, m0, ncs)
                assert energy[m0] > 1000 * max(e for s, e in enumerate(energy) if s != m0) + 1


def test_owners_example():
    owner, records = pm.build_owners([{"m0": 0, "mode": 1}, {"m0": 1, "mode": 1}])
    assert [s for s in range(12) if owner[s] == 0] == [0, 2, 3, 6, 8, 9]
    assert records[0]["noise"] == [2, 8] and records[1]["noise"] == [5, 11]
    owner, records = pm.build_owners([{"m0": 0, "mode": 1}, {"m0": 3, "mode": 0}])
    assert records[1]["hyp_mask"] == 0 and records[0]["hyp_mask"] == 0xF


def _prb_beats(rng, u, ncs_a, ncs_b, transmitters, sigma):
    beats = []
    for half, ncs in ((0, ncs_a), (1, ncs_b)):
        for beam in range(64):
            total = [0j] * 12
            for m0, offset, amplitude, beams in transmitters:
                if beam in beams:
                    k = (m0 + offset + ncs) % 12
                    for n in range(12):
                        total[n] += amplitude * cmath.exp(1j * math.pi * pm.PHI[u][n] / 4) * cmath.exp(2j * math.pi * k * n / 12)
            beats.append([(round(v.real + rng.gauss(0, sigma)), round(v.imag + rng.gauss(0, sigma))) for v in total])
    return beats


def test_decision_tone_and_noise():
    rng = random.Random(3)
    subsets = [[1, 2, 3, 4], [10, 11, 12, 13], [20, 21, 22, 23], [30, 30, 31, 32]]
    ues = [{"index": 4, "m0": 2, "mode": 1, "subsets": subsets}]
    u, ncs = pm.slot_sequence(77, 3, 1)
    for offset, harq in ((0, 0), (3, 1), (6, 3), (9, 2)):
        beats = _prb_beats(rng, u, ncs[10], ncs[11], [(2, offset, 6000, {20, 21, 22, 23})], 400)
        words, details = pm.decide_prb(beats, u, ncs[10], ncs[11], 7, ues, 0x0400, 0, 17, 3)
        word = words[0]
        assert (word >> 40) & 1 == 0, details
        assert (word >> 37) & 3 == harq
        assert (word >> 35) & 3 == 2
        assert (word >> 31) & 0xF == (2 + offset) % 12
        assert (word >> 56) == 4 and (word >> 51) & 0x1F == 3 and (word >> 42) & 0x1FF == 17
    dtx = 0
    for _ in range(20):
        beats = _prb_beats(rng, u, ncs[10], ncs[11], [], 400)
        words, _ = pm.decide_prb(beats, u, ncs[10], ncs[11], 7, ues, 0x0800, 0, 17, 3)
        dtx += (words[0] >> 40) & 1
        assert (words[0] >> 37) & 7 == 0 or (words[0] >> 40) & 1 == 0
    assert dtx == 20


def test_mode2_and_mode1_same_offset():
    rng = random.Random(4)
    u, ncs = pm.slot_sequence(5, 0, 0)
    a = {"index": 0, "m0": 0, "mode": 1, "subsets": [[1, 2, 3, 4]] * 4}
    b = {"index": 1, "m0": 1, "mode": 2, "subsets": [[40, 41, 42, 43]] * 4}
    beats = _prb_beats(rng, u, ncs[0], ncs[1], [(0, 3, 5000, {1, 2}), (1, 3, 5000, {41, 42})], 300)
    words, _ = pm.decide_prb(beats, u, ncs[0], ncs[1], 7, [a, b], 0x0400, 0, 9, 0)
    assert (words[0] >> 37) & 7 == 0b001
    assert (words[1] >> 37) & 7 == 0b100


def test_block_framing_and_swap():
    block = pm.Pmud()
    subsets = [[5, 6, 7, 8]] * 4
    assert block.ahb_write(pm.ADDR_CARRIER, 7 | (100 << 4)) == pm.OKAY
    for index, (prb, m0) in enumerate(((3, 0), (3, 4), (8, 1))):
        entry = pm.make_entry(prb, m0, 0, subsets)
        for word in range(4):
            assert block.ahb_write(pm.ADDR_TABLE + 16 * index + 4 * word, (entry >> (32 * word)) & 0xFFFFFFFF) == pm.OKAY
    for word in range(4):
        block.ahb_write(pm.ADDR_TABLE + 16 * 3 + 4 * word, 0)
    assert block.ahb_write(pm.ADDR_COMMIT, 6) == pm.OKAY
    assert block.ahb_write(pm.ADDR_TABLE, 0) == pm.ERROR
    block.sequence_ready()
    noise = [(0, 0)] * 12
    for i in range(128):
        block.beat(3, 12 + i // 64, i % 64, noise)
    for i in range(10):
        block.beat(8, 12 + i // 64, i % 64, noise)
    for i in range(128):
        block.beat(9, 12 + i // 64, i % 64, noise)
    assert len(block.decided) == 2
    assert sorted(block.errors) == [pm.error_word(2, 6, 8)]
    assert block.status() == (1 << 16) | (6 << 4) | 8 | 2


def test_dft_parts_match_dft():
    import gen_cases
    rng = random.Random(5)
    for _ in range(50):
        z = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(12)]
        x = pm.dft12(z)
        for k2, (total, center, difference) in enumerate(gen_cases.dft_parts(z)):
            sums = {0: 2048 * total, 1: 1024 * center - 1j * pm.DFT_K * difference,
                    2: 1024 * center + 1j * pm.DFT_K * difference}
            for k1, value in sums.items():
                assert complex(*x[(4 * k1 + 9 * k2) % 12]) == value


# fault replicas: a case must give other words when one of these faults is present

def _recorded(build):
    """Builds a case and keeps the context of every PRB that the model decides."""
    contexts = []
    original = pm.Pmud._complete

    def complete(self):
        if self.current["loaded"] and not self.current["late"]:
            contexts.append(self.current)
        original(self)

    pm.Pmud._complete = complete
    try:
        build()
    finally:
        pm.Pmud._complete = original
    return contexts


def _decide_rtl(acc, ue, record, threshold, floor, stuck=()):
    """Decision as the hardware orders it; a pair (a, b) in stuck no longer lets an
    unmasked a beat a masked b without comparing."""
    shifts = record["hyp_shift"] + [record["hyp_shift"][0]] * (4 - len(record["hyp_shift"]))
    mask = record["hyp_mask"]
    values = []
    for s in shifts:
        best_j = max(range(4), key=lambda j: (acc[s][j], -j))
        values.append((acc[s][best_j], best_j))
    winner = None
    for a in range(4):
        beats = True
        for b in range(4):
            if a == b:
                continue
            wins = values[a][0] >= values[b][0] if a < b else values[a][0] > values[b][0]
            masked = not (mask >> b) & 1 and (a, b) not in stuck
            beats = beats and bool((mask >> a) & 1) and (masked or wins)
        if beats:
            winner = a
    energy, h, j = (0, 0, 0) if winner is None else (values[winner][0], winner, values[winner][1])
    noise = sum(acc[s][j] for s in record["noise"])
    count = len(record["noise"])
    detected = 256 * energy * count > threshold * noise if count else 256 * energy > threshold * floor
    harq, sr = pm.HYP_RESULT[ue["mode"]][h] if detected else (0, 0)
    return detected, harq, sr, j, shifts[h], energy


def _prepare(contexts):
    """Per decided PRB: each vector's beam, n_cs, DFT and prime-factor sums."""
    import gen_cases
    prepared = []
    for context in contexts:
        u, ncs = context["sequence"]
        l0 = context["l0"]
        vectors = []
        for i, elements in enumerate(context["beats"]):
            z = pm.despread(elements, u, context["shift"])
            vectors.append((i % 64, ncs[l0] if i < 64 else ncs[l0 + 1], pm.dft12(z), gen_cases.dft_parts(z)))
        prepared.append((context, vectors))
    return prepared


def _clean_bins(x, parts):
    return [[pm.round_bin(part) for part in value] for value in x]


def _prb_words(context, vectors, bins_of=_clean_bins, decide=None):
    decide = decide or _decide_rtl
    energy_vectors = []
    for beam, ncs, x, parts in vectors:
        bins = bins_of(x, parts)
        energy_vectors.append((beam, [bins[(s + ncs) % 12][0] ** 2 + bins[(s + ncs) % 12][1] ** 2 for s in range(12)]))
    owner, records = pm.build_owners(context["loaded"])
    acc = pm.combine(energy_vectors, owner, context["loaded"])
    words = []
    for ue, record in zip(context["loaded"], records):
        detected, harq, sr, j, shift, energy = decide(acc, ue, record, context["threshold"], context["floor"])
        words.append(pm.result_word(ue["index"], context["slot"], context["prb"], dtx=0 if detected else 1,
                                    sr=sr, harq=harq, subset=j, shift=shift, metric=(energy >> 14) & 0xFFFF))
    return words


def _fault_seen(prepared, good, **fault):
    return any(_prb_words(context, vectors, **fault) != words for (context, vectors), words in zip(prepared, good))


def test_noise_case_sees_masked_maximum_faults():
    import gen_cases
    prepared = _prepare(_recorded(gen_cases.case_noise))
    good = [_prb_words(context, vectors) for context, vectors in prepared]
    for (context, _), words in zip(prepared, good):
        u, ncs = context["sequence"]
        l0 = context["l0"]
        assert words == pm.decide_prb(context["beats"], u, ncs[l0], ncs[l0 + 1], context["shift"], context["loaded"],
                                      context["threshold"], context["floor"], context["prb"], context["slot"])[0]
    pairs = [(a, b) for a in range(4) for b in range(4) if a != b]

    # only four-hypothesis UEs, whose every mask bit has a real shift behind it
    def faulty(stuck):
        def decide(acc, ue, record, threshold, floor):
            return _decide_rtl(acc, ue, record, threshold, floor, stuck if ue["mode"] else ())
        return decide

    for stuck in [[pair] for pair in pairs] + [pairs]:
        assert _fault_seen(prepared, good, decide=faulty(set(stuck))), stuck


def _bin_round_rtl(base, difference, negate, fault=None):
    """pmud_bin_round with an optional fault on the subtracted term:
    (term, bit 6 value) or an error added to X."""
    taken = (2048 * difference) if negate else (256 + 16 + 2) * difference
    added = (256 + 16 + 2) * difference if negate else 2048 * difference
    if fault is not None and fault[0] == "error":
        taken -= fault[1]
    elif fault is not None:
        term = {"sum": taken, "4": 16 * difference, "1": 2 * difference}[fault[0]]
        stuck = (term & ~64) | (fault[1] << 6)
        taken += stuck - term
    return (1024 * base + added - taken + 4096) >> 13


# (k1, part) -> NEGATE of the instance, as the lane connects them
BIN_ROUND_NEGATE = {(1, 0): False, (1, 1): True, (2, 0): True, (2, 1): False}


def _faulty_bins(instances, fault):
    def bins_of(x, parts):
        bins = _clean_bins(x, parts)
        for k2, (_, center, difference) in enumerate(parts):
            for k1 in (1, 2):
                for part in (0, 1):
                    if (k1, k2, part) not in instances:
                        continue
                    base = int(center.imag if part else center.real)
                    d = int(difference.real if part else difference.imag)
                    negate = BIN_ROUND_NEGATE[(k1, part)]
                    k = (4 * k1 + 9 * k2) % 12
                    assert _bin_round_rtl(base, d, negate) == bins[k][part]
                    bins[k][part] = _bin_round_rtl(base, d, negate, fault)
        return bins
    return bins_of


def test_boundary_case_sees_bin_rounding_faults():
    import gen_cases
    prepared = _prepare(_recorded(gen_cases.case_boundary))
    good = [_prb_words(context, vectors) for context, vectors in prepared]
    every = [(k1, k2, part) for k1 in (1, 2) for k2 in range(4) for part in (0, 1)]
    faults = []
    for instance in every:
        negate = BIN_ROUND_NEGATE[(instance[0], instance[2])]
        kinds = [("error", 64), ("error", -64)]
        kinds += [("sum", 1)] if negate else [("sum", 0), ("sum", 1), ("4", 0), ("4", 1), ("1", 0), ("1", 1)]
        faults += [({instance}, kind) for kind in kinds]
    for negate in (False, True):
        group = {i for i in every if BIN_ROUND_NEGATE[(i[0], i[2])] == negate}
        faults += [(group, ("sum", 1)), (group, ("error", 64)), (group, ("error", -64))]
        if not negate:
            faults += [(group, ("sum", 0))]
    missed = [(sorted(instances), fault) for instances, fault in faults
              if not _fault_seen(prepared, good, bins_of=_faulty_bins(instances, fault))]
    assert not missed, missed


def test_case_files_are_current():
    import tempfile
    import gen_cases
    folder = ROOT / "tests" / "cases"
    assert folder.is_dir(), "tests/cases is missing; run python3 model/gen_cases.py"
    with tempfile.TemporaryDirectory() as scratch:
        for name, build in gen_cases.CASES.items():
            build().write_files(pathlib.Path(scratch) / name)
            for file in ("meta.hex", "beats.hex", "program.hex", "expect.hex"):
                fresh = (pathlib.Path(scratch) / name / file).read_text()
                assert (folder / name / file).read_text() == fresh, f"{name}/{file} differs from the generator"


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]

if __name__ == "__main__":
    for test in TESTS:
        test()
        print("pass", test.__name__)
    print(len(TESTS), "passed")
