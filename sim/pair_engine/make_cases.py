#!/usr/bin/env python3
import argparse
import copy
import dataclasses
import pathlib
import random

from fmcw import cfar, chain, pairing, params

SCENE_DIR = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"
SCENES = ["crossing", "crosstalk", "folded_oncoming", "max_load", "moving_pair", "multi_return",
          "near_fold_approaching", "near_fold_receding", "strobe_faults", "weak_one_chirp"]
PEAKS = params.PEAKS_PER_CHIRP
SLOTS = 3 * PEAKS

# packed layouts of pair_pkg, most significant field first
CONFIG_FIELDS = [("control", 5), ("range_low", 16), ("range_high", 16), ("doppler_limit", 16),
                 ("ego_tolerance", 8), ("continuity_window", 10), ("continuity_cap", 4), ("magnitude_cap", 4),
                 ("magnitude_gate", 8), ("spread_cap", 11), ("resolve_pixels", 4), ("resolve_margin", 10),
                 ("resolve_shift", 3), ("beam_margin", 10), ("claim_window", 10), ("crosstalk_ratio", 8),
                 ("copy_window", 6), ("copy_ratio", 8)]
ENTRY_FIELDS = [("up_position", 15), ("down_position", 15), ("reading", 2), ("firm", 1), ("age", 4),
                ("variation_direct", 11), ("variation_folded", 11)]
PAIR_FIELDS = [("valid", 1), ("up_peak", 4), ("down_peak", 4), ("up_position", 15), ("down_position", 15),
               ("up_magnitude", 10), ("down_magnitude", 10), ("reading", 2), ("ambiguous", 1),
               ("near_fold", 1), ("shared", 1), ("track_decided", 1), ("firm", 1), ("age", 4),
               ("variation_direct", 11), ("variation_folded", 11)]


def pack(fields, values):
    word = 0
    for name, width in fields:
        value = int(values[name])
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word = (word << width) | value
    return word


def peak_word(candidate):
    corrected = pairing.corrected_magnitude(candidate)
    return (candidate.position << 21) | (candidate.magnitude << 11) | corrected


@dataclasses.dataclass
class LaneInput:
    expected: int
    slots: list
    up_list: list
    down_list: list


@dataclasses.dataclass
class Run:
    name: str
    registers: pairing.Registers
    lanes: list
    late_lists: bool = False


def lane_result(registers, lane_input):
    lane = pairing.Lane(registers, 0, lane_input.expected, lane_input.slots)
    pairs = lane.pair(lane_input.up_list, lane_input.down_list)
    words = []
    for index in range(PEAKS):
        if index >= len(pairs):
            words.append(None)
            continue
        pair = pairs[index]
        words.append(pack(PAIR_FIELDS, {
            "valid": 1, "up_peak": 8 if pair.up_peak < 0 else pair.up_peak,
            "down_peak": 8 if pair.down_peak < 0 else pair.down_peak,
            "up_position": pair.up_position, "down_position": pair.down_position,
            "up_magnitude": pair.up_magnitude, "down_magnitude": pair.down_magnitude,
            "reading": pair.reading, "ambiguous": pair.ambiguous, "near_fold": pair.near_fold,
            "shared": pair.shared, "track_decided": pair.decided_by == "track", "firm": pair.firm,
            "age": pair.track[0], "variation_direct": pair.track[1], "variation_folded": pair.track[2]}))
    return words, lane.swaps, lane.lone


def split(candidates):
    main = [c for c in candidates if not c.low_band][:PEAKS]
    low = next((c for c in candidates if c.low_band), None)
    return main, low


# random cases

