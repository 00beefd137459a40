import math
from dataclasses import replace

import numpy as np
import pytest

from fmcw import cfar, pairing, solve

BIN = 64
DIRECT, UP_FOLDED, DOWN_FOLDED = 0, 1, 2

# offset: (name, bits, reset)
SPEC_REGISTERS = {
    0x200: ("control", 9, 0x01F), 0x201: ("range_low", 16, 200), 0x202: ("range_high", 16, 37628),
    0x203: ("doppler_limit", 16, 21141), 0x204: ("ego_velocity", 16, 0), 0x205: ("ego_scale", 16, 33825),
    0x206: ("ego_tolerance", 8, 128), 0x207: ("continuity_window", 10, 64), 0x208: ("continuity_cap", 4, 8),
    0x209: ("magnitude_cap", 4, 15), 0x20A: ("magnitude_gate", 8, 64), 0x20B: ("spread_cap", 11, 1024),
    0x20C: ("resolve_pixels", 4, 2), 0x20D: ("resolve_margin", 10, 6), 0x20E: ("resolve_shift", 3, 3),
    0x20F: ("beam_margin", 10, 8), 0x210: ("claim_window", 10, 64), 0x211: ("crosstalk_ratio", 8, 64),
    0x212: ("copy_window", 6, 10), 0x213: ("copy_ratio", 8, 16),
}


def spec_registers(**changes):
    registers = pairing.Registers()
    for name, _, reset in SPEC_REGISTERS.values():
        setattr(registers, name, reset)
    for name, value in changes.items():
        setattr(registers, name, value)
    return registers


def candidate_list(beam, direction, peaks, low=None, pixel=0, lost=0):
    words = [] if lost else [cfar.pack_candidate(position, magnitude, 0, direction, beam)
                             for position, magnitude in peaks]
    if low is not None and not lost:
        words.append(cfar.pack_candidate(low[0], low[1], 1, direction, beam))
    words.append(cfar.pack_list_end(pixel, lost, len(words), 0, 0, direction, beam, 0))
    return words


def lists(beams, pixel=0):
    up_lists, down_lists = [], []
    for beam in range(8):
        up, down, up_low, down_low = beams.get(beam, ([], [], None, None))
        up_lists.append(pairing.candidates_from_words(candidate_list(beam, 0, up, up_low, pixel))[0])
        down_lists.append(pairing.candidates_from_words(candidate_list(beam, 1, down, down_low, pixel))[1])
    return up_lists, down_lists


def run(arbiter, beams, angle=0x8000, pixel=0, lost=(False, False)):
    up_lists, down_lists = lists(beams, pixel)
    return arbiter.run_pixel(angle, up_lists, down_lists, lost)


def field(word, high, low):
    return word >> low & ((1 << (high - low + 1)) - 1)


def record_fields(pair):
    word = pair.record()
    return dict(beam=field(word, 63, 61), ret=field(word, 60, 58), reading=field(word, 57, 56),
                ambiguous=field(word, 55, 55), near_fold=field(word, 54, 54), shared=field(word, 53, 53),
                up=field(word, 52, 38), down=field(word, 37, 23), up_mag=field(word, 22, 13),
                down_mag=field(word, 12, 3), reserved=field(word, 2, 0))


def positions(pairs):
    return [(record_fields(p)["up"], record_fields(p)["down"]) for p in pairs]


def bins(*values):
    return [int(round(v * BIN)) for v in values]


# readings

def test_readings_table():
    rng = np.random.default_rng(0)
    for _ in range(2000):
        u, d = (int(v) for v in rng.integers(0, 2**15, 2))
        expected = [(DIRECT, u + d, d - u)]
        if d > u:
            expected.append((UP_FOLDED, d - u, d + u))
        if u > d:
            expected.append((DOWN_FOLDED, u - d, -(u + d)))
        assert [tuple(int(x) for x in r) for r in pairing.readings(u, d)] == expected
        for code, s, t in expected:
            assert tuple(pairing.reading_values(u, d, code)) == (s, t)


def test_expected_doppler():
    registers = spec_registers(ego_velocity=-7000)
    for angle in (0, 0x1234, 0x8000, 0xFFFF):
        boresight = (-7000 * 33825) >> 14
        azimuth_entry = round(math.cos(math.radians(((128 * (angle >> 7) + 64) / 65536 - 0.5) * 120)) * 65536)
        assert pairing.COS_AZIMUTH[angle >> 7] == azimuth_entry
        azimuth = (boresight * azimuth_entry) >> 16
        expected = [(azimuth * registers.cos_elevation[b]) >> 16 for b in range(8)]
        assert list(pairing.expected_doppler(registers, angle)) == expected


