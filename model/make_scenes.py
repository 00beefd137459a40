#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

from fmcw import calibration
from fmcw import params as p
from fmcw import scene

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

SLOPE_ERROR = {"offset": 0.004, "linear": 0.008, "quadratic": -0.005, "ripple": 0.002, "ripple_periods": 3.0}
STEP = 43
FLOAT_TOLERANCE = 1e-13


def base(seed, sweeps, ego=0.0, coupling=-30.0, purpose=""):
    return {
        "purpose": purpose,
        "seed": seed,
        "sweeps": sweeps,
        "noise_lsb": 2.0,
        "ego_mps": ego,
        "angle_start": 32768 - sweeps * STEP // 2,
        "angle_step": STEP,
        "slope_error": dict(SLOPE_ERROR),
        "calibration": {"seed": seed + 1000, "range_offset_m": 0.3, "angle_deg": 0.2, "gain_db": 1.0},
        "coupling_db": coupling,
        "targets": [],
    }


class Builder:
    def __init__(self, desc):
        self.desc = desc
        self.slope_error = scene.slope_error_table(desc["slope_error"])
        self.calibration = scene.calibration_table(desc["calibration"])
        self.placed = {}

    def angle(self, sweep):
        return (self.desc["angle_start"] + self.desc["angle_step"] * sweep) & 0xFFFF

    def time(self, sweep):
        return (scene.DEFAULT_CLOCKS["lead_samples"] + sweep * p.PIXEL_SAMPLES + p.CHIRP_SAMPLES) / p.SAMPLE_RATE

    def nominal(self, beams, sweep):
        elevation = np.mean([p.beam_elevation_deg(b) for b in beams])
        return scene.direction(p.azimuth_deg(self.angle(sweep)), elevation)

    def add(self, label, beams, sweeps, point, normal, velocity, amplitude, **extra):
        target = {"id": len(self.desc["targets"]), "label": label, "beams": list(beams),
                  "sweeps": [int(sweeps[0]), int(sweeps[1])],
                  "point": [float(v) for v in point], "normal": [float(v) for v in normal],
                  "velocity": [float(v) for v in velocity], "amplitude": float(amplitude)}
        target.update(extra)
        self.desc["targets"].append(target)
        return target

    def facing(self, label, beams, sweeps, range_m, velocity_mps, amplitude, **extra):
        u = self.nominal(beams, sweeps[0])
        world = np.array([self.desc["ego_mps"], 0.0, 0.0]) + velocity_mps * u
        point = range_m * u - world * self.time(sweeps[0])
        return self.add(label, beams, sweeps, point, -u, world, amplitude, **extra)

    def static(self, label, beams, sweeps, range_m, amplitude, **extra):
        u = self.nominal(beams, sweeps[0])
        point = range_m * u + np.array([self.desc["ego_mps"], 0.0, 0.0]) * self.time(sweeps[0])
        return self.add(label, beams, sweeps, point, -u, [0.0, 0.0, 0.0], amplitude, **extra)

    def beats(self, label, beams, sweeps, f_range, f_doppler, amplitude, **extra):
        bin_index = p.angle_bin(self.angle(sweeps[0]))
        epsilon = self.slope_error[bin_index]
        offset = self.calibration[beams[0], bin_index, 0]
        range_m = f_range * p.RANGE_PER_BIN / (1.0 + epsilon) + offset
        return self.facing(label, beams, sweeps, range_m, -f_doppler * p.VELOCITY_PER_BIN, amplitude, **extra)

    def slanted(self, label, beams, sweeps, middle, f_range, rate_bins, amplitude, velocity_mps=0.0, **extra):
        """Plane seen at f_range bins at sweep middle whose range beat moves by
        rate_bins per sweep as the scan turns."""
        bin_index = p.angle_bin(self.angle(middle))
        range_m = f_range * p.RANGE_PER_BIN / (1.0 + self.slope_error[bin_index])
        azimuth = math.radians(p.azimuth_deg(self.angle(middle)))
        step = math.radians(self.desc["angle_step"] * p.AZIMUTH_SPAN_DEG / 65536.0)
        rate = rate_bins * p.RANGE_PER_BIN / step
        gamma = azimuth - math.atan2(rate, range_m)
        normal = -np.array([math.cos(gamma), math.sin(gamma), 0.0])
        u = self.nominal(beams, middle)
        world = np.array([self.desc["ego_mps"], 0.0, 0.0]) + velocity_mps * u
        point = range_m * u - world * self.time(middle)
        return self.add(label, beams, sweeps, point, normal, world, amplitude, **extra)


def snr_amplitude(snr_db):
    return scene.amplitude_for_snr(snr_db, 2.0)


# scenes

