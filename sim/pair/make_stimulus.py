#!/usr/bin/env python3
import argparse
import dataclasses
import pathlib
import random

import numpy as np

from fmcw import chain, params, pairing

SCENE_DIR = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"
SCENES = ["crossing", "crosstalk", "folded_oncoming", "max_load", "moving_pair", "multi_return",
          "near_fold_approaching", "near_fold_receding", "strobe_faults", "weak_one_chirp"]


def candidate_word(position, magnitude, low_band, direction, beam):
    return (position << 28) | (magnitude << 18) | (int(low_band) << 17) | (direction << 16) | (beam << 13)


def list_end_word(pixel, lost, count, direction, beam, flags=0):
    short_tail, truncated, overflow = flags & 1, (flags >> 1) & 1, (flags >> 2) & 1
    return ((1 << 43) | ((pixel & 0xFFFF) << 27) | (int(lost) << 26) | (count << 22) | (short_tail << 21)
            | (truncated << 20) | (direction << 16) | (beam << 13) | ((overflow * 3) << 5))


def list_status(end_word):
    overflow = int(((end_word >> 5) & 0xFF) != 0)
    return overflow << 2 | ((end_word >> 20) & 1) << 1 | ((end_word >> 21) & 1)


def pixel_record(number, angle, left_lost=False, right_lost=False):
    word = (number & 0xFFFFFFFF) << 160
    word |= (angle & 0xFFFF) << 80
    word |= int(left_lost) << 7
    word |= int(right_lost) << 6
    return f"{word:048x}"


class Case:
    def __init__(self, name, registers=None, seed=1):
        self.name = name
        self.registers = registers or pairing.Registers()
        self.arbiter = pairing.Arbiter(self.registers)
        self.random = random.Random(seed)
        self.events = []
        self.expected = []
        self.specified = {}
        self.specified_counters = {}
        self.pixel = 0
        self.events.append(f"# case {name}")
        self.write_registers()
        self.clear_history()

    def write_registers(self):
        for offset, name, width, _ in pairing.REGISTER_MAP:
            value = getattr(self.registers, name) & ((1 << width) - 1)
            self.events.append(f"reg {offset:03x} {value:x}")
        for beam, value in enumerate(self.registers.cos_elevation):
            self.events.append(f"reg {pairing.COS_ELEVATION_BASE + beam:03x} {value:x}")

    def clear_history(self):
        self.registers.control |= pairing.CONTROL_CLEAR
        self.events.append(f"reg 200 {self.registers.control:x}")

    def side_words(self, lists, direction, side, pixel, lost, stale=(), flags=None):
        streams = []
        for lane in range(params.BEAMS_PER_SIDE):
            beam = side * params.BEAMS_PER_SIDE + lane
            candidates = [] if lost else lists[beam]
            list_pixel = pixel - 1 if (beam, direction) in stale else pixel
            words = [candidate_word(c.position, c.magnitude, c.low_band, direction, beam) for c in candidates]
            flag = 0 if flags is None else flags[beam][direction]
            words.append(list_end_word(list_pixel, lost, len(candidates), direction, beam, flag))
            streams.append(words)

        # the four CFARs of a side share the FIFO write port, so their words interleave
        merged = []
        while any(streams):
            stream = self.random.choice([s for s in streams if s])
            merged.append(stream.pop(0))
        return merged

    def side_lists(self, side, pixel, up_lists, down_lists, lost):
        # the words of one side for any pixel number, used for lists that run early or have no record
        words = self.side_words(up_lists, 0, side, pixel, lost) + self.side_words(down_lists, 1, side, pixel, lost)
        return [f"word {side} {word:011x}" for word in words]

    def run_pixel(self, angle, up_lists, down_lists, ego=0, lost=(False, False), stale=(), flags=None,
                  early_up=False, skip_side=None, early_side=None, early_all=False):
        pixel = self.pixel
        self.pixel += 1
        up_words = [f"word {side} {word:011x}" for side in (0, 1) if side != skip_side
                    for word in self.side_words(up_lists, 0, side, pixel, lost[side], stale, flags)]
        down_words = []
        for side in (0, 1):
            if side != skip_side:
                down_words += [f"word {side} {word:011x}"
                               for word in self.side_words(down_lists, 1, side, pixel, lost[side], stale, flags)]
            if early_side is not None and side == early_side[0]:
                down_words += early_side[1]
        early = "wait_end" in self.events and (early_up or early_all)
        if early:
            # the lists arrive while the pixel before is still being paired
            last = len(self.events) - 1 - self.events[::-1].index("wait_end")
            self.events[last:last] = up_words + (down_words if early_all else [])
            up_words = []
            if early_all:
                down_words = []
        if ego is not None:
            self.registers.ego_velocity = ego
            self.events.append(f"reg {0x204:03x} {ego & 0xFFFF:x}")
        self.events.append(f"pixel {pixel_record(pixel, angle, *lost)}")
        self.events.extend(up_words)
        self.events.extend(down_words)
        self.events.append("wait_end")

        # the model sees what the words carry, with a stale up list read as no list
        model_up, status = [], []
        for beam in range(params.BEAMS):
            stale_up = (beam, 0) in stale
            model_up.append([] if stale_up else up_lists[beam])
            beam_flags = (0, 0) if flags is None else flags[beam]
            status.append(beam_flags[1] | (0 if stale_up else beam_flags[0]))
        survivors = self.arbiter.run_pixel(angle, model_up, down_lists, lost=lost, status=status)
        records = [pair.record() for beam in survivors for pair in beam]
        self.expected.append((pixel, self.arbiter.last_cycles, records))

    def finish(self, check_counters=True):
        if check_counters:
            for index, name in enumerate(pairing.COUNTER_NAMES):
                self.events.append(f"read {pairing.COUNTER_BASE + index:03x}")
        return self


