import bisect
import heapq
import re
from dataclasses import dataclass, field
from pathlib import Path

# SIZES
WIRES = 128
PARTS = 4
PART_WIRES = 32
SLICE_WIRES = 36
LAYERS = 6
SUPERLAYERS = 6
BEATS_PER_BIN = 12
ANCHORS_PER_BIN = 16
QUEUE_DEPTH = 16
BEST = 4
MERGED = 8
TRIGGERS = 16
IDLE_CYCLES = 64
BLOCK_ID = 0x54524601
MATCH_THRESHOLD_RESET = 5

# RELEASES
RELEASE_11 = "1.1"
RELEASE_12 = "1.2"      # adds HODO_WINDOW.HODO_ONLY
RELEASE_13 = "1.3"      # adds the mask ring's check of run enable in cycle 2
RELEASES = (RELEASE_11, RELEASE_12, RELEASE_13)
HODO_ONLY = 1 << 2      # HODO_WINDOW bit, stored from release 1.2

SLOPE_OFFSETS = (
    (0, 0, 0, 0, 0, 0),
    (0, 0, 1, 1, 2, 2),
    (0, 0, -1, -1, -2, -2),
    (0, 1, 0, 1, 0, 1),
)

# PIPELINE CYCLES, COUNTED FROM THE LAST BEAT OF A BIN
SLICE_CYCLE = 2
COPY_CYCLE = 3
FIRST_ADMISSION = 10
FIRST_READ = 18
LAST_READ = 33
ROAD_FIRST = 52
ROAD_SECOND = 53
RESET_SETTLE = 4
RESET_DELAY = 3         # edges from a change of rst_n to the registers' reset or release
IDLE_ABANDON = IDLE_CYCLES + 2   # first beat after the last accepted one that finds an idle-closed bin
IDLE_MARGIN = 3
CONTROL_SPREAD = 90     # a timed run enable write lands somewhere in this many cycles
RING_EMPTY_DELAY = 2    # cycles from a clear of run enable to the first copy that finds the ring emptied
BOTH_MISSING = ((0, 1), (0, 1))     # hodoscope and calorimeter words of a copy, with their missing flags
UNBOUNDED = 10**9

# TOP REGISTERS
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
MASK_SKEW = 0x00C
BINS = 0x010
MASK_MISSING = 0x014
BEATS_IGNORED = 0x018
TRIGGER_BASE = 0x040

# PARTITION REGISTERS (LOCAL WORD ADDRESSES)
DICT0 = 0x000
DICT1 = 0x080
ATTR = 0x100
MATCH_THRESHOLD = 0x200
HODO_WINDOW = 0x201
ROADS_TESTED = 0x280
ANCHORS_DROPPED = 0x281
MATCHES = 0x282
MATCHES_REFUSED = 0x283
PART_BINS = 0x284

PART_COUNTERS = {
    ROADS_TESTED: "roads_tested",
    ANCHORS_DROPPED: "anchors_dropped",
    MATCHES: "matches",
    MATCHES_REFUSED: "matches_refused",
    PART_BINS: "part_bins",
}
TOP_COUNTERS = {BINS: "bins", MASK_MISSING: "mask_missing", BEATS_IGNORED: "beats_ignored"}


def part_address(p, local):
    return 0x1000 * (p + 1) + 4 * local


def dict_address(p, bank, word, half):
    return part_address(p, (DICT1 if bank else DICT0) + 2 * word + half)


def attr_address(p, entry):
    return part_address(p, ATTR + entry)


def calo_address(outer, entry):
    return (0x6000 if outer else 0x5000) + 4 * entry


def trigger_address(j):
    return TRIGGER_BASE + 4 * j


def ring_rule(release):
    return RELEASES.index(release) >= RELEASES.index(RELEASE_13)


def history_depth(pkg=None):
    if pkg is None:
        pkg = Path(__file__).resolve().parent.parent / "rtl" / "trf_pkg.sv"
    text = Path(pkg).read_text()
    found = re.search(r"parameter\s+int\s+HISTORY_DEPTH\s*=\s*(\d+)\s*;", text)
    if not found:
        raise ValueError(f"HISTORY_DEPTH not found in {pkg}")
    return int(found.group(1))


def signed4(value):
    return value - 16 if value & 8 else value


def road_field(middle, outer, road_class):
    return (middle & 0xF) | ((outer & 0xF) << 4) | ((road_class & 0xFF) << 8)


def attr_word(momentum, charge, paddle, region, spare=0):
    return (momentum & 31) | ((charge & 1) << 5) | ((paddle & 31) << 6) | ((region & 0xFF) << 11) | ((spare & 0x1FFF) << 19)


