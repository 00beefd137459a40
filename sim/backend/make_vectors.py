#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from fmcw import calibration as cal  # noqa: E402
from fmcw import framer as fr  # noqa: E402
from fmcw import params as p  # noqa: E402
from fmcw import solve as sv  # noqa: E402

OP_REGISTER = 1
OP_BEAT = 2
OP_WAIT = 3
OP_RESET = 4
OP_RELEASE = 5
PT_DOMAIN = 1
MAC_DOMAIN = 2
# the solve holds one pixel record, so an end beat waits this many cycles after the one before
END_GAP = 26

BLOCK2 = 0x2000
REG = {
    "CAL_CONTROL": 0x240, "HOST_ADDRESS": 0x242, "HOST_DATA_HIGH": 0x243, "HOST_DATA_LOW": 0x244,
    "HOST_CHECK": 0x249, "SCRUB_INTERVAL": 0x24D, "SLOPE_ADDRESS": 0x250, "SLOPE_DATA": 0x251,
}
UNIT_HZ = p.BIN_HZ / 2**p.POS_FRAC_BITS


def command(op, value):
    return "%x%067x" % (op, value)


def register(name, data):
    return command(OP_REGISTER, (BLOCK2 | REG[name]) << 32 | (data & 0xFFFFFFFF))


def beat(last, pixel, pair):
    return command(OP_BEAT, last << 256 | pixel << 64 | pair)


def frame_command(op, value):
    return "%x%083x" % (op, value)


def frame_beat(last, pixel, point):
    return frame_command(OP_BEAT, last << 320 | pixel << 128 | point)


def slope_errors():
    return [0.015 * math.sin(2 * math.pi * i / p.ANGLE_BINS) + 0.004 * (i / p.ANGLE_BINS - 0.5)
            for i in range(p.ANGLE_BINS)]


def random_pair(rng, beam, ret, edge):
    if edge == 1:
        return sv.Pair(beam=beam, ret=ret, reading=rng.randrange(4), up=rng.choice([0, 0x7FFF]),
                       down=rng.choice([0, 0x7FFF]), up_mag=rng.choice([0, 1023]), down_mag=rng.choice([0, 1023]),
                       ambiguous=1, near_fold=1, shared=1, short_tail=1, truncated=1, overflow=1)
    if edge == 2:
        return sv.Pair(beam=beam, ret=ret, reading=rng.randrange(4), up=rng.randrange(0x8000),
                       down=rng.randrange(0x8000), up_mag=rng.randrange(1024), down_mag=rng.randrange(1024),
                       ambiguous=rng.randrange(2), near_fold=rng.randrange(2), shared=rng.randrange(2))
    length = rng.uniform(p.RANGE_MIN, p.RANGE_MAX)
    velocity = rng.uniform(-p.VELOCITY_MAX, p.VELOCITY_MAX)
    up, down = sv.beats_from_target(length, velocity, 0.0)
    reading = 0 if up >= 0 > down else (1 if up < 0 and down < 0 else 2)
    sign_up, sign_down = sv.READING_SIGNS[reading]
    return sv.Pair(beam=beam, ret=ret, reading=reading, up=min(0x7FFF, round(sign_up * up / UNIT_HZ)),
                   down=min(0x7FFF, round(sign_down * down / UNIT_HZ)), up_mag=rng.randrange(1024),
                   down_mag=rng.randrange(1024), ambiguous=rng.randrange(2))