def peak(position, magnitude, low_band=False):
    position = max(0, min(position, (1 << 15) - 1))
    return pairing.Candidate(position=position, magnitude=max(0, min(magnitude, 0x3FF)), low_band=low_band)


def bins(value):
    return int(round(value * 64))


# synthetic cases

def targets_to_lists(targets, rng, clutter=0, magnitude_noise=3):
    up, down = [], []
    for range_beat, doppler, magnitude in targets:
        up_position = abs(range_beat - doppler)
        down_position = range_beat + doppler
        up.append(peak(up_position + rng.randint(-8, 8), magnitude + rng.randint(-magnitude_noise, magnitude_noise)))
        down.append(peak(down_position + rng.randint(-8, 8), magnitude + rng.randint(-magnitude_noise, magnitude_noise)))
    for _ in range(clutter):
        up.append(peak(bins(rng.uniform(10, 480)), rng.randint(300, 500)))
        down.append(peak(bins(rng.uniform(10, 480)), rng.randint(300, 500)))
    up.sort(key=lambda c: -c.magnitude)
    down.sort(key=lambda c: -c.magnitude)
    return up[:params.PEAKS_PER_CHIRP], down[:params.PEAKS_PER_CHIRP]


def worst_case(pixels=6, seed=3):
    case = Case("worst", seed=seed)
    rng = case.random
    tracks = [[(bins(rng.uniform(40, 240)), bins(rng.uniform(-60, 60)), rng.randint(420, 460))
               for _ in range(8)] for _ in range(params.BEAMS)]
    for pixel in range(pixels):
        up_lists, down_lists = [], []
        for beam in range(params.BEAMS):
            targets = [(r + bins(0.1) * pixel, d, m) for r, d, m in tracks[beam]]
            up, down = targets_to_lists(targets, rng, magnitude_noise=6)
            up.append(peak(bins(rng.uniform(1, 5)), rng.randint(420, 460), True))
            down.append(peak(bins(rng.uniform(1, 5)), rng.randint(420, 460), True))
            up_lists.append(up)
            down_lists.append(down)
        flags = [(rng.choice([0, 0, 0, 1, 2, 4]), rng.choice([0, 0, 0, 1, 2, 4])) for _ in range(params.BEAMS)]
        case.run_pixel(32768 + 40 * pixel, up_lists, down_lists, ego=rng.randint(-2000, 2000), flags=flags)
    return case.finish()


def equal_costs(seed=5):
    case = Case("ties", seed=seed)
    for pixel in range(3):
        up_lists, down_lists = [], []
        for beam in range(params.BEAMS):
            # equal magnitudes and no history give equal costs, so only the index orders the walk
            up_lists.append([peak(bins(100 + 10 * k), 400) for k in range(8)])
            down_lists.append([peak(bins(150 + 10 * k), 400) for k in range(8)])
        case.run_pixel(30000, up_lists, down_lists)
        case.clear_history()
    return case.finish()


def lone_peaks(seed=7):
    case = Case("lone", seed=seed)
    rng = case.random
    for pixel in range(6):
        up_lists, down_lists = [], []
        for beam in range(params.BEAMS):
            up = [peak(bins(rng.uniform(20, 200)), 400 + rng.randint(-4, 4)) for _ in range(rng.randint(1, 4))]
            down = [peak(bins(rng.uniform(20, 200)), 400 + rng.randint(-4, 4)) for _ in range(rng.randint(0, 3))]
            if beam % 2 == 0 or pixel % 2:
                down.append(peak(bins(rng.uniform(1.5, 5)), 400 + rng.randint(-4, 4), True))
            if beam % 3 == 0:
                up.append(peak(bins(rng.uniform(1.5, 5)), 400 + rng.randint(-4, 4), True))
            up_lists.append(up)
            down_lists.append(down)
        case.run_pixel(31000 + 50 * pixel, up_lists, down_lists)
    return case.finish()


