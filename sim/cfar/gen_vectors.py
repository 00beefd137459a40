import argparse
import glob
import os

import numpy as np

from fmcw import cfar, params

CHIRP_CYCLES = 1536
BEAM = 5

OP_SETTINGS, OP_CHIRP, OP_BEAT, OP_EXPECT, OP_IDLE, OP_DRAIN, OP_COUNTERS = 1, 2, 3, 4, 5, 6, 7

# a ready pattern starts with the gap of its chirp, so a list still leaving then sees it
READY_HIGH, READY_RANDOM, READY_SPARSE, READY_LOW = 0, 1, 2, 3


class Writer:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.settings = None
        self.chirps = 0
        self.pixel = 0

    def set(self, settings, drain=True):
        settings.check()
        if drain:
            self.drain()
        self.settings = settings
        s = settings
        self.lines.append(f"{OP_SETTINGS:x} {s.ref_cells:x} {s.guard_cells:x} {s.alpha_mantissa:x} "
                          f"{s.alpha_exponent:x} {s.low_alpha_mantissa:x} {s.low_alpha_exponent:x} "
                          f"{s.search_first:x} {s.search_last:x} {s.low_last:x}")

    def drain(self):
        self.lines.append(f"{OP_DRAIN:x}")

    def idle(self, cycles):
        self.lines.append(f"{OP_IDLE:x} {cycles:x}")

    def counters(self, spectra, lists):
        self.lines.append(f"{OP_COUNTERS:x} {spectra:x} {lists:x}")

    def tag(self, lost=0):
        self.pixel = (self.pixel + int(self.rng.integers(1, 3))) & 0xFFFF
        direction = int(self.rng.integers(0, 2))
        short_tail = int(self.rng.random() < 0.1)
        truncated = int(self.rng.random() < 0.1)
        return cfar.make_tag(self.pixel, direction, lost, short_tail, truncated)

    def chirp(self, power=None, tag=None, gap=None, ready=READY_HIGH, budget=True, beat_gaps=False,
              expect="model", reset_after_beats=0, reset_after_end=0):
        lost = power is None
        tag = self.tag(lost=int(lost)) if tag is None else tag
        beats = []
        if not lost:
            order = self.rng.permutation(cfar.HALF_BINS)
            beats = cfar.spectrum_beats(power, order)
        if gap is None:
            gap = CHIRP_CYCLES - (len(beats) + 1) if beats else CHIRP_CYCLES - 1
        if expect == "model":
            words = cfar.cfar(power, self.settings, tag, BEAM) if not lost else cfar.lost_list(tag, BEAM)
        elif expect == "lost":
            words = cfar.lost_list(tag, BEAM)
        else:
            words = []
        produces = int(expect != "none")
        self.lines.append(f"{OP_CHIRP:x} {tag:x} {gap:x} {len(beats):x} {int(beat_gaps):x} {ready:x} "
                          f"{int(budget):x} {produces:x} {reset_after_beats:x} {reset_after_end:x} {len(words):x}")
        for a, low, high in beats:
            self.lines.append(f"{OP_BEAT:x} {a:x} {low:x} {high:x}")
        for word in words:
            self.lines.append(f"{OP_EXPECT:x} {word:x}")
        self.chirps += 1

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n0\n")


# spectra

def noise(rng, level=None):
    level = level if level is not None else float(2 ** rng.uniform(4, 24))
    return np.minimum(np.round(rng.exponential(level, params.BINS)).astype(np.int64), (1 << 36) - 1)


def add_peaks(rng, power, count, low=1, high=510, strength=(6, 14)):
    floor = max(float(np.median(power)), 1.0)
    for k in rng.integers(low, high + 1, count):
        value = floor * 2 ** rng.uniform(*strength)
        power[k] = min(int(value), (1 << 36) - 1)
        if rng.random() < 0.5 and 0 < k < params.BINS - 1:
            side = k + (1 if rng.random() < 0.5 else -1)
            power[side] = max(int(power[side]), int(value * rng.uniform(0.2, 0.9)))
    return np.minimum(power, (1 << 36) - 1)


def random_spectrum(rng):
    return add_peaks(rng, noise(rng), int(rng.integers(0, 14)))