def trigger_word(mom_min=0, mom_max=31, charge0=1, charge1=1, need_hodo=0, need_inner=0, need_outer=0, mult=0):
    return ((mom_min & 31) | ((mom_max & 31) << 5) | (charge0 << 10) | (charge1 << 11) | (need_hodo << 12)
            | (need_inner << 13) | (need_outer << 14) | ((mult & 15) << 16))


class ModelError(Exception):
    pass


# BIN-LEVEL FUNCTION

def slice_data(beat_even, beat_odd, p):
    data = 0
    for l in range(LAYERS):
        beat = beat_even if l < 3 else beat_odd
        layer = (beat >> (128 * (l % 3))) & ((1 << WIRES) - 1)
        for i in range(SLICE_WIRES):
            wire = 32 * p - 2 + i
            if 0 <= wire < WIRES and (layer >> wire) & 1:
                data |= 1 << (36 * l + i)
    return data


def find_segments(fired):
    layers = [(fired >> (36 * l)) & ((1 << 36) - 1) for l in range(LAYERS)]
    anchors = 0
    mask = 0
    for w in range(PART_WIRES):
        for k in range(4):
            offsets = SLOPE_OFFSETS[k]
            fires = sum((layers[l] >> (w + offsets[l] + 2)) & 1 for l in range(LAYERS))
            if fires >= 4:
                anchors |= 1 << (4 * w + k)
                mask |= 1 << w
    return anchors, mask


def edge_lo(mask_list):
    return sum(((mask_list[s] >> i) & 1) << (9 * s + i) for s in range(5) for i in range(9))


def edge_hi(mask_list):
    return sum(((mask_list[s] >> (23 + i)) & 1) << (9 * s + i) for s in range(5) for i in range(9))


def extended_masks(own, lo_in, hi_in):
    # positions -9..40 held at bit position + 9
    result = []
    for s in range(5):
        lo = (lo_in >> (9 * s)) & 0x1FF
        hi = (hi_in >> (9 * s)) & 0x1FF
        result.append(lo | (own[s] << 9) | (hi << 41))
    return result


def confirms(extended, slot):
    return any((extended >> (slot + d + 9)) & 1 for d in (-1, 0, 1) if -9 <= slot + d <= 40)


@dataclass
class Match:
    road_class: int
    anchor: int
    slope: int
    count: int
    road: int
    issue: int


@dataclass
class Candidate:
    partition: int
    road_class: int
    anchor: int
    slope: int
    count: int
    hodo: int
    momentum: int
    charge: int
    paddle: int
    region: int
    inner: int = 0
    outer: int = 0

    @property
    def score(self):
        return 2 * self.count + self.hodo

    def record40(self, overflow):
        return (self.road_class | (self.anchor << 8) | (self.slope << 13) | (self.count << 15) | (self.hodo << 18)
                | (self.momentum << 19) | (self.charge << 24) | (self.paddle << 25) | (self.region << 30)
                | (1 << 38) | (overflow << 39))

    def record28(self):
        return (self.momentum | (self.charge << 5) | (self.road_class << 6) | ((32 * self.partition + self.anchor) << 14)
                | (self.count << 21) | (self.hodo << 24) | (self.inner << 25) | (self.outer << 26) | (1 << 27))


def admit(matches_per_anchor, holds_after_read=True):
    # One anchor's matches per cycle from cycle 10; one read per cycle in 18..33.
    unread = 0
    admitted = []
    refused = 0
    reads = 0
    for cycle in range(FIRST_ADMISSION, LAST_READ + 1):
        read_now = 1 if FIRST_READ <= cycle <= LAST_READ and unread > 0 else 0
        issue = cycle - FIRST_ADMISSION
        taken = 0
        if issue < len(matches_per_anchor):
            reads_left = QUEUE_DEPTH if cycle < FIRST_READ else LAST_READ - cycle
            holds = unread - read_now if holds_after_read else unread
            for match in matches_per_anchor[issue]:
                if holds + taken < reads_left:
                    admitted.append(match)
                    taken += 1
                else:
                    refused += 1
        reads += read_now
        unread += taken - read_now
    if unread:
        raise ModelError("admission left unread entries")
    return admitted, refused


@dataclass
class PartitionBin:
    anchors: int
    masks: list
    issued: list
    dropped: int
    matches: list
    admitted: list
    refused: int
    best: list
    overflow: int
    rule_differs: bool
    candidates: list = field(default_factory=list)


