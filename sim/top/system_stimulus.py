#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import sys

import numpy as np

from fmcw import calibration, cfar, chain, flash, framer, pairing, params as p, solve

START_OFFSET = 13
FILTER_SAMPLES = 4
SCENE_OFFSET = 16
REFERENCE_PS = 40000.0
SPI_HALF_PS = 125000.0

# register addresses
ID = 0x0000
RESET_CONTROL = 0x0003
LEFT_OFFSET = 0x1004
RIGHT_OFFSET = 0x1005
EGO_VELOCITY = 0x2204
CAL_CONTROL = 0x2240
AGE_OFFSET_REGISTER = 0x2268
MAC_CONTROL = 0x3000
LATENCY_LIMIT = 0x3001
STATUS = 0x0005
IRQ_ENABLE = 0x0006
FLASH_STATUS = 0x0023
SCRATCH = 0x0002
RESET_STATUS = 0x0004
STATUS = 0x0005
LEFT_LOSSES = 0x0011
RIGHT_LOSSES = 0x0012
RESET_CAUSE = 0x0015
ALIGN_CONTROL = 0x0030
LEFT_ALIGN_STATUS = 0x0031
RIGHT_ALIGN_STATUS = 0x0032
SOLVE_ECC = 0x224E
ECC_BEAM = 2
DESIGN_ID = 0x464D4357


def age_offset(offset):
    """dp_clk cycles from the pixel timestamp to the last down-chirp sample, rounded down."""
    return (3 * (offset + p.PIXEL_SAMPLES - 1)) // 2


AGE_OFFSET = age_offset(START_OFFSET)


class Side:
    def __init__(self, origin, rate):
        self.origin = origin
        self.rate = rate

    def first_at_or_after(self, time):
        return math.ceil((time - self.origin) * self.rate - 1e-9)

    def instants(self, start, end):
        return max(0, self.first_at_or_after(end) - self.first_at_or_after(start))


def framing(side, pulses, start_offset=SCENE_OFFSET):
    """Starts, short tails and time-outs of one side for the pulses driven,
    by the rules of the scene section."""
    accepted = []
    for rise, width in pulses:
        if side.instants(rise, rise + width) < FILTER_SAMPLES:
            continue
        start = side.first_at_or_after(rise) + start_offset
        if accepted and start - accepted[-1][0] < p.STROBE_MIN_SPACING:
            continue
        accepted.append((start, rise))
    pixels = []
    for position, (start, rise) in enumerate(accepted):
        following = accepted[position + 1][0] if position + 1 < len(accepted) else None
        if following is not None and following - start <= p.STROBE_TIMEOUT:
            pixels.append((start, max(0, start + p.PIXEL_SAMPLES - following), 0, rise))
        else:
            pixels.append((start, 0, 1, rise))
    return pixels


def scene_sides(description):
    clocks = description["derived"]
    return [Side(clocks["sample_origin_s"][s], clocks["sample_rate_hz"][s]) for s in range(2)]


def check_framing(scene, sides):
    pulses = list(zip(scene["strobe_time"], scene["strobe_width"]))
    for index, side in enumerate(sides):
        pixels = framing(side, pulses)
        starts = [pixel[0] for pixel in pixels]
        if starts != list(scene["pixel_start"][index]):
            raise SystemExit("framing rule does not reproduce pixel_start of side %d" % index)
        if [pixel[1] for pixel in pixels] != list(scene["short_tail"][index]):
            raise SystemExit("framing rule does not reproduce short_tail of side %d" % index)
        if [pixel[2] for pixel in pixels] != list(scene["truncated"][index]):
            raise SystemExit("framing rule does not reproduce truncated of side %d" % index)


def write_flash(scene, out):
    words = calibration.quantize(scene["calibration"])
    region = flash.build_region(words, solve.slope_table(scene["slope_error"]))
    with open(out / "flash.hex", "w") as stream:
        for offset, value in enumerate(region):
            stream.write("%06x %02x\n" % (flash.CALIBRATION_BASE + offset, value))


def write_preload(scene, out, flips=()):
    words = calibration.quantize(scene["calibration"])
    stored = [(calibration.encode(word) << 64) | word for word in words]
    for address, bit in flips:
        stored[address] ^= 1 << bit
    with open(out / "calibration.hex", "w") as stream:
        for value in stored:
            stream.write("%018x\n" % value)
    slopes = solve.slope_table(scene["slope_error"])
    with open(out / "slopes.hex", "w") as stream:
        for index in range(2048):
            value = slopes[index] if index < len(slopes) else 0
            stream.write("%05x\n" % (value & 0x3FFFF))


def spi_lines(steps, at):
    return ["spi %s %.0f %04x %08x %08x %s" % (kind, at, address, data, mask, label)
            for kind, address, data, mask, label in steps]


def setup_steps(ego, preload=True, offset=START_OFFSET):
    steps = [
        ("read", ID, DESIGN_ID, 0xFFFFFFFF, "id"),
        ("write", LEFT_OFFSET, offset, 0, "left_offset"),
        ("write", RIGHT_OFFSET, offset, 0, "right_offset"),
        ("write", AGE_OFFSET_REGISTER, age_offset(offset), 0, "age_offset"),
        ("write", EGO_VELOCITY, ego, 0, "ego_velocity"),
        ("write", MAC_CONTROL, 1, 0, "mac_enable"),
    ]
    if preload:
        steps.append(("write", CAL_CONTROL, 3, 0, "calibrated"))
    return steps


def final_steps(ego, counts, counters=True, offset=START_OFFSET):
    """Read-backs of the settings and the counters that the run decides.
    Counters with a zero mask are compared by the checker."""
    steps = [
        ("read", LEFT_OFFSET, offset, 0x3FF, "left_offset"),
        ("read", RIGHT_OFFSET, offset, 0x3FF, "right_offset"),
        ("read", AGE_OFFSET_REGISTER, age_offset(offset), 0xFFFF, "age_offset"),
        ("read", EGO_VELOCITY, ego, 0xFFFF, "ego_velocity"),
        ("read", CAL_CONTROL, 3, 3, "calibrated"),
        ("read", MAC_CONTROL, 1, 3, "mac_enable"),
    ]
    for address, name in COUNTERS if counters else []:
        if name in counts:
            steps.append(("read", address, counts[name], 0xFFFFFFFF, name))
        else:
            steps.append(("read", address, 0, 0, name))
    return steps


COUNTERS = [
    (0x1006, "sequencer_early"), (0x1007, "sequencer_glitches"),
    (0x1008, "left_early"), (0x100A, "left_truncated"), (0x100B, "left_unmatched"), (0x100C, "left_lost"),
    (0x1010, "right_early"), (0x1012, "right_truncated"), (0x1013, "right_unmatched"), (0x1014, "right_lost"),
    (0x4002, "left_glitches"), (0x5002, "right_glitches"),
    (0x2229, "arbiter_cycles_max"), (0x2269, "frames_built"), (0x226A, "frames_dropped"),
    (0x3002, "frames_sent"), (0x3003, "frames_stale"), (0x3004, "frames_disabled"),
]
SPI_READ_US = 19.0
SPI_WRITE_US = 15.0
SPI_LAST_EDGE_PS = 150e3 + 55 * 2 * SPI_HALF_PS + SPI_HALF_PS - 40e3
SPI_WRITE_PS = 600e3 + 56 * 2 * SPI_HALF_PS
SPI_STEP_READ_PS = 600e3 + 72 * 2 * SPI_HALF_PS

