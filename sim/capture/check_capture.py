import argparse
import math
import pathlib
import sys

import numpy as np

from fmcw import capture, params as p

# A sample word reaches the strobe check 28 to 37 ns after its first bit,
# and the strobe 17 to 25 ns after its edge, so the marked sample lies up to
# two samples ahead of the fourth sample at or after the edge.
STROBE_DELAY_MIN = -2
STROBE_DELAY_MAX = 0

PIXEL_PS = p.PIXEL_SAMPLES / p.SAMPLE_RATE * 1e12
HEAD = 16


def read_stimulus(path):
    settings, pulses, faults = {}, [], []
    for line in path.read_text().splitlines():
        key, *values = line.split()
        if key == "pulse":
            pulses.append((float(values[0]), float(values[1]), int(values[2])))
        elif key == "fault":
            faults.append((values[0], float(values[1]), float(values[2])))
        else:
            settings[key] = float(values[0])
    return settings, pulses, faults


def read_segments(beats_path, status_path):
    """Pixels between dp_clk resets as (status, up chirp, down chirp). A reset
    cuts the stream, and the pixel it cuts has no status."""
    segments, chirps, current = [], [], []
    for line in beats_path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "R":
            segments.append(chirps)
            chirps, current = [], []
        elif fields[0] == "S":
            values = [int(v) for v in fields[2:6]]
            current.append((int(fields[1]), [v - 4096 if v >= 2048 else v for v in values]))
        else:
            tag = int(fields[1])
            chirps.append({
                "pixel": tag >> 4, "down": (tag >> 3) & 1, "lost": (tag >> 2) & 1,
                "short": (tag >> 1) & 1, "truncated": tag & 1, "beats": current,
            })
            current = []
    segments.append(chirps)

    names = ["pixel", "first", "lost", "short", "truncated"]
    statuses, rows = [], []
    for line in status_path.read_text().splitlines():
        if line.strip() == "R":
            statuses.append(rows)
            rows = []
        elif line.strip():
            rows.append(dict(zip(names, (int(v) for v in line.split()))))
    statuses.append(rows)
    return segments, statuses


