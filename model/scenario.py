import random
from dataclasses import dataclass, field

import trf_model as m

# RECORD TYPES OF THE CASE FILES
REC_HIT = 1
REC_MASK = 2
REC_ROAD = 3
REC_APB = 4
REC_RESET = 5
REC_END = 6
REC_FIGURE = 7
REC_OPTION = 8

ROAD_HAS_OTHER = 320     # road record bit: bits 319:192 hold the beat of the bin's other allowed outcome

# APB OPERATION FLAGS
F_WRITE = 1 << 0
F_TIMED = 1 << 1
F_RACY = 1 << 2
F_DEPENDS = 1 << 3
F_CUT = 1 << 4
F_PULSE = 1 << 5
F_PROMPT = 1 << 6
F_NOCHECK = 1 << 7
F_ROADS = 1 << 8
F_BINS = 1 << 9
F_CHAIN = 1 << 10        # setup phase right after the previous transfer's pready, psel held
F_PRESET = 1 << 11       # APB reset of `length` pclk cycles, released with the setup phase
F_SETTLE = 1 << 12       # setup phase once the core reset's ready bound has passed

# SCHEDULE
RELEASE_CYCLE = 12       # the bench releases rst_n at this cycle
FIRST_ACCESS = 60
OP_CYCLES = 40           # budget of one APB transfer in core cycles
SLIP = 30                # a timed transfer may start this much late
EFFECT = OP_CYCLES       # latest core effect after the start
NOMINAL = 12
PROMPT_EARLY = 7         # core effect of a prompt transfer, in cycles after its due cycle
PROMPT_LATE = 14
PULSE_CYCLES = 3         # core reset pulse of a transfer

# ACCESS PHASE IN PCLK CYCLES AT THE NOMINAL CLOCKS
ACCESS_TOP = 6           # top register, or an error found in the decode
ACCESS_CALO = 7
ACCESS_PART = 8
ACCESS_NOT_READY = 2
PRESET_EXTRA = 3         # setup phase driven with the rise of presetn, one cycle ahead of a master in reset
CHAIN_EXTRA = 1          # previous acknowledge still dropping


def access_cycles(op):
    # shortest and longest access phase that the interface gives for a transfer
    if op.not_ready:
        cycles = ACCESS_NOT_READY
    elif op.err:
        cycles = ACCESS_TOP
    else:
        kind = m.decode(op.address)[0]
        region = (op.address >> 12) & 0xF
        cycles = ACCESS_CALO if kind == "calo" else ACCESS_PART if 1 <= region <= 4 else ACCESS_TOP
    if op.flags & F_PRESET:
        cycles += PRESET_EXTRA
    return cycles, cycles + (CHAIN_EXTRA if op.flags & F_CHAIN else 0)


def empty_hits():
    return [[0] * m.LAYERS for _ in range(m.SUPERLAYERS)]


def put(hits, s, l, wire):
    if 0 <= wire < m.WIRES:
        hits[s][l] |= 1 << wire


def segment(hits, s, x, k, layers=range(m.LAYERS)):
    for l in layers:
        put(hits, s, l, x + m.SLOPE_OFFSETS[k][l])


def merge_hits(*sets):
    out = empty_hits()
    for hits in sets:
        for s in range(m.SUPERLAYERS):
            for l in range(m.LAYERS):
                out[s][l] |= hits[s][l]
    return out


def beats_of(hits):
    data = []
    for b in range(m.BEATS_PER_BIN):
        s, half = b // 2, b % 2
        data.append(sum(hits[s][3 * half + l] << (128 * l) for l in range(3)))
    return data


def road_track(hits, g0, k0, middle, outer, rng=None, jitter=0, slopes=None, drop=0):
    # anchor segment in superlayer 0, the others on the road's slots
    positions = (g0, g0, g0 + middle, g0 + middle, g0 + outer, g0 + outer)
    for s in range(m.SUPERLAYERS):
        x = positions[s]
        k = k0 if s == 0 else (slopes[s] if slopes else 0)
        if s and jitter and rng:
            x += rng.randint(-jitter, jitter)
        layers = list(range(m.LAYERS))
        if drop and rng:
            for _ in range(rng.randint(0, drop)):
                layers.remove(rng.choice(layers))
        segment(hits, s, x, k, layers)