def partition_bin(p, anchors, masks_ext, tables, regs, hodo_mask):
    order = [i for i in range(128) if (anchors >> i) & 1]
    issued = order[:ANCHORS_PER_BIN]
    dropped = len(order) - len(issued)
    threshold = regs.match_threshold[p]
    matches_per_anchor = []
    for n, position in enumerate(issued):
        w, k = position >> 2, position & 3
        address = (k << 4) | (w >> 1)
        words = [tables.dict_word(p, bank, address) for bank in (0, 1)]
        found = []
        for r in range(8):
            road = (words[r >> 2] >> (16 * (r & 3))) & 0xFFFF
            middle = signed4(road & 0xF)
            outer = signed4((road >> 4) & 0xF)
            road_class = road >> 8
            slots = (w, w + middle, w + middle, w + outer, w + outer)
            count = 1 + sum(confirms(masks_ext[s], slots[s]) for s in range(5))
            if road_class and count >= threshold:
                found.append(Match(road_class, w, k, count, r, n))
        matches_per_anchor.append(found)
    admitted, refused = admit(matches_per_anchor, True)
    other, other_refused = admit(matches_per_anchor, False)
    rule_differs = (len(other) != len(admitted)) or other_refused != refused
    window = regs.hodo_window[p]
    candidates = []
    for match in admitted:
        attr = tables.attr_entry(p, match.road_class)
        paddle = (attr >> 6) & 31
        hodo = int(any((hodo_mask >> b) & 1 for b in range(paddle - window, paddle + window + 1) if 0 <= b < 32))
        candidates.append(Candidate(p, match.road_class, match.anchor, match.slope, match.count, hodo,
                                    attr & 31, (attr >> 5) & 1, paddle, (attr >> 11) & 0xFF))
    # With HODO_ONLY a candidate without a hodoscope hit is still admitted and read, but never ranked.
    ranked = [c for c in candidates if c.hodo or not regs.hodo_only[p]]
    best = sorted(ranked, key=lambda c: -c.score)[:BEST]
    overflow = int(dropped > 0 or refused > 0)
    return PartitionBin(anchors, masks_ext, issued, dropped, matches_per_anchor, admitted, refused, best,
                        overflow, rule_differs, candidates)


def cand_data(part):
    data = 0
    for j in range(BEST):
        record = part.best[j].record40(part.overflow) if j < len(part.best) else (part.overflow << 39)
        data |= record << (40 * j)
    return data


def trigger_bits(merged, triggers):
    bits = 0
    for j, condition in enumerate(triggers):
        mom_min = condition & 31
        mom_max = (condition >> 5) & 31
        charge_ok = ((condition >> 10) & 1, (condition >> 11) & 1)
        need_hodo = (condition >> 12) & 1
        need_inner = (condition >> 13) & 1
        need_outer = (condition >> 14) & 1
        mult = (condition >> 16) & 15
        count = sum(1 for c in merged
                    if mom_min <= c.momentum <= mom_max and charge_ok[c.charge]
                    and (c.hodo or not need_hodo) and (c.inner or not need_inner) and (c.outer or not need_outer))
        if mult and count >= mult:
            bits |= 1 << j
    return bits


@dataclass
class BinResult:
    number: int
    tag: int
    sob_cycle: int
    last_cycle: int
    first: int
    hodo_missing: int
    calo_missing: int
    hodo_mask: int
    calo_inner: int
    calo_outer: int
    parts: list
    merged: list
    triggers: int
    overflow: int
    word: int
    ring_differs: bool = False
    fired: list = None
    alternative: object = None      # the other outcome of a copy that a swept clear of run enable may precede


def evaluate_bin(fired, tables, regs, number, sob_cycle, last_cycle, first, hodo_field, calo_fields, missing):
    own = []
    anchors = []
    for p in range(PARTS):
        results = [find_segments(fired[p][s]) for s in range(SUPERLAYERS)]
        anchors.append(results[0][0])
        own.append([results[s][1] for s in range(1, SUPERLAYERS)])
    parts = []
    for p in range(PARTS):
        lo_in = edge_hi(own[p - 1]) if p > 0 else 0
        hi_in = edge_lo(own[p + 1]) if p < PARTS - 1 else 0
        masks_ext = extended_masks(own[p], lo_in, hi_in)
        parts.append(partition_bin(p, anchors[p], masks_ext, tables, regs, hodo_field))
    pool = [c for part in parts for c in part.best]
    merged = sorted(pool, key=lambda c: -c.score)[:MERGED]
    calo_inner, calo_outer = calo_fields
    for c in merged:
        c.inner = int((tables.calo_entry(0, c.region) & calo_inner) != 0)
        c.outer = int((tables.calo_entry(1, c.region) & calo_outer) != 0)
    triggers = trigger_bits(merged, regs.trigger)
    overflow = int(any(part.overflow for part in parts))
    tag = number & 0xFF
    word = (tag | (triggers << 8) | (len(merged) << 24) | (overflow << 28) | (missing[0] << 29)
            | (missing[1] << 30) | (int(first) << 31))
    for n, c in enumerate(merged):
        word |= c.record28() << (32 + 28 * n)
    return BinResult(number, tag, sob_cycle, last_cycle, int(first), missing[0], missing[1], hodo_field,
                     calo_inner, calo_outer, parts, merged, triggers, overflow, word)