def separated(beats, neighbour=(), gap=21.0, lowest=10.0, highest=470.0):
    up = [abs(r - d) for r, d in beats]
    down = [abs(r + d) for r, d in beats]
    if min(up + down) < lowest or max(up + down) > highest:
        return False
    for values in (up, down):
        ordered = sorted(values)
        if any(b - a < gap for a, b in zip(ordered, ordered[1:])):
            return False
    for r, d in neighbour:
        if any(abs(abs(r - d) - x) < 9.0 for x in up) or any(abs(abs(r + d) - x) < 9.0 for x in down):
            return False
    return True


def place(rng, builder, beam, items):
    """Draw beats for one beam until every pair of returns is resolved in
    both chirps. An item is (label, range beats, Doppler beats or None for
    static scenery, amplitude range, sweeps)."""
    ego = builder.desc["ego_mps"] / p.VELOCITY_PER_BIN
    for attempt in range(20000):
        drawn = []
        for label, f_range, f_doppler, amplitude, sweeps in items:
            r = rng.uniform(*f_range) if isinstance(f_range, tuple) else f_range(drawn)
            d = ego if f_doppler is None else rng.uniform(*f_doppler)
            drawn.append((label, r, d, rng.uniform(*amplitude), sweeps, f_doppler is None))
        if separated([(r, d) for _, r, d, _, _, _ in drawn], builder.placed.get(beam - 1, [])):
            break
    else:
        raise RuntimeError("no placement for beam %d" % beam)
    builder.placed[beam] = [(r, d) for _, r, d, _, _, _ in drawn]
    for label, r, d, amplitude, sweeps, still in drawn:
        if still:
            builder.static(label, [beam], sweeps, r * p.RANGE_PER_BIN, amplitude)
        else:
            builder.beats(label, [beam], sweeps, r, d, amplitude)


def multi_return():
    desc = base(11, 64, ego=3.0, purpose="glass, spray and foliage, two to four returns per beam, ego moving")
    b = Builder(desc)
    rng = np.random.default_rng(12)
    full = (0, 63)
    glass = ("glass", (30.0, 140.0), None, (3.0, 4.0), full)
    behind = ("object behind glass", lambda drawn: drawn[0][1] + rng.uniform(16.0, 60.0), None, (25.0, 45.0), full)
    spray = ("spray", (15.0, 160.0), (35.0, 60.0), (2.2, 3.0), full)
    vehicle = ("vehicle in spray", (60.0, 200.0), (30.0, 45.0), (20.0, 30.0), full)
    cluster = lambda drawn: drawn[0][1] + rng.uniform(14.0, 45.0)
    foliage = ("foliage", (100.0, 200.0), None, (7.0, 12.0), full)
    place(rng, b, 0, [glass, behind])
    place(rng, b, 1, [glass, behind, ("background", (180.0, 270.0), None, (10.0, 15.0), (18, 63))])
    place(rng, b, 2, [spray, spray, spray[:4] + ((8, 63),), vehicle])
    place(rng, b, 3, [spray, spray, vehicle])
    place(rng, b, 4, [foliage, ("foliage", cluster, None, (7.0, 12.0), full),
                      ("foliage", cluster, None, (7.0, 12.0), full)])
    place(rng, b, 5, [foliage, ("foliage", cluster, None, (7.0, 12.0), (12, 63)),
                      ("pole", (20.0, 60.0), None, (25.0, 35.0), full)])
    place(rng, b, 6, [glass, behind, ("spray", (15.0, 110.0), (35.0, 60.0), (2.2, 3.0), (30, 63))])
    place(rng, b, 7, [foliage, ("foliage", cluster, None, (7.0, 12.0), full),
                      ("wall", (230.0, 275.0), None, (15.0, 25.0), (4, 63))])
    return desc


def near_fold(receding):
    sign = -1.0 if receding else 1.0
    name = "receding" if receding else "approaching"
    desc = base(21 if not receding else 31, 64, ego=1.0,
                purpose="%s targets with Doppler near and above the range beat" % name)
    b = Builder(desc)
    full = (0, 63)
    b.beats("near fold, small beat in low band", [0], full, 80.0, sign * 77.0, 30.0)
    b.static("background", [0], full, 150.0, 10.0)
    b.beats("folded, small beat in low band", [1], full, 90.0, sign * 94.0, 35.0)
    b.beats("folded", [2], full, 70.0, sign * 100.0, 25.0)
    b.static("background", [2], full, 140.0, 10.0)
    b.beats("near fold, main band", [3], full, 100.0, sign * 92.0, 30.0)
    b.beats("enters folded", [4], (24, 63), 60.0, sign * 69.0, 28.0)
    b.static("background", [4], full, 160.0, 12.0)
    b.beats("enters folded, low band", [5], (16, 63), 110.0, sign * 113.0, 32.0)
    b.slanted("vehicle side crossing the fold", [6], full, 32, 80.0, 0.25, 30.0,
              velocity_mps=-sign * 80.0 * p.VELOCITY_PER_BIN)
    b.beats("folded", [7], full, 100.0, sign * 135.0, 30.0)
    b.beats("folded, low band", [7], (10, 63), 40.0, sign * 44.0, 25.0)
    return desc