def shared_peaks(seed=9):
    case = Case("shared", seed=seed)
    rng = case.random
    # two returns whose down peaks lie a bin apart, then merge into one peak
    for pixel in range(8):
        up_lists, down_lists = [], []
        for beam in range(params.BEAMS):
            shift = bins(3 * beam)
            up = [peak(bins(80) + shift + rng.randint(-3, 3), 420), peak(bins(100) + shift + rng.randint(-3, 3), 418)]
            if pixel < 3:
                down = [peak(bins(120) + shift + rng.randint(-3, 3), 420), peak(bins(121) + shift + rng.randint(-3, 3), 418)]
            else:
                down = [peak(bins(120.5) + shift + rng.randint(-3, 3), 421)]
            if beam % 2:
                up, down = down, up
            up_lists.append(up)
            down_lists.append(down)
        case.run_pixel(32000 + 30 * pixel, up_lists, down_lists)
    return case.finish()


def cross_claims(seed=11):
    case = Case("claims", seed=seed)
    rng = case.random
    for pixel in range(10):
        up_lists = [[] for _ in range(params.BEAMS)]
        down_lists = [[] for _ in range(params.BEAMS)]
        for strong, weak in ((3, 4), (4, 3), (2, 3), (5, 4), (0, 1), (7, 6)):
            range_beat, doppler = bins(rng.uniform(60, 200)), bins(rng.uniform(-20, 20))
            up_position, down_position = abs(range_beat - doppler), range_beat + doppler
            level = rng.randint(450, 600)
            kind = rng.choice(["copy", "ratio", "peaks", "weak"])
            up_lists[strong].append(peak(up_position, level))
            if kind == "peaks":
                # the neighbour's down peak stays unpaired: it sits far from any up peak's magnitude
                down_lists[strong].append(peak(down_position, level + 200))
            else:
                down_lists[strong].append(peak(down_position, level + rng.randint(-3, 3)))
            if kind == "copy":
                offset, drop = 10, rng.choice([12, 16, 20, 40])
            elif kind == "ratio":
                offset, drop = 64, rng.choice([60, 64, 70, 128])
            elif kind == "peaks":
                offset, drop = 40, 80
            else:
                offset, drop = 70, rng.choice([10, 200])
            up_lists[weak].append(peak(up_position + rng.randint(-offset, offset), level - drop))
            down_lists[weak].append(peak(down_position + rng.randint(-offset, offset), level - drop + rng.randint(-3, 3)))
        case.run_pixel(32500 + 20 * pixel, up_lists, down_lists)
    return case.finish()


def ratio_per_neighbour(seed=35):
    case = Case("ratio_neighbour", seed=seed)

    # each weak pair has its up peak explained by one neighbour and its down peak by the other,
    # so neither may claim it; the last four pixels put it on either side of beams 3 and 4
    layouts = [[(2, 3, 1), (5, 4, 6)]] * 6 + [[(3, 4, 2)], [(3, 2, 4)], [(4, 3, 5)], [(4, 5, 3)]]
    beats = (140, 148, 156, 164, 172, 180, 145, 155, 165, 175)
    for layout, beat in zip(layouts, beats):
        weak = bins(beat)
        up_lists = [[] for _ in range(params.BEAMS)]
        down_lists = [[] for _ in range(params.BEAMS)]
        kept = []
        for beam in range(params.BEAMS):
            static = bins(30 + 6 * beam)
            up_lists[beam].append(peak(static, 300))
            down_lists[beam].append(peak(static, 300))
            kept.append((beam, static, static))
        for weak_beam, up_source, down_source in layout:
            up_lists[up_source].insert(0, peak(weak, 900))
            down_lists[up_source].insert(0, peak(weak + bins(100), 900))
            kept.append((up_source, weak, weak + bins(100)))
            up_lists[down_source].insert(0, peak(bins(80), 900))
            down_lists[down_source].insert(0, peak(weak, 900))
            kept.append((down_source, bins(80), weak))
            up_lists[weak_beam].append(peak(weak, 160))
            down_lists[weak_beam].append(peak(weak, 160))
            kept.append((weak_beam, weak, weak))
        case.specified[case.pixel] = sorted(kept)
        case.run_pixel(32768, up_lists, down_lists)
    case.specified_counters = {"pairs": sum(len(kept) for kept in case.specified.values()), "claimed": 0}
    return case.finish()


