import copy

import trf_model as m
from scenario import (FillingTables, F_BINS, F_CHAIN, F_CUT, F_DEPENDS, F_PRESET, F_PROMPT, F_PULSE, F_RACY, F_ROADS,
                      F_SETTLE, OP_CYCLES, PROMPT_EARLY, PROMPT_LATE, PULSE_CYCLES, SLIP, EFFECT, empty_hits, make,
                      merge_hits, road_track, segment, set_road, get_road)

RUNS = ["workload", "boundary", "overload", "idle", "runenable", "corereset", "apbreset", "registers", "masks",
        "random", "bins", "thresholds"]

SETTLE = SLIP + EFFECT + 12     # cycles from a run enable write to the first beat it governs
DRAIN = m.ROAD_SECOND + m.IDLE_CYCLES + 40


# COMMON STEPS

def curved_road(rng):
    middle = rng.randint(-4, 4)
    outer = max(-8, min(7, 2 * middle + rng.randint(-1, 1)))
    return middle, outer


def bits(rng, width, count):
    value = 0
    for b in rng.sample(range(width), count):
        value |= 1 << b
    return value


def noise(rng, hits, per_layer):
    for s in range(m.SUPERLAYERS):
        for l in range(m.LAYERS):
            for wire in rng.sample(range(m.WIRES), per_layer):
                hits[s][l] |= 1 << wire


def start_run(scn, gap=20):
    scn.wait(gap)
    scn.write(m.CONTROL, 1)
    return scn.cursor - OP_CYCLES + SETTLE


def stop_run(scn, cycle):
    scn.at(max(cycle, scn.cursor))
    scn.write(m.CONTROL, 0)
    return scn.cursor - OP_CYCLES + SETTLE


def windows(sobs, lasts):
    # arrival window n runs from cycle 3 of bin n-1 to cycle 2 of bin n
    spans = []
    for n, last in enumerate(lasts):
        begin = sobs[0] + 8 if n == 0 else lasts[n - 1] + m.COPY_CYCLE
        spans.append((begin, last + m.COPY_CYCLE - 1))
    return spans


def read_counters(scn, capture=False, timed=True):
    scn.read(m.BINS, flags=F_BINS if capture else 0, asap=not timed)
    scn.read(m.MASK_MISSING, asap=not timed)
    scn.read(m.BEATS_IGNORED, asap=not timed)
    for p in range(m.PARTS):
        for local in m.PART_COUNTERS:
            flags = F_ROADS if capture and local == m.ROADS_TESTED else 0
            scn.read(m.part_address(p, local), flags=flags, asap=not timed)


def random_triggers(rng):
    conditions = []
    for j in range(m.TRIGGERS):
        low = rng.randint(0, 20)
        conditions.append(m.trigger_word(
            mom_min=low, mom_max=rng.randint(low, 31), charge0=rng.randint(0, 1) if j % 4 else 1,
            charge1=rng.randint(0, 1) if j % 4 else 1, need_hodo=int(rng.random() < 0.3),
            need_inner=int(rng.random() < 0.3), need_outer=int(rng.random() < 0.3),
            mult=rng.choice((1, 1, 1, 2, 2, 3, 4, 8)) if j != 15 else 0))
    return conditions


def write_triggers(scn, conditions):
    for j, value in enumerate(conditions):
        scn.write(m.trigger_address(j), value, asap=True)


def popcount(value):
    return bin(value).count("1")


def hodo_only_stored(scn):
    return scn.release != m.RELEASE_11


# WORKLOAD

def anchor_counts(recent):
    # anchors per partition of a bin whose own and stored hits are recent
    fired = merge_hits(*recent)
    beats = [0] * 12
    counts = []
    for p in range(m.PARTS):
        s0 = m.slice_data(sum(fired[0][l] << (128 * l) for l in range(3)),
                          sum(fired[0][3 + l] << (128 * l) for l in range(3)), p)
        counts.append(popcount(m.find_segments(s0)[0]))
    return counts


def plan_word(rng, plan, p, w, k, classes):
    if get_road(plan, p, w, k, 0) is None:
        for r in range(8):
            middle, outer = curved_road(rng)
            set_road(plan, p, w, k, r, middle, outer, rng.choice(classes) if rng.random() < 0.7 else 0)
    return plan


def workload(scn):
    rng = scn.rng
    plan = m.Tables()
    classes = {p: rng.sample(range(1, 256), 32) for p in range(m.PARTS)}
    regions = rng.sample(range(256), 12)
    drawn = []
    for n in range(24):
        hits = empty_hits()
        for p in range(m.PARTS):
            for _ in range(9 if n == 0 else 4):
                w = rng.randint(0, 31)
                k = rng.choice((0, 0, 1, 2, 3))
                plan_word(rng, plan, p, w, k, classes[p])
                road = get_road(plan, p, w, k, rng.randint(0, 7))
                middle, outer = road[:2] if rng.random() < 0.7 else curved_road(rng)
                road_track(hits, 32 * p + w, k, middle, outer, rng, jitter=1,
                           slopes=[rng.randint(0, 3) for _ in range(6)], drop=1)
        noise(rng, hits, 2)
        while True:
            recent = drawn[len(drawn) - scn.depth + 1:] if scn.depth > 1 else []
            counts = anchor_counts(recent + [hits])
            short = [p for p in range(m.PARTS) if counts[p] < 17]
            if not short:
                break
            for p in short:
                w, k = rng.randint(0, 31), rng.randint(0, 1)
                plan_word(rng, plan, p, w, k, classes[p])
                middle, outer = get_road(plan, p, w, k, rng.randint(0, 7))[:2]
                road_track(hits, 32 * p + w, k, middle, outer, rng, jitter=1, drop=1)
        drawn.append(hits)
    for p in range(m.PARTS):
        for road_class in classes[p]:
            plan.attr[p][road_class] = m.attr_word(rng.randint(0, 31), rng.randint(0, 1), rng.randint(0, 31),
                                                   rng.choice(regions), rng.getrandbits(13))
    for region in regions:
        plan.calo[0][region] = bits(rng, 32, 3)
        plan.calo[1][region] = bits(rng, 32, 3)
    scn.load(plan)
    # With HODO_ONLY the window is closed to 0, so that candidates without a hit reach the road words often.
    window = m.HODO_ONLY if hodo_only_stored(scn) else 1
    for p in range(m.PARTS):
        scn.write(m.part_address(p, m.HODO_WINDOW), window, asap=True)
    scn.write(m.MASK_SKEW, 0x21, asap=True)
    write_triggers(scn, random_triggers(rng))

    t0 = start_run(scn)
    sobs = [t0 + 16 * n for n in range(len(drawn))]
    lasts = [scn.bin(sob, hits) for sob, hits in zip(sobs, drawn)]
    for begin, end in windows(sobs, lasts):
        scn.mask(rng.randint(begin, end), bits(rng, 32, 6), bits(rng, 32, 10), bits(rng, 32, 10))
    scn.figure = (sobs[0], lasts[-1] + m.ROAD_SECOND, len(sobs))
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn, capture=True)


def check_workload(scn):
    for result in scn.result.bins:
        for p, part in enumerate(result.parts):
            if popcount(part.anchors) < 16:
                raise m.ModelError(f"workload bin {result.number} partition {p}: {popcount(part.anchors)} anchors")
    if not all(any(part.admitted for part in r.parts) for r in scn.result.bins):
        raise m.ModelError("workload: a bin without matches")
    if hodo_only_stored(scn):
        parts = [part for r in scn.result.bins for part in r.parts]
        kept = sum(len(part.best) for part in parts)
        left_out = sum(1 for part in parts for c in ranked(part.candidates) if not c.hodo)
        shown = sum(1 for r in scn.result.bins if rule_shows(r))
        if not kept or not left_out or 2 * shown < len(scn.result.bins):
            raise m.ModelError(f"workload: HODO_ONLY keeps {kept} and leaves out {left_out} candidates, "
                               f"{shown} bins show it")


def rule_shows(result):
    # a candidate that HODO_ONLY left out would have found a place among the merged records
    lowest = min((c.score for c in result.merged), default=-1)
    for part in result.parts:
        for c in ranked(part.candidates):
            if not c.hodo and (len(result.merged) < m.MERGED or c.score > lowest):
                return True
    return False


def ranked(candidates):
    # best four of a partition with HODO_ONLY clear
    return sorted(candidates, key=lambda c: -c.score)[:m.BEST]


# BOUNDARY

def boundary_cases(rng):
    cases = []
    for b in (32, 64, 96):
        # roads from below reaching over the boundary
        cases.append((b - 1 - rng.randint(0, 2), rng.randint(1, 4), rng.randint(5, 7)))
        cases.append((b - 1, 0, 7))
        # roads from above reaching under it
        cases.append((b + rng.randint(0, 2), -rng.randint(1, 4), -rng.randint(6, 8)))
        cases.append((b, -3, -8))
    return cases


def boundary(scn):
    rng = scn.rng
    plan = m.Tables()
    used = {}
    phase1 = []
    for n, (g0, middle, outer) in enumerate(boundary_cases(rng)):
        p, w = g0 // 32, g0 % 32
        k = n % 4
        r = rng.randint(0, 7)
        road_class = 10 + n
        set_road(plan, p, w, k, r, middle, outer, road_class)
        used.setdefault(p, set()).add(road_class)
        phase1.append((g0, k, middle, outer))
    # chip edges: the first road of each pair must fail, the second must match
    edges = [(1, 0, -2, -5), (0, 1, 0, 0), (127, 2, 2, 5), (126, 3, 1, 1)]
    for n, (g0, k, middle, outer) in enumerate(edges):
        p, w = g0 // 32, g0 % 32
        set_road(plan, p, w, k, 7, middle, outer, 40 + n)
        used.setdefault(p, set()).add(40 + n)
    # every other road of those words is a decoy that must not match
    for p in range(m.PARTS):
        for k in range(4):
            for zone in range(16):
                for r in range(8):
                    if plan.dict_halves[p][r >> 2][(k << 4) | zone][0] is not None and get_road(plan, p, 2 * zone, k, r)[2] == 0:
                        set_road(plan, p, 2 * zone, k, r, rng.randint(-8, 7), rng.randint(-8, 7), 0)
    for p, road_classes in used.items():
        for road_class in road_classes:
            plan.attr[p][road_class] = m.attr_word(road_class % 32, road_class & 1, road_class % 32, road_class, rng.getrandbits(13))
    scn.load(plan)

    t0 = start_run(scn)
    sobs, lasts = [], []
    t = t0
    for g0, k, middle, outer in phase1 + edges:
        hits = empty_hits()
        road_track(hits, g0, k, middle, outer, rng, jitter=0)
        if g0 < 8:
            segment(hits, 4, 124, 0)
            segment(hits, 5, 124, 0)
            segment(hits, 2, 126, 0)
        if g0 > 120:
            segment(hits, 4, 3, 0)
            segment(hits, 5, 3, 0)
            segment(hits, 2, 1, 0)
        sobs.append(t)
        lasts.append(scn.bin(t, hits))
        t += 16
        for _ in range(scn.depth - 1):
            sobs.append(t)
            lasts.append(scn.bin(t, empty_hits()))
            t += 16
    for begin, end in windows(sobs, lasts):
        scn.mask(rng.randint(begin, end), rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32))
    scn.boundary_bins = len(sobs)

    # second part: threshold 2, crossing tracks with missing superlayers and decoys
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    for p in range(m.PARTS):
        scn.write(m.part_address(p, m.MATCH_THRESHOLD), 2)
    extra_plan = m.Tables()
    tracks = []
    for n in range(12):
        bin_tracks = []
        for b in rng.sample((0, 32, 64, 96, 128), 4):
            if b == 0:
                g0, middle, outer = rng.randint(0, 3), -rng.randint(0, 6), -rng.randint(0, 8)
            elif b == 128:
                g0, middle, outer = rng.randint(124, 127), rng.randint(0, 6), rng.randint(0, 7)
            elif rng.random() < 0.5:
                g0, middle, outer = b - 1 - rng.randint(0, 3), rng.randint(1, 7), rng.randint(1, 7)
            else:
                g0, middle, outer = b + rng.randint(0, 3), -rng.randint(1, 8), -rng.randint(1, 8)
            k = rng.randint(0, 3)
            p, w = g0 // 32, g0 % 32
            road_class = 60 + 4 * n + len(bin_tracks)
            set_road(extra_plan, p, w, k, rng.randint(0, 7), middle, outer, road_class)
            extra_plan.attr[p][road_class] = m.attr_word(rng.randint(0, 31), rng.randint(0, 1), rng.randint(0, 31),
                                                         rng.randint(0, 255), rng.getrandbits(13))
            present = rng.sample(range(1, 6), rng.randint(1, 5))
            bin_tracks.append((g0, k, middle, outer, present))
        tracks.append(bin_tracks)
    scn.load(extra_plan)
    t0 = start_run(scn)
    sobs, lasts = [], []
    for n, bin_tracks in enumerate(tracks):
        hits = empty_hits()
        for g0, k, middle, outer, present in bin_tracks:
            positions = (g0, g0, g0 + middle, g0 + middle, g0 + outer, g0 + outer)
            segment(hits, 0, g0, k)
            for s in range(1, 6):
                if s in present:
                    segment(hits, s, positions[s] + rng.randint(-1, 1), rng.randint(0, 3))
                else:
                    segment(hits, s, positions[s] + rng.choice((-3, -2, 2, 3)), 0)
        sobs.append(t0 + 16 * n)
        lasts.append(scn.bin(t0 + 16 * n, hits))
    for begin, end in windows(sobs, lasts):
        scn.mask(rng.randint(begin, end), rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32))
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn)