def crossing():
    desc = base(41, 64, ego=0.0, purpose="beats that coincide in one chirp")
    b = Builder(desc)
    full = (0, 63)
    b.beats("vehicle", [1], full, 120.0, 20.0, 40.0)
    b.beats("vehicle, same up beat", [1], (20, 63), 108.0, 8.0, 30.0)
    b.beats("vehicle", [2], full, 150.0, 30.0, 40.0)
    b.slanted("wall crossing the up beat", [2], full, 32, 120.0, 1.0, 25.0)
    b.beats("vehicle", [5], full, 100.0, -20.0, 40.0)
    b.beats("vehicle, same down beat", [5], (16, 63), 88.0, -8.0, 30.0)
    b.beats("vehicle", [6], full, 150.0, -30.0, 40.0)
    b.slanted("wall crossing the down beat", [6], full, 32, 120.0, -1.0, 25.0)
    b.static("background", [0], full, 160.0, 12.0)
    b.static("background", [3], full, 90.0, 15.0)
    b.static("background", [4], full, 130.0, 15.0)
    b.static("background", [7], full, 60.0, 15.0)
    return desc


def crosstalk():
    desc = base(51, 48, ego=0.0, coupling=[-24.0, -4.0], purpose="neighbour coupling swept across the claim ratio")
    b = Builder(desc)
    full = (0, 47)
    for beam in range(p.BEAMS):
        b.beats("strong", [beam], full, 40.0 + 30.0 * beam, 6.0 * (beam % 3 - 1), 100.0)
    for beam, f_range in ((1, 250.0), (3, 215.0), (4, 70.0), (6, 150.0)):
        b.beats("weak", [beam], full, f_range, -4.0, 5.0)
    return desc


def weak_one_chirp():
    desc = base(61, 48, ego=2.0, coupling=-40.0, purpose="weak returns detected in one chirp only")
    b = Builder(desc)
    full = (0, 47)
    ego = desc["ego_mps"] / p.VELOCITY_PER_BIN
    for beam in range(p.BEAMS):
        strong = [30.0 + 12.0 * beam, 160.0 - 4.0 * beam]
        for range_m, amplitude in zip(strong, (25.0, 15.0)):
            b.static("strong", [beam], full, range_m, amplitude)
        velocity = -1.0 - 0.3 * beam
        doppler = -velocity / p.VELOCITY_PER_BIN
        beats = [(r / p.RANGE_PER_BIN, ego) for r in strong]
        range_m = next(r for r in np.arange(60.0, 130.0, 0.5)
                       if separated([(r / p.RANGE_PER_BIN, doppler)] + beats, gap=15.0))
        strong_snr = 20.0 + 0.5 * beam
        fade = strong_snr - 4.0 + (beam % 3)
        if beam % 2 == 0:
            b.facing("weak, one chirp", [beam], full, range_m, velocity, snr_amplitude(strong_snr), down_db=-fade)
        else:
            b.facing("weak, one chirp", [beam], full, range_m, velocity, snr_amplitude(strong_snr - fade), down_db=fade)
    return desc


def max_load():
    desc = base(71, 32, ego=0.0, coupling=None, purpose="eight up and eight down peaks on every beam")
    b = Builder(desc)
    full = (0, 31)
    rng = np.random.default_rng(72)
    for beam in range(p.BEAMS):
        doppler = -20.0 + 5.0 * beam
        for index in range(8):
            f_range = 40.0 + 4.0 * beam + 30.0 * index
            b.beats("load", [beam], full, f_range, doppler + rng.uniform(-2.0, 2.0), rng.uniform(30.0, 70.0))
    return desc


def moving_pair():
    desc = base(81, 48, ego=0.0, purpose="car with windscreen and interior returns, approaching and receding")
    b = Builder(desc)
    b.beats("windscreen", [1, 2], (8, 47), 100.0, 10.0, 8.0)
    b.beats("interior", [1, 2], (8, 47), 110.0, 10.0, 30.0)
    b.beats("windscreen", [5, 6], (12, 47), 100.0, -10.0, 8.0)
    b.beats("interior", [5, 6], (12, 47), 110.0, -10.0, 30.0)
    b.beats("windscreen", [0], (4, 47), 150.0, 10.0, 8.0)
    b.beats("interior", [0], (4, 47), 174.0, 10.0, 30.0)
    b.beats("windscreen", [7], (4, 47), 150.0, -10.0, 8.0)
    b.beats("interior", [7], (4, 47), 174.0, -10.0, 30.0)
    for beam, f_range in ((0, 250.0), (3, 180.0), (4, 220.0), (7, 260.0)):
        b.static("background", [beam], (0, 47), f_range * p.RANGE_PER_BIN, 12.0)
    return desc