# strobe filters in time: a pulse under this is rejected by every filter, one over the other is taken
GLITCH_ALWAYS_S = 33e-9
PULSE_ALWAYS_S = 60e-9
# the sequencer takes a strobe 3,060 dp_clk cycles after the last accepted one;
# strobes that far apart in exact time are that many cycles apart in the run
SEQUENCER_SPACING_CYCLES = 3060


def strobe_counts(sides, pulses):
    """Counter values that follow from the pulses alone. The early and glitch
    counts are left out when a pulse lies between the filter bounds."""
    counts = {"left_unmatched": 0, "right_unmatched": 0, "left_lost": 0, "right_lost": 0}
    if any(GLITCH_ALWAYS_S <= width < PULSE_ALWAYS_S for _, width in pulses):
        return counts
    early = glitches = 0
    last = None
    for rise, width in pulses:
        if width < GLITCH_ALWAYS_S:
            glitches += 1
        elif last is not None and (rise - last) * p.DP_HZ < SEQUENCER_SPACING_CYCLES - 1e-3:
            early += 1
        else:
            last = rise
    counts["sequencer_early"] = early
    counts["sequencer_glitches"] = glitches
    for index, name in enumerate(("left", "right")):
        side = sides[index]
        counts[name + "_glitches"] = sum(side.instants(rise, rise + width) < FILTER_SAMPLES for rise, width in pulses)
        accepted = [pixel[0] for pixel in framing(side, pulses)]
        marks = [side.first_at_or_after(rise) + SCENE_OFFSET for rise, width in pulses
                 if side.instants(rise, rise + width) >= FILTER_SAMPLES]
        counts[name + "_early"] = len(marks) - len(accepted)
    return counts


# every register of the map read once, with a few write and read-back pairs
SWEEP_RANGES = [(0x0000, 0x0008), (0x0010, 0x0017), (0x0020, 0x0023), (0x0030, 0x003B), (0x0040, 0x0043),
                (0x1000, 0x100D), (0x1010, 0x1015), (0x1018, 0x1018), (0x1020, 0x1027), (0x1100, 0x1103),
                (0x1110, 0x1117), (0x2200, 0x221F), (0x2220, 0x2229), (0x2240, 0x2253), (0x2260, 0x226A),
                (0x3000, 0x3005), (0x4000, 0x4002), (0x5000, 0x5002)]
SWEEP_WORD = 0xA5C3_5A3C_0F1E_2D4B
SWEEP_ADDRESS = 12287


def sweep_steps():
    steps = [("read", address, 0, 0, "sweep") for first, last in SWEEP_RANGES for address in range(first, last + 1)]
    steps += [
        ("write", 0x0002, 0x5AA5_C33C, 0, "scratch"),
        ("read", 0x0002, 0x5AA5_C33C, 0xFFFFFFFF, "scratch"),
        ("write", 0x2242, SWEEP_ADDRESS, 0, "host_address"),
        ("write", 0x2243, SWEEP_WORD >> 32, 0, "host_data_high"),
        ("write", 0x2244, SWEEP_WORD & 0xFFFFFFFF, 0, "host_data_low"),
        ("write", 0x2242, SWEEP_ADDRESS, 0, "host_address"),
        ("write", 0x2245, 1, 0, "host_read"),
        ("read", 0x2246, SWEEP_WORD >> 32, 0xFFFFFFFF, "read_high"),
        ("read", 0x2247, SWEEP_WORD & 0xFFFFFFFF, 0xFFFFFFFF, "read_low"),
        ("write", 0x0021, 0x800000, 0, "flash_address"),
        ("write", 0x0022, 16, 0, "flash_length"),
        ("write", 0x0020, 4, 0, "flash_page_read"),
        ("read", 0x0040, 0, 0, "flash_page"),
        ("write", 0x0020, 3, 0, "flash_status_read"),
        ("read", 0x0000, DESIGN_ID, 0xFFFFFFFF, "id"),
        ("read", 0x0023, 0, 0x10003, "flash_idle"),
        ("write", 0x2249, 0x100 | calibration.encode(SWEEP_WORD), 0, "host_check"),
        ("write", 0x2243, SWEEP_WORD >> 32, 0, "host_data_high"),
        ("write", 0x2244, SWEEP_WORD & 0xFFFFFFFF, 0, "host_data_low"),
    ]
    steps += [("write", address, value, 0, "reset_value") for address, value in reset_values()]
    steps += [
        ("read", 0x6000, 0, 0xFFFFFFFF, "unmapped"),
        ("write", 0x7000, 1, 0, "unmapped_write"),
        ("read", 0x0000, DESIGN_ID, 0xFFFFFFFF, "write_error_seen"),
    ]
    return steps


def reset_values():
    """Settings written back with their reset values, and counters cleared,
    so that every register write decode is used once."""
    registers = pairing.Registers()
    values = []
    for offset, name, width, _ in pairing.REGISTER_MAP:
        if name != "ego_velocity":
            values.append((0x2000 | offset, getattr(registers, name) & ((1 << width) - 1)))
    values += [(0x2000 | pairing.COS_ELEVATION_BASE + beam, value) for beam, value in enumerate(registers.cos_elevation)]
    values += [(0x1000 | offset, value) for offset, value in cfar.settings_to_registers(cfar.Settings()).items()]
    config = framer.FramerConfig()
    values += [(0x2260, config.dest_mac >> 32), (0x2261, config.dest_mac & 0xFFFFFFFF),
               (0x2262, config.src_mac >> 32), (0x2263, config.src_mac & 0xFFFFFFFF),
               (0x2264, config.src_ip), (0x2265, config.dest_ip), (0x2266, config.src_port << 16 | config.dest_port),
               (0x2267, config.tos << 8 | config.ttl), (0x2269, 0), (0x226A, 0)]
    values += [(0x3001, framer.LATENCY_LIMIT_CYCLES), (0x3002, 0), (0x3003, 0), (0x3004, 0)]
    values += [(0x224D, 256), (0x224E, 0), (0x224F, 0), (0x2253, 0), (0x2252, 0)]
    values += [(0x0006, 0), (0x0008, 0x3F), (0x0005, 0xFFFFFFFF), (0x0011, 0), (0x0012, 0), (0x0013, 0),
               (0x0014, 0), (0x0015, 0xFFFFFFFF), (0x0017, 0), (0x0038, 0), (0x0039, 0), (0x003A, 0), (0x003B, 0)]
    values += [(0x1006, 0), (0x1007, 0)] + [(0x1008 + k, 0) for k in range(6)] + [(0x1010 + k, 0) for k in range(6)]
    values += [(0x1020 + beam, 0) for beam in range(8)] + [(0x1110 + beam, 0) for beam in range(8)]
    values += [(0x4001, 0), (0x4002, 0), (0x5001, 0), (0x5002, 0)]
    return values