def test_cos_elevation_reset():
    values = list(pairing.Registers().cos_elevation)
    assert values == values[::-1]
    assert values[0] == 65048 and values[3] == 65526
    for beam, units in enumerate((-15292, -10923, -6554, -2185, 2185, 6554, 10923, 15292)):
        assert abs(values[beam] - math.cos(math.radians(units * 120 / 2**18)) * 65536) < 1


def test_register_map():
    registers = pairing.Registers()
    for offset, (name, bits, reset) in SPEC_REGISTERS.items():
        assert getattr(registers, name) == reset, name
        changed = pairing.Registers()
        pairing.write_register(changed, offset, (1 << bits) - 1)
        assert getattr(changed, name) in ((1 << bits) - 1, -1), name
        pairing.write_register(changed, offset, 1 << bits)
        assert getattr(changed, name) == 0, name
    for beam in range(8):
        changed = pairing.Registers()
        pairing.write_register(changed, 0x218 + beam, 2**17 - 1)
        assert changed.cos_elevation[beam] == 2**17 - 1


def test_scallop_table():
    n = np.arange(1024)
    window = 0.54 - 0.46 * np.cos(2 * np.pi * n / 1023)

    def response(delta):
        return abs(np.sum(window * np.exp(-2j * np.pi * delta * n / 1024))) ** 2
    expected = [int(math.floor(16 * math.log2(response(0) / response(f / 64)) + 0.5)) for f in range(-32, 32)]
    assert list(pairing.SCALLOP) == expected
    assert min(expected) == 0 and max(expected) == 9


# pair records

def test_pair_record_fields():
    arbiter = pairing.Arbiter(spec_registers())
    beams = {b: ([(bins(40 + 3 * b)[0], 300 + b)], [(bins(44 + 3 * b)[0], 290 + b)], None, None) for b in range(8)}
    out = run(arbiter, beams)
    for beam in range(8):
        assert len(out[beam]) == 1
        pair = out[beam][0]
        fields = record_fields(pair)
        assert fields == dict(beam=beam, ret=0, reading=pair.reading, ambiguous=int(pair.ambiguous),
                              near_fold=int(pair.near_fold), shared=int(pair.shared), up=bins(40 + 3 * beam)[0],
                              down=bins(44 + 3 * beam)[0], up_mag=300 + beam, down_mag=290 + beam, reserved=0)
        assert solve.Pair.unpack(pair.record()).up == fields["up"]


# cross-pairing of two returns of one object

CAR_UP = [(bins(90)[0], 300), (bins(100)[0], 300)]
CAR_DOWN = [(bins(110)[0], 300), (bins(120)[0], 300)]
TRUE_PAIRS = {(bins(90)[0], bins(110)[0]), (bins(100)[0], bins(120)[0])}


@pytest.mark.parametrize("up_order", [CAR_UP, CAR_UP[::-1]])
@pytest.mark.parametrize("down_order", [CAR_DOWN, CAR_DOWN[::-1]])
def test_two_returns_are_not_cross_paired(up_order, down_order):
    arbiter = pairing.Arbiter(spec_registers())
    out = run(arbiter, {2: (up_order, down_order, None, None)})
    assert set(positions(out[2])) == TRUE_PAIRS
    assert all(p.reading == DIRECT for p in out[2])


def test_swap_takes_its_pairs_in_order():
    arbiter = pairing.Arbiter(spec_registers())
    out = run(arbiter, {2: (CAR_UP[::-1], CAR_DOWN, None, None)})
    assert positions(out[2]) == [(bins(100)[0], bins(120)[0]), (bins(90)[0], bins(110)[0])]
    assert [record_fields(p)["ret"] for p in out[2]] == [0, 1]


def test_cross_pair_check_fails_without_joint_check():
    arbiter = pairing.Arbiter(spec_registers(control=0x01E))
    out = run(arbiter, {2: (CAR_UP[::-1], CAR_DOWN, None, None)})
    assert set(positions(out[2])) != TRUE_PAIRS
    with pytest.raises(AssertionError):
        assert set(positions(out[2])) == TRUE_PAIRS


# folded moving return

def oncoming_car(pixel, step, beam_offset=0):
    range_beat = 20 * BIN - step * pixel + beam_offset
    return [(30 * BIN - range_beat, 300)], [(30 * BIN + range_beat, 300)]