def check_boundary(scn):
    # each bin's road word must change when the mask edges are cut
    words = [r.word for r in scn.result.bins]
    saved = (m.edge_lo, m.edge_hi)
    m.edge_lo = m.edge_hi = lambda masks: 0
    try:
        cut, _ = m.simulate(sorted(scn.beats, key=lambda b: b.cycle), sorted(scn.masks, key=lambda w: w.cycle),
                            scn.resets, [op.access for op in scn.ops], scn.depth, FillingTables("cut", m.Tables()),
                            scn.release)
    finally:
        m.edge_lo, m.edge_hi = saved
    changed = [a != b.word for a, b in zip(words, cut.bins)]
    step = scn.depth
    first = changed[:scn.boundary_bins:step]
    if not all(first[:-4]) or first[-4] or first[-2]:
        raise m.ModelError(f"boundary: bins insensitive to the mask edges: {first}")
    matched = [popcount(r.word >> 24 & 15) for r in scn.result.bins[:scn.boundary_bins:step]]
    scn.summary = f"edge-sensitive bins {sum(changed)} of {len(changed)}"
    return matched


# OVERLOAD

NEAR = ((0, 0), (1, 1), (-1, -1), (0, 1), (1, 0), (-1, 0), (0, -1), (1, -1))


def comb(hits, p, wires, superlayers=range(m.SUPERLAYERS), thin_anchor=True):
    # straight segments; without layer 4 in superlayer 0 only class 0 anchors form
    for s in superlayers:
        layers = [l for l in range(m.LAYERS) if not (s == 0 and thin_anchor and l == 4)]
        for w in wires:
            segment(hits, s, 32 * p + w, 0, layers)


def near_word(plan, p, zone, count, classes):
    for r in range(8):
        middle, outer = NEAR[r]
        set_road(plan, p, 2 * zone, 0, r, middle, outer, classes.pop(0) if r < count else 0)


def random_attrs(rng, plan, p, road_classes, regions=None):
    for road_class in road_classes:
        region = rng.choice(regions) if regions else rng.randint(0, 255)
        plan.attr[p][road_class] = m.attr_word(rng.randint(0, 31), rng.randint(0, 1), rng.randint(0, 31), region,
                                               rng.getrandbits(13))


def overload(scn):
    rng = scn.rng
    plan = m.Tables()
    regions = rng.sample(range(256), 10)
    pool = list(range(1, 200))
    used = {p: [] for p in range(m.PARTS)}

    def take(p, n):
        out = [pool.pop(rng.randrange(len(pool))) for _ in range(n)]
        used[p] += out
        return out

    # partition 1: sixteen anchors of eight matching roads each
    for zone in range(16):
        near_word(plan, 1, zone, 8, take(1, 8))
    # partition 2: matches on the last three anchors only
    for zone in range(16):
        near_word(plan, 2, zone, 8 if zone >= 13 else 0, take(2, 8) if zone >= 13 else [])
    # partition 3: three then eight matches on anchors 13 and 14, where the admission reading shows
    for zone in range(16):
        count = {13: 3, 14: 8}.get(zone, 0)
        near_word(plan, 3, zone, count, take(3, count))
    # partition 0: a few roads for the light bin
    for zone in (10, 12):
        near_word(plan, 0, zone, 2, take(0, 2))
    for p in range(m.PARTS):
        random_attrs(rng, plan, p, used[p], regions)
    for region in regions:
        plan.calo[0][region] = rng.getrandbits(32)
        plan.calo[1][region] = rng.getrandbits(32)
    scn.load(plan)
    for p in range(m.PARTS):
        scn.write(m.part_address(p, m.HODO_WINDOW), p, asap=True)
    write_triggers(scn, random_triggers(rng))

    # overloaded bins, then a light one in the next cycle slot
    heavy = empty_hits()
    comb(heavy, 1, range(0, 32, 2))
    road_track(heavy, 70, 0, 0, 0)
    light = empty_hits()
    comb(light, 1, (10, 20))
    comb(light, 0, (20, 24))
    sequence = [heavy] + [empty_hits() for _ in range(scn.depth - 1)] + [light] + [empty_hits() for _ in range(scn.depth)]
    t0 = start_run(scn)
    sobs = [t0 + 16 * n for n in range(len(sequence))]
    lasts = [scn.bin(sob, hits) for sob, hits in zip(sobs, sequence)]
    sparse_masks(scn, sobs, lasts)
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn)

    # matches on late anchors only, and anchors dropped with no match at all
    late = empty_hits()
    comb(late, 2, range(0, 32, 2))
    comb(late, 3, range(0, 32, 2))
    comb(late, 0, range(0, 32, 2), thin_anchor=False)
    sequence = [late] + [empty_hits() for _ in range(scn.depth)]
    t0 = start_run(scn)
    sobs = [t0 + 16 * n for n in range(len(sequence))]
    lasts = [scn.bin(sob, hits) for sob, hits in zip(sobs, sequence)]
    sparse_masks(scn, sobs, lasts)
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn)

    queue_entries(scn)
    last_anchor(scn)


# QUEUE ENTRIES: every column of the queue, and the admission cut at every entry of both banks

FIRST_WORD = 28          # local anchors of the two words of eight roads
SECOND_WORD = 31
FILLER_FIRST = 4         # clear of the neighbours' overlap wires and mask edges
FILLER_LAST = 24
SPARE_PADDLE = 31


def anchors_of(hits, p):
    beats = m_beats(hits)
    return m.find_segments(m.slice_data(beats[0], beats[1], p))[0]


def add_fillers(hits, p, count, stop):
    # superlayer 0 segments until exactly count anchors are issued before position stop
    def below(h):
        return popcount(anchors_of(h, p) & ((1 << stop) - 1))

    above = anchors_of(hits, p) >> stop
    for w in range(FILLER_FIRST, FILLER_LAST + 1):
        for k in range(4):
            if below(hits) == count:
                return
            trial = [row[:] for row in hits]
            segment(trial, 0, 32 * p + w, k)
            if below(trial) <= count and anchors_of(trial, p) >> stop == above:
                hits[:] = trial
    if below(hits) != count:
        raise m.ModelError(f"overload: no filler for {count} anchors in partition {p}")


def repeated(hits, depth):
    # the history repeats a bin's hits in the next depth - 1 bins, so each pattern meets both bank parities
    return [hits] + [empty_hits() for _ in range(depth - 1)] if depth > 1 else [hits, hits]


def queue_entries(scn):
    rng = scn.rng
    plan = m.Tables()
    # Used classes have an even number of set bits, so a single corrupted class bit reads a spare entry whose
    # paddle is always in the hodoscope mask, and the raised score brings the entry into the best four.
    classes = [c for c in range(1, 256) if popcount(c) % 2 == 0]
    for p in range(m.PARTS):
        pool = rng.sample(classes, len(classes))
        for r in range(8):
            for n, w in enumerate((FIRST_WORD, SECOND_WORD)):
                road_class = pool.pop()
                set_road(plan, p, w, 0, r, 0, 0, road_class)
                plan.attr[p][road_class] = m.attr_word(rng.randint(0, 31), rng.randint(0, 1), 8 * n + r,
                                                       rng.randint(0, 255), rng.getrandbits(13))
        for count in range(1, 8):
            w = 3 * count
            for r in range(count):
                road_class = pool.pop()
                set_road(plan, p, w, 0, r, 0, 0, road_class)
                plan.attr[p][road_class] = m.attr_word(rng.randint(0, 31), rng.randint(0, 1), 16 + r,
                                                       rng.randint(0, 255), rng.getrandbits(13))
        for road_class in range(1, 256):
            if popcount(road_class) % 2:
                plan.attr[p][road_class] = m.attr_word(rng.randint(0, 31), rng.randint(0, 1), SPARE_PADDLE,
                                                       rng.randint(0, 255), rng.getrandbits(13))
    scn.load(plan)
    for p in range(m.PARTS):
        scn.write(m.part_address(p, m.HODO_WINDOW), 0, asap=True)
        scn.write(m.part_address(p, m.MATCH_THRESHOLD), 5, asap=True)

    # columns: a word of 0 to 7 roads ahead of a word of eight, so road r of the second lands in column count + r
    sequence = []
    hodo = []
    for n in range(8):
        hits = empty_hits()
        for p in range(m.PARTS):
            count = (n + p) % 8
            if count:
                road_track(hits, 32 * p + 3 * count, 0, 0, 0)
            road_track(hits, 32 * p + FIRST_WORD, 0, 0, 0)
        for bin_hits in repeated(hits, scn.depth):
            sequence.append(bin_hits)
            hodo.append(1 << SPARE_PADDLE)

    # limits: the first eight roads issued as anchor i0 put the last admitted entry at 22 - i0 (at most 15).
    # A bin of sixteen other roads goes first, so an entry that is not written holds another class.
    scrub = empty_hits()
    for p in range(m.PARTS):
        for count in (3, 6, 7):
            road_track(scrub, 32 * p + 3 * count, 0, 0, 0)
    scn.limit_bins = []
    for first in range(7, 16):
        for bin_hits in repeated(scrub, scn.depth):
            sequence.append(bin_hits)
            hodo.append(1 << SPARE_PADDLE)
        hits = empty_hits()
        for p in range(m.PARTS):
            road_track(hits, 32 * p + FIRST_WORD, 0, 0, 0)
            road_track(hits, 32 * p + SECOND_WORD, 0, 0, 0)
            add_fillers(hits, p, first, 4 * FIRST_WORD)
        for p in range(m.PARTS):
            if anchors_of(hits, p) >> (4 * FIRST_WORD) != 1 | (1 << (4 * (SECOND_WORD - FIRST_WORD))):
                raise m.ModelError(f"overload: fillers of partition {p} moved the matched anchors")
        last = min(15, 22 - first)
        for bin_hits in repeated(hits, scn.depth):
            scn.limit_bins.append((len(sequence), last))
            sequence.append(bin_hits)
            hodo.append((1 << last) | (1 << SPARE_PADDLE))

    scn.queue_first = sum(beat.sob for beat in scn.beats)
    t0 = start_run(scn)
    sobs = [t0 + 16 * n for n in range(len(sequence))]
    lasts = [scn.bin(sob, hits) for sob, hits in zip(sobs, sequence)]
    for (begin, end), field in zip(windows(sobs, lasts), hodo):
        scn.mask(rng.randint(begin, end), field, rng.getrandbits(32), rng.getrandbits(32))
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn)


# LAST ANCHOR: sixteen anchors issued and only the last one matches, with all eight roads

LAST_PART = 1
LAST_WIRE = 30
# (middle, outer) of roads 0 to 7 against the masks below: roads 0 to 4 confirm five superlayers, 5 to 7 all six
LAST_ROADS = ((-4, 0), (-7, 0), (0, -4), (0, -7), (-5, 0), (0, 0), (-1, 0), (0, 1))
LAST_MASKS = {1: (0,), 2: (0, -4), 3: (0, -7), 4: (0, -4), 5: (0, -7)}
LAST_HODO_ROAD = 4      # the only count-5 road with the hodoscope bit