@dataclass
class Op:
    cycle: int
    flags: int
    address: int
    wdata: int = 0
    strb: int = 0xF
    arg: int = 0
    length: int = 0
    gap: int = 0
    phase: int = 0
    err: int = 0
    low: int = 0
    high: int = 0
    alt: int = 0
    mask: int = 0xFFFFFFFF
    access: object = None
    manual: bool = False
    not_ready: bool = False
    measured: bool = False


class Scenario:
    def __init__(self, name, seed, depth, release=m.RELEASE_11):
        self.name = name
        self.release = release
        self.rng = random.Random(seed)
        self.depth = depth
        self.beats = []
        self.masks = []
        self.resets = []
        self.pulses = []
        self.ops = []
        self.cursor = FIRST_ACCESS
        self.last_timed = 0
        self.allowed = set()
        self.options = 0
        self.figure = None
        self.end = None
        self.tables = m.Tables()
        self.result = None

    # APB

    def at(self, cycle):
        if cycle < self.cursor:
            raise ValueError(f"{self.name}: APB schedule at {cycle} is behind the cursor {self.cursor}")
        self.cursor = cycle

    def wait(self, cycles):
        self.cursor += cycles

    def op(self, write, address, wdata=0, strb=None, asap=False, flags=0, **kw):
        if strb is None:
            strb = 0xF if write else 0
        flags |= F_WRITE if write else 0
        if not asap:
            flags |= F_TIMED
        op = Op(self.cursor, flags, address, wdata, strb, **kw)
        if not asap:
            self.last_timed = self.cursor
        low = self.last_timed if asap else self.cursor
        op.access = m.Access(self.cursor + NOMINAL, write, address, wdata, strb,
                             window=(low - 4, self.cursor + SLIP + EFFECT + 4))
        self.ops.append(op)
        self.cursor += OP_CYCLES
        return op

    def prompt(self, write, address, wdata=0, span=OP_CYCLES, sweep=False):
        # starts within a few cycles of the cursor, so its core effect is known to a few cycles
        op = Op(self.cursor, F_PROMPT | (F_WRITE if write else 0), address, wdata, 0xF if write else 0)
        op.access = m.Access(self.cursor + (PROMPT_EARLY + PROMPT_LATE) // 2, write, address, wdata, op.strb,
                             window=(self.cursor + PROMPT_EARLY, self.cursor + PROMPT_LATE), ring_sweep=sweep)
        self.ops.append(op)
        self.last_timed = self.cursor
        self.cursor += span
        return op

    def write(self, address, data, **kw):
        return self.op(1, address, data, **kw)

    def read(self, address, **kw):
        return self.op(0, address, **kw)

    def load(self, tables):
        # every known entry of tables, and of the entries filled in, is written through APB
        if not getattr(self, "extra_loaded", False):
            tables = merge_tables(tables, self.extra)
            self.extra_loaded = True
        for p in range(m.PARTS):
            for bank in range(2):
                for word in range(64):
                    for half in range(2):
                        value = tables.dict_halves[p][bank][word][half]
                        if value is not None:
                            self.write(m.dict_address(p, bank, word, half), value, asap=True)
            for entry in range(256):
                if tables.attr[p][entry] is not None:
                    self.write(m.attr_address(p, entry), tables.attr[p][entry], asap=True)
        for outer in range(2):
            for entry in range(256):
                if tables.calo[outer][entry] is not None:
                    self.write(m.calo_address(outer, entry), tables.calo[outer][entry], asap=True)

    # CORE INPUTS

    def bin(self, cycles, hits, sob=True):
        data = beats_of(hits)
        if isinstance(cycles, int):
            cycles = [cycles + b for b in range(m.BEATS_PER_BIN)]
        for b, t in enumerate(cycles):
            self.beats.append(m.Beat(t, int(sob and b == 0), data[b]))
        return cycles[-1]

    def beat(self, cycle, data, sob=0):
        self.beats.append(m.Beat(cycle, sob, data))

    def mask(self, cycle, hodo=0, inner=0, outer=0):
        self.masks.append(m.MaskWord(cycle, (hodo & 0xFFFFFFFF) | ((inner & 0xFFFFFFFF) << 32) | ((outer & 0xFFFFFFFF) << 64)))

    def core_reset(self, cycle, length, phase=0):
        if not 0 <= phase < 128:
            raise ValueError(f"{self.name}: a reset with a phase must fall before the falling edge of its cycle")
        self.resets.append(m.CoreReset(cycle, length, phase))

    # MODEL RUN AND OUTPUT

    def simulate(self, tables=None):
        # transfers are performed in order, so each window ends before the next one's effect
        for before, op, after in zip([None] + self.ops[:-1], self.ops, self.ops[1:] + [None]):
            low, high = op.access.window
            if after is not None:
                high = min(high, after.access.cycle - 1)
            if before is not None:
                low = max(low, before.access.cycle + 1)
            op.access.window = (low, high)
        accesses = [op.access for op in self.ops if op.access is not None]
        for op in self.ops:
            op.access.not_ready = op.not_ready
            op.access.uncertain = bool(op.flags & (F_RACY | F_CUT | F_DEPENDS | F_NOCHECK))
        beats = sorted(self.beats, key=lambda b: b.cycle)
        masks = sorted(self.masks, key=lambda w: w.cycle)
        resets = sorted(self.resets + self.pulses, key=lambda r: r.cycle)
        result, block = m.simulate(beats, masks, resets, accesses, self.depth, tables, self.release)
        self.result = result
        self.block = block
        bad = [h for h in result.hazards if not any(h[1].startswith(a) for a in self.allowed)]
        if bad:
            raise m.ModelError(f"{self.name}: " + "; ".join(f"cycle {t}: {text}" for t, text in bad[:8]))
        for op in self.ops:
            if op.manual:
                continue
            a = op.access
            op.err = a.err
            op.low, op.high, op.mask = a.low, a.high, a.mask
            op.alt = a.low
        return result

    def records(self):
        recs = []

        def rec(kind, cycle, payload):
            recs.append((kind << 504) | ((cycle & 0xFFFFFFFF) << 472) | payload)

        for beat in sorted(self.beats, key=lambda b: b.cycle):
            rec(REC_HIT, beat.cycle, beat.data | (beat.sob << 384))
        for word in sorted(self.masks, key=lambda w: w.cycle):
            rec(REC_MASK, word.cycle, word.data)
        for reset in self.resets:
            rec(REC_RESET, reset.cycle, reset.length | (reset.phase << 32))
        for op in self.ops:
            shortest, longest = access_cycles(op) if op.measured else (0, 0)
            payload = (op.flags | (op.address << 16) | (op.wdata << 32) | (op.strb << 64) | (op.err << 68)
                       | (op.low << 96) | (op.high << 128) | (op.alt << 160) | (op.mask << 192)
                       | ((op.arg & 0xFFFF) << 224) | (op.length << 240) | (op.gap << 256) | (op.phase << 280)
                       | (shortest << 288) | (longest << 296))
            rec(REC_APB, op.cycle, payload)
        for cycle, first, data, _, result in self.result.road_beats:
            payload = data | (first << 128) | (result.number << 136) | (result.last_cycle << 160)
            if result.alternative is not None:
                other = result.alternative.word
                payload |= (1 << ROAD_HAS_OTHER) | (((other if first else other >> 128) & ((1 << 128) - 1)) << 192)
            rec(REC_ROAD, cycle, payload)
        if self.figure:
            start, end, bins = self.figure
            rec(REC_FIGURE, 0, bins | (start << 32) | (end << 64))
        if self.options:
            rec(REC_OPTION, 0, self.options)
        end = self.end
        if end is None:
            last = [b.cycle for b in self.beats] + [r[0] for r in self.result.road_beats] + [op.cycle for op in self.ops]
            end = max(last) + 400
        rec(REC_END, end, 0)
        return recs

    def text(self):
        run = self.name if self.release == m.RELEASE_11 else f"{self.name}, release {self.release}"
        lines = ["// generated by model/gen_cases.py from the reference model; do not edit",
                 f"// run {run}: {len(self.beats)} hit beats, {len(self.masks)} mask words, "
                 f"{len(self.ops)} APB transfers, {len(self.result.road_beats)} road beats"]
        lines += [f"{r:0128x}" for r in self.records()]
        return "\n".join(lines) + "\n"