def folded_track(pixels, step, registers=None, beams=(5,), beam_step=0):
    arbiter = pairing.Arbiter(registers or spec_registers())
    emitted = []
    for pixel in range(pixels):
        lists_by_beam = {}
        for index, beam in enumerate(beams):
            up, down = oncoming_car(pixel, step, index * beam_step)
            lists_by_beam[beam] = (up, down, None, None)
        out = run(arbiter, lists_by_beam, angle=0x7000, pixel=pixel)
        assert all(len(out[beam]) == 1 for beam in beams), pixel
        emitted.append(tuple((out[beam][0].reading, bool(out[beam][0].ambiguous)) for beam in beams))
    return emitted


def check_resolution(emitted, limit):
    first = next((i for i, value in enumerate(emitted) if value == (UP_FOLDED, False)), None)
    assert first is not None and first <= limit, emitted[-1]
    assert all(value == (DIRECT, True) for value in emitted[:first])
    assert all(value == (UP_FOLDED, False) for value in emitted[first:])
    return first


def test_oncoming_car_first_pixel_is_direct_and_ambiguous():
    up, down = oncoming_car(0, 0)
    assert (up[0][0], down[0][0]) == (bins(10)[0], bins(50)[0])
    assert folded_track(1, 0) == [((DIRECT, True),)]


# the track decides in pixel n (from 0) once 2 n r >= resolve_margin and n >= resolve_pixels,
# which is max(3, 1 + 3/r) pixels for the reset values
@pytest.mark.parametrize("step, decided", [(1, 3), (2, 2), (3, 2), (6, 2), (-2, 2)])
def test_oncoming_car_is_resolved_by_its_track(step, decided):
    emitted = [value[0] for value in folded_track(12, step)]
    assert check_resolution(emitted, decided) == decided


def test_oncoming_car_without_range_movement_stays_ambiguous():
    assert all(value == ((DIRECT, True),) for value in folded_track(40, 0))


@pytest.mark.parametrize("beam_step, decided", [(4, True), (3, False)])
def test_fold_test_across_beams(beam_step, decided):
    emitted = folded_track(1, 0, beams=(4, 5), beam_step=beam_step)[0]
    expected = (UP_FOLDED, False) if decided else (DIRECT, True)
    assert emitted == (expected, expected)


def test_resolution_check_rejects_late_or_unflagged_tracks():
    with pytest.raises(AssertionError):
        check_resolution([(DIRECT, True)] * 4 + [(UP_FOLDED, False)], 3)
    with pytest.raises(AssertionError):
        check_resolution([(DIRECT, True)] * 2 + [(DIRECT, False)] + [(UP_FOLDED, False)] * 5, 3)


def test_track_check_fails_without_fold_evidence():
    emitted = [value[0] for value in folded_track(12, 3, spec_registers(control=0x00F))]
    with pytest.raises(AssertionError):
        check_resolution(emitted, 2)


# history slots

def continued_slot(own, left, up=bins(40)[0], down=bins(44)[0]):
    arbiter = pairing.Arbiter(spec_registers())
    arbiter.history[2] = [pairing.HistoryEntry(u, d, DIRECT, True) for u, d in own]
    arbiter.history[1] = [pairing.HistoryEntry(u, d, DIRECT, True) for u, d in left]
    out = run(arbiter, {2: ([(up, 300)], [(down, 300)], None, None)})
    assert len(out[2]) == 1
    return out[2][0].match


def check_slot_rule(match):
    up, down = bins(40)[0], bins(44)[0]
    assert match(own=[(up + 60, down + 60), (up + 1, down)], left=[]) == 1
    assert match(own=[(up + 30, down), (up + 30, down)], left=[]) == 0
    assert match(own=[(up + 60, down - 60)], left=[(up, down)]) == 8
    assert match(own=[(up + 60, down), (up + 50, down)], left=[(up, down)]) == 1
    assert match(own=[(up + 65, down)], left=[(up + 30, down + 30), (up, down)]) == 9
    assert match(own=[(up + 65, down)], left=[(up + 65, down)]) == -1


def pixel_with_history(own, left, right, ups, downs, beam=2):
    arbiter = pairing.Arbiter(spec_registers())
    for source, entries in ((beam, own), (beam - 1, left), (beam + 1, right)):
        arbiter.history[source] = [pairing.HistoryEntry(u, d, reading, True) for u, d, reading in entries]
    out = run(arbiter, {beam: (ups, downs, None, None)})
    return sorted((p.up_position, p.down_position, p.reading, bool(p.shared)) for p in out[beam])