def last_anchor(scn):
    rng = scn.rng
    plan = m.Tables()
    classes = rng.sample(range(1, 256), 8)
    for zone in range(16):
        for r in range(8):
            set_road(plan, LAST_PART, 2 * zone, 0, r, 0, 0, 0)
    paddles = rng.sample(range(32), 8)
    for r, (middle, outer) in enumerate(LAST_ROADS):
        set_road(plan, LAST_PART, LAST_WIRE, 0, r, middle, outer, classes[r])
        plan.attr[LAST_PART][classes[r]] = m.attr_word(rng.randint(0, 31), rng.randint(0, 1), paddles[r],
                                                        rng.randint(0, 255), rng.getrandbits(13))
    scn.load(plan)
    scn.write(m.part_address(LAST_PART, m.HODO_WINDOW), 0, asap=True)
    scn.write(m.part_address(LAST_PART, m.MATCH_THRESHOLD), 5, asap=True)

    hits = empty_hits()
    comb(hits, LAST_PART, range(0, 32, 2), superlayers=(0,))
    anchor = 32 * LAST_PART + LAST_WIRE
    for s, offsets in LAST_MASKS.items():
        for offset in offsets:
            segment(hits, s, anchor + offset, 0)
    sequence = repeated(hits, scn.depth)
    scn.last_first = sum(beat.sob for beat in scn.beats)
    scn.last_count = len(sequence)
    scn.last_classes = classes
    t0 = start_run(scn)
    sobs = [t0 + 16 * n for n in range(len(sequence))]
    lasts = [scn.bin(sob, bin_hits) for sob, bin_hits in zip(sobs, sequence)]
    for begin, end in windows(sobs, lasts):
        scn.mask(rng.randint(begin, end), 1 << paddles[LAST_HODO_ROAD], rng.getrandbits(32), rng.getrandbits(32))
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn)


def check_last_anchor(scn):
    classes = scn.last_classes
    best = {classes[r] for r in range(5, 8)} | {classes[LAST_HODO_ROAD]}
    for result in scn.result.bins[scn.last_first:scn.last_first + scn.last_count]:
        part = result.parts[LAST_PART]
        counts = [match.count for match in part.matches[-1]]
        if (len(part.issued) != 16 or part.dropped or any(part.matches[:-1]) or counts != [5] * 5 + [6] * 3
                or len(part.admitted) != 8 or part.refused):
            raise m.ModelError(f"overload: last-anchor bin {result.number} is not sixteen anchors with eight late matches")
        if {c.road_class for c in part.best} != best:
            raise m.ModelError(f"overload: last-anchor bin {result.number} keeps the wrong four")


def check_overload(scn):
    check_last_anchor(scn)
    bins = scn.result.bins
    heavy = bins[0].parts[1]
    if len(heavy.issued) != 16 or sum(len(x) for x in heavy.matches) != 128 or heavy.refused != 112:
        raise m.ModelError("overload: the heavy bin is not 16 anchors by 8 matches")
    light = bins[scn.depth].parts[1]
    if len(light.admitted) != 16 or light.refused:
        raise m.ModelError("overload: the light bin should fill its window without a refusal")
    late = bins[2 * scn.depth + 1]
    if late.parts[2].refused != 14 or len(late.parts[2].admitted) != 10 or not late.parts[3].rule_differs:
        raise m.ModelError("overload: late-anchor bin not as planned")
    if not late.parts[0].dropped or late.parts[0].admitted:
        raise m.ModelError("overload: partition 0 should only drop anchors")
    columns = bins[scn.queue_first:scn.queue_first + 8 * len(repeated(None, scn.depth))]
    if any(part.refused or part.dropped for r in columns for part in r.parts):
        raise m.ModelError("overload: a column bin refused matches")
    for n, last in scn.limit_bins:
        result = bins[scn.queue_first + n]
        for p, part in enumerate(result.parts):
            shown = part.best[0]
            if len(part.admitted) != last + 1 or shown.paddle != last or shown not in result.merged:
                raise m.ModelError(f"overload: bin {result.number} partition {p} does not show entry {last}")


# RICH BINS: a few matching roads in every partition, with planned attributes

def rich_plan(rng, plan, classes, regions, per_part=3, roads=2, slopes=(0, 1, 2, 3), avoid=()):
    # returns a list of (partition, local anchor, slope, middle, outer) roads that are in the plan
    roads_out = []
    for p in range(m.PARTS):
        zones = [z for z in range(16) if (p, z) not in avoid]
        for zone in rng.sample(zones, per_part):
            k = rng.choice(slopes)
            w = 2 * zone + rng.randint(0, 1)
            for r in rng.sample(range(8), roads):
                middle, outer = curved_road(rng)
                road_class = classes[p].pop(0)
                set_road(plan, p, w, k, r, middle, outer, road_class)
                roads_out.append((p, w, k, middle, outer))
                plan.attr[p][road_class] = m.attr_word(rng.randint(0, 31), rng.randint(0, 1), rng.randint(0, 31),
                                                       rng.choice(regions), rng.getrandbits(13))
    for region in regions:
        if plan.calo[0][region] is None:
            plan.calo[0][region] = bits(rng, 32, rng.randint(1, 6))
            plan.calo[1][region] = bits(rng, 32, rng.randint(1, 6))
    return roads_out


def draw_roads(rng, roads, count, jitter=1):
    hits = empty_hits()
    for p, w, k, middle, outer in rng.sample(roads, min(count, len(roads))):
        road_track(hits, 32 * p + w, k, middle, outer, rng, jitter=jitter,
                   slopes=[rng.randint(0, 3) for _ in range(6)], drop=1)
    return hits


def class_pool(rng):
    pool = rng.sample(range(1, 256), 255)
    return {p: pool[60 * p:60 * p + 60] for p in range(m.PARTS)}


def sparse_masks(scn, sobs, lasts, skip=()):
    rng = scn.rng
    for n, (begin, end) in enumerate(windows(sobs, lasts)):
        if n not in skip:
            scn.mask(rng.randint(begin, end), bits(rng, 32, rng.randint(1, 8)), bits(rng, 32, rng.randint(2, 12)),
                     bits(rng, 32, rng.randint(2, 12)))


# IDLE

PAUSE = 400             # cycles between beats 3 and 4 of a bin, well over the idle delay

def idle(scn):
    rng = scn.rng
    plan = m.Tables()
    classes = class_pool(rng)
    regions = rng.sample(range(256), 12)
    roads = rich_plan(rng, plan, classes, regions)
    scn.load(plan)
    write_triggers(scn, random_triggers(rng))

    # steady traffic, then one slow bin that is still taking beats when run enable is cleared
    t0 = start_run(scn)
    sobs = [t0 + 20 * n for n in range(40)]
    lasts = [scn.bin(sob, draw_roads(rng, roads, 6)) for sob in sobs]
    slow_sob = lasts[-1] + 20
    slow = [slow_sob + 50 * b for b in range(m.BEATS_PER_BIN)]
    sobs.append(slow_sob)
    lasts.append(scn.bin(slow, draw_roads(rng, roads, 6)))
    sparse_masks(scn, sobs, lasts, skip=(len(sobs) - 1,))

    # while running: counters, status and control read, thresholds and tables refused
    scn.at(t0 + 40)
    scn.read(m.BINS)
    scn.read(m.BEATS_IGNORED)
    scn.read(m.MASK_MISSING)
    for p in range(m.PARTS):
        scn.read(m.part_address(p, (m.ROADS_TESTED, m.MATCHES, m.PART_BINS, m.ANCHORS_DROPPED)[p]))
    scn.read(m.STATUS)
    scn.read(m.CONTROL)
    scn.write(m.part_address(1, m.MATCH_THRESHOLD), 3)
    scn.read(m.trigger_address(2))
    scn.read(m.attr_address(0, classes[0][0]))

    # clear run enable in the slow bin, then write its tables at once
    scn.at(slow_sob + 50 * 3 + 20)
    scn.write(m.CONTROL, 0)
    targets = []
    for p in range(m.PARTS):
        for road_class in range(1, 256):
            if plan.attr[p][road_class] is not None:
                targets.append((p, road_class))
    for p, road_class in targets[:3]:
        scn.write(m.attr_address(p, road_class), rng.getrandbits(32))
    scn.write(m.calo_address(0, regions[0]), rng.getrandbits(32))
    scn.write(m.dict_address(2, 1, 5, 1), rng.getrandbits(32))
    scn.write(m.MASK_SKEW, 0x11)
    scn.read(m.STATUS)
    # the slow bin keeps beats coming for a while; ignored beats follow
    for n in range(4):
        scn.beat(slow[-1] + 20 + 16 * n, rng.getrandbits(384), sob=int(n == 0))

    # once idle, the same writes succeed and read back
    scn.at(slow[-1] + DRAIN + 40)
    scn.read(m.STATUS)
    read_counters(scn)
    new_values = []
    for p, road_class in targets[:3]:
        value = m.attr_word(rng.randint(0, 31), rng.randint(0, 1), rng.randint(0, 31), rng.choice(regions),
                            rng.getrandbits(13))
        scn.write(m.attr_address(p, road_class), value)
        new_values.append((p, road_class, value))
    for p, road_class, value in new_values:
        scn.read(m.attr_address(p, road_class))
    scn.write(m.part_address(1, m.MATCH_THRESHOLD), 4)
    scn.read(m.part_address(1, m.MATCH_THRESHOLD))
    scn.write(m.MASK_SKEW, 0x10)
    scn.read(m.MASK_SKEW)

    # a new run uses the new contents
    t1 = start_run(scn)
    sobs = [t1 + 16 * n for n in range(6)]
    lasts = [scn.bin(sob, draw_roads(rng, roads, 8)) for sob in sobs]
    sparse_masks(scn, sobs, lasts)
    scn.at(t1 + 30)
    scn.read(m.STATUS)
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    scn.read(m.STATUS)
    read_counters(scn)

    # run enable cleared in a bin whose beats then pause for long: the block turns idle in the pause and
    # abandons the bin, and the beats that follow are ignored
    t2 = start_run(scn)
    paused = [t2 + 20 * b for b in range(4)] + [t2 + PAUSE + 20 * b for b in range(8)]
    scn.bin(paused, draw_roads(rng, roads, 8))
    stop_run(scn, t2 + 70)
    scn.at(t2 + PAUSE // 2)
    scn.read(m.STATUS)
    scn.read(m.attr_address(0, targets[0][1]))
    scn.write(m.part_address(2, m.HODO_WINDOW), 2)
    scn.read(m.part_address(2, m.HODO_WINDOW))
    scn.at(paused[-1] + DRAIN)
    scn.read(m.STATUS)
    read_counters(scn)

    idle_open_bin(scn, roads, targets[1])


OPEN_PAUSE = 70         # cycles on the link from beat 5 to beat 6


def idle_open_bin(scn, roads, target):
    # Run enable is cleared after beat 5 of a bin and the link pauses for 70 cycles, so the block turns idle and
    # abandons the bin. Beats 6 to 8 follow, then a table write and read-back that must land, then beats 9 to 11.
    # All six beats are ignored and the block stays idle.
    rng = scn.rng
    t0 = start_run(scn)
    sobs = [t0 + 16 * n for n in range(3)]
    lasts = [scn.bin(sob, draw_roads(rng, roads, 8)) for sob in sobs[:2]]
    open_sob = sobs[2]
    data = m_beats(draw_roads(rng, roads, 8))
    cycles = [open_sob + b for b in range(6)]
    cycles += [cycles[-1] + OPEN_PAUSE + b for b in range(3)]
    sparse_masks(scn, sobs[:2], lasts)
    scn.at(open_sob - 3)
    scn.prompt(1, m.CONTROL, 0)
    scn.at(cycles[-1] + 10)
    address = m.attr_address(*target)
    value = m.attr_word(rng.randint(0, 31), rng.randint(0, 1), rng.randint(0, 31), rng.randint(0, 255), rng.getrandbits(13))
    scn.write(address, value)
    scn.read(address)
    scn.read(m.STATUS)
    cycles += [scn.cursor + 4 * b for b in range(3)]
    for b, cycle in enumerate(cycles):
        scn.beat(cycle, data[b], sob=int(b == 0))
    scn.at(cycles[-1] + 10)
    scn.read(m.STATUS)
    scn.write(address, value ^ 0x0FF0F00F)
    scn.read(address)
    scn.read(m.BEATS_IGNORED)
    scn.read(m.BINS)

    # the next run goes on from the abandoned bin's number
    t1 = start_run(scn)
    sobs = [t1 + 16 * n for n in range(2)]
    lasts = [scn.bin(sob, draw_roads(rng, roads, 8)) for sob in sobs]
    sparse_masks(scn, sobs, lasts)
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn)