def cross_copies(seed=37):
    case = Case("cross_copies", seed=seed)

    # weak beam, source of its up peak and of its down peak, how far each source lies above the weak
    # peak, and whether the weak pair stays. Each source's other peak lies far from the weak pair, so
    # only the cross rule can remove it, and only when both steps lie from 64 up to but not 256.
    layouts = [
        [(2, 1, 3, 96, 192, False), (5, 6, 4, 192, 96, False)],
        [(2, 3, 1, 128, 160, False), (5, 4, 6, 160, 128, False)],
        [(1, 0, 2, 150, 110, False), (6, 7, 5, 110, 150, False)],
        [(2, 1, 3, 64, 255, False), (5, 4, 6, 255, 64, False)],
        [(3, 4, 2, 96, 192, False), (6, 5, 7, 256, 128, True)],
        [(3, 2, 4, 192, 96, False), (6, 7, 5, 128, 300, True)],
        [(4, 3, 5, 128, 128, False), (1, 2, 0, 300, 300, True)],
        [(4, 5, 3, 160, 96, False), (1, 0, 2, 63, 128, True)],
    ]
    claimed = 0
    for pixel, layout in enumerate(layouts):
        up_lists = [[] for _ in range(params.BEAMS)]
        down_lists = [[] for _ in range(params.BEAMS)]
        kept = []
        for beam in range(params.BEAMS):
            static = bins(30 + 6 * beam)
            up_lists[beam].append(peak(static, 300))
            down_lists[beam].append(peak(static, 300))
            kept.append((beam, static, static))
        for number, (weak_beam, up_source, down_source, up_step, down_step, stays) in enumerate(layout):
            weak, other = bins(140 + 30 * number + 4 * pixel), bins(80 + 10 * number)
            up_lists[weak_beam].append(peak(weak, 400))
            down_lists[weak_beam].append(peak(weak, 400))
            if stays:
                kept.append((weak_beam, weak, weak))
            else:
                claimed += 1
            up_lists[up_source].append(peak(weak, 400 + up_step))
            down_lists[up_source].append(peak(weak + bins(100), 400 + up_step))
            kept.append((up_source, weak, weak + bins(100)))
            up_lists[down_source].append(peak(other, 400 + down_step))
            down_lists[down_source].append(peak(weak, 400 + down_step))
            kept.append((down_source, other, weak))
        up_lists = [sorted(candidates, key=lambda c: -c.magnitude) for candidates in up_lists]
        down_lists = [sorted(candidates, key=lambda c: -c.magnitude) for candidates in down_lists]
        case.specified[case.pixel] = sorted(kept)
        case.run_pixel(32768, up_lists, down_lists)

    # near-fold weak pairs in beam 3 and in beam 4 whose low-band peak only the low-band candidate
    # of a neighbour explains, which that neighbour leaves unpaired
    for weak_beam, main_source, low_source, receding in ((3, 2, 4, True), (4, 3, 5, False)):
        up_lists = [[] for _ in range(params.BEAMS)]
        down_lists = [[] for _ in range(params.BEAMS)]
        kept = []
        for beam in range(params.BEAMS):
            static = bins(30 + 6 * beam)
            up_lists[beam].append(peak(static, 300))
            down_lists[beam].append(peak(static, 300))
            kept.append((beam, static, static))
        main, low, strong = bins(98), bins(2), 400 + 128
        main_lists, low_lists = (up_lists, down_lists) if receding else (down_lists, up_lists)
        main_lists[weak_beam].append(peak(main, 400))
        low_lists[weak_beam].append(peak(low, 400, True))
        main_lists[main_source].append(peak(main, strong))
        low_lists[main_source].append(peak(bins(140), strong))
        kept.append((main_source, *((main, bins(140)) if receding else (bins(140), main))))
        up_lists[low_source].append(peak(bins(110), strong))
        down_lists[low_source].append(peak(bins(114), strong))
        low_lists[low_source].append(peak(low, strong, True))
        kept.append((low_source, bins(110), bins(114)))
        claimed += 1
        up_lists = [sorted(candidates, key=lambda c: (c.low_band, -c.magnitude)) for candidates in up_lists]
        down_lists = [sorted(candidates, key=lambda c: (c.low_band, -c.magnitude)) for candidates in down_lists]
        case.specified[case.pixel] = sorted(kept)
        case.run_pixel(32768, up_lists, down_lists)
    case.specified_counters = {"pairs": sum(len(kept) for kept in case.specified.values()), "claimed": claimed}
    return case.finish()


def stale_and_lost(seed=13):
    case = Case("stale_lost", seed=seed)
    rng = case.random
    tracks = [[(bins(rng.uniform(60, 200)), bins(rng.uniform(-30, 30)), rng.randint(400, 480))
               for _ in range(3)] for _ in range(params.BEAMS)]
    for pixel in range(8):
        up_lists, down_lists = [], []
        for beam in range(params.BEAMS):
            up, down = targets_to_lists(tracks[beam], rng, magnitude_noise=2)
            up_lists.append(up)
            down_lists.append(down)
        lost = (pixel == 2, pixel in (4, 5))
        stale = {(1, 0), (6, 0)} if pixel == 6 else set()
        case.run_pixel(32100 + 20 * pixel, up_lists, down_lists, lost=lost, stale=stale)
    return case.finish()


def swap_check(seed=15):
    case = Case("swap", seed=seed)
    # two returns of one object with equal strength: the joint check must keep the true pairs
    for pixel in range(4):
        up_lists, down_lists = [], []
        for beam in range(params.BEAMS):
            order = beam % 2
            ups = [peak(bins(90), 400), peak(bins(100), 400)]
            downs = [peak(bins(110), 400), peak(bins(120), 400)]
            up_lists.append(ups if order else ups[::-1])
            down_lists.append(downs if not order else downs[::-1])
        case.run_pixel(32768, up_lists, down_lists)
        case.clear_history()
    return case.finish()


