"""Bit-exact reference model of pmud (PMUD specification, Arithmetic and Framing)."""

import copy

# TS 38.211, Table 5.2.2.2-2, phi(0..11) for M_ZC = 12
PHI = [
    [-3, 1, -3, -3, -3, 3, -3, -1, 1, 1, 1, -3],
    [-3, 3, 1, -3, 1, 3, -1, -1, 1, 3, 3, 3],
    [-3, 3, 3, 1, -3, 3, -1, 1, 3, -3, 3, -3],
    [-3, -3, -1, 3, 3, 3, -3, 3, -3, 1, -1, -3],
    [-3, -1, -1, 1, 3, 1, 1, -1, 1, -1, -3, 1],
    [-3, -3, 3, 1, -3, -3, -3, -1, 3, -1, 1, 3],
    [1, -1, 3, -1, -1, -1, -3, -1, 1, 1, 1, -3],
    [-1, -3, 3, -1, -3, -3, -3, -1, 1, -1, 1, -3],
    [-3, -1, 3, 1, -3, -1, -3, 3, 1, 3, 3, 1],
    [-3, -1, -1, -3, -3, -1, -3, 3, 1, 3, -1, -3],
    [-3, 3, -3, 3, 3, -3, -1, -1, 3, 3, 1, -3],
    [-3, -1, -3, -1, -1, -3, 3, 3, -1, -1, 1, -3],
    [-3, -1, 3, -3, -3, -1, -3, 1, -1, -3, 3, 3],
    [-3, 1, -1, -1, 3, 3, -3, -1, -1, -3, -1, -3],
    [1, 3, -3, 1, 3, 3, 3, 1, -1, 1, -1, 3],
    [-3, 1, 3, -1, -1, -3, -3, -1, -1, 3, 1, -3],
    [-1, -1, -1, -1, 1, -3, -1, 3, 3, -1, -3, 1],
    [-1, 1, 1, -1, 1, 3, 3, -1, -1, -3, 1, -3],
    [-3, 1, 3, 3, -1, -1, -3, 3, 3, -3, 3, -3],
    [-3, -3, 3, -3, -1, 3, 3, 3, -1, -3, 1, -3],
    [3, 1, 3, 1, 3, -3, -1, 1, 3, 1, -1, -3],
    [-3, 3, 1, 3, -3, 1, 1, 1, 1, 3, -3, 3],
    [-3, 3, 3, 3, -1, -3, -3, -1, -3, 1, 3, -3],
    [3, -1, -3, 3, -3, -1, 3, 3, 3, -3, -1, -3],
    [-3, -1, 1, -3, 1, 3, 3, 3, -1, -3, 3, 3],
    [-3, 3, 1, -1, 3, 3, -3, 1, -1, 1, -1, 1],
    [-1, 1, 3, -3, 1, -1, 1, -1, -1, -3, 1, -1],
    [-3, -3, 3, 3, 3, -3, -1, 1, -3, 3, 1, -3],
    [1, -1, 3, 1, 1, -1, -1, -1, 1, 3, -3, 1],
    [-3, 3, -3, 3, -3, -3, 3, -1, -1, 1, 3, -3],
]

PHASE_CODE = {1: 0, -1: 1, 3: 2, -3: 3}

NC = 1600
DFT_K = 1774
ACC_MAX = (1 << 30) - 1
MAX_UES = 6
BANK_ENTRIES = 256

# hypothesis offsets m_cs and (harq, sr) per mode, TS 38.213 clauses 9.2.3 and 9.2.5
HYP_OFFSETS = {0: [0, 6], 1: [0, 3, 6, 9], 2: [0, 6, 3, 9]}
HYP_RESULT = {
    0: [(0b00, 0), (0b01, 0)],
    1: [(0b00, 0), (0b01, 0), (0b11, 0), (0b10, 0)],
    2: [(0b00, 0), (0b01, 0), (0b00, 1), (0b01, 1)],
}

ID_VALUE = 0x504D5544
THRESHOLD_RESET = 0x0400

ADDR_ID = 0x000
ADDR_CARRIER = 0x004
ADDR_THRESHOLD = 0x008
ADDR_NOISE_FLOOR = 0x00C
ADDR_COMMIT = 0x010
ADDR_WITHDRAW = 0x014
ADDR_STATUS = 0x018
ADDR_STATUS_CLEAR = 0x01C
ADDR_HOST_STATUS = 0x020
ADDR_TABLE = 0x1000

