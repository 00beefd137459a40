import argparse
import json
import pathlib

import numpy as np

from fmcw import capture, params as p

LEAD_SAMPLES = 800
START_PS = 1.0e6


def main():
    parser = argparse.ArgumentParser(description="lane stimulus for the capture testbench")
    parser.add_argument("scene", type=pathlib.Path, help="tests/cases/<name>.npz")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--side", type=int, default=0)
    parser.add_argument("--start-offset", type=int, default=13)
    parser.add_argument("--dp-ppm", type=float, default=80.0)
    parser.add_argument("--dp-wander-ppm", type=float, default=150.0)
    parser.add_argument("--dp-wander-us", type=float, default=37.0)
    parser.add_argument("--faults", action="store_true",
                        help="stop the DCO, stop dp_clk, reset the capture domain, break the FCO word and reset dp_clk")
    parser.add_argument("--strobe-release", type=float, metavar="NS",
                        help="reset the capture domain with PIXEL_STROBE held high from before the reset until "
                             "NS after its release")
    args = parser.parse_args()

    scene = np.load(args.scene)
    derived = json.loads(args.scene.with_suffix(".json").read_text())["derived"]
    side = args.side
    rate = derived["sample_rate_hz"][side]
    origin = derived["sample_origin_s"][side]
    beams = slice(side * p.BEAMS_PER_SIDE, (side + 1) * p.BEAMS_PER_SIDE)

    # zero samples ahead of the scene while the capture comes out of reset and aligns
    samples = scene["samples"][beams]
    lead = np.zeros((p.BEAMS_PER_SIDE, LEAD_SAMPLES), dtype=samples.dtype)
    stream = np.concatenate([lead, samples], axis=1)
    words = capture.serialize(stream)

    sample_ps = 1e12 / rate
    shift_ps = START_PS + LEAD_SAMPLES * sample_ps
    args.out.mkdir(parents=True, exist_ok=True)
    words.astype("<u2").tofile(args.out / "words.bin")
    np.save(args.out / "stream.npy", stream)

    lines = [
        f"samples {stream.shape[1]}",
        f"lead {LEAD_SAMPLES}",
        f"sample_period_ps {sample_ps:.6f}",
        f"first_sample_ps {shift_ps + origin * 1e12 - LEAD_SAMPLES * sample_ps:.6f}",
        f"dp_period_ps {1e12 / (p.DP_HZ * (1 + args.dp_ppm * 1e-6)):.6f}",
        f"dp_wander_ppm {args.dp_wander_ppm}",
        f"dp_wander_period_ps {args.dp_wander_us * 1e6:.1f}",
        f"ctl_period_ps {1e12 / p.CTL_HZ:.1f}",
        f"start_offset {args.start_offset}",
    ]
    for time, width, kind in zip(scene["strobe_time"], scene["strobe_width"], scene["strobe_kind"]):
        lines.append(f"pulse {shift_ps + time * 1e12:.3f} {width * 1e12:.3f} {int(kind)}")
    if args.faults:
        # pixel, position in it in samples, length in us
        edges = shift_ps + scene["strobe_time"][scene["strobe_kind"] == 0] * 1e12
        # dp_clk stops long enough for the sample FIFO to refuse writes, with
        # no reset, so the framing must see the gap that the refusal leaves
        for kind, pixel, position, length in (("dco", 14, 500, 30.0),
                                              ("dp_stall", 19, 700, 1.0),
                                              ("capture_reset", 24, 1500, 2.0),
                                              ("fco", 29, 700, 2.0),
                                              ("dp_reset", 34, 200, 1.0)):
            start = edges[pixel] + position * sample_ps
            lines.append(f"fault {kind} {start:.0f} {start + length * 1e6:.0f}")
    if args.strobe_release is not None:
        # the reset starts 1,000 samples into pixel 24 and lasts 2 us
        edges = shift_ps + scene["strobe_time"][scene["strobe_kind"] == 0] * 1e12
        start = edges[24] + 1000 * sample_ps
        lines.append(f"release_strobe_ps {args.strobe_release * 1e3:.0f}")
        lines.append(f"fault strobe_release {start:.0f} {start + 2.0e6:.0f}")
    (args.out / "stimulus.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