def overlap(seed=19):
    case = Case("overlap", seed=seed)
    rng = case.random
    tracks = [[(bins(rng.uniform(40, 220)), bins(rng.uniform(-50, 50)), rng.randint(400, 470))
               for _ in range(rng.randint(3, 8))] for _ in range(params.BEAMS)]
    for pixel in range(8):
        up_lists, down_lists = [], []
        for beam in range(params.BEAMS):
            targets = [(r + bins(0.05) * pixel, d, m) for r, d, m in tracks[beam]]
            up, down = targets_to_lists(targets, rng, clutter=1)
            up_lists.append(up)
            down_lists.append(down)
        case.run_pixel(31900 + 30 * pixel, up_lists, down_lists, early_up=pixel > 0)
    return case.finish()


def next_lists(seed=25):
    case = Case("next_lists", seed=seed)
    rng = case.random
    tracks = [[(bins(rng.uniform(40, 220)), bins(rng.uniform(-50, 50)), rng.randint(400, 470))
               for _ in range(rng.randint(4, 8))] for _ in range(params.BEAMS)]
    for pixel in range(8):
        up_lists, down_lists = [], []
        for beam in range(params.BEAMS):
            targets = [(r + bins(0.05) * pixel, d, m) for r, d, m in tracks[beam]]
            up, down = targets_to_lists(targets, rng, clutter=1)
            if beam % 3 == pixel % 3:
                up.append(peak(bins(rng.uniform(1.5, 5)), rng.randint(400, 460), True))
                down.append(peak(bins(rng.uniform(1.5, 5)), rng.randint(400, 460), True))
            up_lists.append(up)
            down_lists.append(down)
        # every list of the next pixel follows at once, so both pages of a list are in use while
        # a run, its passes and the history rewrite go on
        lost = (pixel == 5, pixel == 3)
        case.run_pixel(31700 + 30 * pixel, up_lists, down_lists, lost=lost, early_all=pixel > 0)
    return case.finish()


def fold_across(seed=27):
    case = Case("fold_across", seed=seed)
    rng = case.random
    for pixel in range(6):
        up_lists = [[] for _ in range(params.BEAMS)]
        down_lists = [[] for _ in range(params.BEAMS)]
        # folded returns seen by three adjacent beams, the range beat moving from beam to beam
        for first in rng.sample(range(params.BEAMS - 2), 4):
            range_beat = bins(rng.uniform(15, 60))
            doppler = range_beat + bins(rng.uniform(8, 30)) * rng.choice([1, -1])
            level = rng.randint(420, 470)
            step = rng.choice([4, 8, 16, -8])
            for beam in range(first, first + 3):
                shifted = range_beat + step * (beam - first)
                up_lists[beam].append(peak(abs(shifted - doppler) + rng.randint(-2, 2), level + rng.randint(-3, 3)))
                down_lists[beam].append(peak(shifted + doppler + rng.randint(-2, 2), level + rng.randint(-3, 3)))
        for beam in range(params.BEAMS):
            up_lists[beam] = sorted(up_lists[beam], key=lambda c: -c.magnitude)[:params.PEAKS_PER_CHIRP]
            down_lists[beam] = sorted(down_lists[beam], key=lambda c: -c.magnitude)[:params.PEAKS_PER_CHIRP]
        case.run_pixel(32400 + 10 * pixel, up_lists, down_lists)
        case.clear_history()
    return case.finish()


def fold_full(seed=29):
    case = Case("fold_full", seed=seed)
    rng = case.random
    for pixel in range(4):
        up_lists = [[] for _ in range(params.BEAMS)]
        down_lists = [[] for _ in range(params.BEAMS)]
        # eight folded returns in every beam, so the fold test decides pairs of every index on
        # every boundary, the last steps of each pass included
        for target in range(params.PEAKS_PER_CHIRP):
            range_beat = bins(20 + 22 * target + rng.uniform(0, 8))
            doppler = range_beat + bins(rng.uniform(8, 30)) * rng.choice([1, -1])
            level = 400 + 8 * target + rng.randint(0, 3)
            step = rng.choice([4, 8, 16, -8])
            for beam in range(params.BEAMS):
                shifted = range_beat + step * beam
                up_lists[beam].append(peak(abs(shifted - doppler) + rng.randint(-2, 2), level + rng.randint(-3, 3)))
                down_lists[beam].append(peak(shifted + doppler + rng.randint(-2, 2), level + rng.randint(-3, 3)))
        for beam in range(params.BEAMS):
            up_lists[beam] = sorted(up_lists[beam], key=lambda c: -c.magnitude)[:params.PEAKS_PER_CHIRP]
            down_lists[beam] = sorted(down_lists[beam], key=lambda c: -c.magnitude)[:params.PEAKS_PER_CHIRP]
        case.run_pixel(32500 + 10 * pixel, up_lists, down_lists)
        case.clear_history()
    return case.finish()