def check_idle_open_bin(scn):
    closed = scn.result.idle_abandoned
    if len(closed) != 2:
        raise m.ModelError(f"idle: bins closed by idle {closed}")
    number = closed[-1][0]
    ignored = [beat for beat in scn.result.beats if beat.cycle > closed[-1][2] and beat.ignored]
    if [r.number for r in scn.result.bins if r.number >= number - 2] != [number - 2, number - 1, number + 1, number + 2]:
        raise m.ModelError("idle: the bin closed by idle gave a road word or lost its number")
    status = [op for op in scn.ops if op.address == m.STATUS][-2:]
    if [op.low for op in status] != [1, 1] or len(ignored) < 6:
        raise m.ModelError(f"idle: status {[op.low for op in status]} and {len(ignored)} ignored beats after the open bin")


def check_idle(scn):
    check_idle_open_bin(scn)
    paused = [op for op in scn.ops if op.address == m.STATUS][-5]
    if paused.low != 1:
        raise m.ModelError(f"idle: status in the pause of the last bin reads {paused.low}")
    refused = [op for op in scn.ops if op.err]
    if len(refused) < 9:
        raise m.ModelError(f"idle: only {len(refused)} refused transfers")


# RUN ENABLE

def runenable(scn):
    rng = scn.rng
    plan = m.Tables()
    classes = class_pool(rng)
    regions = rng.sample(range(256), 12)
    roads = rich_plan(rng, plan, classes, regions, per_part=4)
    scn.load(plan)
    write_triggers(scn, random_triggers(rng))
    for p in range(m.PARTS):
        scn.write(m.part_address(p, m.HODO_WINDOW), rng.randint(0, 3), asap=True)

    # run enable cleared after beat 3 of a slow bin and set again after beat 7
    t0 = start_run(scn)
    sobs = [t0 + 20 * n for n in range(3)]
    lasts = [scn.bin(sob, draw_roads(rng, roads, 8)) for sob in sobs]
    sparse_masks(scn, sobs, lasts)
    slow_sob = lasts[-1] + 20
    slow = [slow_sob + 50 * b for b in range(m.BEATS_PER_BIN)]
    scn.bin(slow, draw_roads(rng, roads, 8))
    scn.at(slow[3] + 15)
    scn.write(m.CONTROL, 0)
    scn.at(slow[7] + 15)
    scn.write(m.CONTROL, 1)
    scn.mask(slow[9], bits(rng, 32, 6), bits(rng, 32, 8), bits(rng, 32, 8))
    # the next bin starts a run: no history, no earlier mask word
    start = slow[-1] + 30
    scn.mask(slow[-1] + 10, bits(rng, 32, 6), bits(rng, 32, 8), bits(rng, 32, 8))
    scn.mask(start, bits(rng, 32, 6), bits(rng, 32, 8), bits(rng, 32, 8))
    sobs = [start + 16 * n for n in range(4)]
    lasts = [scn.bin(sobs[0], empty_hits())] + [scn.bin(sob, draw_roads(rng, roads, 8)) for sob in sobs[1:]]
    sparse_masks(scn, sobs[1:], lasts[1:])

    # run enable set in the middle of a bin: its remaining beats belong to no bin
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    scn.read(m.BEATS_IGNORED)
    late = scn.cursor + 40
    partial = [late + 100 * b for b in range(m.BEATS_PER_BIN)]
    scn.bin(partial, draw_roads(rng, roads, 8))
    scn.at(partial[5] + 15)
    scn.write(m.CONTROL, 1)
    sobs = [partial[-1] + 40 + 16 * n for n in range(4)]
    lasts = [scn.bin(sob, draw_roads(rng, roads, 8)) for sob in sobs]
    sparse_masks(scn, sobs, lasts)

    # restart after a hold-off that follows bins with tracks, with skews that leave ring entries waiting
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn)
    scn.write(m.MASK_SKEW, 0x12)
    t1 = start_run(scn)
    heavy = draw_roads(rng, roads, 12)
    sobs = [t1 + 16 * n for n in range(5)]
    lasts = [scn.bin(sob, heavy) for sob in sobs]
    for n, (begin, end) in enumerate(windows(sobs, lasts)):
        scn.mask(rng.randint(begin, end), bits(rng, 32, 10), bits(rng, 32, 12), bits(rng, 32, 12))
    hold = stop_run(scn, lasts[-1] + 40)
    # hits and masks during the hold-off are ignored, and the ring stays empty
    for n in range(3):
        scn.mask(hold + 20 + 16 * n, bits(rng, 32, 10), bits(rng, 32, 12), bits(rng, 32, 12))
    scn.bin(hold + 20, heavy)
    scn.at(hold + 300)
    scn.write(m.CONTROL, 1)
    t2 = scn.cursor - OP_CYCLES + SETTLE
    sobs = [t2 + 16 * n for n in range(5)]
    own = draw_roads(rng, roads, 3)
    lasts = [scn.bin(sobs[0], own)] + [scn.bin(sob, draw_roads(rng, roads, 6)) for sob in sobs[1:]]
    sparse_masks(scn, sobs, lasts)
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn)

    restart_history(scn)
    short_holdoff(scn)


def restart_history(scn):
    # The last bin before a hold-off holds three layers of a segment and the first bin after the restart the
    # other three, so any layer that the start fails to clear completes a segment. Each road has two split
    # superlayers and counts 4, one short of the threshold, and every split layer of every superlayer is covered.
    rng = scn.rng
    plan = m.Tables()
    halves = ((0, 1, 2), (3, 4, 5))
    before, after = empty_hits(), empty_hits()
    for p in range(m.PARTS):
        seen = {s: 0 for s in range(m.SUPERLAYERS)}
        for n in range(5):
            w = 2 + 6 * n
            g = 32 * p + w
            road_class = 200 + 10 * p + n
            set_road(plan, p, w, 0, 0, 0, 0, road_class)
            plan.attr[p][road_class] = m.attr_word(rng.randint(0, 31), rng.randint(0, 1), rng.randint(0, 31),
                                                   rng.randint(0, 255), rng.getrandbits(13))
            split = (1 + (2 * n) % 5, 1 + (2 * n + 1) % 5)
            for s in range(m.SUPERLAYERS):
                if s in split:
                    old, new = halves[seen[s] % 2], halves[1 - seen[s] % 2]
                    seen[s] += 1
                    segment(before, s, g, 0, old)
                    segment(after, s, g, 0, new)
                else:
                    segment(after, s, g, 0)
        for n, w in enumerate((5, 17)):
            segment(before, 0, 32 * p + w, 0, halves[n])
            segment(after, 0, 32 * p + w, 0, halves[1 - n])
    scn.load(plan)
    t0 = start_run(scn)
    last = scn.bin(t0, before)
    sparse_masks(scn, [t0], [last])
    stop_run(scn, last + 60)
    scn.at(last + DRAIN)
    t1 = start_run(scn)
    sobs = [t1 + 16 * n for n in range(scn.depth)]
    lasts = [scn.bin(sobs[0], after)] + [scn.bin(sob, empty_hits()) for sob in sobs[1:]]
    sparse_masks(scn, sobs, lasts)
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn)


SHORT_CLEAR = -4        # due cycles of the prompt run enable writes, from the sob of bin N
SHORT_SET = 28


def short_holdoff(scn):
    # Run enable is cleared during bin N and set again 32 cycles later, so the block never turns idle. Bins N+1 and
    # N+2 are ignored and N+3 starts a run. Bins N-1 and N hold one layer each of segments whose other layers come
    # in N+3, so only a history that the start failed to clear completes them. Each road has two such superlayers
    # and counts 4 without them, one short of the threshold.
    rng = scn.rng
    plan = m.Tables()
    older, old, new, full = empty_hits(), empty_hits(), empty_hits(), empty_hits()

    def split(s, g, j):
        spread = [(j + i) % m.LAYERS for i in range(m.LAYERS)]
        segment(new, s, g, 0, spread[:3])
        segment(older, s, g, 0, spread[3:4])
        segment(old, s, g, 0, spread[4:5])
        segment(full, s, g, 0)

    for p in range(m.PARTS):
        for n in range(5):
            w = 3 + 6 * n
            g = 32 * p + w
            road_class = 100 + 10 * p + n
            set_road(plan, p, w, 0, 0, 0, 0, road_class)
            plan.attr[p][road_class] = m.attr_word(rng.randint(0, 31), rng.randint(0, 1), rng.randint(0, 31),
                                                   rng.randint(0, 255), rng.getrandbits(13))
            pieces = (1 + (2 * n) % 5, 1 + (2 * n + 1) % 5)
            for s in range(m.SUPERLAYERS):
                if s in pieces:
                    split(s, g, n + s)
                else:
                    segment(new, s, g, 0)
                    segment(full, s, g, 0)
        for n, w in enumerate((6, 18)):
            split(0, 32 * p + w, n + p)
    scn.load(plan)
    scn.write(m.MASK_SKEW, 0, asap=True)

    t0 = start_run(scn)
    sequence = [empty_hits(), empty_hits(), older, old, full, full, new, empty_hits(), empty_hits()]
    sobs = [t0 + 16 * n for n in range(len(sequence))]
    lasts = [scn.bin(sob, hits) for sob, hits in zip(sobs, sequence)]
    s = sobs[3]
    scn.at(s + SHORT_CLEAR)
    scn.prompt(1, m.CONTROL, 0, span=SHORT_SET - SHORT_CLEAR)
    scn.prompt(1, m.CONTROL, 1)
    # words of the ignored bins are dropped, and a word before the start is cleared by it
    for cycle in (sobs[0] + 2, lasts[0] + 5, lasts[1] + 5, s - 2, s + 20, s + 28, sobs[6] - 2, sobs[6] + 1,
                  lasts[6] + 5, lasts[7] + 5):
        scn.mask(cycle, bits(rng, 32, 6), bits(rng, 32, 8), bits(rng, 32, 8))
    scn.holdoff_hits = (older, old, new)
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn)


def leaked_roads(scn, *sets):
    # candidates of a bin whose hits are the union of sets, as a history that was not cleared would see them
    fired = merge_hits(*sets)
    beats = m_beats(fired)
    slices = [[m.slice_data(beats[2 * s], beats[2 * s + 1], p) for s in range(m.SUPERLAYERS)] for p in range(m.PARTS)]
    tables = FillingTables("leak", m.Tables())
    tables.dict_halves = copy.deepcopy(scn.block.tables.dict_halves)
    tables.attr = copy.deepcopy(scn.block.tables.attr)
    tables.calo = copy.deepcopy(scn.block.tables.calo)
    result = m.evaluate_bin(slices, tables, m.Registers(), 0, 0, 0, False, 0, (0, 0), (1, 1))
    return [len(part.admitted) for part in result.parts]


def check_short_holdoff(scn):
    older, old, new = scn.holdoff_hits
    accepted = scn.result.bins[-7:]
    if [r.first for r in accepted] != [1, 0, 0, 0, 1, 0, 0] or any(r.merged for r in accepted):
        raise m.ModelError(f"runenable: short hold-off bins {[(r.number, r.first, len(r.merged)) for r in accepted]}")
    for sets in ((older, old, new), (old, new), (older, new)):
        if 0 in leaked_roads(scn, *sets):
            raise m.ModelError("runenable: a partition shows no road when the history leaks")


def check_runenable(scn):
    check_short_holdoff(scn)
    firsts = [r.number for r in scn.result.bins if r.first]
    if firsts[:5] != [0, 4, 8, 12, 17]:
        raise m.ModelError(f"runenable: starts at bins {firsts}")


# CORE RESET

def configure(scn, rng, skew=0x21):
    for p in range(m.PARTS):
        scn.write(m.part_address(p, m.HODO_WINDOW), rng.randint(1, 3), asap=True)
        scn.write(m.part_address(p, m.MATCH_THRESHOLD), 4, asap=True)
    scn.write(m.MASK_SKEW, skew, asap=True)
    write_triggers(scn, random_triggers(rng))