# three geometries where the lowest matching slot is another return's track
def check_close_returns(pixel):
    merged_down = pixel(own=[(1004, 2000, DIRECT), (1100, 2000, DIRECT)], left=[], right=[],
                        ups=[(944, 300), (1064, 300)], downs=[(2000, 300)])
    assert merged_down == [(944, 2000, DIRECT, False), (1064, 2000, DIRECT, True)]
    image = pixel(own=[], left=[(1110, 2000, DIRECT)], right=[(1010, 2000, DIRECT)],
                  ups=[(960, 300), (1056, 300)], downs=[(2000, 300)])
    assert image == [(960, 2000, DIRECT, False)]
    entering = pixel(own=[(1000, 2000, DIRECT)], left=[], right=[(1050, 2050, UP_FOLDED)],
                     ups=[(950, 300), (1050, 340)], downs=[(1950, 300), (2050, 340)])
    assert entering == [(950, 1950, DIRECT, False), (1050, 2050, UP_FOLDED, False)]


def test_nearer_of_the_two_lowest_slots_is_continued():
    check_slot_rule(continued_slot)


def test_close_returns_keep_their_own_tracks():
    check_close_returns(pixel_with_history)


def lowest_slot(self, up, down):
    window = self.registers.continuity_window
    for slot, entry in enumerate(self.slots):
        if entry is not None and abs(up - entry.up_position) <= window and abs(down - entry.down_position) <= window:
            return slot
    return -1


def nearest_slot(self, up, down):
    window = self.registers.continuity_window
    found = [(abs(up - entry.up_position) + abs(down - entry.down_position), slot)
             for slot, entry in enumerate(self.slots)
             if entry is not None and abs(up - entry.up_position) <= window and abs(down - entry.down_position) <= window]
    return min(found)[1] if found else -1


@pytest.mark.parametrize("rule", [lowest_slot, nearest_slot])
def test_slot_check_fails_on_other_rules(monkeypatch, rule):
    monkeypatch.setattr(pairing.Lane, "match", rule)
    with pytest.raises(AssertionError):
        check_slot_rule(continued_slot)


def test_close_returns_check_fails_on_the_lowest_slot(monkeypatch):
    monkeypatch.setattr(pairing.Lane, "match", lowest_slot)
    with pytest.raises(AssertionError):
        check_close_returns(pixel_with_history)


# near-fold recovery

def near_fold_receding():
    return [(bins(98)[0], 320)], [], None, (bins(2)[0], 320)


def near_fold_approaching():
    return [], [(bins(98)[0], 320)], (bins(2)[0], 320), None


@pytest.mark.parametrize("case", [near_fold_receding, near_fold_approaching])
def test_lone_peak_with_low_band_partner(case):
    up, down, up_low, down_low = case()
    out = run(pairing.Arbiter(spec_registers()), {1: (up, down, up_low, down_low)})
    assert len(out[1]) == 1
    fields = record_fields(out[1][0])
    assert fields["near_fold"] == 1 and fields["shared"] == 0
    expected_up = up[0][0] if up else up_low[0]
    expected_down = down[0][0] if down else down_low[0]
    assert (fields["up"], fields["down"]) == (expected_up, expected_down)


@pytest.mark.parametrize("case", [near_fold_receding, near_fold_approaching])
def test_lone_peak_without_low_band_partner(case):
    up, down, _, _ = case()
    out = run(pairing.Arbiter(spec_registers()), {1: (up, down, None, None)})
    assert out[1] == []


@pytest.mark.parametrize("difference, found", [(63, True), (64, False)])
def test_near_fold_magnitude_limit(difference, found):
    up = [(bins(98)[0], 320 + difference)]
    out = run(pairing.Arbiter(spec_registers()), {1: (up, [], None, (bins(2)[0], 320))})
    assert (len(out[1]) == 1) is found


def test_near_fold_check_fails_without_recovery():
    up, down, up_low, down_low = near_fold_receding()
    out = run(pairing.Arbiter(spec_registers(control=0x01D)), {1: (up, down, up_low, down_low)})
    with pytest.raises(AssertionError):
        assert len(out[1]) == 1


# pairs per beam

def full_beam(beam, offset=0.0):
    up = [(bins(30 + 25 * i + offset)[0], 400 - 5 * i) for i in range(8)]
    down = [(bins(34 + 25 * i + offset)[0], 400 - 5 * i) for i in range(8)]
    return up, down


def test_at_most_eight_pairs_per_beam():
    beams = {}
    for beam in range(8):
        up, down = full_beam(beam, offset=beam * 0.5)
        beams[beam] = (up, down, (bins(3)[0], 400), (bins(4)[0], 400))
    out = run(pairing.Arbiter(spec_registers(control=0x017)), beams)
    for beam in range(8):
        assert len(out[beam]) == 8, beam
        assert [record_fields(p)["ret"] for p in out[beam]] == list(range(8))
        assert {record_fields(p)["beam"] for p in out[beam]} == {beam}