def fold_last(seed=31):
    case = Case("fold_last", seed=seed)
    rng = case.random
    for pixel in range(4):
        up_lists = [[] for _ in range(params.BEAMS)]
        down_lists = [[] for _ in range(params.BEAMS)]
        # eight returns in beams 4 and 5, the weakest also in beam 3 and nowhere else, so beam 4
        # takes it last and only the last step of the fold pass can decide its pair in beam 3
        for target in range(params.PEAKS_PER_CHIRP):
            range_beat = bins(10 + 14 * target + rng.uniform(0, 4))
            doppler = range_beat + bins(rng.uniform(8, 20))
            level = 470 - 10 * target
            beams = (3, 4, 5) if target == params.PEAKS_PER_CHIRP - 1 else (4, 5)
            for beam in beams:
                shifted = range_beat + 16 * (beam - 4)
                up_lists[beam].append(peak(abs(shifted - doppler) + rng.randint(-1, 1), level))
                down_lists[beam].append(peak(shifted + doppler + rng.randint(-1, 1), level))
        for beam in range(params.BEAMS):
            up_lists[beam] = sorted(up_lists[beam], key=lambda c: -c.magnitude)[:params.PEAKS_PER_CHIRP]
            down_lists[beam] = sorted(down_lists[beam], key=lambda c: -c.magnitude)[:params.PEAKS_PER_CHIRP]
        case.run_pixel(32600 + 10 * pixel, up_lists, down_lists)
        case.clear_history()
    return case.finish()


def tracked_pixels(rng, count):
    """Up and down lists of every beam for count pixels of four steady targets per beam."""
    tracks = [[(bins(rng.uniform(60, 200)), bins(rng.uniform(-30, 30)), rng.randint(400, 470))
               for _ in range(4)] for _ in range(params.BEAMS)]
    pixels = []
    for _ in range(count):
        lists = [targets_to_lists(tracks[beam], rng, magnitude_noise=2) for beam in range(params.BEAMS)]
        pixels.append(([up for up, _ in lists], [down for _, down in lists]))
    return pixels


def lost_early(seed=21):
    case = Case("lost_early", seed=seed)
    rng = case.random
    pixels = tracked_pixels(rng, 8)
    for pixel, (up_lists, down_lists) in enumerate(pixels):
        lost = (pixel in (2, 3, 4), False)
        # a lost side sends its empty lists at once, so those of the next pixel run ahead of the
        # other side's lists of this pixel
        early = None
        if pixel in (2, 3):
            early = (0, case.side_lists(0, pixel + 1, *pixels[pixel + 1], lost=True))
        skip = 0 if pixel in (3, 4) else None
        case.run_pixel(32200 + 25 * pixel, up_lists, down_lists, lost=lost, early_side=early, skip_side=skip)
    return case.finish()


def lost_two_ahead(seed=39):
    case = Case("lost_two_ahead", seed=seed)
    rng = case.random
    pixels = tracked_pixels(rng, 10)

    # pixel n of each round, with its side and the beam whose down list of n comes last
    rounds = {1: (0, 2), 5: (1, 4)}
    lost_pixels = {pixel + step: side for pixel, (side, _) in rounds.items() for step in (1, 2)}
    for pixel, (up_lists, down_lists) in enumerate(pixels):
        lost = tuple(lost_pixels.get(pixel) == side for side in (0, 1))
        if pixel not in rounds:
            case.run_pixel(32400 + 25 * pixel, up_lists, down_lists, lost=lost, skip_side=lost_pixels.get(pixel))
            continue

        # the side is good for n and lost for n + 1 and n + 2. Its idle CFARs end both lost pixels
        # at once, so their list ends come ahead of the slow beam's down list of n.
        side, slow = rounds[pixel]
        case.run_pixel(32400 + 25 * pixel, up_lists, down_lists, skip_side=side)
        beams = [side * params.BEAMS_PER_SIDE + lane for lane in range(params.BEAMS_PER_SIDE)]
        words = case.side_words(up_lists, 0, side, pixel, False)
        for group in ([beam for beam in beams if beam != slow], [slow]):
            for beam in group:
                words += [candidate_word(c.position, c.magnitude, c.low_band, 1, beam) for c in down_lists[beam]]
                words.append(list_end_word(pixel, False, len(down_lists[beam]), 1, beam))
            for step in (1, 2):
                for beam in group:
                    words += [list_end_word(pixel + step, True, 0, direction, beam) for direction in (0, 1)]
        case.events[-1:-1] = [f"word {side} {word:011x}" for word in words]
    return case.finish()


def orphan_lists(seed=23):
    case = Case("orphan_lists", seed=seed)
    rng = case.random
    for pixel in range(5):
        lists = [targets_to_lists([(bins(rng.uniform(60, 200)), bins(rng.uniform(-30, 30)), 430)], rng)
                 for _ in range(params.BEAMS)]
        up_lists, down_lists = [up for up, _ in lists], [down for _, down in lists]
        if pixel == 2:
            # the lists of a pixel whose record never comes, as after a reset of pt_clk alone
            for side in (0, 1):
                case.events.extend(case.side_lists(side, 900, up_lists, down_lists, lost=False))
        case.run_pixel(32300 + 25 * pixel, up_lists, down_lists)
    return case.finish()


