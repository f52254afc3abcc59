import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import trf_model as m  # noqa: E402


def slice_with(points):
    # points: (layer, slice index)
    data = 0
    for l, i in points:
        data |= 1 << (36 * l + i)
    return data


def test_rising_segment_by_hand():
    # class 1 at w = 5: layers 0 and 1 on wire 5, 2 and 3 on wire 6, 4 and 5 on wire 7 (slice index w + d + 2)
    fired = slice_with([(0, 7), (1, 7), (2, 8), (3, 8), (4, 9), (5, 9)])
    anchors, mask = m.find_segments(fired)
    assert anchors == 1 << (4 * 5 + 1)
    assert mask == 1 << 5


def test_three_layers_are_no_segment():
    fired = slice_with([(0, 12), (1, 12), (2, 12)])
    assert m.find_segments(fired) == (0, 0)


def test_four_of_six_make_a_segment():
    # straight at w = 0 with layers 1 and 4 missing, and a staggered one at w = 31 (layers 1, 3, 5 on wire 32)
    fired = slice_with([(0, 2), (2, 2), (3, 2), (5, 2), (0, 33), (2, 33), (1, 34), (3, 34)])
    anchors, mask = m.find_segments(fired)
    assert anchors == (1 << 0) | (1 << (4 * 31 + 3))
    assert mask == (1 << 0) | (1 << 31)


def test_crossing_road_by_hand():
    # partition 1, anchor at local 30, middle +3, outer +6: slots 33 and 36 lie in partition 2
    tables = m.Tables()
    regs = m.Registers()
    word = m.road_field(3, 6, 9)
    address = (0 << 4) | (30 >> 1)
    tables.dict_halves[1][0][address] = [word, 0]
    tables.dict_halves[1][1][address] = [0, 0]
    tables.attr[1][9] = m.attr_word(7, 1, 4, 20)
    own = [1 << 30, 0, 0, 0, 0]
    neighbour = [0, 1 << 1, 1 << 1, 1 << 4, 1 << 4]       # partition 2 local 1 and 4 are global 65 and 68
    hi_in = m.edge_lo(neighbour)
    masks = m.extended_masks(own, 0, hi_in)
    part = m.partition_bin(1, 1 << (4 * 30), masks, tables, regs, 1 << 4)
    assert [(c.road_class, c.anchor, c.count, c.hodo) for c in part.best] == [(9, 30, 6, 1)]
    # without the edge exchange only the anchor and superlayer 1 confirm, and threshold 5 refuses it
    part = m.partition_bin(1, 1 << (4 * 30), m.extended_masks(own, 0, 0), tables, regs, 0)
    assert part.best == [] and part.matches == [[]]


def test_admission_limit_by_hand():
    match = m.Match(1, 0, 0, 6, 0, 0)
    # 16 anchors of 8 matches: 8 in cycle 10, 8 in cycle 11, then the window has no room
    admitted, refused = m.admit([[match] * 8 for _ in range(16)])
    assert (len(admitted), refused) == (16, 112)
    # anchor 13 (cycle 23) 3 matches: 10 reads left, all taken. Anchor 14 (cycle 24): the read of cycle 24 leaves
    # 2 unread against 9 reads after it, so 7 more are admitted and 1 refused.
    late = [[] for _ in range(13)] + [[match] * 3, [match] * 8, []]
    admitted, refused = m.admit(late)
    assert (len(admitted), refused) == (10, 1)
    # only the last anchor: cycle 25 leaves 8 reads, enough for all its roads
    admitted, refused = m.admit([[] for _ in range(15)] + [[match] * 8])
    assert (len(admitted), refused) == (8, 0)


def test_mask_window_by_hand():
    # bins end at cycles 100 and 140; a word in cycle 142 belongs to window 1, one in cycle 143 to window 2
    beats = []
    for last in (100, 140):
        for b in range(12):
            beats.append(m.Beat(last - 11 + b, int(b == 0), 0))
    run = m.Access(20, 1, m.CONTROL, 1)
    masks = [m.MaskWord(95, 0x5), m.MaskWord(102, 0x7), m.MaskWord(142, 0x30), m.MaskWord(143, 0xC00)]
    result, _ = m.simulate(beats, masks, (), [run], depth=2)
    first, second = result.bins
    # the word in cycle 102 (bin 0 cycle 2) replaced the one in cycle 95
    assert (first.hodo_mask, first.hodo_missing, first.first) == (0x7, 0, 1)
    assert (second.hodo_mask, second.hodo_missing, second.first) == (0x30, 0, 0)
    assert [b[0] for b in result.road_beats] == [152, 153, 192, 193]
    assert result.road_beats[0][2] & 0xFFFFFFFF == 0x80000000
    assert result.road_beats[2][2] & 0xFFFFFFFF == 0x00000001