def random_registers(rng):
    registers = pairing.Registers()
    registers.control = rng.randrange(32) if rng.random() < 0.6 else pairing.CONTROL_RESET
    style = rng.random()
    if style < 0.35:
        return registers
    widths = dict((name, width) for _, name, width, _ in pairing.REGISTER_MAP)
    if style < 0.75:
        # near the reset values, so that most pairs keep a valid reading
        registers.range_low = rng.choice([0, 200, rng.randrange(2000)])
        registers.range_high = rng.choice([37628, 65535, rng.randrange(20000, 65536)])
        registers.doppler_limit = rng.choice([21141, 65535, rng.randrange(4000, 30000)])
        registers.ego_tolerance = rng.randrange(256)
        registers.continuity_window = rng.choice([64, 1023, 0, rng.randrange(1024)])
        registers.continuity_cap = rng.randrange(16)
        registers.magnitude_cap = rng.randrange(16)
        registers.magnitude_gate = rng.choice([64, 255, rng.randrange(256)])
        registers.spread_cap = rng.randrange(2048)
        registers.resolve_pixels = rng.randrange(16)
        registers.resolve_margin = rng.randrange(1024) if rng.random() < 0.3 else rng.randrange(16)
        registers.resolve_shift = rng.randrange(8)
    else:
        for name in ("range_low", "range_high", "doppler_limit", "ego_tolerance", "continuity_window",
                     "continuity_cap", "magnitude_cap", "magnitude_gate", "spread_cap", "resolve_pixels",
                     "resolve_margin", "resolve_shift"):
            setattr(registers, name, rng.randrange(1 << widths[name]))
        if registers.range_low > registers.range_high and rng.random() < 0.7:
            registers.range_low, registers.range_high = registers.range_high, registers.range_low
    for name in ("beam_margin", "claim_window", "crosstalk_ratio", "copy_window", "copy_ratio"):
        setattr(registers, name, rng.randrange(1 << widths[name]))
    return registers


def clamp_position(value):
    return max(0, min(value, (1 << 15) - 1))


def random_lists(rng, count_up, count_down, tie=False):
    span = rng.choice([800, 4000, 20000, 32767])
    base = rng.randrange(0, max(1, 32767 - span))
    level = rng.randrange(200, 900)
    spread = 0 if tie else rng.choice([0, 8, 40, 200])
    targets = [(base + rng.randrange(span), rng.randrange(-3000, 3000), level + rng.randint(-spread, spread))
               for _ in range(max(count_up, count_down))]
    up, down = [], []
    for k, (range_beat, doppler, magnitude) in enumerate(targets):
        noise = 0 if tie else 6
        if k < count_up:
            up.append(pairing.Candidate(clamp_position(abs(range_beat - doppler) + rng.randint(-noise, noise)),
                                        max(0, min(1023, magnitude + rng.randint(-noise, noise)))))
        if k < count_down:
            down.append(pairing.Candidate(clamp_position(range_beat + doppler + rng.randint(-noise, noise)),
                                          max(0, min(1023, magnitude + rng.randint(-noise, noise)))))
    if tie and up and down:
        up = [pairing.Candidate(clamp_position(up[0].position + 64 * k), up[0].magnitude) for k in range(count_up)]
        down = [pairing.Candidate(clamp_position(down[0].position + 64 * k), down[0].magnitude) for k in range(count_down)]
    rng.shuffle(up)
    rng.shuffle(down)
    return up, down


def random_low(rng, level):
    return pairing.Candidate(rng.randrange(32, 400), max(0, min(1023, level + rng.randint(-20, 20))), True)


def random_history(rng, up, down, window):
    slots = [None] * SLOTS
    fill = rng.choice([0.0, 0.3, 0.7, 1.0])
    for slot in range(SLOTS):
        if rng.random() >= fill:
            continue
        if up and down and rng.random() < 0.8:
            # near one pair, often right at the window edge, so several slots can match
            u = rng.choice(up).position
            d = rng.choice(down).position
            edge = [0, 1, window, window + 1, -window, -window - 1]
            up_position = clamp_position(u + (rng.choice(edge) if rng.random() < 0.4 else rng.randint(-window, window)))
            down_position = clamp_position(d + (rng.choice(edge) if rng.random() < 0.4 else rng.randint(-window, window)))
        else:
            up_position, down_position = rng.randrange(1 << 15), rng.randrange(1 << 15)
        high = rng.random() < 0.3
        slots[slot] = pairing.HistoryEntry(
            up_position, down_position, rng.randrange(3), rng.random() < 0.6, rng.randrange(16),
            rng.randrange(1900, 2048) if high else rng.randrange(2048),
            rng.randrange(1900, 2048) if high else rng.randrange(2048))
    return slots