def control_variants(seed=17):
    registers = pairing.Registers()
    registers.control = pairing.CONTROL_NEAR_FOLD | pairing.CONTROL_CLAIMS
    registers.resolve_pixels = 1
    case = Case("control", registers=registers, seed=seed)
    rng = case.random
    for pixel in range(5):
        up_lists, down_lists = [], []
        for beam in range(params.BEAMS):
            targets = [(bins(rng.uniform(30, 200)), bins(rng.uniform(-80, 80)), rng.randint(400, 440))
                       for _ in range(rng.randint(2, 8))]
            up, down = targets_to_lists(targets, rng, clutter=2)
            up_lists.append(up)
            down_lists.append(down)
        case.run_pixel(30500 + 100 * pixel, up_lists, down_lists, ego=rng.randint(-3000, 3000))
    return case.finish()


# states of the pixel sequence in pair_top
PHASES = {"engines": 4, "copy": 5, "fold": 6, "output": 8}


def other_settings():
    registers = pairing.Registers()
    registers.control = pairing.CONTROL_JOINT | pairing.CONTROL_SHARED | pairing.CONTROL_CLAIMS
    registers.range_low = 400
    registers.range_high = 24000
    registers.doppler_limit = 12000
    registers.ego_velocity = 1400
    registers.ego_scale = 30000
    registers.ego_tolerance = 64
    registers.continuity_window = 40
    registers.continuity_cap = 5
    registers.magnitude_cap = 10
    registers.magnitude_gate = 40
    registers.spread_cap = 600
    registers.resolve_pixels = 1
    registers.resolve_margin = 12
    registers.resolve_shift = 2
    registers.beam_margin = 16
    registers.claim_window = 96
    registers.crosstalk_ratio = 48
    registers.copy_window = 16
    registers.copy_ratio = 24
    registers.cos_elevation = [value - 6000 - 1000 * beam for beam, value in enumerate(registers.cos_elevation)]
    return registers


def settings_during_run(seed=33):
    first = pairing.Registers()
    first.ego_velocity = 1000
    second = other_settings()
    case = Case("settings_during_run", registers=dataclasses.replace(first), seed=seed)
    rng = case.random
    case.events.append(f"reg {0x204:03x} {first.ego_velocity & 0xFFFF:x}")
    tracks = [[(bins(rng.uniform(40, 230)), bins(rng.uniform(-40, 40)), rng.randint(410, 470))
               for _ in range(rng.randint(3, 6))] for _ in range(params.BEAMS)]
    points = [("ego", 0), ("engines", 10), ("engines", 150), ("copy", 0), ("fold", 0), ("output", 0)]
    for pixel in range(2 * len(points)):
        up_lists, down_lists = [], []
        for beam in range(params.BEAMS):
            targets = [(r + bins(0.05) * pixel, d, m) for r, d, m in tracks[beam]]
            up, down = targets_to_lists(targets, rng, clutter=1)
            up_lists.append(up[:params.PEAKS_PER_CHIRP - 2])
            down_lists.append(down[:params.PEAKS_PER_CHIRP - 2])

        # a folded return across three beams, and a weaker copy of one return in the next beam
        start = rng.randrange(params.BEAMS - 2)
        range_beat = bins(rng.uniform(15, 50))
        doppler = range_beat + bins(rng.uniform(8, 25)) * rng.choice([1, -1])
        for beam in range(start, start + 3):
            shifted = range_beat + 8 * (beam - start)
            up_lists[beam].append(peak(abs(shifted - doppler) + rng.randint(-2, 2), 440))
            down_lists[beam].append(peak(shifted + doppler + rng.randint(-2, 2), 440))
        source = rng.randrange(params.BEAMS - 1)
        if up_lists[source] and down_lists[source]:
            up_lists[source + 1].append(peak(up_lists[source][0].position + 6, up_lists[source][0].magnitude - 20))
            down_lists[source + 1].append(peak(down_lists[source][0].position - 6, down_lists[source][0].magnitude - 20))
        if pixel % 3 == 0:
            beam = rng.randrange(params.BEAMS)
            down_lists[beam].append(peak(bins(rng.uniform(1.5, 5)), 430, True))

        # static scenery whose direct reading only the ego term prefers, so that a T_ego product
        # formed with another ego value or cos_elevation changes the pair
        angle = 31800 + 40 * pixel
        for beam, expected in enumerate(pairing.expected_doppler(case.registers, angle)):
            up = bins(rng.uniform(50, 70))
            up_lists[beam].append(peak(up, 480))
            down_lists[beam].append(peak(up + expected, 480))
        for beam in range(params.BEAMS):
            up_lists[beam] = sorted(up_lists[beam], key=lambda c: -c.magnitude)[:params.PEAKS_PER_CHIRP]
            down_lists[beam] = sorted(down_lists[beam], key=lambda c: -c.magnitude)[:params.PEAKS_PER_CHIRP]

        # the model pairs this pixel with the settings it started with
        case.run_pixel(angle, up_lists, down_lists, ego=None)

        # every setting changes while the pixel runs, in an order that moves from pixel to pixel,
        # and the history clear is requested in two of them
        target = second if pixel % 2 == 0 else first
        writes = [(offset, getattr(target, name) & ((1 << width) - 1))
                  for offset, name, width, _ in pairing.REGISTER_MAP]
        writes += [(pairing.COS_ELEVATION_BASE + beam, value) for beam, value in enumerate(target.cos_elevation)]
        if pixel in (6, 9):
            writes[0] = (writes[0][0], writes[0][1] | pairing.CONTROL_CLEAR)
        turn = 7 * pixel % len(writes)
        writes = writes[turn:] + writes[:turn]
        name, delay = points[pixel % len(points)]
        if name == "ego":
            # the cos_elevation writes go first, so that they meet the T_ego products
            writes.sort(key=lambda write: write[0] < pairing.COS_ELEVATION_BASE)
        during = [f"reg {offset:03x} {value:x}" for offset, value in writes]
        if name == "ego":
            # the first write comes in the cycle after the record is taken, the first cycle whose
            # writes belong to the next pixel
            at = max(index for index, event in enumerate(case.events) if event.startswith("pixel "))
            case.events[at + 1:at + 1] = during
        else:
            case.events[-1:-1] = [f"phase {PHASES[name]}"] + ([f"idle {delay:x}"] if delay else []) + during
        for offset, value in writes:
            pairing.write_register(case.registers, offset, value)
    return case.finish()