def test_skew_takes_an_older_window():
    beats = []
    for last in (100, 140, 180):
        for b in range(12):
            beats.append(m.Beat(last - 11 + b, int(b == 0), 0))
    accesses = [m.Access(10, 1, m.MASK_SKEW, 0x10 | 0x1), m.Access(20, 1, m.CONTROL, 1)]
    masks = [m.MaskWord(100, 0xA | (0xB << 32)), m.MaskWord(120, 0xC | (0xD << 32)), m.MaskWord(160, 0xE)]
    result, _ = m.simulate(beats, masks, (), accesses, depth=2)
    assert [(r.hodo_missing, r.calo_missing) for r in result.bins] == [(1, 1), (0, 0), (0, 0)]
    assert (result.bins[1].hodo_mask, result.bins[1].calo_inner) == (0xA, 0xB)
    assert (result.bins[2].hodo_mask, result.bins[2].calo_inner) == (0xC, 0xD)


def test_beats_in_reset_are_not_seen():
    # a bin streams in across a core reset: the beats of the three cycles after rst_n falls are taken and lost with
    # the bin, the later ones while the registers are held are neither accepted nor counted
    beats = [m.Beat(40 + b, int(b == 0), 0) for b in range(12)]
    run = m.Access(20, 1, m.CONTROL, 1)
    result, block = m.simulate(beats, (), [m.CoreReset(44, 8)], [run], depth=2)
    assert result.bins == [] and result.hazards == []
    assert not any(beat.ignored for beat in beats[4:])
    assert [c for c in result.counters if c[1] == "beats_ignored"] == []


def one_bin(last, reset_cycle):
    beats = [m.Beat(last - 11 + b, int(b == 0), 0) for b in range(12)]
    return m.simulate(beats, (), [m.CoreReset(reset_cycle, 4)], [m.Access(20, 1, m.CONTROL, 1)], depth=2)[0]


def test_core_reset_acts_on_the_third_edge():
    # road beats in cycles 152 and 153; the registers clear three edges after rst_n falls
    assert [b[0] for b in one_bin(100, 149).road_beats] == []
    assert [b[0] for b in one_bin(100, 151).road_beats] == [152, 153]
    assert [h[1] for h in one_bin(100, 150).hazards] == ["core reset between the two road beats of a bin"]


def open_bin(pause):
    beats = [m.Beat(40 + b, int(b == 0), 0) for b in range(6)]
    beats += [m.Beat(45 + pause + b, 0, 0) for b in range(1, 7)]
    accesses = [m.Access(20, 1, m.CONTROL, 1), m.Access(48, 1, m.CONTROL, 0)]
    return m.simulate(beats, (), (), accesses, depth=2)


def test_open_bin_is_abandoned_when_idle_rises():
    # beat 5 in cycle 45, run enable cleared in 48: idle rises 66 cycles after beat 5 and closes the bin
    result, block = open_bin(70)
    assert result.bins == [] and result.road_beats == [] and result.hazards == []
    assert result.idle_abandoned == [(0, 40, 111)]
    assert [beat.ignored for beat in result.beats] == [False] * 6 + [True] * 6
    assert sum(c[3] for c in result.counters if c[1] == "beats_ignored") == 6
    assert block.idle(200)


def test_open_bin_completes_before_idle():
    result, _ = open_bin(60)
    assert [r.number for r in result.bins] == [0] and result.idle_abandoned == []
    assert [h[1] for h in open_bin(66)[0].hazards] == ["hit beat at the idle rise of an open bin"]


# HODO_ONLY (release 1.2)

ONLY_WIRES = (8, 16, 24)
ONLY_CLASSES = ((0, 0, 1), (0, 0, 2), (0, 0, 3), (0, 0, 4), (0, 0, 5), (4, 0, 6), (0, 4, 7), (0, 0, 0))
ONLY_PADDLES = {1: 20, 2: 21, 3: 22, 4: 23, 5: 24, 6: 3, 7: 5}
ONLY_HIT = 3


def only_tables():
    # three anchors of the same word: five count-6 roads without a hit, a count-4 road on the hit paddle and
    # a count-4 road two paddles off it
    tables = m.Tables()
    for w in ONLY_WIRES:
        for bank in range(2):
            word = 0
            for slot in range(4):
                middle, outer, road_class = ONLY_CLASSES[4 * bank + slot]
                word |= m.road_field(middle, outer, road_class) << (16 * slot)
            tables.dict_halves[0][bank][w >> 1] = [word & 0xFFFFFFFF, word >> 32]
    for road_class, paddle in ONLY_PADDLES.items():
        tables.attr[0][road_class] = m.attr_word(road_class, 0, paddle, 0)
    tables.calo[0][0] = tables.calo[1][0] = 0
    return tables