class FillingTables(m.Tables):
    # Entries that a run reads but its plan left open: dictionary words become empty roads,
    # attribute and calorimeter entries get fixed pseudo-random contents.
    def __init__(self, name, extra):
        super().__init__()
        self.name = name
        self.extra = extra
        self.filled = 0

    def dict_word(self, p, bank, address):
        halves = self.dict_halves[p][bank][address]
        for half in range(2):
            if halves[half] is None:
                halves[half] = 0
                self.extra.dict_halves[p][bank][address][half] = 0
                self.filled += 1
        return super().dict_word(p, bank, address)

    def attr_entry(self, p, entry):
        if self.attr[p][entry] is None:
            rng = random.Random(f"{self.name}/attr/{p}/{entry}")
            value = rng.getrandbits(32)
            self.attr[p][entry] = self.extra.attr[p][entry] = value
            self.filled += 1
        return super().attr_entry(p, entry)

    def calo_entry(self, outer, entry):
        if self.calo[outer][entry] is None:
            rng = random.Random(f"{self.name}/calo/{outer}/{entry}")
            value = rng.getrandbits(32) & rng.getrandbits(32)
            self.calo[outer][entry] = self.extra.calo[outer][entry] = value
            self.filled += 1
        return super().calo_entry(outer, entry)