def random_lane(rng, registers):
    shape = rng.random()
    if shape < 0.1:
        count_up, count_down = 0, rng.randrange(9)
    elif shape < 0.2:
        count_up, count_down = rng.randrange(9), 0
    elif shape < 0.5:
        count_up, count_down = 8, 8
    else:
        count_up, count_down = rng.randrange(9), rng.randrange(9)
    up, down = random_lists(rng, count_up, count_down, tie=rng.random() < 0.15)
    level = up[0].magnitude if up else 500
    up_list, down_list = list(up), list(down)
    if rng.random() < 0.5:
        up_list.insert(rng.randrange(len(up_list) + 1), random_low(rng, level))
    if rng.random() < 0.5:
        down_list.insert(rng.randrange(len(down_list) + 1), random_low(rng, level))
    slots = random_history(rng, up, down, registers.continuity_window)
    expected = rng.choice([0, rng.randint(-3000, 3000), rng.randint(-(1 << 19), (1 << 19) - 1)])
    return LaneInput(expected, slots, up_list, down_list)


def random_runs(count, beams, seed):
    rng = random.Random(seed)
    runs = []
    for number in range(count):
        registers = random_registers(rng)
        runs.append(Run(f"random {number}", registers, [random_lane(rng, registers) for _ in range(beams)]))
    return runs


# the longest walk: all entries but (7, 7) at one cost and no spread, so the walk visits 63
# entries and makes seven takes, each after a full joint check, then both recovery passes scan a
# lone peak of each chirp
def longest_walk(beams):
    registers = pairing.Registers()
    registers.magnitude_gate = 10
    registers.spread_cap = 0
    lanes = []
    for beam in range(beams):
        up = [pairing.Candidate(64 * (60 + 3 * k), 500) for k in range(PEAKS)]
        down = [pairing.Candidate(64 * (90 + 2 * k + beam), 500) for k in range(PEAKS)]
        up[7] = pairing.Candidate(up[7].position, 509)
        down[7] = pairing.Candidate(down[7].position, 491)
        up.append(pairing.Candidate(100, 400, True))
        down.append(pairing.Candidate(120, 300, True))
        lanes.append(LaneInput(0, [None] * SLOTS, up, down))
    return [Run("longest walk", registers, lanes)]


# every entry exists at one cost, so the walk visits all 64 and makes eight takes, seven of them
# after a full joint check, and both low-band peaks are present
def worst_runs(beams):
    registers = pairing.Registers()
    registers.magnitude_gate = 255
    runs = []
    for variant in range(4):
        lanes = []
        for beam in range(beams):
            up = [pairing.Candidate(4000 + 97 * k + 13 * variant, 500) for k in range(PEAKS)]
            down = [pairing.Candidate(5000 + 89 * k + 7 * beam, 500) for k in range(PEAKS)]
            up.append(pairing.Candidate(100, 500, True))
            down.append(pairing.Candidate(120, 500, True))
            slots = [pairing.HistoryEntry(4000 + 97 * (k % 8), 5000 + 89 * (k % 8), 0, True, 3, 100, 900)
                     for k in range(SLOTS)] if variant % 2 else [None] * SLOTS
            lanes.append(LaneInput(0, slots, up, down))
        runs.append(Run(f"worst {variant}", registers, lanes))
    return runs