def only_bin(hodo_only, window=0):
    regs = m.Registers()
    regs.match_threshold[0] = 4
    regs.hodo_window[0] = window
    regs.hodo_only[0] = hodo_only
    own = [sum(1 << w for w in ONLY_WIRES)] * 5
    anchors = sum(1 << (4 * w) for w in ONLY_WIRES)
    return m.partition_bin(0, anchors, m.extended_masks(own, 0, 0), only_tables(), regs, 1 << ONLY_HIT)


def test_hodo_only_keeps_hits_of_lower_count():
    clear, only, wide = only_bin(0), only_bin(1), only_bin(1, window=2)
    assert [(c.road_class, c.count, c.hodo) for c in clear.best] == [(1, 6, 0), (2, 6, 0), (3, 6, 0), (4, 6, 0)]
    assert [(c.road_class, c.anchor) for c in only.best] == [(6, 8), (6, 16)]
    assert [(c.road_class, c.anchor) for c in wide.best] == [(6, 8), (7, 8), (6, 16), (7, 16)]
    # the third anchor is cut after two count-6 roads, with or without the rule
    for part in (clear, only, wide):
        assert (len(part.admitted), part.refused, part.overflow) == (16, 5, 1)
        assert part.admitted == clear.admitted and len(part.candidates) == 16


def window_accesses(value, p=1):
    address = m.part_address(p, m.HODO_WINDOW)
    return [m.Access(20, 0, address), m.Access(60, 1, address, value), m.Access(100, 0, address)]


def test_hodo_only_is_stored_from_release_12():
    for release, written in ((m.RELEASE_11, 3), (m.RELEASE_12, 7)):
        accesses = window_accesses(0xFFFFFFFF)
        _, block = m.simulate((), (), (), accesses, depth=2, release=release)
        assert [a.data for a in accesses] == [0, 0, written]
        assert block.regs.hodo_only == [0, int(written > 3), 0, 0]
    # the interface's probe, and the default release
    accesses = window_accesses(m.HODO_ONLY)
    m.simulate((), (), (), accesses, depth=2)
    assert accesses[2].data == 0
    accesses = window_accesses(m.HODO_ONLY)
    m.simulate((), (), (), accesses, depth=2, release=m.RELEASE_12)
    assert accesses[2].data == m.HODO_ONLY


def only_run(window_value, field):
    # one bin through the block, its hodoscope field given or missing
    import scenario
    hits = scenario.empty_hits()
    for w in ONLY_WIRES:
        scenario.segment(hits, 0, w, 0)
        for s in range(1, m.SUPERLAYERS):
            scenario.segment(hits, s, w, 0)
    beats = [m.Beat(200 + b, int(b == 0), data) for b, data in enumerate(scenario.beats_of(hits))]
    masks = [m.MaskWord(205, 1 << ONLY_HIT)] if field else []
    accesses = [m.Access(20, 1, m.part_address(0, m.MATCH_THRESHOLD), 4),
                m.Access(60, 1, m.part_address(0, m.HODO_WINDOW), window_value), m.Access(100, 1, m.CONTROL, 1)]
    result, _ = m.simulate(beats, masks, (), accesses, depth=2, tables=only_tables(), release=m.RELEASE_12)
    counted = sorted((c[1], c[2], c[3]) for c in result.counters if c[1] in ("matches", "matches_refused"))
    return result.bins[0], counted


def test_missing_hodoscope_field_keeps_nothing():
    only, only_counted = only_run(m.HODO_ONLY, field=False)
    clear, clear_counted = only_run(0, field=False)
    assert only.merged == [] and only.parts[0].best == [] and (only.word >> 24) & 15 == 0
    assert (only.word >> 29) & 3 == 3 and (only.word >> 28) & 1 == 1
    assert [c.road_class for c in clear.merged] == [1, 2, 3, 4]
    assert only_counted == clear_counted == [("matches", 0, 16), ("matches_refused", 0, 5)]
    kept, kept_counted = only_run(m.HODO_ONLY, field=True)
    assert [c.road_class for c in kept.merged] == [6, 6] and (kept.word >> 29) & 3 == 0
    assert kept_counted == clear_counted


def test_unknown_release_is_refused():
    try:
        m.Block(depth=2, release="1.4")
    except ValueError:
        return
    raise AssertionError("release 1.4 accepted")


# MASK RING AGAINST A CLEAR OF RUN ENABLE (release 1.3)

RING_LAST = 100