# TABLES AND REGISTERS

class Tables:
    # SRAM contents survive a core reset; None marks an entry never written.
    def __init__(self):
        self.dict_halves = [[[[None, None] for _ in range(64)] for _ in range(2)] for _ in range(PARTS)]
        self.attr = [[None] * 256 for _ in range(PARTS)]
        self.calo = [[None] * 256, [None] * 256]

    def dict_word(self, p, bank, address):
        lo, hi = self.dict_halves[p][bank][address]
        if lo is None or hi is None:
            raise ModelError(f"partition {p} dictionary bank {bank} word {address} read but never loaded")
        return lo | (hi << 32)

    def attr_entry(self, p, entry):
        if self.attr[p][entry] is None:
            raise ModelError(f"partition {p} attribute entry {entry} read but never loaded")
        return self.attr[p][entry]

    def calo_entry(self, outer, entry):
        if self.calo[outer][entry] is None:
            raise ModelError(f"{'outer' if outer else 'inner'} calorimeter entry {entry} read but never loaded")
        return self.calo[outer][entry]


class Registers:
    def __init__(self):
        self.run = 0
        self.skew_hodo = 0
        self.skew_calo = 0
        self.trigger = [0] * TRIGGERS
        self.match_threshold = [MATCH_THRESHOLD_RESET] * PARTS
        self.hodo_window = [0] * PARTS
        self.hodo_only = [0] * PARTS