def test_ninth_point_is_dropped():
    up, down = full_beam(0)
    up = up[:7] + [(bins(300)[0], 300)]
    down = down[:7] + [(bins(300)[0], 300)]
    out = run(pairing.Arbiter(spec_registers(control=0x017)),
              {6: (up, down, (bins(3)[0], 300), (bins(3)[0], 300))})
    assert len(out[6]) == 8
    assert positions(out[6][:7]) == [(u, d) for (u, _), (d, _) in zip(up[:7], down[:7])]
    last = record_fields(out[6][7])
    assert (last["up"], last["down"], last["near_fold"]) == (bins(300)[0], bins(3)[0], 1)


def test_lost_side_gives_no_pairs():
    beams = {b: ([(bins(60)[0], 300)], [(bins(64)[0], 300)], None, None) for b in range(8)}
    out = run(pairing.Arbiter(spec_registers()), beams, lost=(True, False))
    assert [len(out[b]) for b in range(8)] == [0, 0, 0, 0, 1, 1, 1, 1]
    out = run(pairing.Arbiter(spec_registers()), beams, lost=(False, True))
    assert [len(out[b]) for b in range(8)] == [1, 1, 1, 1, 0, 0, 0, 0]


# magnitude gate

@pytest.mark.parametrize("up_magnitude, up_offset, kept", [
    (363, 0, True), (364, 0, False), (237, 0, True), (236, 0, False),
    (228, 32, True), (227, 32, False),
])
def test_magnitude_gate_with_window_loss(up_magnitude, up_offset, kept):
    up = [(bins(80)[0] + up_offset, up_magnitude)]
    down = [(bins(90)[0], 300)]
    out = run(pairing.Arbiter(spec_registers()), {2: (up, down, None, None)})
    assert (len(out[2]) == 1) is kept


# claims across the arbiters

def copy_case(strong_beam, weak_beam, weaker_by, shift=0):
    strong = ([(bins(120)[0], 500)], [(bins(130)[0], 500)], None, None)
    weak = ([(bins(120)[0] + shift, 500 - weaker_by)], [(bins(130)[0] + shift, 500 - weaker_by)], None, None)
    return {strong_beam: strong, weak_beam: weak}


@pytest.mark.parametrize("strong_beam, weak_beam", [(4, 3), (3, 4), (1, 2), (6, 5)])
@pytest.mark.parametrize("weaker_by, shift", [(8, 0), (8, 10), (64, 64)])
def test_neighbour_copy_is_claimed(strong_beam, weak_beam, weaker_by, shift):
    out = run(pairing.Arbiter(spec_registers()), copy_case(strong_beam, weak_beam, weaker_by, shift))
    assert len(out[strong_beam]) == 1
    assert out[weak_beam] == []


@pytest.mark.parametrize("strong_beam, weak_beam", [(4, 3), (3, 4)])
@pytest.mark.parametrize("weaker_by, shift", [(7, 0), (8, 11), (63, 11), (64, 65)])
def test_pair_outside_both_rules_is_kept(strong_beam, weak_beam, weaker_by, shift):
    out = run(pairing.Arbiter(spec_registers()), copy_case(strong_beam, weak_beam, weaker_by, shift))
    assert len(out[strong_beam]) == 1 and len(out[weak_beam]) == 1


def test_ratio_rule_uses_unpaired_candidates():
    strong = ([(bins(120)[0], 520)], [(bins(130)[0], 444)], None, None)
    weak = ([(bins(120)[0], 440)], [(bins(130)[0], 380)], None, None)
    out = run(pairing.Arbiter(spec_registers()), {4: strong, 3: weak})
    assert out[4] == []
    assert out[3] == []
    out = run(pairing.Arbiter(spec_registers()), {3: weak})
    assert len(out[3]) == 1


# ratio rule, one neighbour for both peaks

WEAK_BEAT = bins(160)[0]


def explained_case(weak_beam, up_source, down_source):
    ups = {weak_beam: [(WEAK_BEAT, 160)]}
    downs = {weak_beam: [(WEAK_BEAT, 160)]}

    # the two strong returns differ by more than the gate, so their cross pairs are dropped
    ups.setdefault(up_source, []).append((WEAK_BEAT, 900))
    downs.setdefault(up_source, []).append((WEAK_BEAT + bins(100)[0], 900))
    ups.setdefault(down_source, []).append((bins(80)[0], 800))
    downs.setdefault(down_source, []).append((WEAK_BEAT, 800))

    beams = {}
    for beam in set(ups) | set(downs):
        up = sorted(ups.get(beam, []), key=lambda item: -item[1])
        down = sorted(downs.get(beam, []), key=lambda item: -item[1])
        beams[beam] = (up, down, None, None)
    return beams