def ring_run(release, clear, window=None, sweep=False, skew=0):
    # one bin ending in cycle 100 (and one ending in 80 at skew 1), a word in each of its cycles 0 to 3, and a clear
    # of run enable in cycle `clear`
    beats = [m.Beat(RING_LAST - 11 + b, int(b == 0), 0) for b in range(12)]
    masks = [m.MaskWord(RING_LAST + c, (1 << c) | (0x10 << c) << 32) for c in range(4)]
    if skew:
        beats = [m.Beat(RING_LAST - 31 + b, int(b == 0), 0) for b in range(12)] + beats
        masks.insert(0, m.MaskWord(RING_LAST - 19, 0x80 | 0x800 << 32))
    accesses = [m.Access(10, 1, m.MASK_SKEW, skew), m.Access(20, 1, m.CONTROL, 1),
                m.Access(clear, 1, m.CONTROL, 0, window=window, ring_sweep=sweep), m.Access(400, 0, m.MASK_MISSING)]
    result, _ = m.simulate(beats, masks, (), accesses, depth=2, release=release)
    return result, accesses[-1]


def fields(r):
    return (r.hodo_mask, r.calo_inner, r.hodo_missing, r.calo_missing)


def test_clear_in_cycle_2_leaves_the_fields_missing():
    # release 1.3 takes the fields only if run enable is still set in cycle 2
    seen = {c: fields(ring_run(m.RELEASE_13, RING_LAST + c)[0].bins[0]) for c in (0, 1, 2, 3)}
    assert seen == {0: (0, 0, 1, 1), 1: (0, 0, 1, 1), 2: (0, 0, 1, 1), 3: (0x4, 0x40, 0, 0)}
    # releases 1.1 and 1.2 empty the ring only at the end of the cycle after the clear, so cycle 2 takes cycle 1's word
    for release in (m.RELEASE_11, m.RELEASE_12):
        seen = {c: fields(ring_run(release, RING_LAST + c)[0].bins[0]) for c in (1, 2, 3)}
        assert seen == {1: (0, 0, 1, 1), 2: (0x2, 0x20, 0, 0), 3: (0x4, 0x40, 0, 0)}


def test_clear_in_cycle_2_at_hodo_skew_1():
    result, _ = ring_run(m.RELEASE_13, RING_LAST + 2, skew=1)
    assert fields(result.bins[1]) == (0, 0, 1, 1)
    result, _ = ring_run(m.RELEASE_12, RING_LAST + 2, skew=1)
    assert fields(result.bins[1]) == (0x80, 0x20, 0, 0)
    result, _ = ring_run(m.RELEASE_13, RING_LAST + 3, skew=1)
    assert fields(result.bins[1]) == (0x80, 0x40, 0, 0)


def test_clear_near_a_copy_is_a_hazard_unless_swept():
    for release in m.RELEASES:
        result, _ = ring_run(release, RING_LAST + 2, window=(RING_LAST - 1, RING_LAST + 6))
        assert "mask copy during a run enable change" in [h[1] for h in result.hazards]
        assert result.bins[0].alternative is None
    result, _ = ring_run(m.RELEASE_12, RING_LAST + 2, window=(RING_LAST - 1, RING_LAST + 6), sweep=True)
    assert "mask copy during a run enable change" in [h[1] for h in result.hazards]


def test_swept_clear_gives_both_outcomes():
    # landing in cycles -1 to 6 of the bin: cycle 2 or earlier leaves both fields missing, later takes cycle 2's word
    for clear, nominal in ((RING_LAST + 2, (0, 0, 1, 1)), (RING_LAST + 3, (0x4, 0x40, 0, 0))):
        result, read = ring_run(m.RELEASE_13, clear, window=(RING_LAST - 1, RING_LAST + 6), sweep=True)
        r = result.bins[0]
        assert result.hazards == []
        assert {fields(r), fields(r.alternative)} == {(0, 0, 1, 1), (0x4, 0x40, 0, 0)} and fields(r) == nominal
        assert (read.low, read.high) == (0, 2)


def test_swept_clear_outside_cycle_2_has_one_outcome():
    # the window ends in cycle 2, or starts in cycle 3
    result, read = ring_run(m.RELEASE_13, RING_LAST, window=(RING_LAST - 5, RING_LAST + 2), sweep=True)
    assert fields(result.bins[0]) == (0, 0, 1, 1) and result.bins[0].alternative is None
    assert (read.low, read.high) == (2, 2) and result.hazards == []
    result, read = ring_run(m.RELEASE_13, RING_LAST + 5, window=(RING_LAST + 3, RING_LAST + 10), sweep=True)
    assert fields(result.bins[0]) == (0x4, 0x40, 0, 0) and result.bins[0].alternative is None
    assert (read.low, read.high) == (0, 0) and result.hazards == []