def reset_values(scn):
    for address in (m.ID, m.CONTROL, m.STATUS, m.MASK_SKEW, m.BINS, m.MASK_MISSING):
        scn.read(address)
    for j in range(m.TRIGGERS):
        scn.read(m.trigger_address(j), asap=True)
    for p in range(m.PARTS):
        for local in (m.MATCH_THRESHOLD, m.HODO_WINDOW) + tuple(m.PART_COUNTERS):
            scn.read(m.part_address(p, local), asap=True)


def not_ready(scn, write, address, data=0, prompt=True):
    return scn.op(write, address, data, flags=F_PROMPT if prompt else 0, err=1, manual=True, not_ready=True)


def corereset(scn):
    rng = scn.rng
    plan = m.Tables()
    classes = class_pool(rng)
    regions = rng.sample(range(256), 12)
    roads = rich_plan(rng, plan, classes, regions)
    scn.load(plan)
    configure(scn, rng)

    # reset with bins in the pipeline and one half received, falling between the clock edges during dictionary reads
    t0 = start_run(scn)
    sobs = [t0 + 16 * n for n in range(10)]
    lasts = [scn.bin(sob, draw_roads(rng, roads, 6)) for sob in sobs]
    sparse_masks(scn, sobs, lasts)
    half = lasts[-1] + 5
    reset = half + 10
    hits = draw_roads(rng, roads, 6)
    scn.bin(list(range(half, half + 6)) + [reset + 30 + b for b in range(6)], hits)
    for n in range(3):
        scn.bin(reset + 60 + 16 * n, draw_roads(rng, roads, 6))
    scn.core_reset(reset, 5, phase=90)
    scn.at(reset + 5 + 1)
    not_ready(scn, 0, m.ID)
    scn.wait(20)
    reset_values(scn)
    scn.read(m.BEATS_IGNORED)
    # the tables are kept: read back a few and run on them without reloading
    for p, w, k, middle, outer in roads[:6]:
        address = (k << 4) | (w >> 1)
        scn.read(m.dict_address(p, 0, address, 0))
        scn.read(m.dict_address(p, 1, address, 1))
    configure(scn, rng, skew=0x03)
    t1 = start_run(scn)
    sobs = [t1 + 16 * n for n in range(6)]
    lasts = [scn.bin(sob, draw_roads(rng, roads, 6)) for sob in sobs]
    sparse_masks(scn, sobs, lasts)
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn)

    # a transfer that starts while the core is held in reset
    long_reset = scn.cursor + 20
    scn.core_reset(long_reset, 80)
    scn.at(long_reset + 30)
    not_ready(scn, 0, m.BINS)
    scn.at(long_reset + 80 + 1)
    not_ready(scn, 1, m.attr_address(1, 7), 0x1234)
    scn.wait(20)
    scn.read(m.ID)

    # short core resets swept over the steps of a write and of a read; those in writes fall between the clock edges
    targets = [(m.attr_address(1, 200), 0x11111111, 0x2EEEEEE2), (m.calo_address(0, 201), 0x33333333, 0x4CCCCCC4),
               (m.dict_address(3, 1, 40, 1), 0x55555555, 0x6AAAAAA6)]
    for address, old, _ in targets:
        scn.write(address, old)
    for n, offset in enumerate((0, 1, 2, 3, 4, 5, 6, 8, 10, 12, 14, 16, 19, 22, 26, 30, 35, 40)):
        address, old, new = targets[n % len(targets)]
        new ^= offset
        start = scn.cursor
        if offset <= 2:
            scn.op(1, address, new, flags=F_PULSE, arg=offset, err=1, manual=True, not_ready=True)
        else:
            scn.op(1, address, new, flags=F_PULSE | F_RACY, arg=offset, phase=(30, 60, 100)[n % 3], manual=True)
        scn.pulses.append(m.CoreReset(start + offset + 2, PULSE_CYCLES))
        scn.at(start + 100)
        if offset <= 2:
            scn.op(0, address, gap=12)
        else:
            scn.op(0, address, flags=F_DEPENDS, gap=12, manual=True, low=old, high=old, alt=new)
            scn.write(address, old)
        start = scn.cursor
        if offset <= 2:
            scn.op(0, address, flags=F_PULSE, arg=offset, err=1, manual=True, not_ready=True)
        else:
            scn.op(0, address, flags=F_PULSE | F_RACY, arg=offset, manual=True, low=old, high=old)
        scn.pulses.append(m.CoreReset(start + offset + 2, PULSE_CYCLES))
        scn.at(start + 100)
        scn.op(0, m.ID, gap=12)
    for address, old, _ in targets:
        scn.read(address)

    # a core reset while a bin streams in and the bins before it are scored: beats in reset are not seen
    configure(scn, rng)
    t2 = start_run(scn)
    sobs = [t2 + 16 * n for n in range(4)]
    lasts = [scn.bin(sob, draw_roads(rng, roads, 6)) for sob in sobs]
    sparse_masks(scn, sobs, lasts)
    cut = lasts[-1] + 22
    scn.bin(list(range(cut - 6, cut + 6)), draw_roads(rng, roads, 6))
    scn.core_reset(cut, 6)
    scn.at(cut + 20)
    reset_values(scn)
    scn.read(m.BEATS_IGNORED)
    configure(scn, rng)
    t3 = start_run(scn)
    sobs = [t3 + 16 * n for n in range(4)]
    lasts = [scn.bin(sob, draw_roads(rng, roads, 6)) for sob in sobs]
    sparse_masks(scn, sobs, lasts)
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn)

    # a reset between the clock edges while every partition reads the dictionary
    t4 = start_run(scn)
    full = empty_hits()
    for p, w, k, middle, outer in roads:
        road_track(full, 32 * p + w, k, middle, outer)
    sobs = [t4 + 16 * n for n in range(3)]
    lasts = [scn.bin(sob, full) for sob in sobs]
    sparse_masks(scn, sobs, lasts)
    scn.core_reset(lasts[-1] + DICT_RESET_CYCLE, 4, phase=50)
    scn.at(lasts[-1] + 40)
    reset_values(scn)
    for p, w, k, middle, outer in roads[-4:]:
        scn.read(m.dict_address(p, k & 1, (k << 4) | (w >> 1), w & 1))


DICT_RESET_CYCLE = 6    # of the last bin, whose dictionary reads start in cycle 6


def check_corereset(scn):
    shown = {beat[4].number for beat in scn.result.road_beats}
    lost = [r.number for r in scn.result.bins if r.number not in shown]
    if len(lost) < 3:
        raise m.ModelError(f"corereset: only bins {lost} are in flight at the reset")


# APB RESET

def apbreset(scn):
    rng = scn.rng
    plan = m.Tables()
    classes = class_pool(rng)
    regions = rng.sample(range(256), 12)
    roads = rich_plan(rng, plan, classes, regions)
    scn.load(plan)
    configure(scn, rng)
    t0 = start_run(scn)
    sobs = [t0 + 16 * n for n in range(70)]
    lasts = [scn.bin(sob, draw_roads(rng, roads, 6)) for sob in sobs]
    sparse_masks(scn, sobs, lasts)

    # transfers cut by an APB reset while hits keep flowing; the next one starts right after
    scn.at(t0 + 40)
    for n, (write, address, data, phase) in enumerate(((0, m.BINS, 0, 0), (0, m.part_address(2, m.MATCHES), 0, 1),
                                                       (1, m.CONTROL, 1, 0), (1, m.CONTROL, 1, 2),
                                                       (0, m.STATUS, 0, 3), (1, m.MASK_SKEW, 0x33, 1))):
        scn.op(write, address, data, flags=F_CUT, arg=phase, length=2 + n % 3, manual=True)
        scn.read(m.ID, asap=True)
        scn.read(m.CONTROL, asap=True)
    scn.read(m.BINS)
    scn.read(m.part_address(0, m.ROADS_TESTED))
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn)

    # cut table writes while idle, in a partition and in a calorimeter table: performed or not, never anything else
    for address, old in ((m.attr_address(2, 77), 0x0BADCAFE), (m.calo_address(0, 93), 0x600DC0DE)):
        scn.write(address, old)
        for phase in range(5):
            new = 0x51000000 | phase
            scn.op(1, address, new, flags=F_CUT, arg=phase, length=3, manual=True)
            scn.op(0, address, flags=F_DEPENDS, manual=True, low=old, high=old, alt=new, asap=True)
            scn.write(address, old)
        scn.read(address)
    scn.write(m.part_address(1, m.MATCH_THRESHOLD), 3)
    scn.op(1, m.part_address(1, m.MATCH_THRESHOLD), 6, flags=F_CUT, arg=1, length=1, manual=True)
    scn.op(0, m.part_address(1, m.MATCH_THRESHOLD), flags=F_DEPENDS, manual=True, low=3, high=3, alt=6, asap=True)
    scn.write(m.part_address(1, m.MATCH_THRESHOLD), 5)

    # the core still runs normally
    t1 = start_run(scn)
    sobs = [t1 + 16 * n for n in range(6)]
    lasts = [scn.bin(sob, draw_roads(rng, roads, 6)) for sob in sobs]
    sparse_masks(scn, sobs, lasts)
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn)
    handshake(scn)


def handshake(scn):
    # an APB reset alone, released with the setup phase of a read of a word written before it
    scn.write(m.trigger_address(4), 0x000A53C5, measured=True)
    scn.read(m.trigger_address(4), flags=F_PRESET, length=3, measured=True)

    # a core reset alone: a transfer inside it fails, and the first after the ready bound finds the reset value
    threshold = m.part_address(2, m.MATCH_THRESHOLD)
    scn.write(threshold, 2, measured=True)
    scn.wait(20)
    fall = scn.cursor
    scn.core_reset(fall, 60)
    scn.at(fall + 15)
    not_ready(scn, 0, m.ID).measured = True
    scn.at(fall + 60)
    scn.read(threshold, flags=F_SETTLE, measured=True)

    # both resets: the core reset falls and rises inside the APB reset, which ends at the ready bound
    entry = m.calo_address(0, 0x5A)
    scn.write(entry, 0x3C96A5F0, measured=True)
    scn.wait(20)
    fall = scn.cursor
    scn.core_reset(fall + 4, 20)
    op = scn.read(entry, flags=F_PRESET | F_SETTLE, length=6, measured=True)
    # the core sees the read only after the bound, not at its due cycle inside the core reset
    op.access.cycle = fall + 54
    op.access.window = (fall + 40, fall + 80)
    scn.wait(60)

    # back to back: writes of distinct words, then reads with psel held from one transfer to the next
    words = [(m.trigger_address(3), 0x00062A51), (m.trigger_address(9), 0x00091C3E), (m.MASK_SKEW, 0x12),
             (m.part_address(1, m.MATCH_THRESHOLD), 6), (m.attr_address(1, 0x33), 0xC3A55A3C),
             (m.part_address(2, m.HODO_WINDOW), 3), (m.calo_address(1, 0x21), 0x1F2E3D4C),
             (m.dict_address(3, 1, 17, 1), 0x778899AA)]
    for n, (address, data) in enumerate(words):
        scn.write(address, data, flags=F_CHAIN if n else 0, asap=bool(n), measured=True)
    scn.wait(20)
    reads = [m.trigger_address(3), m.ID, m.trigger_address(9), 0x020] + [address for address, _ in words[2:]]
    for n, address in enumerate(reads):
        scn.read(address, flags=F_CHAIN if n else 0, asap=bool(n), measured=True)


# REGISTERS