def strong_pairs(up_source, down_source):
    pairs = {up_source: set(), down_source: set()}
    pairs[up_source].add((WEAK_BEAT, WEAK_BEAT + bins(100)[0]))
    pairs[down_source].add((bins(80)[0], WEAK_BEAT))
    return pairs


@pytest.mark.parametrize("weak_beam", [2, 3, 4, 5])
@pytest.mark.parametrize("up_side, down_side", [(-1, 1), (1, -1)])
def test_ratio_rule_needs_both_peaks_from_one_neighbour(weak_beam, up_side, down_side):
    up_source, down_source = weak_beam + up_side, weak_beam + down_side
    arbiter = pairing.Arbiter(spec_registers())
    out = run(arbiter, explained_case(weak_beam, up_source, down_source))
    for beam, pairs in strong_pairs(up_source, down_source).items():
        assert set(positions(out[beam])) == pairs, beam
    assert positions(out[weak_beam]) == [(WEAK_BEAT, WEAK_BEAT)]
    assert arbiter.counters["claimed"] == 0


def check_claimed_by_one_neighbour(weak_beam, source, registers):
    arbiter = pairing.Arbiter(registers)
    out = run(arbiter, explained_case(weak_beam, source, source))

    # the neighbour holds no copy of the weak pair, so only the ratio rule can remove it
    assert set(positions(out[source])) == strong_pairs(source, source)[source]
    assert out[weak_beam] == []
    assert arbiter.counters["claimed"] == 1


@pytest.mark.parametrize("weak_beam", [2, 3, 4, 5])
@pytest.mark.parametrize("side", [-1, 1])
def test_ratio_rule_claims_both_peaks_from_one_neighbour(weak_beam, side):
    check_claimed_by_one_neighbour(weak_beam, weak_beam + side, spec_registers())


def test_one_neighbour_check_fails_without_claims():
    with pytest.raises(AssertionError):
        check_claimed_by_one_neighbour(3, 4, spec_registers(control=0x017))


def test_lost_neighbour_claims_nothing():
    out = run(pairing.Arbiter(spec_registers()), copy_case(4, 3, 64), lost=(False, True))
    assert out[4] == [] and len(out[3]) == 1


def test_beams_two_apart_do_not_claim():
    out = run(pairing.Arbiter(spec_registers()), copy_case(4, 2, 64))
    assert len(out[2]) == 1 and len(out[4]) == 1


def test_claim_check_fails_without_claims():
    out = run(pairing.Arbiter(spec_registers(control=0x017)), copy_case(4, 3, 64))
    with pytest.raises(AssertionError):
        assert out[3] == []


# cross rule, one copy from each neighbour

RATIO = SPEC_REGISTERS[0x211][2]
WINDOW = SPEC_REGISTERS[0x210][2]


def cross_case(weak_beam, up_source, down_source, up_step, down_step, up_shift=0, down_shift=0):
    # each source keeps its other chirp's peak away from the weak pair, so only the cross rule applies
    beams = {weak_beam: ([(WEAK_BEAT, 160)], [(WEAK_BEAT, 160)], None, None)}
    beams[up_source] = ([(WEAK_BEAT + up_shift, 160 + up_step)],
                        [(WEAK_BEAT + bins(100)[0], 160 + up_step)], None, None)
    beams[down_source] = ([(bins(80)[0], 160 + down_step)],
                          [(WEAK_BEAT + down_shift, 160 + down_step)], None, None)
    return beams


def source_pairs(up_source, down_source, up_shift=0, down_shift=0):
    return {up_source: [(WEAK_BEAT + up_shift, WEAK_BEAT + bins(100)[0])],
            down_source: [(bins(80)[0], WEAK_BEAT + down_shift)]}


def check_cross_claimed(weak_beam, up_source, down_source, up_step, down_step, registers, claimed=True, **shifts):
    arbiter = pairing.Arbiter(registers)
    out = run(arbiter, cross_case(weak_beam, up_source, down_source, up_step, down_step, **shifts))
    for beam, pairs in source_pairs(up_source, down_source, **shifts).items():
        assert positions(out[beam]) == pairs, beam
    if claimed:
        assert out[weak_beam] == []
        assert arbiter.counters["claimed"] == 1
    else:
        assert positions(out[weak_beam]) == [(WEAK_BEAT, WEAK_BEAT)]
        assert arbiter.counters["claimed"] == 0