def folded_oncoming():
    desc = base(91, 48, ego=0.0, purpose="oncoming car whose up beat is folded from its first pixel")
    b = Builder(desc)
    b.beats("oncoming car", [2, 3, 4], (6, 47), 20.0, 30.0, 60.0)
    for beam, f_range in ((0, 200.0), (1, 150.0), (5, 170.0), (6, 120.0), (7, 240.0)):
        b.static("background", [beam], (0, 47), f_range * p.RANGE_PER_BIN, 12.0)
    return desc


def strobe_faults():
    desc = base(101, 48, ego=0.0, purpose="scanner strobe faults and clock offsets")
    desc["clocks"] = {"scanner_ppm": 40.0, "left_ppm": -30.0, "right_ppm": -45.0}
    desc["strobe_faults"] = [
        {"kind": "early", "sweep": 10, "after_samples": 1500},
        {"kind": "glitch", "sweep": 20, "after_samples": 900, "width_s": 20e-9},
        {"kind": "missing", "sweep": 30},
        {"kind": "period", "sweep": 38, "samples": 2053.0},
        {"kind": "period", "sweep": 42, "samples": 2046.4},
        {"kind": "period", "sweep": 45, "samples": 2046.2},
    ]
    b = Builder(desc)
    full = (0, 47)
    b.static("wall", [0], full, 50.0, 20.0)
    b.static("wall", [3], full, 80.0, 20.0)
    b.static("wall", [4], full, 110.0, 20.0)
    b.beats("vehicle", [5], full, 140.0, 25.0, 25.0)
    b.static("wall", [7], full, 30.0, 20.0)
    return desc


SCENES = {
    "multi_return": multi_return,
    "near_fold_approaching": lambda: near_fold(False),
    "near_fold_receding": lambda: near_fold(True),
    "crossing": crossing,
    "crosstalk": crosstalk,
    "weak_one_chirp": weak_one_chirp,
    "max_load": max_load,
    "moving_pair": moving_pair,
    "folded_oncoming": folded_oncoming,
    "strobe_faults": strobe_faults,
}


def summary(name, arrays):
    truth = arrays["truth"]
    kinds = np.bincount(truth["kind"], minlength=3)
    detectable = np.bincount(truth["detectable"], minlength=3)
    return "%-22s pixels %3d  returns %5d  detectable %5d near-fold %4d  kinds %s  ghosts %5d" % (
        name, arrays["pixel_start"].shape[1], len(truth), detectable[1], detectable[2], [int(k) for k in kinds],
        len(arrays["ghosts"]))


def compare(directory, reference):
    failures = []
    for name in SCENES:
        for suffix in (".json", ".npz"):
            built = os.path.join(directory, name + suffix)
            kept = os.path.join(reference, name + suffix)
            if not os.path.exists(kept):
                failures.append("%s%s: not committed" % (name, suffix))
                continue
            if suffix == ".json":
                if open(built).read() != open(kept).read():
                    failures.append("%s.json differs" % name)
                continue
            with np.load(built, allow_pickle=False) as a, np.load(kept, allow_pickle=False) as b:
                if sorted(a.files) != sorted(b.files):
                    failures.append("%s.npz: arrays %s against %s" % (name, sorted(a.files), sorted(b.files)))
                    continue
                for array in a.files:
                    x, y = a[array], b[array]
                    if x.dtype != y.dtype or x.shape != y.shape:
                        failures.append("%s.npz: %s differs" % (name, array))
                    elif x.dtype.kind == "f":
                        # NumPy builds differ in the last bit of cos and pow, so a float array may move
                        # by a few ulp; the calibration words that the design is loaded with may not
                        if not np.allclose(x, y, rtol=FLOAT_TOLERANCE, atol=0.0):
                            failures.append("%s.npz: %s differs" % (name, array))
                        elif array == "calibration" and calibration.quantize(x) != calibration.quantize(y):
                            failures.append("%s.npz: calibration words differ" % name)
                    elif x.tobytes() != y.tobytes():
                        failures.append("%s.npz: %s differs" % (name, array))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--compare", metavar="DIR")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    names = args.names or list(SCENES)
    os.makedirs(args.out, exist_ok=True)
    for name in names:
        desc = SCENES[name]()
        arrays, info = scene.build(desc)
        scene.write(args.out, name, desc, arrays, info)
        print(summary(name, arrays))

    if args.compare:
        failures = compare(args.out, args.compare)
        for line in failures:
            print("MISMATCH " + line)
        if failures:
            return 1
        print("scenes match %s" % args.compare)
    return 0


if __name__ == "__main__":
    sys.exit(main())