def scene_spectra(limit_per_scene):
    from fmcw import fft
    spectra = []
    root = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")
    for path in sorted(glob.glob(os.path.join(root, "*.npz"))):
        scene = np.load(path)
        pixels = scene["pixel_start"].shape[1]
        for index in range(limit_per_scene):
            pixel = (index * 7) % pixels
            beam = (index * 3) % params.BEAMS
            side = beam // params.BEAMS_PER_SIDE
            start = int(scene["pixel_start"][side, pixel])
            samples = scene["samples"][beam].astype(np.int64)
            for direction in (0, 1):
                first = start + direction * params.CHIRP_SAMPLES
                chirp = samples[first:first + params.CHIRP_SAMPLES]
                if len(chirp) < params.CHIRP_SAMPLES:
                    continue
                tag = cfar.make_tag(pixel, direction, 0, int(scene["short_tail"][side, pixel]),
                                    int(scene["truncated"][side, pixel]))
                spectra.append((fft.spectrum(chirp), tag))
    return spectra


# edge cases

def band_edge_spectrum(settings, level=1000):
    power = np.full(params.BINS, level, dtype=np.int64)
    for k in (settings.search_first, settings.search_last, settings.search_first - 1,
              min(settings.search_last + 2, 511), settings.low_last):
        power[k] = level * 20000
    return power


def tie_spectrum(rng):
    power = np.full(params.BINS, 500, dtype=np.int64)
    value = int(rng.integers(10 ** 6, 10 ** 8))
    for k in sorted(rng.choice(np.arange(10, 500, 5), 12, replace=False)):
        power[k] = value
    return power


def plateau_spectrum():
    power = np.full(params.BINS, 300, dtype=np.int64)
    power[40:48] = 900000
    power[100:103] = 700000
    power[103] = 800000
    power[200:260] = 50000
    power[300] = 400000
    power[301] = 400001
    return power


def crowded_spectrum(rng):
    power = noise(rng, 100.0)
    power[7:500:2] = rng.integers(10 ** 5, 10 ** 7, len(range(7, 500, 2)))
    power[8:500:2] = 1
    return power


def low_band_spectrum(rng):
    power = noise(rng, 200.0)
    for k in (1, 2, 3, 4, 5):
        power[k] = int(rng.integers(10, 10 ** 6))
    if rng.random() < 0.3:
        power[2] = power[4] = 10 ** 6
        power[3] = 10
    return power


def extreme_spectrum(kind):
    top = (1 << 36) - 1
    if kind == "zero":
        return np.zeros(params.BINS, dtype=np.int64)
    if kind == "full":
        return np.full(params.BINS, top, dtype=np.int64)
    power = np.zeros(params.BINS, dtype=np.int64)
    power[[6, 77, 256, 255, 257, 500]] = top
    power[255] = top - 1
    return power


SETTINGS = [
    cfar.Settings(),
    cfar.Settings(ref_cells=8, guard_cells=1, alpha_exponent=3, alpha_mantissa=2),
    cfar.Settings(ref_cells=16, guard_cells=4, alpha_exponent=2, alpha_mantissa=3, search_last=510,
                  low_alpha_exponent=1, low_alpha_mantissa=0),
    cfar.Settings(ref_cells=8, guard_cells=3, alpha_exponent=6, alpha_mantissa=0, search_first=20,
                  search_last=300, low_last=12, low_alpha_exponent=6, low_alpha_mantissa=3),
    cfar.Settings(ref_cells=16, guard_cells=1, alpha_exponent=1, alpha_mantissa=0, search_first=2,
                  low_last=1),
    # the other three pairs of reference and guard cells
    cfar.Settings(ref_cells=8, guard_cells=2, alpha_exponent=5, alpha_mantissa=1, search_first=10,
                  search_last=480, low_last=9, low_alpha_exponent=2, low_alpha_mantissa=2),
    cfar.Settings(ref_cells=8, guard_cells=4, alpha_exponent=4, alpha_mantissa=3, search_last=505,
                  low_alpha_exponent=5, low_alpha_mantissa=1),
    cfar.Settings(ref_cells=16, guard_cells=3, alpha_exponent=3, alpha_mantissa=1, search_first=30,
                  search_last=510, low_last=29, low_alpha_exponent=3, low_alpha_mantissa=0),
]