# host flash commands on a free sector: erase, a refused command during it, program and read back
FLASH_SECTOR = 0x100000
FLASH_WORDS = [0x0123_4567, 0x89AB_CDEF, 0xFEDC_BA98, 0x7654_3210]


def flash_steps():
    filler = [("read", ID, DESIGN_ID, 0xFFFFFFFF, "id")]
    steps = [("write", 0x0040 + k, word, 0, "flash_buffer") for k, word in enumerate(FLASH_WORDS)]
    steps += [
        ("write", 0x0021, FLASH_SECTOR, 0, "flash_address"),
        ("write", 0x0022, 4 * len(FLASH_WORDS), 0, "flash_length"),
        ("write", 0x0020, 2, 0, "flash_erase"),
        ("write", 0x0020, 4, 0, "flash_read_during_erase"),
        ("read", 0x0023, 0x10001, 0x10001, "flash_refused"),
    ]
    steps += filler * 18
    steps += [
        ("read", 0x0023, 0, 0x20003, "flash_erased"),
        ("write", 0x0020, 1, 0, "flash_program"),
    ]
    steps += filler * 2
    steps += [
        ("read", 0x0023, 0, 0x20003, "flash_programmed"),
        ("write", 0x0040, 0, 0, "flash_buffer_clear"),
        ("write", 0x0020, 4, 0, "flash_read_back"),
    ]
    steps += filler * 2
    steps += [("read", 0x0040 + k, word, 0xFFFFFFFF, "flash_page") for k, word in enumerate(FLASH_WORDS)]
    return steps


# faults placed at a pixel: SPI steps and pin events relative to its strobe, the
# pixels whose frames may be missing or sides lost, and the counters they free
RECOVERY_PIXELS = 40
SCENARIOS = {
    "adc_loss_right": {
        "dco_stop": ("right", 1500),
        "lost": {"1": [0, RECOVERY_PIXELS]},
        "recover": [1],
        "free": ["right_unmatched", "right_lost", "right_early", "right_truncated"],
        "final": [("read", 0x0012, 1, 0xFFFF, "right_clock_stops"), ("read", 0x0032, 1, 1, "right_good"),
                  ("read", 0x0034, 0, 0, "right_align_time_us")],
    },
    "adc_loss_left": {
        "dco_stop": ("left", 1500),
        "lost": {"0": [0, RECOVERY_PIXELS]},
        "recover": [0],
        "free": ["left_unmatched", "left_lost", "left_early", "left_truncated"],
        "final": [("read", 0x0011, 1, 0xFFFF, "left_clock_stops"), ("read", 0x0031, 1, 1, "left_good"),
                  ("read", 0x0033, 0, 0, "left_align_time_us")],
    },
    "fco_break_left": {
        "fco_break": ("left", 1500, 2.0),
        "lost": {"0": [0, RECOVERY_PIXELS]},
        "recover": [0],
        "free": ["left_unmatched", "left_lost", "left_early", "left_truncated"],
        "final": [("read", 0x0011, 1 << 16, 0xFFFF0000, "left_alignment_losses"), ("read", 0x0031, 1, 1, "left_good"),
                  ("read", 0x0033, 0, 0, "left_align_time_us")],
    },
    "mac_reset": {
        "steps": [("write", RESET_CONTROL, 0x8, 0, "mac_reset_on"), ("write", RESET_CONTROL, 0x0, 0, "mac_reset_off"),
                  ("read", MAC_CONTROL, 0, 1, "mac_after_reset"), ("write", MAC_CONTROL, 1, 0, "mac_enable")],
        "missing": [-1, 4],
        "cut_frames": 1,
        "free": ["frames_built", "frames_sent", "frames_stale", "frames_disabled", "frames_dropped"],
    },
    "mac_pause": {
        "steps": [("write", MAC_CONTROL, 3, 0, "mac_pause"), ("wait", 45.0, 0, 0, "pause"),
                  ("write", MAC_CONTROL, 1, 0, "mac_resume")],
        "missing": [-1, 3],
        "stale_missing": True,
    },
    "mac_pause_short": {
        "steps": [("write", MAC_CONTROL, 3, 0, "mac_pause"), ("write", MAC_CONTROL, 1, 0, "mac_resume"),
                  ("read", MAC_CONTROL, 1, 3, "mac_resumed")],
    },
    "pt_reset": {
        "steps": [("write", RESET_CONTROL, 0x4, 0, "pt_reset_on"), ("write", RESET_CONTROL, 0x0, 0, "pt_reset_off"),
                  ("read", CAL_CONTROL, 0, 2, "calibrated_after_reset"),
                  ("write", AGE_OFFSET_REGISTER, AGE_OFFSET, 0, "age_offset"), ("write", EGO_VELOCITY, None, 0, "ego"),
                  ("write", CAL_CONTROL, 3, 0, "calibrated")],
        "missing": [-1, 4],
        "cut_frames": 1,
        "uncalibrated": [-1, 6],
        "restart_sequence": True,
        "free": ["frames_built", "frames_dropped", "arbiter_cycles_max"],
    },
    "dp_reset": {
        "steps": [("write", RESET_CONTROL, 0x2, 0, "dp_reset_on"), ("write", RESET_CONTROL, 0x0, 0, "dp_reset_off"),
                  ("read", LEFT_OFFSET, 16, 0x3FF, "offset_after_reset"),
                  ("write", LEFT_OFFSET, START_OFFSET, 0, "left_offset"),
                  ("write", RIGHT_OFFSET, START_OFFSET, 0, "right_offset")],
        "missing": [-1, 6],
        "lost": {"0": [-1, 6], "1": [-1, 6]},
        "moved": [-1, 6],
        "restart_pixel": True,
        "free": ["sequencer_early", "sequencer_glitches", "left_early", "right_early", "left_truncated",
                 "right_truncated", "left_unmatched", "right_unmatched", "left_lost", "right_lost", "frames_dropped"],
    },
    "ctl_reset": {
        "steps": [("write", RESET_CONTROL, 0x1, 0, "ctl_reset"), ("read", ID, DESIGN_ID, 0xFFFFFFFF, "id_after_reset"),
                  ("read", 0x0015, 0x8, 0x8, "reset_cause")],
        "final": [("read", 0x0011, 0, 0xFFFFFFFF, "left_losses"), ("read", 0x0012, 0, 0xFFFFFFFF, "right_losses")],
    },
    "capture_reset_left": {
        "steps": [("write", RESET_CONTROL, 0x10, 0, "left_reset_on"), ("write", RESET_CONTROL, 0x0, 0, "left_reset_off"),
                  ("read", 0x4001, 0, 0, "left_overflows_after_reset")],
        "lost": {"0": [-1, RECOVERY_PIXELS]},
        "recover": [0],
        "free": ["left_unmatched", "left_lost", "left_early", "left_truncated", "left_glitches"],
        "final": [("read", 0x0031, 1, 1, "left_good"), ("read", 0x0033, 0, 0, "left_align_time_us")],
    },
}