def registers(scn):
    rng = scn.rng
    reset_values(scn)
    scn.read(m.BEATS_IGNORED)
    scn.read(m.ID | 3)
    scn.op(0, m.STATUS, strb=0xF)
    if hodo_only_stored(scn):
        hodo_only_registers(scn)

    # writable bits, and no aliasing between registers
    scn.write(m.CONTROL | 2, 0xFFFFFFFF)
    scn.read(m.CONTROL)
    scn.read(m.STATUS)
    scn.write(m.CONTROL, 0xFFFFFFFE)
    scn.read(m.CONTROL | 1)
    for value in (0xFFFFFFFF, 0x00000012, 0x00000021, 0xFFFFFFCC):
        scn.write(m.MASK_SKEW, value)
        scn.read(m.MASK_SKEW)
    values = [rng.getrandbits(32) for _ in range(m.TRIGGERS)]
    values[0] = 0xFFFFFFFF
    for j in range(m.TRIGGERS):
        scn.write(m.trigger_address(j), values[j], asap=True)
    for j in range(m.TRIGGERS):
        scn.read(m.trigger_address(j), asap=True)
    for p in range(m.PARTS):
        scn.write(m.part_address(p, m.MATCH_THRESHOLD), 0xFFFFFFF8 | p, asap=True)
        scn.write(m.part_address(p, m.HODO_WINDOW), 0xFFFFFFFC | (3 - p), asap=True)
    for p in range(m.PARTS):
        scn.read(m.part_address(p, m.MATCH_THRESHOLD), asap=True)
        scn.read(m.part_address(p, m.HODO_WINDOW), asap=True)
    for p in range(m.PARTS):
        scn.write(m.part_address(p, m.MATCH_THRESHOLD), 0xFFFFFFFF, asap=True)
        scn.write(m.part_address(p, m.HODO_WINDOW), 0xFFFFFFFF, asap=True)
        scn.read(m.part_address(p, m.MATCH_THRESHOLD), asap=True)
        scn.read(m.part_address(p, m.HODO_WINDOW), asap=True)

    # tables: halves through the bit mask, every bank and partition, and the attribute and calorimeter tables
    words = {}
    for p in range(m.PARTS):
        for bank in range(2):
            for word in rng.sample(range(64), 4) + [0, 63]:
                lo, hi = rng.getrandbits(32), rng.getrandbits(32)
                scn.write(m.dict_address(p, bank, word, 0), lo, asap=True)
                scn.write(m.dict_address(p, bank, word, 1), hi, asap=True)
                words[(p, bank, word)] = (lo, hi)
    for (p, bank, word), (lo, hi) in words.items():
        scn.read(m.dict_address(p, bank, word, 0), asap=True)
        scn.read(m.dict_address(p, bank, word, 1), asap=True)
    for (p, bank, word) in list(words)[::5]:
        scn.write(m.dict_address(p, bank, word, 0), rng.getrandbits(32), asap=True)
        scn.read(m.dict_address(p, bank, word, 1), asap=True)
        scn.read(m.dict_address(p, bank, word, 0), asap=True)
    for p in range(m.PARTS):
        for entry in rng.sample(range(256), 3) + [0, 255]:
            scn.write(m.attr_address(p, entry), rng.getrandbits(32), asap=True)
            scn.read(m.attr_address(p, entry), asap=True)
    for outer in range(2):
        for entry in rng.sample(range(256), 3) + [0, 255]:
            scn.write(m.calo_address(outer, entry), rng.getrandbits(32), asap=True)
            scn.read(m.calo_address(outer, entry), asap=True)

    # unmapped words, read-only writes and partial strobes
    unmapped = [0x01C, 0x020, 0x03C, 0x080, 0x0FC, 0xFFC, 0x1808, 0x1BFC, 0x2A14, 0x3A7C, 0x4FFC, 0x5400,
                0x5FFC, 0x6400, 0x6800, 0x7000, 0x8000, 0xA004, 0xF000, 0xFFFC]
    for address in unmapped:
        scn.read(address, asap=True)
        scn.write(address, 0xFFFFFFFF, asap=True)
    for address in (m.ID, m.STATUS, m.BINS, m.MASK_MISSING, m.BEATS_IGNORED):
        scn.write(address, 0x5A5A5A5A, asap=True)
        scn.read(address, asap=True)
    for p in range(m.PARTS):
        for local in m.PART_COUNTERS:
            scn.write(m.part_address(p, local), 0xFFFFFFFF, asap=True)
            scn.read(m.part_address(p, local), asap=True)
    scn.write(m.attr_address(3, 9), 0x600DF00D, asap=True)
    for strb in (0x0, 0x1, 0x7, 0xE, 0x8, 0xB):
        scn.write(m.MASK_SKEW, 0x21 ^ strb, strb=strb, asap=True)
        scn.write(m.CONTROL, 1, strb=strb, asap=True)
        scn.write(m.attr_address(3, 9), strb, strb=strb, asap=True)
        scn.write(m.dict_address(0, 1, 9, strb & 1), strb, strb=strb, asap=True)
    scn.read(m.MASK_SKEW, asap=True)
    scn.read(m.CONTROL, asap=True)
    scn.read(m.attr_address(3, 9), asap=True)

    # while idle: a full write, then a half-word write with pstrb 0011 fails and leaves the word as it was
    for address in (m.dict_address(2, 0, 21, 0), m.dict_address(1, 1, 50, 1), m.attr_address(0, 77),
                    m.calo_address(1, 140), m.trigger_address(6)):
        scn.write(address, 0x11223344, asap=True)
        scn.write(address, 0x0000AABB, strb=0x3, asap=True)
        scn.read(address, asap=True)

    # tables and thresholds refused while run enable is set, counters and control still answer
    if hodo_only_stored(scn):
        for p, value in enumerate(BUSY_BEFORE):
            scn.write(m.part_address(p, m.HODO_WINDOW), value, asap=True)
    scn.write(m.CONTROL, 1)
    scn.wait(20)
    for address in (m.attr_address(0, 0), m.dict_address(1, 0, 0, 1), m.calo_address(1, 0), m.MASK_SKEW,
                    m.trigger_address(5), m.part_address(2, m.MATCH_THRESHOLD), m.part_address(3, m.HODO_WINDOW)):
        scn.read(address)
        scn.write(address, 0x0F0F0F0F)
    if hodo_only_stored(scn):
        for p in range(m.PARTS - 1):
            scn.read(m.part_address(p, m.HODO_WINDOW))
            scn.write(m.part_address(p, m.HODO_WINDOW), BUSY_BEFORE[p] ^ 7)
    for address in (m.ID, m.CONTROL, m.STATUS, m.BINS, m.part_address(1, m.ROADS_TESTED)):
        scn.read(address)
    scn.write(m.CONTROL, 0)
    scn.wait(20)
    for address in (m.attr_address(0, 0), m.dict_address(1, 0, 0, 1), m.calo_address(1, 0), m.MASK_SKEW,
                    m.trigger_address(5), m.part_address(2, m.MATCH_THRESHOLD), m.part_address(3, m.HODO_WINDOW)):
        scn.read(address)
    if hodo_only_stored(scn):
        for p in range(m.PARTS - 1):
            scn.read(m.part_address(p, m.HODO_WINDOW))
        # every HODO_ONLY set ahead of the core reset, which must clear them
        for p in range(m.PARTS):
            scn.write(m.part_address(p, m.HODO_WINDOW), m.HODO_ONLY | p, asap=True)
            scn.read(m.part_address(p, m.HODO_WINDOW), asap=True)

    # the core held in reset: every transfer fails, and the first one after it too
    scn.wait(20)
    held = scn.cursor
    scn.core_reset(held, 150)
    scn.at(held + 20)
    not_ready(scn, 0, m.ID, prompt=False)
    not_ready(scn, 1, m.CONTROL, 1, prompt=False)
    not_ready(scn, 0, m.attr_address(0, 0), prompt=False)
    scn.at(held + 151)
    not_ready(scn, 0, m.ID)
    scn.wait(20)
    reset_values(scn)
    scn.read(m.attr_address(0, 0))


BUSY_BEFORE = (6, 1, 5, 2)     # HODO_WINDOW ahead of the busy writes, which flip bit 2 and bits 1:0


def hodo_only_registers(scn):
    # the release probe of the interface, then bit 2 beside every window in each partition
    probe = m.part_address(0, m.HODO_WINDOW)
    scn.write(probe, m.HODO_ONLY)
    scn.read(probe)
    for p in range(m.PARTS):
        address = m.part_address(p, m.HODO_WINDOW)
        for value in (5, 6, 7, 3, 4, 0):
            scn.write(address, value, asap=True)
            scn.read(address, asap=True)
    # neighbours hold the opposite HODO_ONLY, so a bit shared between partitions shows
    for pattern in ((5, 2, 7, 0), (1, 6, 3, 4)):
        for p, value in enumerate(pattern):
            scn.write(m.part_address(p, m.HODO_WINDOW), value, asap=True)
        for p in range(m.PARTS):
            scn.read(m.part_address(p, m.HODO_WINDOW), asap=True)


# MASKS

def mask_triggers():
    t = m.trigger_word
    return [t(mult=1), t(need_hodo=1, mult=1), t(need_inner=1, mult=1), t(need_outer=1, mult=1),
            t(need_hodo=1, need_inner=1, mult=2), t(charge1=0, mult=1), t(charge0=0, mult=1),
            t(charge0=0, charge1=0, mult=1), t(mom_min=0, mom_max=7, mult=1), t(mom_min=8, mom_max=15, mult=2),
            t(mom_min=16, mom_max=31, mult=1), t(mom_min=5, mom_max=5, mult=1), t(mult=3), t(mult=5),
            t(mult=8), t(mom_min=0, mom_max=31, need_hodo=1, need_inner=1, need_outer=1, mult=0)]


def masks(scn):
    rng = scn.rng
    plan = m.Tables()
    classes = class_pool(rng)
    regions = rng.sample(range(256), 16)
    roads = rich_plan(rng, plan, classes, regions, per_part=4)
    scn.load(plan)
    write_triggers(scn, mask_triggers())
    for phase, (hodo, calo) in enumerate(((0, 0), (1, 3), (2, 2), (3, 1), (0, 2))):
        scn.write(m.MASK_SKEW, hodo | (calo << 4))
        for p in range(m.PARTS):
            scn.write(m.part_address(p, m.HODO_WINDOW), (p + phase) % 4)
        if phase == 4:
            write_triggers(scn, random_triggers(rng))
        t0 = start_run(scn)
        sobs = [t0 + 40 * n for n in range(9)]
        lasts = [scn.bin(sob, draw_roads(rng, roads, rng.randint(1, 12))) for sob in sobs]
        # a word just before the start is cleared, one in the start's own cycle is kept
        scn.mask(sobs[0] - 1, bits(rng, 32, 4), bits(rng, 32, 8), bits(rng, 32, 8))
        for n, (begin, end) in enumerate(windows(sobs, lasts)):
            if n == 0:
                begin = sobs[0]
            style = (n + phase) % 5
            if style == 1:
                continue
            cycles = {0: [begin], 2: [end], 3: [begin + 3, end - 2], 4: [rng.randint(begin, end)]}[style]
            for cycle in cycles:
                scn.mask(cycle, bits(rng, 32, rng.randint(1, 5)), bits(rng, 32, rng.randint(1, 10)),
                         bits(rng, 32, rng.randint(1, 10)))
        stop_run(scn, lasts[-1] + 60)
        scn.at(lasts[-1] + DRAIN)
        scn.read(m.MASK_MISSING)
        scn.read(m.BINS)

    multiplicities(scn)
    mask_ring(scn, roads)
    if m.ring_rule(scn.release):
        ring_sweep(scn)


# MASK RING AT SKEW 0: a window without a word, a word after the next bin's hit_sob, and a word before a start

RING_BINS = 16
RING_GAP = 11           # bin whose window has no word, and after which the next bin starts at once


def ring_word(rng):
    return bits(rng, 32, rng.randint(1, 6)), bits(rng, 32, rng.randint(2, 12)), bits(rng, 32, rng.randint(2, 12))


def mask_ring(scn, roads):
    rng = scn.rng
    scn.write(m.MASK_SKEW, 0)
    scn.ring_runs = []
    for tight in (False, True):
        t0 = start_run(scn)
        sobs, lasts = [], []
        t = t0
        for n in range(RING_BINS):
            if tight and n == RING_GAP + 1:
                cycles = [lasts[-1] + 1 + b for b in range(11)] + [lasts[-1] + 16]
            else:
                cycles = [t + b for b in range(m.BEATS_PER_BIN)]
            sobs.append(cycles[0])
            lasts.append(scn.bin(cycles, draw_roads(rng, roads, rng.randint(4, 10))))
            t = max(t + 16, lasts[-1] + 5)
        # a word before the starting beat is cleared by the start
        scn.mask(sobs[0] - 3, *ring_word(rng))
        for n, (begin, end) in enumerate(windows(sobs, lasts)):
            if n == 0:
                begin = sobs[0]
            if not tight and n == RING_GAP:
                continue
            if tight and n == 0:
                continue
            if tight and n == RING_GAP:
                cycles = [lasts[n] + 2]
            elif n % 3 == 1:
                cycles = [begin, end]
            else:
                cycles = [rng.randint(begin, end)]
            for cycle in cycles:
                scn.mask(cycle, *ring_word(rng))
        scn.ring_runs.append(sum(beat.sob for beat in scn.beats) - RING_BINS)
        stop_run(scn, lasts[-1] + 60)
        scn.at(lasts[-1] + DRAIN)
        scn.read(m.MASK_MISSING)
        scn.read(m.BINS)