def build(seed, scenes_per_file):
    rng = np.random.default_rng(seed)
    out = Writer(rng)

    # defaults, scene spectra and random spectra, ready high, budget checked
    out.set(SETTINGS[0])
    for power, tag in scene_spectra(scenes_per_file):
        out.chirp(power, tag=tag)
    for _ in range(20):
        out.chirp(random_spectrum(rng))

    # every settings set with edge cases
    for settings in SETTINGS:
        out.set(settings)
        out.chirp(band_edge_spectrum(settings))
        out.chirp(tie_spectrum(rng))
        out.chirp(plateau_spectrum())
        out.chirp(crowded_spectrum(rng))
        out.chirp(low_band_spectrum(rng))
        for kind in ("zero", "full", "peaks"):
            out.chirp(extreme_spectrum(kind))
        out.chirp(None)
        for _ in range(6):
            out.chirp(random_spectrum(rng), beat_gaps=True)

    # settings written during a scan apply from the next scan
    out.set(SETTINGS[1])
    out.chirp(random_spectrum(rng))
    out.idle(100)
    out.set(SETTINGS[3], drain=False)
    out.chirp(random_spectrum(rng), gap=CHIRP_CYCLES - 357)
    out.idle(300)
    out.set(SETTINGS[0], drain=False)
    out.chirp(random_spectrum(rng), gap=CHIRP_CYCLES - 557)

    # backpressure without loss
    out.set(SETTINGS[0])
    for ready in (READY_RANDOM, READY_SPARSE):
        for _ in range(6):
            out.chirp(random_spectrum(rng), ready=ready, budget=False)
        out.chirp(None, ready=ready, budget=False)

    # spectra arriving during a scan, and lost end beats queued behind a scan
    out.drain()
    out.chirp(random_spectrum(rng), budget=False)
    out.chirp(random_spectrum(rng), gap=0, budget=False)
    out.chirp(None, gap=3, budget=False)
    out.chirp(random_spectrum(rng), gap=600, budget=False)
    out.chirp(None, gap=0, budget=False)
    out.chirp(random_spectrum(rng), gap=900, budget=False)

    # a scan that starts a few cycles after the list of the scan before, which
    # ended early in the spectrum, so the delay lines still hold its last bins;
    # these are made full scale, and no reference window of the band reaches them
    out.set(cfar.Settings(ref_cells=16, guard_cells=2, search_last=300))
    for gap in (None, 0, 100, 100):
        power = random_spectrum(rng)
        power[325:336] = (1 << 36) - 1
        out.chirp(power, gap=gap, budget=False)
    out.set(SETTINGS[0])

    # long stall: two pages fill, two spectra dropped, one end beat dropped
    # the first list must hold a candidate word, so that its list end never
    # reaches the output register and the next scan waits
    out.drain()
    out.counters(0, 0)
    first = add_peaks(rng, noise(rng, 300.0), 6, strength=(12, 16))
    while len(cfar.cfar(first, out.settings)) < 2:
        first = add_peaks(rng, noise(rng, 300.0), 6, strength=(12, 16))
    out.chirp(first, ready=READY_LOW, budget=False)
    out.chirp(random_spectrum(rng), ready=READY_LOW, budget=False)
    out.chirp(random_spectrum(rng), ready=READY_LOW, budget=False)
    out.chirp(random_spectrum(rng), ready=READY_LOW, budget=False, expect="lost")
    out.chirp(random_spectrum(rng), ready=READY_LOW, budget=False, expect="lost")
    out.chirp(random_spectrum(rng), ready=READY_LOW, budget=False, expect="none")
    out.chirp(random_spectrum(rng), budget=False)
    out.chirp(random_spectrum(rng))
    out.drain()
    out.counters(2, 1)

    # a page released while a spectrum is arriving: its first beats are
    # dropped, so the whole spectrum is reported lost
    out.chirp(random_spectrum(rng), budget=False)
    out.chirp(random_spectrum(rng), gap=0, budget=False)
    out.chirp(random_spectrum(rng), gap=142, budget=False, expect="lost")
    out.chirp(random_spectrum(rng), gap=700, budget=False)
    out.drain()
    out.counters(3, 1)

    # resets mid-spectrum, mid-scan and mid-list, each followed by a beat in the first cycle
    out.chirp(random_spectrum(rng), expect="none", reset_after_beats=100)
    out.chirp(random_spectrum(rng), gap=0)
    out.chirp(random_spectrum(rng), reset_after_end=200, budget=False)
    out.chirp(random_spectrum(rng), gap=0, budget=False)
    spectrum = add_peaks(rng, noise(rng, 300.0), 12)
    out.chirp(spectrum, ready=READY_SPARSE, reset_after_end=545, budget=False)
    out.chirp(random_spectrum(rng), gap=0)
    out.drain()
    out.counters(0, 0)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scenes", type=int, default=3)
    arguments = parser.parse_args()
    out = build(arguments.seed, arguments.scenes)
    out.write(arguments.out)
    print(f"{out.chirps} chirps written to {arguments.out}")


if __name__ == "__main__":
    main()