def merge_tables(plan, extra):
    out = m.Tables()
    for p in range(m.PARTS):
        for bank in range(2):
            for word in range(64):
                for half in range(2):
                    for source in (plan, extra):
                        value = source.dict_halves[p][bank][word][half]
                        if value is not None:
                            out.dict_halves[p][bank][word][half] = value
        for entry in range(256):
            for source in (plan, extra):
                if source.attr[p][entry] is not None:
                    out.attr[p][entry] = source.attr[p][entry]
    for outer in range(2):
        for entry in range(256):
            for source in (plan, extra):
                if source.calo[outer][entry] is not None:
                    out.calo[outer][entry] = source.calo[outer][entry]
    return out


def set_road(plan, p, w, k, r, middle, outer, road_class):
    address = (k << 4) | (w >> 1)
    bank, slot = r >> 2, r & 3
    half, shift = slot >> 1, 16 * (slot & 1)
    halves = plan.dict_halves[p][bank][address]
    for h in range(2):
        if halves[h] is None:
            halves[h] = 0
    halves[half] = (halves[half] & ~(0xFFFF << shift)) | (m.road_field(middle, outer, road_class) << shift)


def get_road(plan, p, w, k, r):
    address = (k << 4) | (w >> 1)
    bank, slot = r >> 2, r & 3
    value = plan.dict_halves[p][bank][address][slot >> 1]
    if value is None:
        return None
    road = (value >> (16 * (slot & 1))) & 0xFFFF
    return m.signed4(road & 0xF), m.signed4((road >> 4) & 0xF), road >> 8


def make(name, seed, builder, depth, allowed=(), release=m.RELEASE_11):
    extra = m.Tables()
    for _ in range(6):
        scn = Scenario(name, seed, depth, release)
        scn.extra = extra
        scn.allowed = set(allowed)
        builder(scn)
        filling = FillingTables(name, extra)
        scn.simulate(filling)
        if not filling.filled:
            scn.simulate(None)
            return scn
    raise m.ModelError(f"{name}: table contents did not settle")