def check_mask_ring(scn):
    bins = scn.result.bins
    gap, tight = (bins[first:first + RING_BINS] for first in scn.ring_runs)
    missing = [(r.hodo_missing, r.calo_missing) for r in gap]
    if missing != [(0, 0)] * RING_GAP + [(1, 1)] + [(0, 0)] * (RING_BINS - RING_GAP - 1):
        raise m.ModelError(f"masks: ring run with a missing window shows {missing}")
    missing = [(r.hodo_missing, r.calo_missing) for r in tight]
    if missing != [(1, 1)] + [(0, 0)] * (RING_BINS - 1) or tight[RING_GAP + 1].sob_cycle != tight[RING_GAP].last_cycle + 1:
        raise m.ModelError(f"masks: ring run with a start and a tight bin shows {missing}")
    late = [w for w in scn.masks if w.cycle == tight[RING_GAP].last_cycle + 2]
    if len(late) != 1 or late[0].window != RING_GAP or tight[RING_GAP].hodo_mask != late[0].data & 0xFFFFFFFF:
        raise m.ModelError("masks: the word after the next bin's hit_sob is not taken by its own bin")


# MULTIPLICITIES: 0 to 8 candidates that meet every condition, against MULT 1 to 8

COUNT_WIRES = (4, 11, 18, 25)
COUNT_PADDLE = 12


def multiplicities(scn):
    rng = scn.rng
    plan = m.Tables()
    region = rng.randint(0, 255)
    plan.calo[0][region] = plan.calo[1][region] = 0xFFFFFFFF
    tracks = []
    for p in range(m.PARTS):
        for n, w in enumerate(COUNT_WIRES):
            road_class = 16 * p + n + 1
            set_road(plan, p, w, 0, 0, 0, 0, road_class)
            plan.attr[p][road_class] = m.attr_word(9, (p + n) & 1, COUNT_PADDLE, region, rng.getrandbits(13))
            tracks.append(32 * p + w)
    scn.load(plan)
    scn.write(m.MASK_SKEW, 0)
    conditions = []
    for j in range(m.TRIGGERS):
        strict = j >= 8
        conditions.append(m.trigger_word(mom_min=9 if strict else 0, mom_max=9 if strict else 31, need_hodo=int(strict),
                                         need_inner=int(strict), need_outer=int(strict), mult=j % 8 + 1))
    write_triggers(scn, conditions)
    counts = [8, 7, 0, 1, 2, 3, 4, 5, 6, 8]
    sequence = []
    for count in counts:
        hits = empty_hits()
        for g in rng.sample(tracks, count + (count == 8) * rng.randint(0, 4)):
            road_track(hits, g, 0, 0, 0)
        sequence += repeated(hits, scn.depth)
    t0 = start_run(scn)
    sobs = [t0 + 20 * n for n in range(len(sequence))]
    lasts = [scn.bin(sob, hits) for sob, hits in zip(sobs, sequence)]
    for begin, end in windows(sobs, lasts):
        scn.mask(rng.randint(begin, end), 1 << COUNT_PADDLE, 0xFFFFFFFF, 0xFFFFFFFF)
    scn.count_first = sum(beat.sob for beat in scn.beats) - len(sequence)
    scn.count_bins = len(sequence)
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn)


# MASK RING AGAINST A CLEAR OF RUN ENABLE: each run of a sweep moves its bin one cycle against a prompt clear

SWEEP_WIRES = (6, 22)           # local anchors of the two tracks of each partition, in different anchor zones
SWEEP_CLASS = 240               # road classes 240 to 247, candidate i on paddle i
SWEEP_REGION = 0xA0             # calorimeter regions 0xA0 to 0xA7
SWEEP_CALO = ((0x03, 0xC0), (0x0C, 0x30), (0x30, 0x0C), (0xC0, 0x03))    # inner and outer field of cycles 0 to 3
SWEEP_EARLIER = (0x10, 0x81, 0x18)     # word of the previous bin at HODO skew 1
SWEEP_GAP = 20                  # last beats of the previous bin and the swept one
SWEEP_SPACING = 1000            # due cycles of the clears, 357 pclk cycles at the nominal clocks
SWEEP_SKEWS = (0x00, 0x01)
WINDOW_END = m.COPY_CYCLE - 1   # cycle 2 of a bin


def sweep_tables():
    plan = m.Tables()
    hits = empty_hits()
    for p in range(m.PARTS):
        for n, w in enumerate(SWEEP_WIRES):
            i = 2 * p + n
            address = w >> 1
            plan.dict_halves[p][0][address] = [m.road_field(0, 0, SWEEP_CLASS + i), 0]
            plan.dict_halves[p][1][address] = [0, 0]
            plan.attr[p][SWEEP_CLASS + i] = m.attr_word(3 + i, i & 1, i, SWEEP_REGION + i)
            plan.calo[0][SWEEP_REGION + i] = plan.calo[1][SWEEP_REGION + i] = 1 << i
            road_track(hits, 32 * p + w, 0, 0, 0)
    return plan, hits


def ring_sweep(scn):
    plan, hits = sweep_tables()
    scn.load(plan)
    for p in range(m.PARTS):
        scn.write(m.part_address(p, m.HODO_WINDOW), 0, asap=True)
    scn.ring_sweeps = []
    for skew in SWEEP_SKEWS:
        scn.write(m.MASK_SKEW, skew)
        # Where a clear lands in its window depends on the phase of pclk at its due cycle. Due cycles a whole number
        # of pclk cycles apart give every clear of the sweep the same landing, which is then cycle 2 of one bin.
        first_due = scn.cursor + SETTLE + SWEEP_GAP + m.BEATS_PER_BIN
        swept = []
        for position in range(PROMPT_LATE - PROMPT_EARLY + 1):
            due = first_due + SWEEP_SPACING * position
            last = due + PROMPT_EARLY - WINDOW_END + position
            first_sob = last - m.BEATS_PER_BIN + 1 - (SWEEP_GAP if skew else 0)
            scn.at(first_sob - SETTLE)
            scn.write(m.CONTROL, 1)
            if skew:
                earlier = scn.bin(first_sob, hits)
                scn.mask(earlier + 1, *SWEEP_EARLIER)
            scn.bin(last - m.BEATS_PER_BIN + 1, hits)
            for cycle, (inner, outer) in enumerate(SWEEP_CALO):
                scn.mask(last + cycle, 1 << cycle, inner, outer)
            scn.at(due)
            swept.append((last, scn.prompt(1, m.CONTROL, 0, sweep=True)))
        scn.ring_sweeps.append((skew, swept))
        scn.at(last + DRAIN)
        scn.read(m.MASK_MISSING)
        scn.read(m.BINS)


def check_ring_sweep(scn):
    bins = {r.last_cycle: r for r in scn.result.bins}
    tables, regs = scn.block.tables, scn.block.regs
    for skew, swept in scn.ring_sweeps:
        offsets = []
        for last, op in swept:
            r = bins[last]
            lo, hi = op.access.window
            offsets.append(last + WINDOW_END - lo)
            late_hodo = SWEEP_EARLIER[0] if skew else 1 << 2
            outcomes = {(o.hodo_mask, o.calo_inner, o.calo_outer, o.hodo_missing, o.calo_missing): o.word
                        for o in (r, r.alternative) if o is not None}
            cleared = (0, 0, 0, 1, 1)
            taken = (late_hodo, *SWEEP_CALO[2], 0, 0)
            allowed = {cleared, taken} if last + WINDOW_END < hi else {cleared}
            if set(outcomes) != allowed or len(r.merged) != 8:
                raise m.ModelError(f"masks: swept bin at cycle {last} allows {sorted(outcomes)}")
            # releases 1.1 and 1.2 take the word of cycle 1 when the clear lands in cycle 2
            early_hodo = SWEEP_EARLIER[0] if skew else 1 << 1
            stale = m.evaluate_bin(r.fired, tables, regs, r.number, r.sob_cycle, r.last_cycle, r.first, early_hodo,
                                   SWEEP_CALO[1], (0, 0))
            if stale.word in outcomes.values():
                raise m.ModelError(f"masks: swept bin at cycle {last} cannot tell the word of cycle 1 apart")
        if sorted(offsets) != list(range(PROMPT_LATE - PROMPT_EARLY + 1)):
            raise m.ModelError(f"masks: sweep at skew {skew:#x} puts cycle 2 at {offsets} in the clear's window")


def check_masks(scn):
    check_mask_ring(scn)
    if m.ring_rule(scn.release):
        check_ring_sweep(scn)
    bins = scn.result.bins
    counted = bins[scn.count_first:scn.count_first + scn.count_bins]
    seen = {len(r.merged) for r in counted}
    if seen != set(range(9)) or any(r.triggers != (1 << len(r.merged)) - 1 | ((1 << len(r.merged)) - 1) << 8
                                    for r in counted):
        raise m.ModelError(f"masks: multiplicity bins show {sorted(seen)} candidates")
    if not any(r.hodo_missing and not r.calo_missing for r in bins) or not any(r.calo_missing and not r.hodo_missing for r in bins):
        raise m.ModelError("masks: missing fields not separated")
    fired = 0
    for r in bins:
        fired |= r.triggers
    if fired != 0x7F7F and fired & 0x7F7F != 0x7F7F:
        raise m.ModelError(f"masks: triggers seen {fired:#06x}")


# RANDOM BINS AGAINST THE MODEL

def spread_bins(scn, rng, start, count, drawer, min_gap=16, max_gap=30):
    sobs, lasts = [], []
    last = start
    for n in range(count):
        end = last + rng.randint(min_gap, max_gap)
        cycles = sorted(rng.sample(range(last + 1, end), m.BEATS_PER_BIN - 1)) + [end]
        sobs.append(cycles[0])
        lasts.append(scn.bin(cycles, drawer()))
        last = end
    return sobs, lasts


def random_run(scn):
    rng = scn.rng
    scn.options = 1
    plan = m.Tables()
    classes = class_pool(rng)
    regions = rng.sample(range(256), 24)
    roads = rich_plan(rng, plan, classes, regions, per_part=8, roads=3)
    scn.load(plan)
    for phase in range(3):
        for p in range(m.PARTS):
            scn.write(m.part_address(p, m.MATCH_THRESHOLD), rng.randint(3, 6), asap=True)
            scn.write(m.part_address(p, m.HODO_WINDOW), rng.randint(0, 7 if hodo_only_stored(scn) else 3), asap=True)
        scn.write(m.MASK_SKEW, rng.randint(0, 3) | (rng.randint(0, 3) << 4), asap=True)
        write_triggers(scn, random_triggers(rng))
        t0 = start_run(scn)

        def drawer():
            hits = draw_roads(rng, roads, rng.randint(0, 14), jitter=1)
            for _ in range(rng.randint(0, 4)):
                road_track(hits, rng.randint(0, 127), rng.randint(0, 3), *curved_road(rng), rng, jitter=1, drop=2)
            noise(rng, hits, rng.randint(0, 3))
            return hits

        sobs, lasts = spread_bins(scn, rng, t0, 16, drawer)
        for n, (begin, end) in enumerate(windows(sobs, lasts)):
            if rng.random() < 0.85:
                scn.mask(rng.randint(begin, end), bits(rng, 32, rng.randint(1, 8)), rng.getrandbits(32) & rng.getrandbits(32),
                         rng.getrandbits(32) & rng.getrandbits(32))
        stop_run(scn, lasts[-1] + 60)
        scn.at(lasts[-1] + DRAIN)
        read_counters(scn)


# BINS: ignored beats, abandoned bins, gaps and history