# framing counters of block 1, cleared by a write of any value: left EARLY alone
# first, with the right one read back unchanged, then the others
FRAMING_COUNTERS = ["early", "short_tails", "truncated", "unmatched", "lost", "long_tails"]
FRAMING_ADDRESSES = [(0x1008 + k, "left_" + name) for k, name in enumerate(FRAMING_COUNTERS)] \
    + [(0x1010 + k, "right_" + name) for k, name in enumerate(FRAMING_COUNTERS)]

SCENARIOS["framing_clear"] = {
    "nonzero": ["left_early", "right_early"],
    "final": [("write", 0x1008, 0xFFFFFFFF, 0, "left_early_clear"),
              ("read", 0x1008, 0, 0xFFFFFFFF, "left_early_cleared"),
              ("read", 0x1010, "right_early", 0xFFFFFFFF, "right_early_kept")]
    + [("write", address, 0, 0, name + "_clear") for address, name in FRAMING_ADDRESSES[1:]]
    + [("read", address, 0, 0xFFFFFFFF, name + "_cleared") for address, name in FRAMING_ADDRESSES],
}

# an FCO burst is a run of sample instants whose FCO word is 011001, placed by
# side, driven pixel, sample of that pixel and length
BAD_FCO_WORD = "011001"
FRAME_LOSS = 1 << 16
FRAME_LOSS_MASK = 0xFFFF0000
SIDE_COUNTERS = ["unmatched", "lost", "early", "truncated"]
FREE_SIDES = ["%s_%s" % (side, name) for side in ("left", "right") for name in SIDE_COUNTERS]


def burst(side, pixel, words):
    return (side, pixel, 200, words, BAD_FCO_WORD)


# sixteen wrong FCO words on the left are no loss and seventeen are one. The
# counters stay unread so that the ten runs of the phase sweep stay short
SCENARIOS["fco_burst"] = {
    "counters": False,
    "fco_words": [burst("left", 2, 16), burst("left", 4, 17)],
    "steps": [("read", LEFT_ALIGN_STATUS, 1, 1, "left_good_before_bursts"),
              ("write", STATUS, 0x780, 0, "status_clear"),
              ("at", 2, 8.0, 0, "burst_16"),
              ("read", LEFT_LOSSES, 0, FRAME_LOSS_MASK, "left_losses_after_16"),
              ("read", STATUS, 0, 0x80, "left_lost_status_after_16"),
              ("at", 4, 8.0, 0, "burst_17"),
              ("read", LEFT_ALIGN_STATUS, 0, 1, "left_good_after_17"),
              ("read", LEFT_LOSSES, FRAME_LOSS, FRAME_LOSS_MASK, "left_losses_after_17"),
              ("read", STATUS, 0x80, 0x80, "left_lost_status_after_17")],
    "lost": {"0": [2, 99]},
    "free": FREE_SIDES,
}

# FCO_ERROR_LIMIT raised from 16 to 32 with a realignment of the left side. The
# good right side keeps 16 until its next loss, and the left side takes 32
SCENARIOS["fco_limit_write"] = {
    "fco_words": [burst("right", 2, 17), burst("left", 10, 20), burst("left", 12, 33),
                  burst("right", 14, 20), burst("right", 16, 33)],
    "steps": [("write", ALIGN_CONTROL, 0x0008_2013, 0, "align_control_limit_32_left_now"),
              ("read", ALIGN_CONTROL, 0x0008_2003, 0xFFFFFFFF, "align_control_read_back"),
              ("read", RIGHT_ALIGN_STATUS, 1, 1, "right_good_after_write"),
              ("at", 2, 8.0, 0, "right_burst_17"),
              ("read", RIGHT_LOSSES, FRAME_LOSS, FRAME_LOSS_MASK, "right_losses_17_at_limit_16"),
              ("write", RIGHT_LOSSES, 0, 0, "right_losses_clear"),
              ("at", 9, 0.0, 0, "left_realigned"),
              ("read", LEFT_ALIGN_STATUS, 1, 1, "left_good_after_realignment"),
              ("at", 10, 8.0, 0, "left_burst_20"),
              ("read", LEFT_LOSSES, 0, FRAME_LOSS_MASK, "left_losses_20_at_limit_32"),
              ("at", 12, 8.0, 0, "left_burst_33"),
              ("read", LEFT_LOSSES, FRAME_LOSS, FRAME_LOSS_MASK, "left_losses_33_at_limit_32"),
              ("at", 13, 0.0, 0, "right_realigned"),
              ("read", RIGHT_ALIGN_STATUS, 1, 1, "right_good_after_realignment"),
              ("at", 14, 8.0, 0, "right_burst_20"),
              ("read", RIGHT_LOSSES, 0, FRAME_LOSS_MASK, "right_losses_20_at_limit_32"),
              ("at", 16, 8.0, 0, "right_burst_33"),
              ("read", RIGHT_LOSSES, FRAME_LOSS, FRAME_LOSS_MASK, "right_losses_33_at_limit_32")],
    "lost": {"0": [0, 99], "1": [2, 99]},
    "free": FREE_SIDES,
}

# a limit of 32 set while both sides align after RESET_N, kept over a ctl_clk reset
SCENARIOS["fco_limit_reset"] = {
    "setup": [("write", ALIGN_CONTROL, 0x0008_2003, 0, "align_control_limit_32")],
    "fco_words": [burst("left", 6, 20), burst("right", 6, 20), burst("left", 8, 33), burst("right", 8, 33)],
    "steps": [("read", ALIGN_CONTROL, 0x0008_2003, 0xFFFFFFFF, "align_control_read_back"),
              ("write", RESET_CONTROL, 0x1, 0, "ctl_reset"),
              ("read", ID, DESIGN_ID, 0xFFFFFFFF, "id_after_reset"),
              ("read", LEFT_ALIGN_STATUS, 1, 1, "left_good_after_reset"),
              ("read", RIGHT_ALIGN_STATUS, 1, 1, "right_good_after_reset"),
              ("at", 6, 8.0, 0, "bursts_20"),
              ("read", LEFT_LOSSES, 0, FRAME_LOSS_MASK, "left_losses_20_after_reset"),
              ("read", RIGHT_LOSSES, 0, FRAME_LOSS_MASK, "right_losses_20_after_reset"),
              ("at", 8, 8.0, 0, "bursts_33"),
              ("read", LEFT_LOSSES, FRAME_LOSS, FRAME_LOSS_MASK, "left_losses_33_after_reset"),
              ("read", RIGHT_LOSSES, FRAME_LOSS, FRAME_LOSS_MASK, "right_losses_33_after_reset")],
    "lost": {"0": [6, 99], "1": [6, 99]},
    "free": FREE_SIDES,
}