def solve_vectors(rng, pixels, out):
    program, expect = [], []
    slopes = sv.slope_table(slope_errors())
    store = cal.Store(scrub_enable=False)

    program.append(register("CAL_CONTROL", 0))
    program.append(register("SLOPE_ADDRESS", 0))
    for word in slopes:
        program.append(register("SLOPE_DATA", word & 0x3FFFF))

    # pixels with their pairs; the first third runs uncalibrated
    plan = []
    for index in range(pixels):
        angle = rng.choice([0, 0xFFFF, 0x8000]) if index % 7 == 3 else rng.randrange(65536)
        record = fr.PixelRecord(number=index + 100, timestamp=rng.getrandbits(40), angle=angle,
                                left_index=rng.getrandbits(32), right_index=rng.getrandbits(32),
                                flags=rng.getrandbits(6) << 2)
        pairs = []
        for beam in range(8):
            for ret in range(rng.choice([0, 0, 1, 2, 3, 8])):
                pairs.append(random_pair(rng, beam, ret, rng.choice([0, 0, 0, 0, 1, 2])))
        rng.shuffle(pairs)
        plan.append((record, pairs))

    # calibration words at every address the pixels use, some with planted errors
    extremes = [-2**15, 2**15 - 1]
    for record, pairs in plan:
        for beam in range(8):
            addr = cal.address(beam, record.angle)
            if rng.random() < 0.1:
                correction = sv.Correction(*(rng.choice(extremes) for _ in range(4)))
            else:
                correction = sv.Correction(rng.randrange(-8000, 8000), rng.randrange(-3000, 3000),
                                           rng.randrange(-3000, 3000), rng.randrange(-2000, 2000))
            word = cal.pack_word(correction)
            check = cal.encode(word)
            fault = rng.random()
            if fault < 0.08:
                word ^= 1 << rng.randrange(64)
            elif fault < 0.12:
                check ^= 1 << rng.randrange(8)
            elif fault < 0.18:
                first, second = rng.sample(range(72), 2)
                for bit in (first, second):
                    if bit < 64:
                        word ^= 1 << bit
                    else:
                        check ^= 1 << (bit - 64)
            store.write_raw(addr, word, check)
            program.append(register("HOST_ADDRESS", addr))
            program.append(register("HOST_DATA_HIGH", word >> 32))
            if fault < 0.18:
                program.append(register("HOST_CHECK", 0x100 | check))
            program.append(register("HOST_DATA_LOW", word & 0xFFFFFFFF))

    def expect_point(pair, record, calibrated):
        if calibrated:
            correction, ecc = store.lookup(pair.beam, record.angle)
        else:
            correction, ecc = sv.Correction(), False
        point = sv.solve(pair, record.angle, slopes[p.angle_bin(record.angle)], correction, calibrated, ecc)
        expect.append("0%048x" % int.from_bytes(sv.pack_point(point), "big"))

    calibrated = False
    reset_at = 2 * pixels // 3
    for index, (record, pairs) in enumerate(plan):
        if index == pixels // 3:
            program.append(command(OP_WAIT, 40))
            program.append(register("CAL_CONTROL", 3))
            calibrated = True
        pixel_word = record.pack()
        if index == reset_at:
            # pt_clk reset with half a pixel in flight: its points are lost, CALIBRATED clears
            # and the tables stay; a register access follows in the first cycle after it
            fed = max(1, len(pairs) // 2)
            for pair in pairs[:fed]:
                program.append(beat(0, pixel_word, pair.pack()))
                expect_point(pair, record, calibrated)
            program.append(command(OP_RESET, 3))
            expect.append("2" + "0" * 48)
            program.append(register("SCRUB_INTERVAL", 64))
            calibrated = False
        if index == reset_at + 1:
            program.append(command(OP_WAIT, 20))
            program.append(register("CAL_CONTROL", 3))
            calibrated = True
        for pair in pairs:
            program.append(beat(0, pixel_word, pair.pack()))
            expect_point(pair, record, calibrated)
        program.append(beat(1, pixel_word, 0))
        expect.append("1%048x" % pixel_word)
        gap = rng.randrange(1, 30) if rng.random() < 0.3 else 0
        program.append(command(OP_WAIT, max(gap, END_GAP)))
    program.append(command(OP_WAIT, 100))

    write(out, "solve_program.hex", program)
    write(out, "solve_expect.hex", expect)
    return len(expect)


def random_points(rng, beams):
    points = []
    for beam in range(8):
        for ret in range(rng.choice(beams)):
            data = bytearray(rng.getrandbits(128).to_bytes(16, "big"))
            data[13] = beam << 5 | ret << 2 | (data[13] & 3)
            points.append(sv.unpack_point(bytes(data)))
    if points and rng.random() < 0.2:
        points.append(points[0])
    rng.shuffle(points)
    return points


# frames through the ring and the MAC, with dp_clk times that put stalls on both sides of the limit
def frame_vectors(rng, out):
    program, expect, summary = [], [], dict(sent=0, stale=0, disabled=0, dropped=0, cut=0)
    config = fr.FramerConfig(dest_mac=0x0A1B2C3D4E5F, src_mac=0x020000123456, src_ip=0xC0A80A02,
                             dest_ip=0xC0A80A01, src_port=18001, dest_port=18002, ttl=32, tos=0x10)
    framer = fr.Framer(config)
    us = int(p.DP_HZ / 1e6)
    block3 = 0x3000

    def configure():
        program.append(register_raw(BLOCK2 | 0x260, config.dest_mac >> 32))
        program.append(register_raw(BLOCK2 | 0x261, config.dest_mac & 0xFFFFFFFF))
        program.append(register_raw(BLOCK2 | 0x262, config.src_mac >> 32))
        program.append(register_raw(BLOCK2 | 0x263, config.src_mac & 0xFFFFFFFF))
        program.append(register_raw(BLOCK2 | 0x264, config.src_ip))
        program.append(register_raw(BLOCK2 | 0x265, config.dest_ip))
        program.append(register_raw(BLOCK2 | 0x266, config.src_port << 16 | config.dest_port))
        program.append(register_raw(BLOCK2 | 0x267, config.tos << 8 | config.ttl))

    configure()

    def send_pixel(at, age_us, points, outcome, number, start=None, flags=None, age_cycles=None):
        # the end beat enters at dp time "at", age_us after the last sample of the pixel
        age = round(age_us * us) if age_cycles is None else age_cycles
        stamp = at - age - config.age_offset
        if flags is None:
            flags = rng.choice([0, 0, 0, 0x80, 0x40, 0x24]) if start is None else 0
        pixel = fr.PixelRecord(number=number, timestamp=stamp % 2**48, angle=rng.randrange(65536),
                               left_index=rng.getrandbits(32), right_index=rng.getrandbits(32), flags=flags)
        program.append(frame_command(OP_WAIT, at))
        pixel_word = pixel.pack()
        for point in points:
            program.append(frame_beat(0, pixel_word, int.from_bytes(sv.pack_point(point), "big")))
        program.append(frame_beat(1, pixel_word, 0))
        frame = framer.pixel(points, pixel)
        if start is not None:
            # the testbench start time is known to a few cycles, so every stall case keeps a margin
            reference = fr.age_reference(pixel, config)
            margin = 20
            assert fr.may_start(start - margin, reference, len(frame)) == (outcome == "sent")
            assert fr.may_start(start + margin, reference, len(frame)) == (outcome == "sent")
        if outcome in ("sent", "cut"):
            if outcome == "cut":
                expect.append("1cc")
            expect.extend("0%02x" % byte for byte in fr.wire_bytes(frame))
            expect.append("100")
        summary[outcome] += 1

    time = 2000
    number = 0

    # disabled MAC drops the first frame
    send_pixel(time, 12.0, random_points(rng, [0, 1]), "disabled", number)
    number += 1
    time += 12 * us
    program.append(frame_command(OP_WAIT, time))
    program.append(register_raw(block3 | 0x000, 1))
    time += 2 * us

    # ordinary traffic, a pixel every 12 us
    for _ in range(10):
        send_pixel(time, 14.0, random_points(rng, [0, 1, 2, 8]), "sent", number)
        number += 1
        time += 12 * us

    # stalls: pause, queue one frame, release at a chosen age
    for points, release_age, outcome in [(64, 30.6, "sent"), (64, 31.2, "stale"), (0, 38.9, "sent"),
                                         (0, 39.4, "stale"), (16, 25.0, "sent")]:
        program.append(frame_command(OP_WAIT, time))
        program.append(register_raw(block3 | 0x000, 3))
        count = [8] if points == 64 else ([2] if points == 16 else [0])
        release = time + 100 + round((release_age - 10.0) * us)
        send_pixel(time + 100, 10.0, random_points(rng, count), outcome, number, start=release)
        number += 1
        program.append(frame_command(OP_WAIT, release))
        program.append(register_raw(block3 | 0x000, 1))
        time = release + 12 * us

    # frames completed before their last sample, the first as a pixel lost on both
    # sides 3 us after its strobe, then leads 20 cycles inside and 21 outside the
    # early window. Each point beat takes 4 dp_clk cycles of the testbench, and the
    # MAC was seen to take its age 26 cycles after the end beat.
    for lead, points, outcome, flags in [(config.age_offset - 3 * us, 0, "sent", 0xC0),
                                         (fr.EARLY_WINDOW - 20, 0, "sent", 0x40),
                                         (fr.EARLY_WINDOW - 20, 64, "sent", 0),
                                         (fr.EARLY_WINDOW + 21, 0, "stale", 0x80),
                                         (fr.EARLY_WINDOW + 21, 64, "stale", 0)]:
        count = [8] if points == 64 else [0]
        at = time + 100
        pixel_points = random_points(rng, count)
        decision = at + 4 * len(pixel_points) + 26
        send_pixel(at, 0, pixel_points, outcome, number, start=decision, flags=flags,
                   age_cycles=at - decision - lead)
        number += 1
        time = at + 12 * us

    # a frame held by a pause for longer than the time base takes to wrap back into the
    # early window is dropped while paused, and not sent when the pause ends
    program.append(frame_command(OP_WAIT, time))
    program.append(register_raw(block3 | 0x000, 3))
    release = time + 100 + 480 * us
    send_pixel(time + 100, 10.0, random_points(rng, [8]), "stale", number)
    reference = (time + 100 - 10 * us) % 2**fr.AGE_BITS
    assert fr.may_start(release, reference, fr.FRAME_HEADER + 64 * 16)
    mac = fr.Mac()
    assert not mac.offer(0, ready=round((time + 100) * 25 / 24), reference=reference,
                         length=fr.FRAME_HEADER + 64 * 16, pause_until=round(release * 25 / 24))
    number += 1
    program.append(frame_command(OP_WAIT, release))
    program.append(register_raw(block3 | 0x000, 1))
    time = release + 12 * us

    # a long frame ahead makes the next one stale
    program.append(frame_command(OP_WAIT, time))
    program.append(register_raw(block3 | 0x000, 3))
    release = time + 100 + 15 * us
    second = release + round((8 + 1106 + 4 + 12 + 4) * fr.DP_PER_MAC_NUM / fr.DP_PER_MAC_DEN)
    send_pixel(time + 100, 10.0, random_points(rng, [8]), "sent", number, start=release)
    send_pixel(time + 200, 10.0 + 100 / us, random_points(rng, [8]), "stale", number + 1, start=second)
    number += 2
    program.append(frame_command(OP_WAIT, release))
    program.append(register_raw(block3 | 0x000, 1))
    time = release + 25 * us

    # ring full while paused: the ninth pixel finds no free slot
    program.append(frame_command(OP_WAIT, time))
    program.append(register_raw(block3 | 0x000, 3))
    for k in range(9):
        outcome = "dropped" if k == 8 else "sent"
        send_pixel(time + 100 + 200 * k, 5.0, random_points(rng, [0, 1]), outcome, number)
        number += 1
    time += 100 + 200 * 9 + 100
    program.append(frame_command(OP_WAIT, time))
    program.append(register_raw(block3 | 0x000, 1))
    time += 15 * us

    # mac_clk reset in a long frame: the frame is cut, the pixel during the reset
    # finds no slot, and the MAC comes back disabled until the first write after the reset
    send_pixel(time, 10.0, random_points(rng, [8]), "cut", number)
    number += 1
    program.append(frame_command(OP_WAIT, time + 4 * us))
    program.append(frame_command(OP_RESET, MAC_DOMAIN))
    for key in ("sent", "stale", "disabled", "cut"):
        summary[key] = 0
    send_pixel(time + 4 * us + 40, 2.0, random_points(rng, [1]), "dropped", number)
    number += 1
    program.append(frame_command(OP_WAIT, time + 5 * us))
    program.append(frame_command(OP_RELEASE, MAC_DOMAIN))
    program.append(register_raw(block3 | 0x000, 1))
    time += 7 * us
    for _ in range(2):
        send_pixel(time, 12.0, random_points(rng, [0, 1, 2]), "sent", number)
        number += 1
        time += 6 * us

    # pt_clk reset in a long frame: the ring is reset as one unit, so the MAC cuts the
    # frame; the framer restarts its sequence and needs its registers again
    send_pixel(time, 10.0, random_points(rng, [8]), "cut", number)
    number += 1
    program.append(frame_command(OP_WAIT, time + 4 * us))
    program.append(frame_command(OP_RESET, PT_DOMAIN))
    program.append(frame_command(OP_WAIT, time + 5 * us))
    program.append(frame_command(OP_RELEASE, PT_DOMAIN))
    configure()
    framer = fr.Framer(config)
    summary["dropped"] = 0
    time += 8 * us
    send_pixel(time, 12.0, random_points(rng, [1, 2]), "sent", number)
    number += 1
    time += 6 * us

    # pt_clk reset while a pixel is being collected: its points are lost
    stamp_pixel = fr.PixelRecord(number=number, timestamp=0, angle=1)
    program.append(frame_command(OP_WAIT, time))
    for point in random_points(rng, [3]):
        program.append(frame_beat(0, stamp_pixel.pack(), int.from_bytes(sv.pack_point(point), "big")))
    program.append(frame_command(OP_RESET, PT_DOMAIN))
    program.append(frame_command(OP_WAIT, time + 2 * us))
    program.append(frame_command(OP_RELEASE, PT_DOMAIN))
    configure()
    framer = fr.Framer(config)
    time += 3 * us
    for _ in range(2):
        send_pixel(time, 12.0, random_points(rng, [0, 2, 8]), "sent", number)
        number += 1
        time += 12 * us
    program.append(frame_command(OP_WAIT, time))

    write(out, "frame_program.hex", program)
    write(out, "frame_expect.hex", expect)
    with open(os.path.join(out, "frame_counts.txt"), "w") as handle:
        handle.write("%d %d %d %d %d\n" % (summary["sent"], summary["stale"], summary["disabled"], summary["dropped"],
                                             summary["cut"]))
    return summary


# words with their check bits and planted faults, decoded by the model
def calib_vectors(rng, out):
    lines = []
    used = rng.sample(range(cal.WORDS), 120)
    for index, addr in enumerate(used):
        word = rng.getrandbits(64)
        check = cal.encode(word)
        kind = index % 4
        bad_word, bad_check = word, check
        if kind == 1:
            bit = rng.randrange(72)
            if bit < 64:
                bad_word ^= 1 << bit
            else:
                bad_check ^= 1 << (bit - 64)
        elif kind == 2:
            for bit in rng.sample(range(72), 2):
                if bit < 64:
                    bad_word ^= 1 << bit
                else:
                    bad_check ^= 1 << (bit - 64)
        data, status, syndrome = cal.decode(bad_word, bad_check)
        if status != cal.UNCORRECTABLE:
            assert data == word
        lines.append("%04x%016x%02x%016x%02x%x%02x%016x" % (addr, word, check, bad_word, bad_check, status,
                                                             syndrome, data))
    write(out, "calib_words.hex", lines)
    return len(lines)


# scene pixels through the pairing model, then the solve, framer and MAC together
def chain_vectors(out, scene_name, pixels):
    from fmcw import chain
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases", scene_name + ".npz")
    run = chain.run_scene(path, pixels=range(pixels))
    scene = chain.load_scene(path)
    slopes = sv.slope_table(scene["slope_error"])
    words = cal.quantize(scene["calibration"])
    store = cal.Store(scrub_enable=False)
    for addr, word in enumerate(words):
        store.write(addr, word)
    config = fr.FramerConfig(dest_mac=0x665544332211, src_mac=0x02AABBCCDDEE, src_ip=0x0A000002, dest_ip=0x0A000001,
                             src_port=5000, dest_port=5001, ttl=16, tos=0)
    framer = fr.Framer(config)
    us = int(p.DP_HZ / 1e6)
    block3 = 0x3000
    program, expect = [], []

    program.append(register_raw(BLOCK2 | 0x260, config.dest_mac >> 32))
    program.append(register_raw(BLOCK2 | 0x261, config.dest_mac & 0xFFFFFFFF))
    program.append(register_raw(BLOCK2 | 0x262, config.src_mac >> 32))
    program.append(register_raw(BLOCK2 | 0x263, config.src_mac & 0xFFFFFFFF))
    program.append(register_raw(BLOCK2 | 0x264, config.src_ip))
    program.append(register_raw(BLOCK2 | 0x265, config.dest_ip))
    program.append(register_raw(BLOCK2 | 0x266, config.src_port << 16 | config.dest_port))
    program.append(register_raw(BLOCK2 | 0x267, config.tos << 8 | config.ttl))

    # the load sequence of the calibration section: slope table, words, then CALIBRATED
    program.append(register_raw(BLOCK2 | REG["SLOPE_ADDRESS"], 0))
    for word in slopes:
        program.append(register_raw(BLOCK2 | REG["SLOPE_DATA"], word & 0x3FFFF))
    program.append(register_raw(BLOCK2 | 0x24A, 0))
    for word in words:
        program.append(register_raw(BLOCK2 | 0x24B, word >> 32))
        program.append(register_raw(BLOCK2 | 0x24C, word & 0xFFFFFFFF))
    program.append(register_raw(BLOCK2 | REG["CAL_CONTROL"], 3))
    program.append(register_raw(block3 | 0x000, 1))

    by_pixel = {}
    for point, record in zip(run.points, run.records):
        by_pixel.setdefault(point.pixel, []).append(record)
    # a register write takes two pt_clk cycles of the testbench, 2.7 dp_clk cycles
    time = 3 * len(program) + 1000
    for pixel in range(pixels):
        angle = int(scene["angle"][pixel])
        record = fr.PixelRecord(number=pixel, timestamp=(time - 10 * us - config.age_offset) % 2**48, angle=angle,
                                left_index=int(scene["pixel_start"][0, pixel]),
                                right_index=int(scene["pixel_start"][1, pixel]))
        program.append(frame_command(OP_WAIT, time))
        points = []
        for word in by_pixel.get(pixel, []):
            program.append(frame_command(OP_BEAT, record.pack() << 128 | word))
            points.append(sv.solve_record(word, angle, slopes, store.lookup))
        program.append(frame_beat(1, record.pack(), 0))
        expect.extend("0%02x" % byte for byte in fr.wire_bytes(framer.pixel(points, record)))
        expect.append("100")
        time += 12 * us
    program.append(frame_command(OP_WAIT, time + 12 * us))
    write(out, "chain_program.hex", program)
    write(out, "chain_expect.hex", expect)
    return len(run.records)


def register_raw(address, data):
    return frame_command(OP_REGISTER, address << 32 | (data & 0xFFFFFFFF))


def write(out, name, lines):
    with open(os.path.join(out, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scene", default="multi_return")
    parser.add_argument("--scene-pixels", type=int, default=12)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    count = solve_vectors(rng, args.pixels, args.out)
    print("solve vectors: %d output beats" % count)
    print("frame vectors:", frame_vectors(rng, args.out))
    print("calibration words:", calib_vectors(rng, args.out))
    print("chain pairs:", chain_vectors(args.out, args.scene, args.scene_pixels))


if __name__ == "__main__":
    main()