@pytest.mark.parametrize("weak_beam", [1, 2, 3, 4, 5, 6])
@pytest.mark.parametrize("up_side, down_side", [(-1, 1), (1, -1)])
@pytest.mark.parametrize("up_step, down_step", [(3 * RATIO // 2, 3 * RATIO), (3 * RATIO, 3 * RATIO // 2)])
def test_cross_rule_claims_a_copy_from_each_neighbour(weak_beam, up_side, down_side, up_step, down_step):
    check_cross_claimed(weak_beam, weak_beam + up_side, weak_beam + down_side, up_step, down_step, spec_registers())


# steps at both ends of the ratio band, for one peak while the other lies two ratios below
@pytest.mark.parametrize("weak_beam, up_source, down_source", [(3, 4, 2), (4, 3, 5)])
@pytest.mark.parametrize("edge_peak", ["up", "down"])
@pytest.mark.parametrize("ratio", [RATIO, 48])
@pytest.mark.parametrize("ratios, offset, claimed", [(1, 0, True), (1, -1, False), (4, -1, True), (4, 0, False)])
def test_cross_rule_ratio_band(weak_beam, up_source, down_source, edge_peak, ratio, ratios, offset, claimed):
    edge = ratios * ratio + offset
    steps = (edge, 2 * ratio) if edge_peak == "up" else (2 * ratio, edge)
    check_cross_claimed(weak_beam, up_source, down_source, *steps, spec_registers(crosstalk_ratio=ratio), claimed)


@pytest.mark.parametrize("edge_peak", ["up", "down"])
@pytest.mark.parametrize("shift, claimed", [(WINDOW, True), (-WINDOW, True), (WINDOW + 1, False), (-WINDOW - 1, False)])
def test_cross_rule_window(edge_peak, shift, claimed):
    shifts = {f"{edge_peak}_shift": shift}
    check_cross_claimed(3, 2, 4, 2 * RATIO, 2 * RATIO, spec_registers(), claimed, **shifts)


def test_cross_check_fails_without_claims():
    registers = spec_registers(control=0x017)
    check_cross_claimed(3, 4, 2, 2 * RATIO, 2 * RATIO, registers, claimed=False)
    with pytest.raises(AssertionError):
        check_cross_claimed(3, 4, 2, 2 * RATIO, 2 * RATIO, registers)


# the band is met by one candidate in both position and ratio, not by two candidates between them
@pytest.mark.parametrize("second, claimed", [((WINDOW // 2, 2 * RATIO), True), ((WINDOW + 1, 2 * RATIO), False)])
def test_cross_rule_takes_each_candidate_alone(second, claimed):
    shift, step = second
    beams = cross_case(3, 2, 4, 2 * RATIO, 2 * RATIO)
    beams[2] = ([(WEAK_BEAT, 160 + 5 * RATIO), (WEAK_BEAT + shift, 160 + step)],
                [(WEAK_BEAT + bins(100)[0], 160 + 5 * RATIO)], None, None)
    arbiter = pairing.Arbiter(spec_registers())
    out = run(arbiter, beams)
    assert positions(out[2]) == [(WEAK_BEAT, WEAK_BEAT + bins(100)[0])]
    assert (out[3] == []) is claimed
    assert arbiter.counters["claimed"] == int(claimed)


@pytest.mark.parametrize("weak_beam, up_source, down_source", [(3, 4, 2), (3, 2, 4), (4, 3, 5), (4, 5, 3)])
def test_lost_neighbour_explains_no_cross_pair(weak_beam, up_source, down_source):
    lost = (False, True) if weak_beam == 3 else (True, False)
    arbiter = pairing.Arbiter(spec_registers())
    out = run(arbiter, cross_case(weak_beam, up_source, down_source, 2 * RATIO, 2 * RATIO), lost=lost)
    assert positions(out[weak_beam]) == [(WEAK_BEAT, WEAK_BEAT)]
    assert arbiter.counters["claimed"] == 0


# beam 0 and beam 7 have one neighbour, and the beam at the other end of the row is none
@pytest.mark.parametrize("weak_beam, up_source, down_source", [(0, 1, 7), (0, 7, 1), (7, 6, 0), (7, 0, 6)])
def test_cross_rule_needs_two_neighbours(weak_beam, up_source, down_source):
    check_cross_claimed(weak_beam, up_source, down_source, 2 * RATIO, 2 * RATIO, spec_registers(), claimed=False)


# the weak up peak lies half a bin off, where the scallop correction is largest
@pytest.mark.parametrize("step, claimed", [(RATIO, True), (4 * RATIO, False)])
def test_cross_rule_takes_uncorrected_magnitudes(step, claimed):
    half = BIN // 2
    beams = cross_case(3, 2, 4, step, 2 * RATIO)
    beams[3] = ([(WEAK_BEAT + half, 160)], [(WEAK_BEAT, 160)], None, None)
    assert pairing.corrected_magnitude(pairing.Candidate(WEAK_BEAT + half, 160)) == 160 + max(pairing.SCALLOP)
    arbiter = pairing.Arbiter(spec_registers())
    out = run(arbiter, beams)
    assert positions(out[2]) == [(WEAK_BEAT, WEAK_BEAT + bins(100)[0])]
    assert (out[3] == []) is claimed
    if not claimed:
        assert positions(out[3]) == [(WEAK_BEAT + half, WEAK_BEAT)]
    assert arbiter.counters["claimed"] == int(claimed)


def near_fold_copies(weak_beam, up_source, down_source, receding):
    # the weak near-fold pair takes one peak from the low band, and so does the neighbour that explains it
    weak, low = bins(98)[0], bins(2)[0]
    strong = 160 + 2 * RATIO
    if receding:
        beams = {weak_beam: ([(weak, 160)], [], None, (low, 160)),
                 up_source: ([(weak, strong)], [(bins(140)[0], strong)], None, None),
                 down_source: ([(bins(60)[0], strong)], [(bins(64)[0], strong)], None, (low, strong))}
    else:
        beams = {weak_beam: ([], [(weak, 160)], (low, 160), None),
                 up_source: ([(bins(60)[0], strong)], [(bins(64)[0], strong)], (low, strong), None),
                 down_source: ([(bins(40)[0], strong)], [(weak, strong)], None, None)}
    return beams


@pytest.mark.parametrize("weak_beam, up_source, down_source", [(3, 2, 4), (4, 5, 3)])
@pytest.mark.parametrize("receding", [True, False])
def test_cross_rule_uses_the_low_band_candidate(weak_beam, up_source, down_source, receding):
    beams = near_fold_copies(weak_beam, up_source, down_source, receding)
    alone = run(pairing.Arbiter(spec_registers()), {weak_beam: beams[weak_beam]})
    assert len(alone[weak_beam]) == 1 and alone[weak_beam][0].near_fold
    arbiter = pairing.Arbiter(spec_registers())
    out = run(arbiter, beams)
    assert len(out[up_source]) == 1 and len(out[down_source]) == 1
    assert out[weak_beam] == []
    assert arbiter.counters["claimed"] == 1


# counters

def test_counters_of_the_swapped_car():
    arbiter = pairing.Arbiter(spec_registers())
    run(arbiter, {2: (CAR_UP[::-1], CAR_DOWN, None, None)})
    counters = arbiter.counters
    assert (counters["pairs"], counters["ambiguous"], counters["swapped"], counters["lone"]) == (2, 2, 1, 0)


def test_counters_of_recovery_and_claims():
    arbiter = pairing.Arbiter(spec_registers())
    up, down, up_low, down_low = near_fold_receding()
    beams = copy_case(4, 3, 64)
    beams[1] = (up, down, up_low, down_low)
    beams[6] = ([(bins(200)[0], 300)], [], None, None)
    run(arbiter, beams)
    counters = arbiter.counters
    assert (counters["pairs"], counters["near_fold"], counters["claimed"], counters["lone"]) == (2, 1, 1, 1)


def test_full_load_cycles_within_budget():
    arbiter = pairing.Arbiter(spec_registers())
    beams = {}
    for beam in range(8):
        up, down = full_beam(beam, offset=beam * 0.5)
        beams[beam] = (up, down, (bins(3)[0], 400), (bins(4)[0], 400))
    run(arbiter, beams)
    assert arbiter.counters["cycles_max"] <= pairing.PAIR_CYCLES_WORST <= 560


# two close returns of different velocity and equal strength; a known issue of the joint check
@pytest.mark.xfail(strict=True, reason="joint check takes the cross pairs of two close returns of equal strength")
def test_close_returns_of_equal_strength_are_not_cross_paired():
    scallop = pairing.scallop_table()

    def peak(position):
        return position, 300 - scallop[((position + 32) & 63)]

    out = pixel_with_history(own=[(1000, 2000, DIRECT)], left=[], right=[(1050, 2050, UP_FOLDED)],
                             ups=[peak(950), peak(1050)], downs=[peak(1950), peak(2050)])
    assert out == [(950, 1950, DIRECT, False), (1050, 2050, UP_FOLDED, False)]