def read_rows(path, names):
    return [dict(zip(names, (float(v) for v in line.split())))
            for line in path.read_text().splitlines() if line.strip()]


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"pass  {name}")
        else:
            self.failed += 1
            print(f"FAIL  {name} {detail}")

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 0 if self.failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="compare the capture testbench with the framing model")
    parser.add_argument("run", type=pathlib.Path)
    args = parser.parse_args()
    run = args.run
    checks = Checks()

    settings, pulses, faults = read_stimulus(run / "stimulus.txt")
    stream = np.load(run / "stream.npy")
    segments, statuses = read_segments(run / "beats.txt", run / "status.txt")
    issues = read_rows(run / "issues.txt", ["pixel", "time"])
    summary = dict(line.split() for line in (run / "summary.txt").read_text().splitlines())
    events = [line.split() for line in (run / "events.txt").read_text().splitlines()]
    goods = [float(t) for kind, t in events if kind == "good"]
    overflows = [float(t) for kind, t in events if kind == "overflow"]
    offset = int(settings["start_offset"])
    first_ps, sample_ps = settings["first_sample_ps"], settings["sample_period_ps"]

    def sample_at(time_ps):
        return int(math.ceil((time_ps - first_ps) / sample_ps - 1e-9))

    # a fault window lasts from the fault to the next good, widened by a pixel each
    # side; a stopped dp_clk leaves the side good and ends with the stop
    windows = []
    for kind, start, end in faults:
        good = end if kind == "dp_stall" else min([t for t in goods if t > end] + [math.inf])
        windows.append((start - PIXEL_PS, good + PIXEL_PS))
    start_window = (0.0, goods[0] + PIXEL_PS) if goods else (0.0, math.inf)

    def near_fault(time_ps):
        return any(a <= time_ps <= b for a, b in windows)

    # stream protocol: up then down per pixel, indices in order, one status per pixel
    protocol, pixels = [], []
    for chirps, rows in zip(segments, statuses):
        for number, chirp in enumerate(chirps):
            indices = [index for index, _ in chirp["beats"]]
            if indices != list(range(len(indices))):
                protocol.append(f"chirp {number} indices out of order")
            if chirp["down"] != number % 2:
                protocol.append(f"chirp {number} direction {chirp['down']}")
            if number % 2 and chirp["pixel"] != chirps[number - 1]["pixel"]:
                protocol.append(f"chirp {number} pixel {chirp['pixel']} after {chirps[number - 1]['pixel']}")
            if not chirp["lost"] and not chirp["short"] and len(indices) != p.CHIRP_SAMPLES:
                protocol.append(f"chirp {number} has {len(indices)} samples without short tail")
        if len(chirps) // 2 != len(rows):
            protocol.append(f"{len(chirps)} chirps for {len(rows)} pixels")
        for number, row in enumerate(rows):
            up, down = chirps[2 * number], chirps[2 * number + 1]
            if (up["pixel"], down["pixel"]) != (row["pixel"] & 0xffff,) * 2:
                protocol.append(f"pixel {row['pixel']} chirps tagged {up['pixel']}")
            if down["lost"] != row["lost"]:
                protocol.append(f"pixel {row['pixel']} lost bit")
            pixels.append((row, up, down))
    status = [row for row, _, _ in pixels]

    checks.check("pixels framed", len(status) > 10, f"{len(status)} pixels")
    expected_goods = 1 + sum(1 for kind, _, _ in faults if kind not in ("dp_reset", "dp_stall"))
    checks.check("side good again after every capture fault", len(goods) == expected_goods,
                 f"{len(goods)} good events, {expected_goods} expected")
    checks.check("chirp stream order", not protocol, "; ".join(protocol[:5]))
    dp_resets = sum(1 for kind, _, _ in faults if kind == "dp_reset")
    checks.check("every issued pixel ended", 0 <= len(issues) - len(status) <= 1 + dp_resets,
                 f"{len(issues)} issued, {len(status)} ended")

    issue_time = {}
    for row in issues:
        issue_time.setdefault(int(row["pixel"]), []).append(row["time"])
    lost_outside = []
    for row in status:
        if row["lost"]:
            times = issue_time.get(row["pixel"], [])
            if not any(near_fault(t) for t in times):
                lost_outside.append(row["pixel"])
    checks.check("lost pixels only around faults", not lost_outside, f"pixels {lost_outside}")
    stray = [t for t in overflows if not near_fault(t) and not start_window[0] <= t <= start_window[1]]
    checks.check("no sample lost outside resets", not stray, f"{len(stray)} overflows")

    # each framed pixel is found in the stream by its first samples
    placed, unplaced = [], []
    for row, up, down in pixels:
        if row["lost"] or up["lost"]:
            continue
        head = np.array([values for _, values in up["beats"][:HEAD]]).T
        hits = []
        if head.shape[1] == HEAD:
            first = np.flatnonzero(np.all(stream[:, :-HEAD] == head[:, :1], axis=0))
            hits = [int(j) for j in first if np.array_equal(stream[:, j:j + HEAD], head)]
        if len(hits) == 1:
            placed.append((row, hits[0], up, down))
        else:
            unplaced.append(row["pixel"])
    checks.check("framed pixels found in the stream", not unplaced, f"pixels {unplaced}")

    # strobe time against the reported first-sample index
    starts = [start for _, start, _, _ in placed]
    candidates, delays, glitches = [], [], 0
    for rise, width, kind in pulses:
        rise_index = sample_at(rise)
        if sample_at(rise + width) - rise_index < capture.STROBE_FILTER:
            glitches += 1
            continue
        nominal = rise_index + capture.STROBE_FILTER - 1 + offset
        near = [s for s in starts if abs(s - nominal) <= 3]
        if near:
            delays.append(near[0] - nominal)
        candidates.append(near[0] if near else nominal)
    bad = [d for d in delays if not STROBE_DELAY_MIN <= d <= STROBE_DELAY_MAX]
    checks.check("first-sample index against strobe time", delays and not bad,
                 f"delays {sorted(set(delays))}, allowed {STROBE_DELAY_MIN} to {STROBE_DELAY_MAX}")
    print(f"      strobe delay in samples: {dict(zip(*np.unique(delays, return_counts=True)))}")

    # model framing at the capture's own first-sample indices
    model, counts = capture.frame_side(stream, candidates)
    by_first = {pixel["first"]: pixel for pixel in model}
    sample_errors, flag_errors, compared = [], [], 0
    for row, start, up, down in placed:
        pixel = by_first.get(start)
        start_ps = first_ps + start * sample_ps
        if pixel is None:
            sample_errors.append(f"pixel {row['pixel']}: no model pixel at {start}")
            continue
        clean = not near_fault(start_ps) and not near_fault(start_ps + PIXEL_PS)
        if clean:
            compared += 1
            expected_flags = (int(pixel["short_tail"] > 0), int(pixel["truncated"]))
            if (row["short"], row["truncated"]) != expected_flags:
                flag_errors.append(f"pixel {row['pixel']}: capture {row['short']} "
                                   f"{row['truncated']}, model {expected_flags}")
        for chirp, expected in ((up, pixel["up"]), (down, pixel["down"])):
            got = np.zeros_like(expected)
            for index, values in chirp["beats"]:
                got[:, index] = values
            missing = p.CHIRP_SAMPLES - len(chirp["beats"])
            if not np.array_equal(got[:, :len(chirp["beats"])], expected[:, :len(chirp["beats"])]):
                sample_errors.append(f"pixel {row['pixel']}: samples differ")
            elif clean and chirp is down and missing != pixel["short_tail"]:
                sample_errors.append(f"pixel {row['pixel']}: {missing} samples missing, "
                                     f"model {pixel['short_tail']}")
            elif clean and chirp is up and missing:
                sample_errors.append(f"pixel {row['pixel']}: up chirp short")
    checks.check("chirp samples equal the model", not sample_errors, "; ".join(sample_errors[:5]))
    checks.check("short tail and truncated flags equal the model", compared > 10 and not flag_errors,
                 f"{compared} compared; " + "; ".join(flag_errors[:5]))

    checks.check("strobe faults exercised", counts["early"] > 0 and counts["short_tail"] > 0
                 and counts["truncated"] > 1 and glitches > 0,
                 f"early {counts['early']}, short {counts['short_tail']}, truncated {counts['truncated']}, "
                 f"glitches {glitches}")
    if not faults:
        checks.check("glitches counted", int(summary["glitches"]) == glitches,
                     f"capture {summary['glitches']}, stimulus {glitches}")
        checks.check("early strobes counted", int(summary["early"]) == counts["early"],
                     f"capture {summary['early']}, model {counts['early']}")
        checks.check("short tails counted", int(summary["short_tail"]) == counts["short_tail"]
                     and int(summary["long_tail"]) == counts["long_tail"],
                     f"capture {summary['short_tail']} and {summary['long_tail']}, "
                     f"model {counts['short_tail']} and {counts['long_tail']}")
        checks.check("no unmatched strobe", int(summary["unmatched"]) == 0, summary["unmatched"])
    else:
        lost = sum(1 for row in status if row["lost"])
        checks.check("faults made lost pixels", lost >= len(faults), f"{lost} lost")
    if faults and all(kind == "strobe_release" for kind, _, _ in faults):
        # the glitch counter restarts with the capture reset, and the strobe held high across the
        # release is neither a mark nor a glitch
        releases = [float(t) for kind, t in events if kind == "release"]
        after = [rise for rise, width, _ in pulses if releases and rise > releases[-1]
                 and sample_at(rise + width) - sample_at(rise) < capture.STROBE_FILTER]
        checks.check("glitches counted after the release", bool(releases)
                     and int(summary["glitches"]) == len(after),
                     f"capture {summary['glitches']}, stimulus {len(after)} after the release at "
                     f"{releases[-1] if releases else 'none'} ps")

    return checks.close()


if __name__ == "__main__":
    sys.exit(main())