# REF_CLK stopped after the frames, so that both PLLs lose lock and every PLL
# domain is reset, which RESET_CAUSE must report
def reference_stop_steps(microseconds):
    label = "%dus" % microseconds
    return [("write", RESET_CAUSE, 0xF, 0, "reset_cause_clear"),
            ("read", RESET_CAUSE, 0, 0xF, "reset_cause_cleared"),
            ("write", SCRATCH, 0x5AA5_0000 | microseconds, 0, "scratch"),
            ("write", LEFT_OFFSET, START_OFFSET, 0, "left_offset"),
            ("write", MAC_CONTROL, 1, 0, "mac_enable"),
            ("write", CAL_CONTROL, 3, 0, "calibrated"),
            ("stop_reference", microseconds, 0, 0, "reference_stop"),
            ("read", RESET_STATUS, 0x0003_3E00, 0x0003_3E3E, "reset_status_" + label),
            ("read", SCRATCH, 0, 0xFFFFFFFF, "ctl_reset_" + label),
            ("read", LEFT_OFFSET, 16, 0x3FF, "dp_reset_" + label),
            ("read", CAL_CONTROL, 0, 2, "pt_reset_" + label),
            ("read", MAC_CONTROL, 0, 1, "mac_reset_" + label),
            ("read", RESET_CAUSE, 0x6, 0xF, "reset_cause_" + label)]


REFERENCE_SETTLE_US = 20.0
SCENARIOS["reference_stop"] = {
    "after": reference_stop_steps(20) + reference_stop_steps(10) + reference_stop_steps(40),
}

# the release variant is dp_reset with a strobe placed before the release write
SCENARIOS["dp_release_at_strobe"] = dict(
    SCENARIOS["dp_reset"],
    steps=SCENARIOS["dp_reset"]["steps"][:1] + [("strobe", 2, 0, 0, "release")] + SCENARIOS["dp_reset"]["steps"][1:])

# TXC watched for 1 us in the middle of a mac_clk reset. The reset write takes
# effect 14.1 us after the fault time and the release write 28.7 us after it.
SCENARIOS["mac_reset_txc"] = dict(SCENARIOS["mac_reset"], watch=[(18.0, 1.0, "txc_in_reset")], cut_exact=True)

# every pairing register and a few of the other blocks, written with the top bit of each field set
def field_values():
    values = [(0x2000 | offset, (1 << (width - 1)) | 1, name) for offset, name, width, _ in pairing.REGISTER_MAP
              if name != "control"]
    values.append((0x2200, 0x11, "control"))
    values += [(0x2000 | pairing.COS_ELEVATION_BASE + beam, 0x1_0001, "cos_elevation_%d" % beam)
               for beam in range(p.BEAMS)]
    values += [(LEFT_OFFSET, 0x201, "left_offset"), (0x1101, 0x0042_0042, "cfar_alpha"),
               (0x1102, 0x01FE_0101, "cfar_band")]
    values += [(0x2242, 0x2001, "host_address"), (0x224D, 0x8001, "scrub_interval"), (0x2250, 0x401, "slope_address"),
               (0x2267, 0x8001, "ip_ttl_tos"), (AGE_OFFSET_REGISTER, 0x8001, "age_offset")]
    values += [(LATENCY_LIMIT, 0x8001, "latency_limit")]
    values += [(IRQ_ENABLE, 0x10_0001, "irq_enable"), (0x0021, 0x80_0001, "flash_address"),
               (0x0030, 0x0080_8003, "align_control")]
    return values


# the control bit 8 clears itself only at the next pixel, so it is masked
SCENARIOS["field_widths"] = {
    "final": [step for address, value, name in field_values()
              for step in (("write", address, value, 0, name),
                           ("read", address, value, 0xFFFF_FEFF if name == "control" else 0xFFFF_FFFF,
                            "width_" + name))],
}

# Undecoded offsets of every block, some of them aliases of a register under a partial decode.
# Writes go only to aliases of registers whose change would be harmless and seen.
UNDECODED_READS = [0x0009, 0x0018, 0x0037, 0x0080, 0x0082, 0x0FFF,
                   0x100E, 0x1019, 0x1084, 0x1104, 0x1118, 0x1204,
                   0x2004, 0x2214, 0x222A, 0x2230, 0x2254, 0x226B, 0x2278,
                   0x3006, 0x3009, 0x3011, 0x3081, 0x3089, 0x3F01,
                   0x4003, 0x4004, 0x5003, 0x5004]
UNDECODED_WRITES = [(0x000A, 0x0002), (0x0082, 0x0002), (0x1084, LEFT_OFFSET), (0x1204, LEFT_OFFSET),
                    (0x2004, EGO_VELOCITY), (0x2214, EGO_VELOCITY), (0x2278, AGE_OFFSET_REGISTER),
                    (0x3009, LATENCY_LIMIT), (0x3081, LATENCY_LIMIT), (0x5005, None)]
UNDECODED_PATTERN = 0x0000_0321
KNOWN_VALUES = {0x0002: 0x5AA5_C33C, LEFT_OFFSET: START_OFFSET, EGO_VELOCITY: 0x0123,
                AGE_OFFSET_REGISTER: AGE_OFFSET, LATENCY_LIMIT: 1234}

SCENARIOS["undecoded"] = {
    "final": [("write", address, value, 0, "known_%04x" % address) for address, value in KNOWN_VALUES.items()]
    + [("read", address, 0, 0xFFFF_FFFF, "undecoded_%04x" % address) for address in UNDECODED_READS]
    + [("write", address, UNDECODED_PATTERN, 0, "undecoded_%04x" % address) for address, _ in UNDECODED_WRITES]
    + [("read", address, 0, 0xFFFF_FFFF, "written_%04x" % address) for address, _ in UNDECODED_WRITES]
    + [("read", address, KNOWN_VALUES[address], 0xFFFF_FFFF, "kept_%04x" % address)
       for address in sorted({alias for _, alias in UNDECODED_WRITES if alias is not None})],
}

# STATUS bits 17 (pt_clk) and 18 (mac_clk), one event a run
DOMAIN_EVENTS = 0x001F_0000
PT_EVENT = 1 << 17
MAC_EVENT = 1 << 18


def status_steps(event, wait_us, counter, bit, restore):
    steps = [("write", STATUS, 0xFFFF_FFFF, 0, "status_clear"), ("write", IRQ_ENABLE, PT_EVENT | MAC_EVENT, 0, "irq_enable"),
             ("read", STATUS, 0, DOMAIN_EVENTS, "status_before"), ("irq", 0, 1, 1, "irq_high_before")]
    steps += event + [("wait", wait_us, 0, 0, "event")]
    steps += [("read", counter[0], 0, 0, counter[1]), ("read", STATUS, bit, DOMAIN_EVENTS, "status_event"),
              ("irq", 0, 0, 1, "irq_low")]
    steps += restore + [("write", STATUS, 0xFFFF_FFFF, 0, "status_clear"),
                        ("read", STATUS, 0, DOMAIN_EVENTS, "status_cleared"), ("irq", 0, 1, 1, "irq_high_after")]
    return steps