def bins_run(scn):
    rng = scn.rng
    scn.options = 1
    plan = m.Tables()
    classes = class_pool(rng)
    regions = rng.sample(range(256), 12)
    roads = rich_plan(rng, plan, classes, regions, per_part=4)
    scn.load(plan)
    configure(scn, rng, skew=0)

    # beats while run enable is clear belong to no bin
    t = scn.cursor + 20
    scn.bin(t, draw_roads(rng, roads, 6))
    scn.beat(t + 20, rng.getrandbits(384), sob=1)
    scn.at(t + 60)
    scn.read(m.BEATS_IGNORED)
    scn.read(m.BINS)
    t0 = start_run(scn)
    # beats before the first hit_sob are ignored
    for n in range(3):
        scn.beat(t0 + 2 * n, rng.getrandbits(384))
    t = t0 + 20
    sobs, lasts = [], []
    # a bin, then one abandoned after five beats, then the bin that abandoned it
    track = draw_roads(rng, roads, 8)
    sobs.append(t)
    lasts.append(scn.bin(t, track))
    t = lasts[-1] + 10
    abandoned = draw_roads(rng, roads, 8)
    for b, data in enumerate(m_beats(abandoned)[:5]):
        scn.beat(t + 3 * b, data, sob=int(b == 0))
    t += 40
    sobs.append(t)
    lasts.append(scn.bin([t + 2 * b for b in range(m.BEATS_PER_BIN)], draw_roads(rng, roads, 3)))
    # beats after the twelfth are ignored
    scn.beat(lasts[-1] + 1, rng.getrandbits(384))
    scn.beat(lasts[-1] + 2, rng.getrandbits(384))
    t = lasts[-1] + 40
    # tracks in one bin only, then empty bins, as the history holds them
    for hits in [draw_roads(rng, roads, 10)] + [empty_hits()] * (scn.depth + 1):
        sobs.append(t)
        lasts.append(scn.bin(t, hits))
        t += 16
    # bins with gaps between their beats
    more_sobs, more_lasts = spread_bins(scn, rng, lasts[-1], 6, lambda: draw_roads(rng, roads, 6), 16, 60)
    sobs += more_sobs
    lasts += more_lasts
    # an abandoned bin right after a complete one, and a complete one after it
    t = lasts[-1] + 1
    for b, data in enumerate(m_beats(draw_roads(rng, roads, 6))[:11]):
        scn.beat(t + b, data, sob=int(b == 0))
    t += 60
    sobs.append(t)
    lasts.append(scn.bin(t, draw_roads(rng, roads, 6)))
    sparse_masks(scn, sobs, lasts)
    stop_run(scn, lasts[-1] + 60)
    scn.at(lasts[-1] + DRAIN)
    read_counters(scn)


def m_beats(hits):
    from scenario import beats_of
    return beats_of(hits)


def check_bins(scn):
    if len(scn.result.abandoned) != 2:
        raise m.ModelError(f"bins: abandoned {scn.result.abandoned}")


# THRESHOLDS AND HODOSCOPE WINDOWS

def thresholds(scn):
    rng = scn.rng
    plan = m.Tables()
    classes = class_pool(rng)
    regions = rng.sample(range(256), 8)
    # in every partition six roads whose tracks confirm 1 to 6 superlayers
    layout = []
    for p in range(m.PARTS):
        zones = rng.sample(range(16), 6)
        for count, zone in enumerate(zones, start=1):
            w = 2 * zone
            k = rng.randint(0, 3)
            middle, outer = curved_road(rng)
            road_class = classes[p].pop(0)
            set_road(plan, p, w, k, rng.randint(0, 7), middle, outer, road_class)
            paddle = (0, 1, 2, 15, 29, 30, 31)[(p + count) % 7]
            plan.attr[p][road_class] = m.attr_word(rng.randint(0, 31), rng.randint(0, 1), paddle, rng.choice(regions),
                                                   rng.getrandbits(13))
            layout.append((p, w, k, middle, outer, count))
    for region in regions:
        plan.calo[0][region] = bits(rng, 32, 4)
        plan.calo[1][region] = bits(rng, 32, 4)
    scn.load(plan)
    write_triggers(scn, mask_triggers())

    def drawn():
        hits = empty_hits()
        chosen = [road for p in range(m.PARTS) for road in rng.sample(layout[6 * p:6 * p + 6], rng.randint(1, 4))]
        for p, w, k, middle, outer, count in chosen:
            g0 = 32 * p + w
            positions = (g0, g0, g0 + middle, g0 + middle, g0 + outer, g0 + outer)
            segment(hits, 0, g0, k)
            for s in rng.sample(range(1, 6), count - 1):
                segment(hits, s, positions[s] + rng.randint(-1, 1), rng.randint(0, 3))
        return hits

    for phase in range(4):
        for p in range(m.PARTS):
            scn.write(m.part_address(p, m.MATCH_THRESHOLD), (4 * (phase % 2) + p + phase // 2) % 8)
            scn.write(m.part_address(p, m.HODO_WINDOW), (p + phase) % 4)
        t0 = start_run(scn)
        sobs = [t0 + 20 * n for n in range(3 * scn.depth)]
        lasts = [scn.bin(sob, drawn() if n % scn.depth == 0 else empty_hits()) for n, sob in enumerate(sobs)]
        for n, (begin, end) in enumerate(windows(sobs, lasts)):
            hodo = 1 << rng.choice((0, 1, 2, 3, 13, 15, 17, 28, 29, 30, 31))
            scn.mask(rng.randint(begin, end), hodo, bits(rng, 32, 12), bits(rng, 32, 12))
        stop_run(scn, lasts[-1] + 60)
        scn.at(lasts[-1] + DRAIN)
        read_counters(scn)

    if hodo_only_stored(scn):
        hodo_only_bins(scn)


# HODO_ONLY: busy bins whose best four would hold no hodoscope hit without the rule

HODO_PADDLES = (8, 24)          # the hodoscope field of every window
FAR_PADDLES = tuple(b for b in range(32) if min(abs(b - h) for h in HODO_PADDLES) > 3)
ONLY_THRESHOLD = 3
# Anchors of a partition: local wire, superlayers missing from its straight track, and roads as (middle, outer,
# paddle offset from the partition's hit, None for a far paddle). Roads of count 6 without a hit fill the best
# four unless HODO_ONLY leaves them out. The hits have counts 4 and 5, and offsets 2 and 3 need a wider window.
# The first four anchors give twelve matches, so the last one is cut to four and refuses four.
ONLY_ANCHORS = (
    (4, (), ((0, 4, 0), (0, 0, None), (1, 1, None), (4, 4, None))),
    (10, (), ((0, 0, None), (-4, 0, 3), (4, 4, None), (0, -4, None))),
    (16, (1,), ((0, 0, 0), (1, 0, 2), (0, 0, None), (4, 0, None))),
    (22, (), ((0, 0, None), (0, 4, 0))),
    (28, (), tuple((middle, outer, None) for middle, outer in NEAR)),
)
ONLY_PHASES = ((0, 0, 0, 0), (4, 4, 4, 4), (7, 7, 7, 7), (3, 3, 3, 3), (7, 0, 4, 3))   # HODO_WINDOW of each partition


def only_hits(hits, p):
    for w, missing, _ in ONLY_ANCHORS:
        for s in range(m.SUPERLAYERS):
            if s not in missing:
                segment(hits, s, 32 * p + w, 0)


def hodo_only_bins(scn):
    rng = scn.rng
    plan = m.Tables()
    regions = rng.sample(range(256), 6)
    for p in range(m.PARTS):
        hit = HODO_PADDLES[p % 2]
        classes = rng.sample(range(1, 256), 24)
        for w, _, roads in ONLY_ANCHORS:
            for r in range(8):
                if r >= len(roads):
                    set_road(plan, p, w, 0, r, 0, 0, 0)
                    continue
                middle, outer, offset = roads[r]
                road_class = classes.pop()
                paddle = rng.choice(FAR_PADDLES) if offset is None else hit + offset
                set_road(plan, p, w, 0, r, middle, outer, road_class)
                plan.attr[p][road_class] = m.attr_word(rng.randint(0, 31), rng.randint(0, 1), paddle,
                                                       rng.choice(regions), rng.getrandbits(13))
    for region in regions:
        plan.calo[0][region] = bits(rng, 32, 6)
        plan.calo[1][region] = bits(rng, 32, 6)
    scn.load(plan)
    for p in range(m.PARTS):
        scn.write(m.part_address(p, m.MATCH_THRESHOLD), ONLY_THRESHOLD)

    # each partition busy alone, then all four in a bin whose hodoscope field is missing
    sequence, present = [], []
    for p in range(m.PARTS):
        hits = empty_hits()
        only_hits(hits, p)
        sequence += repeated(hits, scn.depth)
        present += [True] * scn.depth
    hits = empty_hits()
    for p in range(m.PARTS):
        only_hits(hits, p)
    sequence += repeated(hits, scn.depth)
    present += [False] + [True] * (scn.depth - 1)
    field = sum(1 << b for b in HODO_PADDLES)

    scn.only_phases = []
    for windows_set in ONLY_PHASES:
        for p, value in enumerate(windows_set):
            scn.write(m.part_address(p, m.HODO_WINDOW), value)
        first_bin = sum(beat.sob for beat in scn.beats)
        t0 = start_run(scn)
        sobs = [t0 + 16 * n for n in range(len(sequence))]
        lasts = [scn.bin(sob, hits) for sob, hits in zip(sobs, sequence)]
        for (begin, end), has_word in zip(windows(sobs, lasts), present):
            if has_word:
                scn.mask(rng.randint(begin, end), field, bits(rng, 32, 12), bits(rng, 32, 12))
        stop_run(scn, lasts[-1] + 60)
        scn.at(lasts[-1] + DRAIN)
        first_op = len(scn.ops)
        read_counters(scn)
        scn.only_phases.append((windows_set, first_bin, len(sequence), first_op))


def check_hodo_only(scn):
    bins = scn.result.bins
    kept = {}
    for windows_set, first_bin, count, _ in scn.only_phases:
        phase = bins[first_bin:first_bin + count]
        for n, result in enumerate(phase):
            missing = n == m.PARTS * scn.depth
            busy = range(m.PARTS) if n >= m.PARTS * scn.depth else [n // scn.depth]
            if result.hodo_missing != int(missing) or not result.overflow:
                raise m.ModelError(f"thresholds: HODO_ONLY bin {result.number} has the wrong field or no overflow")
            for p in busy:
                part = result.parts[p]
                if len(part.admitted) != 16 or part.refused != 4:
                    raise m.ModelError(f"thresholds: HODO_ONLY bin {result.number} partition {p} is not busy")
                if not windows_set[p] & m.HODO_ONLY:
                    continue
                left_out = [c for c in ranked(part.candidates) if not c.hodo]
                if len(left_out) != m.BEST or any(not c.hodo for c in part.best):
                    raise m.ModelError(f"thresholds: HODO_ONLY bin {result.number} partition {p} keeps a hodoscope miss")
                if missing:
                    if part.best:
                        raise m.ModelError(f"thresholds: bin {result.number} keeps a candidate without its field")
                    continue
                if max(c.count for c in part.best) >= left_out[0].count:
                    raise m.ModelError(f"thresholds: HODO_ONLY bin {result.number} partition {p} keeps no lower count")
                kept.setdefault((p, windows_set[p] & 3), set()).add(len(part.best))
    if any(kept[(p, 3)] == kept[(p, 0)] for p in range(m.PARTS)):
        raise m.ModelError(f"thresholds: the window does not change what HODO_ONLY keeps: {kept}")
    # counters of the same bins with HODO_ONLY set and clear
    totals = []
    for _, _, _, first_op in scn.only_phases:
        reads = scn.ops[first_op:first_op + 3 + len(m.PART_COUNTERS) * m.PARTS]
        totals.append({op.address: op.low for op in reads})
    for address in [m.part_address(p, local) for p in range(m.PARTS) for local in (m.MATCHES, m.MATCHES_REFUSED)]:
        steps = {after[address] - before[address] for before, after in zip(totals, totals[1:])}
        if len(steps) != 1 or 0 in steps:
            raise m.ModelError(f"thresholds: counter {address:#06x} moves by {sorted(steps)} across HODO_ONLY phases")


BUILDERS = {
    "workload": (workload, check_workload, 11),
    "boundary": (boundary, check_boundary, 12),
    "overload": (overload, check_overload, 13),
    "idle": (idle, check_idle, 14),
    "runenable": (runenable, check_runenable, 15),
    "corereset": (corereset, check_corereset, 16),
    "apbreset": (apbreset, lambda scn: None, 17),
    "registers": (registers, lambda scn: None, 18),
    "masks": (masks, check_masks, 19),
    "random": (random_run, lambda scn: None, 20),
    "bins": (bins_run, check_bins, 21),
    "thresholds": (thresholds, lambda scn: check_hodo_only(scn) if hodo_only_stored(scn) else None, 22),
}


def build(name, depth, release=m.RELEASE_11):
    builder, check, seed = BUILDERS[name]
    scn = make(name, seed, builder, depth, release=release)
    check(scn)
    return scn