# history distances at the ends of the range the engine keeps exactly: a distance term of 511 or
# 512 either way, for every reading of the entry, so that a term from 512 on gives the cap
def distance_ends(beams):
    registers = pairing.Registers()
    registers.continuity_window = 600
    registers.continuity_cap = 15
    registers.magnitude_gate = 255
    steps = [(256, 256), (-256, -256), (255, 256), (-256, -255), (256, -256), (-256, 256), (300, 212),
             (211, -300), (0, 511), (0, -512)]
    lanes = []
    for reading in range(3):
        for up_step, down_step in steps:
            up = [pairing.Candidate(8000, 500), pairing.Candidate(9100, 500)]
            down = [pairing.Candidate(12000, 500), pairing.Candidate(7000, 500)]
            slots = [None] * SLOTS
            slots[0] = pairing.HistoryEntry(8000 - up_step, 12000 - down_step, reading, True, 3, 100, 900)
            slots[9] = pairing.HistoryEntry(9100 - down_step, 7000 - up_step, reading, True, 15, 2047, 2040)
            lanes.append(LaneInput(0, slots, up, down))
    return [Run(f"distance ends {number}", registers, lanes[number:number + beams])
            for number in range(0, len(lanes) - beams + 1, beams)]


# peaks and history near position 0, where the sum of the up or of the down positions of a pair
# and its entry falls below 512 and sets the history distance between two different readings
def near_origin_runs(count, beams, seed):
    rng = random.Random(seed)
    runs = []
    for number in range(count):
        registers = random_registers(rng)
        if rng.random() < 0.7:
            registers.range_low = 0
            registers.range_high = 65535
            registers.doppler_limit = 65535
            registers.magnitude_gate = 255
        if rng.random() < 0.5:
            registers.ego_tolerance = 0
        lanes = []
        for _ in range(beams):
            up = [pairing.Candidate(rng.randrange(400), rng.randrange(480, 520)) for _ in range(rng.randrange(1, 9))]
            down = [pairing.Candidate(rng.randrange(400), rng.randrange(480, 520)) for _ in range(rng.randrange(1, 9))]
            slots = random_history(rng, up, down, registers.continuity_window)
            lanes.append(LaneInput(rng.choice([0, rng.randint(-600, 600)]), slots, up, down))
        runs.append(Run(f"near origin {number}", registers, lanes))
    return runs


# track sums at the top of their range against a large margin, so that the sums that decide the
# track evidence come near their widest
def track_ends(count, beams, seed):
    rng = random.Random(seed)
    runs = []
    for number in range(count):
        registers = pairing.Registers()
        registers.magnitude_gate = 255
        registers.resolve_margin = rng.randrange(900, 1024)
        registers.resolve_shift = rng.randrange(3)
        registers.resolve_pixels = rng.randrange(3)
        lanes = []
        for _ in range(beams):
            up, down = random_lists(rng, rng.randrange(1, 9), rng.randrange(1, 9))
            slots = [None] * SLOTS
            for slot in range(SLOTS):
                if rng.random() < 0.5:
                    u = rng.choice(up).position + rng.randint(-8, 8)
                    d = rng.choice(down).position + rng.randint(-8, 8)
                    high, low = rng.randrange(2000, 2048), rng.randrange(300, 1200)
                    direct, folded = (high, low) if rng.random() < 0.5 else (low, high)
                    slots[slot] = pairing.HistoryEntry(clamp_position(u), clamp_position(d), rng.randrange(3),
                                                       rng.random() < 0.7, 15, direct, folded)
            lanes.append(LaneInput(0, slots, up, down))
        runs.append(Run(f"track ends {number}", registers, lanes))
    return runs


# the lists of a run written in the cycles just before its start, so that the block RAM reads of
# the mask phase and the costing follow the writes closely
def late_list_runs(count, beams, seed):
    runs = random_runs(count, beams, seed)
    for run in runs:
        run.name = "late lists " + run.name
        run.late_lists = True
    return runs