SCENARIOS["status_disabled"] = {
    "steps": status_steps([("write", MAC_CONTROL, 0, 0, "mac_disable")], 150.0, (0x3004, "frames_disabled_event"),
                          MAC_EVENT, [("write", MAC_CONTROL, 1, 0, "mac_enable")]),
    "missing": [0, 8],
    "missing_counter": "frames_disabled",
    "counter_events": ["frames_disabled_event"],
}
SCENARIOS["status_stale"] = {
    "steps": status_steps([("write", LATENCY_LIMIT, 500, 0, "latency_limit_short")], 130.0,
                          (0x3003, "frames_stale_event"), MAC_EVENT,
                          [("write", LATENCY_LIMIT, framer.LATENCY_LIMIT_CYCLES, 0, "latency_limit")]),
    "missing": [0, 8],
    "missing_counter": "frames_stale",
    "counter_events": ["frames_stale_event"],
}

# Under the longest limit the paused MAC holds eight frames and the framer then drops pixels.
# The limit is restored before the resume, so the held frames are dropped as stale, not sent late.
SCENARIOS["status_ring_full"] = {
    "steps": status_steps([("write", LATENCY_LIMIT, 0xFFFF, 0, "latency_limit_long"),
                           ("write", MAC_CONTROL, 3, 0, "mac_pause")], 380.0,
                          (0x226A, "frames_dropped_event"), PT_EVENT,
                          [("write", LATENCY_LIMIT, framer.LATENCY_LIMIT_CYCLES, 0, "latency_limit"),
                           ("write", MAC_CONTROL, 1, 0, "mac_resume")]),
    "missing": [0, 16],
    "free": ["frames_built", "frames_stale", "frames_dropped"],
    "counter_events": ["frames_dropped_event"],
}

# run with --ecc and --at 0, so the double error is read by the solve after the first STATUS read
SCENARIOS["status_ecc"] = {
    "steps": status_steps([], 80.0, (SOLVE_ECC, "solve_ecc_event"), PT_EVENT, []),
    "counter_events": ["solve_ecc_event"],
}


# faults repeated at several phases of a pixel in one run: each event gives a driven pixel,
# counted from --at, and the time after its strobe at which the fault takes effect
RELEASE_MARGIN_PS = 1e6
# a frame still in the ring at a dp_clk reset is judged against the new time base and may be
# counted stale, so frames_built and frames_stale are left to the run
DP_RESET_FREE = SCENARIOS["dp_reset"]["free"] + ["frames_built", "frames_stale"]
SCENARIOS["dp_reset_phases"] = {
    "steps": SCENARIOS["dp_reset"]["steps"],
    "release_step": 1,
    "events": [(0, 22.0), (4, 24.5), (8, 14.0), (12, 18.0), (16, 2.0), (20, 6.0), (24, 10.0)],
    "waiting_resets": 3,
    "free": DP_RESET_FREE,
}
FCO_WRONG_WORD = "011001"
FCO_ERROR_LIMIT = 16
LOSS_REGISTERS = {"left": (0x0011, 0x0031, 0x0033), "right": (0x0012, 0x0032, 0x0034)}


def loss_scenario(kind, side_name, amount, events, lost_pixels):
    """A side lost at each event, by an FCO burst of amount words or a clock
    stop of amount us, and lost for lost_pixels pixels after the one it hits."""
    losses, good, align_time = LOSS_REGISTERS[side_name]
    scenario = {
        "loss": (kind, side_name, amount),
        "events": events,
        "lost_pixels": lost_pixels,
        "lists_ahead": True,
        "free": [side_name + "_unmatched", side_name + "_lost", side_name + "_early", side_name + "_truncated"],
        "final": [],
    }
    if kind == "clock" or amount > FCO_ERROR_LIMIT:
        scenario["final"] = [("read", good, 1, 1, side_name + "_good"),
                             ("read", align_time, 0, 0, side_name + "_align_time_us")]
    return scenario


# nine lost pixels hold one realignment attempt at its worst (169 us) and the wait for a strobe
for name in ("left", "right"):
    SCENARIOS["fco_word_%s_phases" % name] = loss_scenario("fco", name, 40, [(0, 1.0), (10, 7.33), (20, 12.5)], 9)

# run with --offset 1023, where a lost side issues list ends two pixels ahead of the record in
# hand; the first three phases fall in the down chirp of the pixel before the strobe
for name in ("left", "right"):
    SCENARIOS["fco_offset_%s_phases" % name] = dict(
        loss_scenario("fco", name, 40, [(0, 1.0), (10, 6.5), (20, 12.0), (30, 17.5), (40, 23.0)], 9),
        lists_ahead=False, lead=2)

# a burst under the error limit loses only the pixel it falls in, with no realignment
SCENARIOS["fco_short_right_phases"] = loss_scenario("fco", "right", 10, [(0, 1.0), (3, 7.33), (6, 12.5)], 0)
SCENARIOS["clock_stop_left_phases"] = loss_scenario("clock", "left", 20.0, [(0, 1.0), (10, 12.0)], 9)


def step_length(kind):
    return SPI_WRITE_PS if kind == "write" else SPI_STEP_READ_PS