def decode(address):
    region = (address >> 12) & 0xF
    word = (address >> 2) & 0x3FF
    byte = word * 4
    if region == 0:
        if byte == ID:
            return ("id", None, "ro")
        if byte == CONTROL:
            return ("control", None, "rw")
        if byte == STATUS:
            return ("status", None, "ro")
        if byte == MASK_SKEW:
            return ("skew", None, "idle")
        if byte in TOP_COUNTERS:
            return ("counter", (None, TOP_COUNTERS[byte]), "ro")
        if TRIGGER_BASE <= byte < TRIGGER_BASE + 4 * TRIGGERS:
            return ("trigger", (byte - TRIGGER_BASE) // 4, "idle")
        return ("unmapped", None, None)
    if 1 <= region <= 4:
        p = region - 1
        if word < DICT1:
            return ("dict", (p, 0, word >> 1, word & 1), "idle")
        if word < ATTR:
            return ("dict", (p, 1, (word - DICT1) >> 1, word & 1), "idle")
        if word < MATCH_THRESHOLD:
            return ("attr", (p, word - ATTR), "idle")
        if word == MATCH_THRESHOLD:
            return ("threshold", p, "idle")
        if word == HODO_WINDOW:
            return ("hodo_window", p, "idle")
        if word in PART_COUNTERS:
            return ("counter", (p, PART_COUNTERS[word]), "ro")
        return ("unmapped", None, None)
    if region in (5, 6) and word < 256:
        return ("calo", (region - 5, word), "idle")
    return ("unmapped", None, None)


# BLOCK TIMELINE

@dataclass
class Beat:
    cycle: int
    sob: int
    data: int
    accepted: bool = False
    ignored: bool = False
    bin_number: int = -1


@dataclass
class MaskWord:
    cycle: int
    data: int
    window: int = -1
    dropped: bool = False


@dataclass
class CoreReset:
    cycle: int              # cycle in which rst_n falls
    length: int
    phase: int = 0          # fall in 1/256 of the period after the rising edge, 0 at the falling edge


@dataclass
class Access:
    cycle: int              # nominal cycle at which the core performs it
    write: int
    address: int
    wdata: int = 0
    strb: int = 0xF
    window: tuple = None    # earliest and latest core cycle of the access
    not_ready: bool = False  # core ready is low: the access must fail
    uncertain: bool = False  # cut by a reset: its effect is unknown
    ring_sweep: bool = False  # a clear of run enable whose landing against nearby copies gives two outcomes
    err: int = 0
    data: int = 0
    low: int = 0
    high: int = 0
    mask: int = 0xFFFFFFFF
    kind: str = ""
    target: object = None
    epoch: int = 0


@dataclass
class Result:
    bins: list = field(default_factory=list)
    abandoned: list = field(default_factory=list)
    idle_abandoned: list = field(default_factory=list)
    road_beats: list = field(default_factory=list)
    hazards: list = field(default_factory=list)
    counters: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    masks: list = field(default_factory=list)
    accesses: list = field(default_factory=list)


class Block:
    def __init__(self, depth=None, tables=None, release=RELEASE_11):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.ring_rule = ring_rule(release)
        self.sweeps = []
        self.depth = history_depth() if depth is None else depth
        self.tables = tables if tables is not None else Tables()
        self.result = Result()
        self.epoch = 0
        self.reset_cycles = []
        self.run_changes = [(-10**9, 0)]
        self.accepted_cycles = []
        self.active_spans = []
        self.reset_state(None)

    def hazard(self, cycle, text):
        self.result.hazards.append((cycle, text))

    def reset_state(self, cycle):
        self.regs = Registers()
        self.run_was_clear = True
        self.bins_accepted = 0
        self.current = None
        self.history = [[[] for _ in range(SUPERLAYERS)] for _ in range(PARTS)]
        self.ring = [None] * 4
        self.ring_kept = [None] * 4
        self.window = 0
        self.run_start = None
        self.in_reset_until = -10**9
        self.held_until = -10**9
        if cycle is not None:
            self.run_changes.append((cycle, 0))

    def count(self, name, part, amount, early, late):
        if amount:
            self.result.counters.append((self.epoch, name, part, amount, early, late))

    # EVENTS

    def core_reset(self, event):
        # The registers are reset RESET_DELAY edges after rst_n falls; the cycles before are normal operation.
        t = event.cycle + RESET_DELAY
        self.epoch += 1
        self.reset_cycles.append(t)
        for first, second in zip(self.result.road_beats[0::2], self.result.road_beats[1::2]):
            if first[0] < t <= second[0]:
                self.hazard(t, "core reset between the two road beats of a bin")
            if second[0] >= t:
                first[3] = second[3] = True
        if self.current is not None:
            self.active_spans.append((self.current["sob"], t))
        self.active_spans = [(start, min(end, t + 2)) for start, end in self.active_spans]
        self.pending = [item for item in self.pending if item[3][0] != "finish"]
        heapq.heapify(self.pending)
        self.reset_state(t)
        self.in_reset_until = t + event.length + RESET_SETTLE
        self.held_until = t + event.length

    def set_run(self, cycle, value):
        if value == self.regs.run:
            return
        self.regs.run = value
        self.run_changes.append((cycle, value))
        if not value:
            self.run_was_clear = True
            # The entries clear at the end of the cycle after the clear, so a copy in that cycle still finds them.
            self.push(cycle + RING_EMPTY_DELAY, 0, ("empty", None))

    def mask(self, word):
        if word.cycle <= self.in_reset_until:
            self.hazard(word.cycle, "mask word during or right after a core reset")
            word.dropped = True
            return
        word.window = self.window
        self.ring_kept[self.window % 4] = (self.window, word.data)
        if not self.regs.run:
            word.dropped = True
            return
        self.ring[self.window % 4] = (self.window, word.data)

    def beat(self, beat):
        t = beat.cycle
        if t < self.held_until:
            return  # rst_n is low: the beat is not seen and not counted
        if t <= self.in_reset_until:
            self.hazard(t, "hit beat right after a core reset")
            return
        self.close_on_idle(t)
        current = self.current
        if beat.sob:
            if current is not None and len(current["beats"]) < BEATS_PER_BIN:
                if not self.regs.run:
                    self.hazard(t, "hit_sob with run enable clear inside a bin")
                self.abandon(t)
            if self.regs.run:
                self.start_bin(beat)
                return
            beat.ignored = True
            self.count("beats_ignored", None, 1, t, t + 6)
            return
        if current is not None and len(current["beats"]) < BEATS_PER_BIN:
            self.add_beat(beat)
            return
        beat.ignored = True
        self.count("beats_ignored", None, 1, t, t + 6)

    def abandon(self, t):
        current = self.current
        self.result.abandoned.append((current["number"], current["sob"], t))
        self.active_spans.append((current["sob"], t + 12))
        if current["first"]:
            self.hazard(t, "the first bin of a run is abandoned")
        self.current = None

    def idle_rise(self, last, t):
        # first beat cycle after the last accepted beat that finds the block idle, if it is not after t
        candidates = [last + IDLE_ABANDON] + [c + 1 for c, _ in self.run_changes if last + IDLE_ABANDON < c + 1 <= t]
        for r in sorted(candidates):
            if r <= t and not self.run_at(r - 1):
                return r
        return None

    def close_on_idle(self, t):
        # An open bin is abandoned in the cycle in which the block turns idle, so its later beats are ignored.
        current = self.current
        if current is None:
            return
        rise = self.idle_rise(self.accepted_cycles[-1], t)
        if rise is None:
            return
        margin = IDLE_MARGIN if rise == self.accepted_cycles[-1] + IDLE_ABANDON else CONTROL_SPREAD
        if t - rise < margin:
            self.hazard(t, "hit beat at the idle rise of an open bin")
        self.result.idle_abandoned.append((current["number"], current["sob"], rise))
        self.active_spans.append((current["sob"], rise + 2))
        self.current = None

    def start_bin(self, beat):
        t = beat.cycle
        first = self.run_was_clear
        if first:
            self.run_was_clear = False
            self.history = [[[] for _ in range(SUPERLAYERS)] for _ in range(PARTS)]
            self.ring = [None] * 4
            self.ring_kept = [None] * 4
            self.window = 0
            self.run_start = t
        number = self.bins_accepted
        self.bins_accepted += 1
        self.count("bins", None, 1, t, t + 6)
        self.current = {"number": number, "sob": t, "first": first, "beats": [], "fired": [[0] * SUPERLAYERS for _ in range(PARTS)]}
        self.add_beat(beat)

    def add_beat(self, beat):
        current = self.current
        beat.accepted = True
        beat.bin_number = current["number"]
        self.accepted_cycles.append(beat.cycle)
        current["beats"].append(beat.data)
        b = len(current["beats"]) - 1
        if b % 2:
            s = b // 2
            for p in range(PARTS):
                raw = slice_data(current["beats"][b - 1], beat.data, p)
                stored = self.history[p][s]
                fired = raw
                for old in stored:
                    fired |= old
                current["fired"][p][s] = fired
                stored.insert(0, raw)
                del stored[self.depth - 1:]
        if b == BEATS_PER_BIN - 1:
            current["last"] = beat.cycle
            self.active_spans.append((current["sob"], beat.cycle + ROAD_SECOND))
            self.push(beat.cycle + COPY_CYCLE, 2, ("finish", current))
            self.current = None

    def take(self, ring, n, skew):
        index = n - skew
        entry = ring[index % 4] if index >= 0 else None
        if entry is not None and entry[0] == index:
            return entry[1], 0
        return 0, 1

    def finish(self, t, current):
        n = self.window
        taken = (self.take(self.ring, n, self.regs.skew_hodo), self.take(self.ring, n, self.regs.skew_calo))
        kept = (self.take(self.ring_kept, n, self.regs.skew_hodo), self.take(self.ring_kept, n, self.regs.skew_calo))
        ring_differs = kept != taken
        if self.ring_rule and not self.run_at(t - 1):
            taken = BOTH_MISSING    # run enable clear in cycle 2
        self.window += 1
        self.ring[self.window % 4] = None
        self.ring_kept[self.window % 4] = None
        result = self.copy_result(current, taken)
        result.ring_differs = ring_differs
        other = self.swept_outcome(t, taken, kept)
        missing = result.hodo_missing + result.calo_missing
        if other is None:
            self.count("mask_missing", None, missing, t - 1, t + 8)
        else:
            result.alternative = self.copy_result(current, other)
            other_missing = result.alternative.hodo_missing + result.alternative.calo_missing
            # the count of the other outcome may or may not be added, so it raises only the upper bound
            self.count("mask_missing", None, min(missing, other_missing), t - 1, t + 8)
            self.count("mask_missing", None, abs(missing - other_missing), t - 1, UNBOUNDED)
        self.result.bins.append(result)
        c0 = current["last"]
        for p, part in enumerate(result.parts):
            self.count("roads_tested", p, 8 * len(part.issued), c0, c0 + 35)
            self.count("anchors_dropped", p, part.dropped, c0, c0 + 35)
            self.count("matches", p, len(part.admitted), c0, c0 + 35)
            self.count("matches_refused", p, part.refused, c0, c0 + 35)
            self.count("part_bins", p, 1, c0, c0 + 8)
        self.result.road_beats.append([c0 + ROAD_FIRST, 1, result.word & ((1 << 128) - 1), False, result])
        self.result.road_beats.append([c0 + ROAD_SECOND, 0, result.word >> 128, False, result])

    def copy_result(self, current, fields):
        (hodo_word, hodo_missing), (calo_word, calo_missing) = fields
        hodo = hodo_word & 0xFFFFFFFF
        calo = ((calo_word >> 32) & 0xFFFFFFFF, (calo_word >> 64) & 0xFFFFFFFF)
        result = evaluate_bin(current["fired"], self.tables, self.regs, current["number"], current["sob"],
                              current["last"], current["first"], hodo, calo, (hodo_missing, calo_missing))
        result.fired = current["fired"]
        return result

    def swept_outcome(self, t, taken, kept):
        # A swept clear that may land in cycle 2 of this bin or after it leaves two outcomes: both fields missing,
        # or the fields of a ring that took every word up to cycle 2.
        near = [(lo, hi) for lo, hi in self.sweeps if lo - 3 <= t - 1 <= hi + 1]
        if not near:
            return None
        lo, hi = near[0]
        if len(near) > 1 or any(self.run_start < c < lo for c, _ in self.run_changes):
            self.hazard(t, "swept clear of run enable after another run enable change")
            return None
        if self.run_at(t - 1) and taken != kept:
            self.hazard(t, "mask word dropped ahead of a swept clear of run enable")
        if not lo <= t - 1 < hi:
            return None
        other = BOTH_MISSING if self.run_at(t - 1) else kept
        return other if other != taken else None

    def access(self, event):
        event.epoch = self.epoch
        kind, target, access = decode(event.address)
        event.kind = kind
        event.target = target
        if event.cycle <= self.in_reset_until and not (event.not_ready or event.uncertain):
            self.hazard(event.cycle, "access while the core is in reset")
        if event.not_ready:
            event.err = 1
            return
        if event.uncertain:
            if event.write and kind in ("dict", "attr", "calo"):
                self.forget(kind, target)
            return
        err = (kind == "unmapped" or (event.write and access == "ro") or (event.write and event.strb != 0xF)
               or (access == "idle" and not self.idle(event.cycle)))
        event.err = int(err)
        if err:
            return
        if event.write:
            self.write(kind, target, event.wdata, event.cycle)
        else:
            event.data = self.read(kind, target)

    def forget(self, kind, target):
        if kind == "dict":
            p, bank, word, half = target
            self.tables.dict_halves[p][bank][word][half] = None
        elif kind == "attr":
            self.tables.attr[target[0]][target[1]] = None
        else:
            self.tables.calo[target[0]][target[1]] = None

    def write(self, kind, target, data, cycle):
        regs = self.regs
        if kind == "control":
            self.set_run(cycle, data & 1)
        elif kind == "skew":
            regs.skew_hodo = data & 3
            regs.skew_calo = (data >> 4) & 3
        elif kind == "trigger":
            regs.trigger[target] = data & 0x000F7FFF
        elif kind == "threshold":
            regs.match_threshold[target] = data & 7
        elif kind == "hodo_window":
            regs.hodo_window[target] = data & 3
            if self.release != RELEASE_11:
                regs.hodo_only[target] = int(bool(data & HODO_ONLY))
        elif kind == "dict":
            p, bank, word, half = target
            self.tables.dict_halves[p][bank][word][half] = data & 0xFFFFFFFF
        elif kind == "attr":
            self.tables.attr[target[0]][target[1]] = data & 0xFFFFFFFF
        elif kind == "calo":
            self.tables.calo[target[0]][target[1]] = data & 0xFFFFFFFF

    def read(self, kind, target):
        regs = self.regs
        if kind == "id":
            return BLOCK_ID
        if kind == "control":
            return regs.run
        if kind == "skew":
            return regs.skew_hodo | (regs.skew_calo << 4)
        if kind == "trigger":
            return regs.trigger[target]
        if kind == "threshold":
            return regs.match_threshold[target]
        if kind == "hodo_window":
            return regs.hodo_window[target] | (HODO_ONLY if regs.hodo_only[target] else 0)
        if kind == "dict":
            p, bank, word, half = target
            value = self.tables.dict_halves[p][bank][word][half]
        elif kind == "attr":
            value = self.tables.attr[target[0]][target[1]]
        elif kind == "calo":
            value = self.tables.calo[target[0]][target[1]]
        else:
            return 0  # status and counters are resolved after the run
        if value is None:
            raise ModelError(f"read of a table entry never loaded: {kind} {target}")
        return value

    # STATE OVER TIME

    def run_at(self, t):
        value = 0
        for cycle, v in self.run_changes:
            if cycle <= t:
                value = v
        return value

    def idle(self, t):
        if self.run_at(t):
            return False
        since = max([r for r in self.reset_cycles if r <= t], default=-10**9)
        n = bisect.bisect_right(self.accepted_cycles, t)
        return n == 0 or self.accepted_cycles[n - 1] <= max(since, t - IDLE_CYCLES)

    def idle_over(self, lo, hi):
        points = [c for c, _ in self.run_changes] + self.reset_cycles
        a = bisect.bisect_left(self.accepted_cycles, lo - IDLE_CYCLES - 1)
        b = bisect.bisect_right(self.accepted_cycles, hi + 1)
        for c in self.accepted_cycles[a:b]:
            points += [c, c + IDLE_CYCLES, c + IDLE_CYCLES + 1]
        return {self.idle(t) for t in [lo] + [p for p in points if lo < p <= hi]}

    def active(self, t):
        return any(start <= t <= end for start, end in self.active_spans)

    def active_over(self, lo, hi):
        points = [lo]
        for start, end in self.active_spans:
            points += [p for p in (start, end + 1) if lo < p <= hi]
        return {self.active(t) for t in points}

    # MAIN LOOP

    def push(self, t, priority, item):
        self.sequence += 1
        heapq.heappush(self.pending, (t, priority, self.sequence, item))

    def run(self, beats=(), masks=(), resets=(), accesses=()):
        self.pending = []
        self.sequence = 0
        self.sweeps = [event.window or (event.cycle, event.cycle) for event in accesses
                       if self.ring_rule and event.ring_sweep and event.write and event.address == CONTROL
                       and not event.wdata & 1]
        for event in resets:
            self.push(event.cycle + RESET_DELAY, 0, ("reset", event))
        for event in accesses:
            self.push(event.cycle, 1, ("access", event))
        # a start clears the ring before a word in its own cycle is written to window 0
        for event in beats:
            self.push(event.cycle, 3, ("beat", event))
        for event in masks:
            self.push(event.cycle, 4, ("mask", event))
        while self.pending:
            t, _, _, (what, item) = heapq.heappop(self.pending)
            if what == "reset":
                self.core_reset(item)
            elif what == "access":
                self.access(item)
            elif what == "mask":
                self.mask(item)
            elif what == "beat":
                self.beat(item)
            elif what == "finish":
                self.finish(t, item)
            elif what == "empty":
                self.ring = [None] * 4
        if self.current is not None:
            rise = self.idle_rise(self.accepted_cycles[-1], 10**8)
            if rise is None:
                self.active_spans.append((self.current["sob"], 10**9))
            else:
                self.result.idle_abandoned.append((self.current["number"], self.current["sob"], rise))
                self.active_spans.append((self.current["sob"], rise + 2))
        result = self.result
        result.beats = list(beats)
        result.masks = list(masks)
        result.accesses = list(accesses)
        result.road_beats = [b for b in result.road_beats if not b[3]]
        result.road_beats.sort(key=lambda b: b[0])
        self.check_spacing()
        self.resolve(accesses)
        return result

    def check_spacing(self):
        last = [b.last_cycle for b in self.result.bins]
        for a, b in zip(last, last[1:]):
            if b - a < 16:
                self.hazard(b, "last beats of two bins closer than 16 cycles")
        for number, sob, t in self.result.abandoned:
            for other in self.result.bins:
                if other.number % 2 == number % 2 and abs(other.last_cycle - t) < 48:
                    self.hazard(t, "abandoned bin near a completed bin of the same parity")

    def resolve(self, accesses):
        for event in accesses:
            lo, hi = event.window if event.window else (event.cycle, event.cycle)
            if event.not_ready or event.uncertain:
                continue
            access = decode(event.address)[2]
            if access == "idle":
                states = self.idle_over(lo, hi)
                if len(states) > 1:
                    self.hazard(lo, f"idle changes during the access to {event.address:#06x}")
            if event.kind == "control" and event.write and not event.err:
                self.control_hazards(event, lo, hi)
            if event.err or event.write:
                event.low = event.high = event.data
                continue
            if event.kind == "counter":
                part, name = event.target
                low = high = 0
                for epoch, n, p, amount, early, late in self.result.counters:
                    if epoch != event.epoch or n != name or p != part:
                        continue
                    if late < lo:
                        low += amount
                    if early <= hi:
                        high += amount
                event.low, event.high = low, high
                event.data = low
            elif event.kind == "status":
                idle = self.idle_over(lo, hi)
                active = self.active_over(lo - 2, hi + 2)
                value = 0
                mask = 0xFFFFFFFF
                if len(idle) == 1:
                    value |= int(idle.pop())
                else:
                    mask &= ~1
                if len(active) == 1:
                    value |= int(active.pop()) << 1
                else:
                    mask &= ~2
                event.data = event.low = event.high = value
                event.mask = mask
            else:
                event.low = event.high = event.data

    def control_hazards(self, event, lo, hi):
        before = self.run_at(lo - 1)
        after = self.run_at(hi + 1)
        if before == after:
            return
        # With the ring rule a swept clear decides each nearby copy by itself (see swept_outcome), and a word's
        # acceptance only matters to copies whose cycle 2 precedes the clear.
        swept = event.ring_sweep and self.ring_rule and before and not after
        # only a hit_sob depends on run enable: a beat without one is ignored or accepted as its bin decides
        for beat in self.result.beats:
            if lo - 2 <= beat.cycle <= hi + 2 and beat.sob:
                self.hazard(beat.cycle, "hit beat whose acceptance depends on the run enable write's timing")
        if swept:
            return
        for word in self.result.masks:
            if lo - 2 <= word.cycle <= hi + 2:
                self.hazard(word.cycle, "mask word during a run enable change")
        for result in self.result.bins:
            if lo - 2 <= result.last_cycle + COPY_CYCLE <= hi + 2:
                self.hazard(result.last_cycle, "mask copy during a run enable change")


def simulate(beats=(), masks=(), resets=(), accesses=(), depth=None, tables=None, release=RELEASE_11):
    block = Block(depth, tables, release)
    return block.run(beats, masks, resets, accesses), block