# per-lane inputs of the model's arbiter on the committed scenes
def scene_runs(names, pixels, beams):
    runs = []
    original = pairing.Lane.pair

    for name in names:
        scene = chain.load_scene(SCENE_DIR / f"{name}.npz")
        count = scene["angle"].shape[0]
        arbiter = pairing.Arbiter()
        captured = []

        def capture(lane, up_list, down_list):
            captured.append((copy.deepcopy(lane.registers), lane.beam,
                             LaneInput(lane.expected, list(lane.slots), list(up_list), list(down_list))))
            return original(lane, up_list, down_list)

        pairing.Lane.pair = capture
        try:
            for pixel in range(count if pixels is None else min(pixels, count)):
                arbiter.registers.ego_velocity = chain.ego_register(scene["ego_velocity"][pixel])
                up_lists, down_lists, status = chain.candidate_lists(scene, pixel)
                captured.clear()
                arbiter.run_pixel(int(scene["angle"][pixel]), up_lists, down_lists, status=status)
                for first in range(0, len(captured), beams):
                    group = captured[first:first + beams]
                    lanes = [item[2] for item in group]
                    while len(lanes) < beams:
                        lanes.append(LaneInput(0, [None] * SLOTS, [], []))
                    runs.append(Run(f"scene {name} pixel {pixel} beam {group[0][1]}", group[0][0], lanes))
        finally:
            pairing.Lane.pair = original
    return runs


def write(runs, beams, limit, path):
    lines = []
    page = [[0, 0] for _ in range(beams)]

    def list_writes(run, pages):
        writes = []
        for beam, lane in enumerate(run.lanes):
            for direction, candidates in ((0, lane.up_list), (1, lane.down_list)):
                main, low = split(candidates)
                for index, candidate in enumerate(main):
                    writes.append(f"list {beam} {direction} {pages[beam][direction]} {index} {peak_word(candidate):x}")
                if low is not None:
                    writes.append(f"list {beam} {direction} {pages[beam][direction]} 8 {peak_word(low):x}")
        return writes

    if not runs[0].late_lists:
        lines += list_writes(runs[0], page)
    for number, run in enumerate(runs):
        registers = run.registers
        lines.append(f"# {run.name}")
        lines.append(f"config {pack(CONFIG_FIELDS, {name: getattr(registers, name) & ((1 << width) - 1) for name, width in CONFIG_FIELDS}):x}")

        # history of the run, written between runs
        lines.append("clear")
        for beam, lane in enumerate(run.lanes):
            lines.append(f"expected {beam} {lane.expected}")
            for slot, entry in enumerate(lane.slots):
                if entry is not None:
                    word = pack(ENTRY_FIELDS, {name: getattr(entry, name) for name, _ in ENTRY_FIELDS})
                    lines.append(f"history {beam} {slot} {word:x}")

        if run.late_lists:
            lines += list_writes(run, page)

        counts = []
        for beam, lane in enumerate(run.lanes):
            up, up_low = split(lane.up_list)
            down, down_low = split(lane.down_list)
            counts.append((page[beam][0], page[beam][1], len(up), len(down), int(up_low is not None),
                           int(down_low is not None)))
        lines.append("run " + " ".join(" ".join(str(value) for value in beam) for beam in counts) + f" {limit}")

        # the next run's lists go to the other pages while this one runs
        page = [[1 - value for value in beam] for beam in page]
        if number + 1 < len(runs) and not runs[number + 1].late_lists:
            lines += ["during " + line for line in list_writes(runs[number + 1], page)]

        for beam, lane in enumerate(run.lanes):
            words, swaps, lone = lane_result(registers, lane)
            for index, word in enumerate(words):
                lines.append(f"pair {beam} {index} " + ("-" if word is None else f"{word:x}"))
            lines.append(f"swapped {beam} {swaps & 15}")
            lines.append(f"lone {beam} {lone}")
        lines.append("end")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("suite", choices=["short", "full"])
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    for beams, limit in ((2, 440), (1, 300)):
        short = args.suite == "short"
        runs = longest_walk(beams) + worst_runs(beams) + distance_ends(beams)
        runs += random_runs(300 if short else 3000, beams, seed=17 + beams)
        runs += late_list_runs(20 if short else 200, beams, seed=31 + beams)
        runs += near_origin_runs(40 if short else 400, beams, seed=43 + beams)
        runs += track_ends(20 if short else 200, beams, seed=53 + beams)
        if beams == 2:
            runs += scene_runs(SCENES, 6 if short else None, beams)
        write(runs, beams, limit, args.out / f"beams{beams}.txt")
        print(f"beams {beams}: {len(runs)} runs")


if __name__ == "__main__":
    main()