OKAY = 0
ERROR = 1


class UncertainOutcome(Exception):
    """The specification does not fix the outcome of this scenario."""


def base_phase_word(u):
    word = 0
    for n, phi in enumerate(PHI[u]):
        word |= PHASE_CODE[phi] << (2 * n)
    return word


# sequence generator

def gold(c_init, length):
    total = NC + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n + NC] ^ x2[n + NC] for n in range(length)]


def byte_at(c, start):
    return sum(c[start + m] << m for m in range(8))


def group_number(n_id, slot, group_hop_en):
    f_ss = n_id % 30
    f_gh = 0
    if group_hop_en:
        c = gold(n_id // 30, 16 * slot + 8)
        f_gh = byte_at(c, 16 * slot) % 30
    return (f_gh + f_ss) % 30


def cyclic_shifts(n_id, slot):
    c = gold(n_id, 112 * slot + 8 * 14)
    return [byte_at(c, 112 * slot + 8 * symbol) % 12 for symbol in range(14)]


def slot_sequence(n_id, slot, group_hop_en):
    return group_number(n_id, slot, group_hop_en), cyclic_shifts(n_id, slot)


# despreader

def despread_element(i, q, phi):
    if phi == 1:
        return i + q, q - i
    if phi == -1:
        return i - q, q + i
    if phi == 3:
        return q - i, -i - q
    return -i - q, i - q


def shift_round_saturate(value, shift):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return max(-512, min(511, value))


def despread(elements, u, shift):
    out = []
    for n, (i, q) in enumerate(elements):
        re, im = despread_element(i, q, PHI[u][n])
        out.append((shift_round_saturate(re, shift), shift_round_saturate(im, shift)))
    return out


# correlator lane

def _minus_j(v):
    return v[1], -v[0]


def _plus_j(v):
    return -v[1], v[0]


def _add(*values):
    return sum(v[0] for v in values), sum(v[1] for v in values)


def _neg(v):
    return -v[0], -v[1]


def dft12(z):
    y = []
    for n2 in range(4):
        a = z[(3 * n2) % 12]
        b = z[(4 + 3 * n2) % 12]
        c = z[(8 + 3 * n2) % 12]
        y0 = (2048 * (a[0] + b[0] + c[0]), 2048 * (a[1] + b[1] + c[1]))
        common = (2048 * a[0] - 1024 * (b[0] + c[0]), 2048 * a[1] - 1024 * (b[1] + c[1]))
        rotated = _minus_j((DFT_K * (b[0] - c[0]), DFT_K * (b[1] - c[1])))
        y1 = _add(common, rotated)
        y2 = _add(common, _neg(rotated))
        y.append((y0, y1, y2))
    x = [None] * 12
    for k1 in range(3):
        v0, v1, v2, v3 = (y[n2][k1] for n2 in range(4))
        z0 = _add(v0, v1, v2, v3)
        z1 = _add(v0, _minus_j(v1), _neg(v2), _plus_j(v3))
        z2 = _add(v0, _neg(v1), v2, _neg(v3))
        z3 = _add(v0, _plus_j(v1), _neg(v2), _minus_j(v3))
        for k2, value in enumerate((z0, z1, z2, z3)):
            x[(4 * k1 + 9 * k2) % 12] = value
    return x


def round_bin(value):
    return max(-2048, min(2047, (value + 4096) >> 13))


def energies(z, ncs):
    bins = [(round_bin(re), round_bin(im)) for re, im in dft12(z)]
    return [bins[(s + ncs) % 12][0] ** 2 + bins[(s + ncs) % 12][1] ** 2 for s in range(12)]


# UE table entry

def make_entry(prb, m0, mode, subsets, valid=1):
    entry = valid & 1
    entry |= (prb & 0x1FF) << 1
    entry |= (m0 & 0xF) << 10
    entry |= (mode & 3) << 14
    for j in range(4):
        for k in range(4):
            entry |= (subsets[j][k] & 63) << (16 + 24 * j + 6 * k)
    return entry


def parse_entry(entry):
    return {
        "valid": entry & 1,
        "prb": (entry >> 1) & 0x1FF,
        "m0": (entry >> 10) & 0xF,
        "mode": (entry >> 14) & 3,
        "subsets": [[(entry >> (16 + 24 * j + 6 * k)) & 63 for k in range(4)] for j in range(4)],
    }


# shift owners, combining and decision

def build_owners(ues):
    """ues: list of dicts with m0 and mode, in table order."""
    owner = [None] * 12
    records = []
    for index, ue in enumerate(ues):
        shifts = [(ue["m0"] + offset) % 12 for offset in HYP_OFFSETS[ue["mode"]]]
        mask = 0
        for h, s in enumerate(shifts):
            if owner[s] is None:
                owner[s] = index
                mask |= 1 << h
        records.append({"hyp_shift": shifts, "hyp_mask": mask, "noise": []})
    free = [s for s in range(12) if owner[s] is None]
    for q, s in enumerate(free):
        index = q % len(ues)
        owner[s] = index
        records[index]["noise"].append(s)
    return owner, records


def combine(vectors, owner, ues):
    """vectors: list of (beam, energies[12]); returns acc[s][j]."""
    beam_sets = [[set(subset) for subset in ue["subsets"]] for ue in ues]
    acc = [[0] * 4 for _ in range(12)]
    for beam, energy in vectors:
        for s in range(12):
            if owner[s] is None:
                continue
            for j in range(4):
                if beam in beam_sets[owner[s]][j]:
                    acc[s][j] = min(ACC_MAX, acc[s][j] + energy[s])
    return acc


def result_word(index, slot, prb, error=0, dtx=0, sr=0, harq=0, subset=0, shift=0, metric=0):
    word = (index & 0xFF) << 56
    word |= (slot & 0x1F) << 51
    word |= (prb & 0x1FF) << 42
    word |= (error & 1) << 41
    word |= (dtx & 1) << 40
    word |= (sr & 1) << 39
    word |= (harq & 3) << 37
    word |= (subset & 3) << 35
    word |= (shift & 0xF) << 31
    word |= metric & 0xFFFF
    return word


def error_word(index, slot, prb):
    return result_word(index, slot, prb, error=1, dtx=1)


def decide_ue(acc, ue, record, threshold, floor):
    # the winner is the largest unmasked candidate, the lower 4h + j on a tie
    best = None
    best_h = 0
    best_j = 0
    for h in range(len(record["hyp_shift"])):
        if not (record["hyp_mask"] >> h) & 1:
            continue
        for j in range(4):
            value = acc[record["hyp_shift"][h]][j]
            if best is None or value > best:
                best, best_h, best_j = value, h, j
    if best is None:
        best = 0
    noise = sum(acc[s][best_j] for s in record["noise"])
    count = len(record["noise"])
    if count:
        detected = 256 * best * count > threshold * noise
    else:
        detected = 256 * best > threshold * floor
    harq, sr = HYP_RESULT[ue["mode"]][best_h] if detected else (0, 0)
    return {
        "detected": detected, "harq": harq, "sr": sr, "subset": best_j,
        "shift": record["hyp_shift"][best_h], "energy": best, "noise": noise, "count": count,
    }


def prb_vectors(beats, u, ncs_a, ncs_b, shift):
    """beats: 128 lists of 12 (I, Q), beat i = half i // 64, beam i % 64."""
    vectors = []
    for i, elements in enumerate(beats):
        z = despread(elements, u, shift)
        vectors.append((i % 64, energies(z, ncs_a if i < 64 else ncs_b)))
    return vectors


def decide_prb(beats, u, ncs_a, ncs_b, shift, ues, threshold, floor, prb, slot):
    """ues: loaded UEs in table order, dicts with index, m0, mode, subsets."""
    if not ues:
        return [], []
    owner, records = build_owners(ues)
    acc = combine(prb_vectors(beats, u, ncs_a, ncs_b, shift), owner, ues)
    words = []
    details = []
    for ue, record in zip(ues, records):
        d = decide_ue(acc, ue, record, threshold, floor)
        words.append(result_word(
            ue["index"], slot, prb, dtx=0 if d["detected"] else 1, sr=d["sr"], harq=d["harq"],
            subset=d["subset"], shift=d["shift"], metric=(d["energy"] >> 14) & 0xFFFF))
        details.append(d)
    return words, details


# block

class Params:
    def __init__(self, carrier=0, threshold=THRESHOLD_RESET, floor=0):
        self.shift = carrier & 0xF
        self.n_id = (carrier >> 4) & 0x3FF
        self.group_hop_en = (carrier >> 16) & 1
        self.threshold = threshold & 0xFFFF
        self.floor = floor & 0x3FFFFFFF


class Pmud:
    """Block-level model. Host accesses and beats are applied in one order that the
    scenario makes certain; sequence_ready marks a received commit as ready."""

    UNKNOWN = "unknown"

    def __init__(self):
        self.banks = [[None] * BANK_ENTRIES for _ in range(2)]
        self.words = []
        self.decided = []
        self.errors = []
        self.prb_log = []
        self.fabric_reset()
        self.compute_reset()
        self.compute_reset_seen = 0

    # fabric side
    def fabric_reset(self, entry_in_flight=None):
        self.carrier = 0
        self.threshold = THRESHOLD_RESET
        self.noise_floor = 0
        self.hold = [0, 0, 0]
        self.compute_reset_seen = 0
        if hasattr(self, "pending"):
            self.pending = None
        if entry_in_flight is not None:
            self.banks[1 - self.active_bank][entry_in_flight] = self.UNKNOWN

    def fabric_params(self):
        return Params(self.carrier, self.threshold, self.noise_floor)

    @staticmethod
    def _listed(addr):
        return addr in (0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020) or \
            0x1000 <= addr <= 0x1FFC

    def ahb_write(self, addr, data, size=2):
        if size != 2 or addr & 3 or not self._listed(addr) or addr in (ADDR_ID, ADDR_STATUS):
            return ERROR
        table = addr >= ADDR_TABLE
        if (table or addr == ADDR_COMMIT) and (self.compute_reset_seen or self.pending is not None):
            return ERROR
        if addr in (ADDR_CARRIER, ADDR_THRESHOLD, ADDR_NOISE_FLOOR):
            if addr == ADDR_CARRIER:
                self.carrier = data & 0x13FFF
            elif addr == ADDR_THRESHOLD:
                self.threshold = data & 0xFFFF
            else:
                self.noise_floor = data & 0x3FFFFFFF
            self.params = self.fabric_params()
        elif addr == ADDR_COMMIT:
            self._commit(data & 0x1F)
        elif addr == ADDR_WITHDRAW:
            self.pending = None
        elif addr == ADDR_STATUS_CLEAR:
            for bit in (16, 17, 18):
                if (data >> bit) & 1:
                    self.sticky[bit] = 0
        elif addr == ADDR_HOST_STATUS:
            if data & 1:
                self.compute_reset_seen = 0
        elif table:
            word = (addr >> 2) & 3
            if word < 3:
                self.hold[word] = data
            else:
                entry = (data << 96) | (self.hold[2] << 64) | (self.hold[1] << 32) | self.hold[0]
                self.banks[1 - self.active_bank][(addr >> 4) & 0xFF] = entry
        return OKAY

    def ahb_read(self, addr):
        if addr & 3 or not self._listed(addr):
            return ERROR, 0
        if addr == ADDR_ID:
            return OKAY, ID_VALUE
        if addr == ADDR_CARRIER:
            return OKAY, self.carrier
        if addr == ADDR_THRESHOLD:
            return OKAY, self.threshold
        if addr == ADDR_NOISE_FLOOR:
            return OKAY, self.noise_floor
        if addr == ADDR_STATUS:
            return OKAY, self.status()
        if addr == ADDR_HOST_STATUS:
            return OKAY, self.compute_reset_seen
        return OKAY, 0

    # compute side
    def compute_reset(self):
        self.params = Params()
        self.bank_valid = [0, 0]
        self.active_bank = 0
        self.active_slot = 0
        self.active_sequence = None
        self.pending = None
        self.walk_pointer = 0
        self.sticky = {16: 0, 17: 0, 18: 0}
        self.previous_prb = None
        self.previous_complete = False
        self.current = None
        self.compute_reset_seen = 1
        # the fabric side replays its parameter set after the release
        if hasattr(self, "carrier"):
            self.params = self.fabric_params()

    def _commit(self, slot):
        sequence = slot_sequence(self.params.n_id, slot, self.params.group_hop_en)
        self.pending = {"slot": slot, "sequence": sequence, "ready": False}

    def sequence_ready(self):
        if self.pending is not None:
            self.pending["ready"] = True

    def status(self):
        word = 1 if self.pending is not None else 0
        word |= self.active_bank << 1
        word |= self.bank_valid[0] << 2
        word |= self.bank_valid[1] << 3
        word |= (self.active_slot & 0x1F) << 4
        for bit, value in self.sticky.items():
            word |= value << bit
        return word

    def status_mask(self):
        """STATUS bits whose value the specification fixes (the shadow bank's valid bit is not)."""
        return 0x1 | 0x2 | (1 << (2 + self.active_bank)) | 0x1F0 | (7 << 16)

    def _walk(self, prb):
        bank = self.banks[self.active_bank]
        pointer = self.walk_pointer
        skipped = 0
        entries = []
        while pointer < BANK_ENTRIES:
            entry = bank[pointer]
            if entry is None or entry is self.UNKNOWN:
                raise UncertainOutcome(f"walk reads entry {pointer} of bank {self.active_bank}, not written")
            fields = parse_entry(entry)
            if not fields["valid"]:
                break
            if fields["prb"] < prb:
                skipped += 1
            elif fields["prb"] == prb:
                fields["index"] = pointer
                entries.append(fields)
            else:
                break
            pointer += 1
        self.walk_pointer = pointer
        return skipped, entries

    def preview(self, prb):
        """Entries, sequence, slot and parameters that a PRB starting now would get."""
        trial = copy.copy(self)
        trial.sticky = dict(self.sticky)
        trial.pending = copy.deepcopy(self.pending)
        trial.words, trial.decided, trial.errors, trial.prb_log = [], [], [], []
        trial.bank_valid = list(self.bank_valid)
        trial.current = None
        context = trial._start_context(prb, 12)
        return context

    def _start_context(self, prb, l0):
        if self.pending is not None:
            if self.pending["ready"]:
                self.active_bank = 1 - self.active_bank
                self.bank_valid[self.active_bank] = 1
                self.active_slot = self.pending["slot"]
                self.active_sequence = self.pending["sequence"]
                self.walk_pointer = 0
                self.pending = None
            else:
                self.sticky[18] = 1
        skipped, entries = 0, []
        if self.bank_valid[self.active_bank]:
            skipped, entries = self._walk(prb)
        if 100 < skipped <= 127:
            raise UncertainOutcome(f"PRB {prb}: {skipped} entries to skip")
        loaded = []
        walk_errors = []
        for fields in entries:
            if fields["mode"] == 3 or len(loaded) == MAX_UES:
                walk_errors.append(fields)
            else:
                loaded.append(fields)
        return {
            "prb": prb, "l0": l0, "slot": self.active_slot, "sequence": self.active_sequence,
            "shift": self.params.shift, "threshold": self.params.threshold,
            "floor": self.params.floor, "entries": entries, "loaded": loaded,
            "walk_errors": walk_errors, "late": skipped > 127, "skipped": skipped, "beats": [],
        }

    def _damage(self):
        context = self.current
        self.current = None
        self.sticky[16] = 1
        for fields in context["entries"]:
            self._emit_error(error_word(fields["index"], context["slot"], context["prb"]))
        self.prb_log.append((context["prb"], "damaged", len(context["entries"])))

    def _emit_error(self, word):
        self.errors.append(word)
        self.words.append(word)

    def _complete(self):
        context = self.current
        self.current = None
        slot, prb = context["slot"], context["prb"]
        for fields in context["walk_errors"]:
            self._emit_error(error_word(fields["index"], slot, prb))
        if context["late"]:
            for fields in context["loaded"]:
                self._emit_error(error_word(fields["index"], slot, prb))
            self.prb_log.append((prb, "late", len(context["entries"])))
            return
        details = []
        if context["loaded"]:
            u, ncs = context["sequence"]
            l0 = context["l0"]
            words, details = decide_prb(
                context["beats"], u, ncs[l0], ncs[l0 + 1], context["shift"], context["loaded"],
                context["threshold"], context["floor"], prb, slot)
            self.decided.extend(words)
            self.words.extend(words)
        self.prb_log.append((prb, "complete", details))

    def beat(self, prb, symbol, beam, elements):
        start = beam == 0 and (self.previous_prb is None or prb != self.previous_prb or self.previous_complete)
        self.previous_prb = prb
        self.previous_complete = False
        if start:
            if self.current is not None:
                self._damage()
            if symbol > 12:
                raise UncertainOutcome("PRB start on symbol 13")
            self.current = self._start_context(prb, symbol)
            self.current["beats"].append(elements)
            return
        context = self.current
        if context is None:
            return
        count = len(context["beats"])
        expected_symbol = context["l0"] + (1 if count >= 64 else 0)
        if beam == count % 64 and prb == context["prb"] and symbol == expected_symbol:
            context["beats"].append(elements)
            if len(context["beats"]) == 128:
                self.previous_complete = True
                self._complete()
        else:
            self._damage()