def scene_case(name, pixels=None):
    from fmcw import cfar, fft
    scene = chain.load_scene(SCENE_DIR / f"{name}.npz")
    count = scene["angle"].shape[0]
    selected = range(count) if pixels is None else range(min(pixels, count))
    settings = cfar.Settings()
    case = Case(f"scene {name}", seed=len(name))
    for pixel in selected:
        up_lists, down_lists, flags = [], [], []
        for beam in range(params.BEAMS):
            up, down = chain.chirps(scene, pixel, beam)
            power = fft.spectrum(np.stack([up, down]))
            beam_flags = []
            for direction, lists in ((0, up_lists), (1, down_lists)):
                words = cfar.cfar(power[direction], settings, cfar.make_tag(case.pixel, direction), beam)
                ups, downs = pairing.candidates_from_words(words)
                lists.append(downs if direction else ups)
                beam_flags.append(list_status(words[-1]))
            flags.append(tuple(beam_flags))
        case.run_pixel(int(scene["angle"][pixel]), up_lists, down_lists,
                       ego=chain.ego_register(scene["ego_velocity"][pixel]), flags=flags)
    return case.finish()


def suite(name):
    cases = [ratio_per_neighbour(), worst_case(), equal_costs(), lone_peaks(), shared_peaks(), cross_claims(), stale_and_lost(),
             swap_check(), overlap(), next_lists(), cross_copies(), fold_across(), fold_full(), fold_last(), lost_early(),
             orphan_lists(), control_variants(), settings_during_run()]
    if name == "short":
        cases += [scene_case(scene, pixels=6) for scene in ("crossing", "near_fold_approaching", "max_load")]
    elif name == "full":
        cases += [scene_case(scene) for scene in SCENES]
    elif name != "synthetic":
        raise SystemExit(f"unknown suite {name}")

    # the solve's ready turns random halfway through the cases before lost_two_ahead, which runs
    # last because a unit that stops on it loses no other case's output
    return cases + [lost_two_ahead()], len(cases) // 2


def write(cases, half, out):
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stimulus.txt", "w") as stimulus, open(out / "expected.txt", "w") as expected:
        stimulus.write("stall 0\n")

        # reset values, read before the first write
        registers = pairing.Registers()
        resets = [(offset, getattr(registers, name) & ((1 << width) - 1))
                  for offset, name, width, _ in pairing.REGISTER_MAP]
        resets += [(pairing.COS_ELEVATION_BASE + beam, value) for beam, value in enumerate(registers.cos_elevation)]
        for offset, value in resets:
            stimulus.write(f"read {offset:03x}\n")
            expected.write(f"reset {offset:03x} {value:x}\n")
        for number, case in enumerate(cases):
            if number == half:
                stimulus.write("stall 1\n")
            stimulus.write("\n".join(case.events) + "\n")
            expected.write(f"case {case.name}\n")
            for pixel, cycles, records in case.expected:
                expected.write(f"pixel {pixel} {cycles}\n")
                for record in records:
                    expected.write(f"record {record:016x}\n")
                if pixel in case.specified:
                    expected.write("specified " + " ".join(f"{beam}:{up:x}:{down:x}"
                                                           for beam, up, down in case.specified[pixel]) + "\n")
            counters = case.arbiter.counters
            expected.write("counters " + " ".join(str(counters[name]) for name in pairing.COUNTER_NAMES) + "\n")
            for name, moved in case.specified_counters.items():
                offset = pairing.COUNTER_BASE + pairing.COUNTER_NAMES.index(name)
                expected.write(f"specified_counter {offset:03x} {name} {moved}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("suite", choices=["synthetic", "short", "full"])
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    write(*suite(args.suite), args.out)


if __name__ == "__main__":
    main()