def place_events(scenario, events, at, expected, sides, shift, ego):
    """Stimulus lines and checker allowances of a scenario repeated at each event."""
    lines, allow = [], {"missing": [], "moved": [], "lost": {}, "events": []}
    strobes = [pixel["strobe_ps"] for pixel in expected]
    for pixel, delay_us in events:
        if at + pixel >= len(expected):
            raise SystemExit("event at driven pixel %d lies after the last pixel" % (at + pixel))
        effect_ps = strobes[at + pixel] + delay_us * 1e6
        if "steps" in scenario:
            # the first write's last SCK rising edge lands at the effect time
            step_ps = effect_ps - SPI_LAST_EDGE_PS
            release_ps = None
            for index, (kind, address, data, mask, label) in enumerate(scenario["steps"]):
                if index == scenario.get("release_step"):
                    release_ps = step_ps + SPI_LAST_EDGE_PS
                lines += spi_lines([(kind, address, ego if data is None else data, mask, label)], step_ps)
                step_ps += step_length(kind)
            # the pixel before the reset may still be in the pairing unit, and every pixel whose
            # strobe comes before the release is lost with the reset
            first = max(0, max(k for k, strobe in enumerate(strobes) if strobe <= effect_ps) - 1)
            last = max(k for k, strobe in enumerate(strobes) if strobe < release_ps + RELEASE_MARGIN_PS)
            allow["missing"].append([first, last])
            allow["moved"].append([first, last + 2])
            for name in ("0", "1"):
                allow["lost"].setdefault(name, []).append([first, last])
            allow["events"].append({"effect_ps": effect_ps, "release_ps": release_ps})
        if "loss" in scenario:
            kind, side_name, amount = scenario["loss"]
            side = 0 if side_name == "left" else 1
            if kind == "fco":
                end_ps = effect_ps + amount * 1e12 / sides[side].rate
                lines.append("fco_break %s %.1f %.1f %s" % (side_name, effect_ps, end_ps, FCO_WRONG_WORD))
            else:
                end_ps = effect_ps + amount * 1e6
                lines.append("dco_stop %s %.1f %.1f" % (side_name, effect_ps, end_ps))

            # the pixel in progress at the loss is lost, and so is the next one when the side must realign
            origin_ps = (sides[side].origin + shift) * 1e12
            hit = max([k for k, item in enumerate(expected)
                       if origin_ps + item["start"][side] * 1e12 / sides[side].rate <= effect_ps] or [at + pixel])
            allow["lost"].setdefault(str(side), []).append([min(hit, at + pixel), at + pixel + scenario["lost_pixels"]])
            allow.setdefault("flagged", {}).setdefault(str(side), []).extend(
                [hit, hit + 1] if scenario["final"] else [hit])
            allow["events"].append({"effect_ps": effect_ps, "end_ps": end_ps, "side": side})
        if max(window[1] for windows in allow["lost"].values() for window in windows) >= len(expected):
            raise SystemExit("the window of the event at driven pixel %d runs past the last pixel" % (at + pixel))
    if "steps" in scenario:
        allow["restart_pixel"] = len(events)
    allow["waiting_resets"] = min(scenario.get("waiting_resets", 0), len(events))
    allow["lists_ahead"] = scenario.get("lists_ahead", False)
    allow["lead"] = scenario.get("lead", 0)
    if "loss" in scenario and scenario["final"]:
        allow["recover"] = [side]
    return lines, {key: value for key, value in allow.items() if value}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scene")
    parser.add_argument("out")
    parser.add_argument("--first", type=int, default=0, help="first scene pixel")
    parser.add_argument("--pixels", type=int, default=0, help="pixels to drive, 0 for all")
    parser.add_argument("--ready-us", type=float, default=160.0, help="sim time of the first strobe")
    parser.add_argument("--tail-us", type=float, default=60.0, help="run after the last strobe")
    parser.add_argument("--stop-us", type=float, default=20.0)
    parser.add_argument("--scenario", choices=sorted(SCENARIOS), help="fault placed at --at")
    parser.add_argument("--at", type=int, default=2, help="driven pixel of the fault")
    parser.add_argument("--events", nargs="+", metavar="PIXEL:US",
                        help="events of the scenario, pixel from --at and time after its strobe")
    parser.add_argument("--sweep", action="store_true", help="read every register after the last frame")
    parser.add_argument("--release-ns", type=float, default=0.0, help="release write before the strobe edge")
    parser.add_argument("--phase-ns", type=float, default=0.0, help="delay of the ADCs and the strobe against REF_CLK")
    parser.add_argument("--flash", action="store_true", help="calibration from the flash loader, not the preload")
    parser.add_argument("--offset", type=int, default=START_OFFSET,
                        help="LEFT_OFFSET and RIGHT_OFFSET, with the strobes moved ahead of the sweeps to match")
    parser.add_argument("--strobe-samples", type=float, default=0.0,
                        help="strobes evenly spaced by this many nominal samples, 0 for the scene's strobes")
    parser.add_argument("--strobe-lag-ns", type=float, default=0.0,
                        help="with --strobe-samples, the strobes this much later against the samples")
    parser.add_argument("--ecc", type=int, nargs="+", default=[], metavar="BIT",
                        help="stored bits to flip in the calibration word of beam 2 at the angle of the second pixel")
    args = parser.parse_args()

    scene_path = pathlib.Path(args.scene)
    scene = chain.load_scene(scene_path)
    description = json.loads(scene_path.with_suffix(".json").read_text())
    sides = scene_sides(description)
    check_framing(scene, sides)

    pulses = list(zip(scene["strobe_time"], scene["strobe_width"], scene["strobe_kind"]))
    total = scene["pixel_start"].shape[1]
    first = args.first
    last = total if args.pixels == 0 else min(total, first + args.pixels)

    # pulses from the one that starts the first pixel to the one after the last pixel
    starts = framing(sides[0], [(rise, width) for rise, width, _ in pulses])
    window_start = starts[first][3]
    window_end = starts[last][3] if last < total else math.inf
    driven = [(rise, width, kind) for rise, width, kind in pulses if window_start <= rise <= window_end]
    if args.strobe_samples:
        if any(kind for _, _, kind in driven):
            raise SystemExit("--strobe-samples needs a window without strobe faults")
        driven = [(window_start + args.strobe_lag_ns * 1e-9 + k * args.strobe_samples / p.SAMPLE_RATE, width, kind)
                  for k, (_, width, kind) in enumerate(driven)]

    # a larger offset is met by strobes that lead the sweeps by as many more left samples, so that
    # the pixels keep the scene's samples
    advance = (args.offset - START_OFFSET) / sides[0].rate
    driven = [(rise - advance, width, kind) for rise, width, kind in driven]
    shift = args.ready_us * 1e-6 + args.phase_ns * 1e-9 - driven[0][0]

    expected = []
    start_offset = SCENE_OFFSET + args.offset - START_OFFSET
    per_side = [framing(side, [(rise, width) for rise, width, _ in driven], start_offset) for side in sides]
    if len(per_side[0]) != len(per_side[1]):
        raise SystemExit("the sides accept different pulses")
    for number, (left, right) in enumerate(zip(*per_side)):
        scene_pixel = int(np.searchsorted(scene["pixel_start"][0], left[0]))
        if args.strobe_samples:
            scene_pixel = first + number
        elif scene_pixel >= total or scene["pixel_start"][0][scene_pixel] != left[0]:
            raise SystemExit("pixel %d starts at no scene pixel" % number)
        expected.append({
            "scene_pixel": scene_pixel,
            "start": [left[0], right[0]],
            "short_tail": [left[1], right[1]],
            "truncated": [left[2], right[2]],
            "strobe_ps": (left[3] + shift) * 1e12,
            "angle": int(scene["angle"][scene_pixel]),
        })

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = ["reference_ps %.1f" % REFERENCE_PS, "reset_release_ps 1000000", "spi_half_ps %.1f" % SPI_HALF_PS]
    sample_count = scene["samples"].shape[1]
    for index, name in enumerate(("left", "right")):
        side = sides[index]
        first_sample = math.floor(-(side.origin + shift) * side.rate) + 1
        origin = (side.origin + shift + first_sample / side.rate) * 1e12
        lines.append("adc %s %.3f %.6f %d" % (name, origin, 1e12 / side.rate, first_sample))
        samples = scene["samples"][4 * index:4 * index + 4].T.astype("<i2")
        samples.tofile(out / ("%s.bin" % name))

    for rise, width, kind in driven:
        lines.append("pulse %.1f %.1f" % ((rise + shift) * 1e12, width * 1e12))
    for pixel in expected:
        lines.append("angle %.1f %d" % (pixel["strobe_ps"] - 2e6, pixel["angle"]))

    ego = chain.ego_register(scene["ego_velocity"][expected[0]["scene_pixel"]]) & 0xFFFF
    scenario = SCENARIOS.get(args.scenario, {})
    lines += spi_lines(scenario.get("setup", []) + setup_steps(ego, not args.flash, args.offset), 20e6)
    last_strobe = (driven[-1][0] + shift) * 1e12
    counts = strobe_counts(sides, [(rise, width) for rise, width, _ in driven])

    allow = {}
    if scenario:
        at = args.at
        fault_ps = expected[at]["strobe_ps"] + 10e6
        for name in scenario.get("free", []):
            counts.pop(name, None)
        for name in scenario.get("nonzero", []):
            if not counts.get(name):
                raise SystemExit("%s is not known to be above zero in this window" % name)
        steps = [(kind, address, ego if data is None else data, mask, label)
                 for kind, address, data, mask, label in scenario.get("steps", [])]
        if "events" in scenario:
            events = scenario["events"]
            if args.events:
                events = [(int(item.split(":")[0]), float(item.split(":")[1])) for item in args.events]
            fault_ps = expected[at + events[0][0]]["strobe_ps"] + events[0][1] * 1e6
            event_lines, allow = place_events(scenario, events, at, expected, sides, shift, ego)
            lines += event_lines
            steps = []
            if "loss" in scenario:
                kind, side_name, amount = scenario["loss"]
                count = len(events) if kind == "clock" else len(events) << 16 if amount > FCO_ERROR_LIMIT else 0
                scenario = dict(scenario, final=scenario["final"] + [
                    ("read", LOSS_REGISTERS[side_name][0], count, 0xFFFFFFFF, side_name + "_losses")])
        step_ps = fault_ps
        for kind, address, data, mask, label in steps:
            if kind == "wait":
                step_ps += address * 1e6
            elif kind == "at":
                step_ps = expected[at + address]["strobe_ps"] + data * 1e6
            elif kind == "strobe":
                # the next write's last SCK rising edge lands release_ns before that pixel's strobe edge
                step_ps = expected[at + address]["strobe_ps"] - args.release_ns * 1e3 - SPI_LAST_EDGE_PS
            else:
                lines += spi_lines([(kind, address, data, mask, label)], step_ps)
        if "dco_stop" in scenario:
            side_name, sample = scenario["dco_stop"]
            side = 0 if side_name == "left" else 1
            start = expected[at]["start"][side] + sample
            begin = (sides[side].origin + shift + start / sides[side].rate) * 1e12
            lines.append("dco_stop %s %.1f %.1f" % (side_name, begin, begin + args.stop_us * 1e6))
        watches = []
        for offset_us, length_us, label in scenario.get("watch", []):
            start = fault_ps + offset_us * 1e6
            lines.append("watch %.1f %.1f %s" % (start, start + length_us * 1e6, label))
            watches.append({"label": label, "start_ps": start, "end_ps": start + length_us * 1e6})
        if watches:
            allow["watches"] = watches
        for side_name, pixel, sample, length, word in scenario.get("fco_words", []):
            side = 0 if side_name == "left" else 1
            lines.append("fco_words %s %d %d %s" % (side_name, expected[at + pixel]["start"][side] + sample, length, word))
        if "fco_break" in scenario:
            side_name, sample, length_us = scenario["fco_break"]
            side = 0 if side_name == "left" else 1
            start = expected[at]["start"][side] + sample
            begin = (sides[side].origin + shift + start / sides[side].rate) * 1e12
            lines.append("fco_break %s %.1f %.1f" % (side_name, begin, begin + length_us * 1e6))
        for key in ("missing", "uncalibrated", "moved"):
            if key in scenario:
                allow[key] = [max(0, at + scenario[key][0]), at + scenario[key][1]]
        if "lost" in scenario:
            allow["lost"] = {side: [max(0, at + window[0]), at + window[1]] for side, window in scenario["lost"].items()}
        allow["free"] = scenario.get("free", [])
        if not scenario.get("counters", True):
            allow["free"] += [name for _, name in COUNTERS]
        for key in ("recover", "restart_sequence", "restart_pixel", "stale_missing", "cut_frames", "cut_exact",
                    "missing_counter", "counter_events"):
            if key in scenario:
                allow[key] = scenario[key]
        allow["scenario"] = args.scenario
        allow["fault_ps"] = fault_ps

    final = final_steps(ego, counts, scenario.get("counters", True), args.offset)
    final += [(kind, address, counts[data] if isinstance(data, str) else data, mask, label)
              for kind, address, data, mask, label in scenario.get("final", [])]
    if args.sweep:
        final += sweep_steps()
    if args.flash:
        final.append(("read", FLASH_STATUS, 0x10, 0xF3, "load_good"))
        final += flash_steps()
    flips = []
    if args.ecc:
        address = calibration.address(ECC_BEAM, expected[min(1, len(expected) - 1)]["angle"])
        flips = [(address, bit) for bit in args.ecc]
        final.append(("read", SOLVE_ECC, 0, 0, "solve_ecc"))
    lines += spi_lines(final, last_strobe + args.tail_us * 1e6)

    spi_us = sum(SPI_WRITE_US if step[0] == "write" else SPI_READ_US for step in final)
    end = last_strobe + (args.tail_us + spi_us) * 1e6
    for kind, address, data, mask, label in scenario.get("after", []):
        if kind == "stop_reference":
            lines.append("reference_stop %.1f %.1f" % (end, end + address * 1e6))
            end += (address + REFERENCE_SETTLE_US) * 1e6
        else:
            lines += spi_lines([(kind, address, data, mask, label)], end)
            end += (SPI_WRITE_US if kind == "write" else SPI_READ_US) * 1e6
    end += 5.0e6
    lines.append("end_ps %.1f" % end)
    (out / "stimulus.txt").write_text("\n".join(lines) + "\n")
    if args.flash:
        write_flash(scene, out)
        plusargs = ["+flash=%s" % (out / "flash.hex")]
    else:
        write_preload(scene, out, flips)
        plusargs = ["+calibration=%s" % (out / "calibration.hex"), "+slopes=%s" % (out / "slopes.hex")]
    plusargs.append("+monitor=%s" % (out / "out" / "monitor.txt"))
    (out / "plusargs.txt").write_text(" ".join(plusargs) + "\n")

    summary = {
        "scene": str(scene_path),
        "shift_s": shift,
        "sides": [{"origin_s": side.origin + shift, "rate_hz": side.rate} for side in sides],
        "samples": sample_count,
        "start_offset": args.offset,
        "age_offset": age_offset(args.offset),
        "pulses": [[(rise + shift) * 1e12, width * 1e12, int(kind)] for rise, width, kind in driven],
        "pixels": expected,
        "end_ps": end,
        "allow": allow,
        "ecc_flips": flips,
    }
    (out / "expected.json").write_text(json.dumps(summary, indent=1) + "\n")
    print("system_stimulus: %s pixels %d to %d, %d pulses, %d frames expected, %.1f us"
          % (scene_path.stem, first, last - 1, len(driven), len(expected), end * 1e-6))
    return 0


if __name__ == "__main__":
    sys.exit(main())
