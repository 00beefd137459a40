#!/usr/bin/env python3
import argparse
import copy
import json
import pathlib
import re
import struct
import sys

import numpy as np

from fmcw import cfar, chain, fft, framer, pairing, params as p, solve

LATENCY_LIMIT_US = 40.0
MAC_HZ = p.MAC_HZ
ENGINE_LIMIT = p.FFT_BUDGET_CYCLES
PAIR_LIMIT = p.PAIR_BUDGET_CYCLES
DP_HZ = p.DP_HZ
TIMESTAMP_TOLERANCE = 3
FRAME_OFFSET = 8
INDEX_WINDOW = 8

# The capture marks the sample whose word is complete when the synchronized
# strobe is seen, which lies up to two samples before the scene's rule.
STROBE_DELAY_MIN = -2
STROBE_DELAY_MAX = 0

# the monitor writes the simulation time, which the harness steps in femtoseconds
MONITOR_PS = 1e-3
LIST_WINDOW_PS = 20e6
LEAD_WINDOW_PS = 200e6

# a frame or record with both sides lost is placed by its timestamp
STROBE_MATCH_PS = 2e6
RECOVERED_PIXELS = 3
RECOVERY_LIMIT_US = 1000


class Run:
    def __init__(self, stimulus, output):
        self.stimulus = pathlib.Path(stimulus)
        self.output = pathlib.Path(output)
        self.expected = json.loads((self.stimulus / "expected.json").read_text())
        self.failures = []
        self.notes = []
        self.figures = {}

    def fail(self, text):
        self.failures.append(text)

    # harness outputs

    def summary(self):
        values = {}
        path = self.output / "summary.txt"
        if not path.exists():
            self.fail("no summary.txt, the harness did not finish")
            return values
        for line in path.read_text().splitlines():
            key, value = line.split()
            values[key] = float(value)
        return values

    def frames(self):
        frames = []
        path = self.output / "frames.txt"
        if not path.exists():
            self.fail("no frames.txt")
            return frames
        for line in path.read_text().splitlines():
            kind, end_ps, verdict, data = line.split()
            if kind != "frame":
                self.fail("unparsed frame line: %s" % line[:60])
                continue
            frames.append((float(end_ps), verdict, bytes.fromhex(data)))
        return frames

    def index_map(self):
        """Offsets from the RTL sample index to the scene sample, per side,
        as (time, index, offset or None) in time order."""
        changes = {"left": [], "right": []}
        path = self.output / "index_map.txt"
        if not path.exists():
            self.fail("no index_map.txt")
            return changes
        for line in path.read_text().splitlines():
            side, time_ps, index, offset = line.split()
            changes[side].append((float(time_ps), int(index), None if offset == "unmatched" else int(offset)))
        return changes

    def registers(self):
        values = {}
        path = self.output / "spi.txt"
        if not path.exists():
            self.fail("no spi.txt")
            return values
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields[0] == "read" and len(fields) >= 7:
                values[fields[6]] = int(fields[3], 16)
        return values

    def spi_failures(self):
        """Every SPI step that the harness judged wrong, with what it wanted."""
        path = self.output / "spi.txt"
        if not path.exists():
            return
        for line in path.read_text().splitlines():
            fields = line.split()
            if "FAIL" not in fields:
                continue
            if fields[0] == "read" and len(fields) == 13:
                self.fail("read %s %s: %s status %s, expected %s under mask %s status %s"
                          % (fields[2], fields[6], fields[3], fields[4], fields[8], fields[10], fields[12]))
            elif fields[0] == "irq" and len(fields) == 8:
                self.fail("%s: IRQ_N %s, expected %s" % (fields[5], fields[3], fields[7]))
            else:
                self.fail("unparsed SPI line: %s" % line[:60])

    def watches(self):
        values = {}
        path = self.output / "watch.txt"
        if not path.exists():
            self.fail("no watch.txt")
            return values
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields[0] != "watch" or len(fields) != 8:
                self.fail("unparsed watch line: %s" % line[:60])
                continue
            values[fields[1]] = [float(fields[2]), float(fields[3])] + [int(field) for field in fields[4:]]
        return values

    def monitor(self):
        """Engine latencies, arbiter cycles and the records taken, with the pixel
        ends, list ends and pairing states kept on the run."""
        engines, pairs, records = [], [], []
        self.pair_times, self.framed, self.lists, self.states = [], [], [], []
        path = self.output / "monitor.txt"
        if not path.exists():
            self.fail("no monitor.txt")
            return engines, pairs, records
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields[0] == "fft":
                beam = int(re.search(r"beams\[(\d+)\]", fields[1]).group(1))
                engines.append((beam, int(fields[2]), int(fields[3]), int(fields[4])))
                continue
            if fields[0] == "limit":
                continue
            time_ps = float(fields[2]) * MONITOR_PS
            if fields[0] == "pair":
                pairs.append(int(fields[1]))
                self.pair_times.append(time_ps)
            elif fields[0] == "record":
                records.append((time_ps, framer.PixelRecord.unpack(int(fields[1], 16))))
            elif fields[0] == "framed":
                self.framed.append((time_ps, framer.PixelRecord.unpack(int(fields[1], 16))))
            elif fields[0] == "list":
                self.lists.append((time_ps, int(fields[1], 16)))
            elif fields[0] == "state":
                self.states.append((time_ps, int(fields[1])))
            else:
                self.fail("unparsed monitor line: %s" % line[:60])
        return engines, pairs, records


def check_limits(run):
    """The FCO error limit of a capture side is a quasi-static level that
    may change only while the side is lost (clocks section, crossings)."""
    path = run.output / "monitor.txt"
    changes = 0
    if not path.exists():
        return changes
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] != "limit":
            continue
        if len(fields) != 6:
            run.fail("unparsed limit line: %s" % line[:60])
            continue
        _, where, before, after, good, time_ps = fields
        changes += 1
        side = "left" if ".left." in where else "right" if ".right." in where else where
        if good != "0":
            run.fail("%s FCO error limit changed from %d to %d at %.3f us while the side was good"
                     % (side, int(before, 16), int(after, 16), float(time_ps) * 1e-6))
    return changes


def offsets_near(changes, time_ps, window_ps=70e6):
    """Offsets from RTL index to scene sample in force at some time within
    the window before a frame ended, latest first."""
    offsets = []
    current = None
    for change_time, _, offset in changes:
        if change_time > time_ps:
            break
        if change_time >= time_ps - window_ps and current is not None:
            offsets.append(current)
        current = offset
    offsets.append(current)
    return [offset for offset in reversed(offsets) if offset is not None]


def scene_index(index, offset):
    return (index + offset) & 0xFFFFFFFF


def reported_start(index, offsets, wanted):
    """Scene sample of a first-sample index, by the offset that puts it nearest the strobe's start."""
    found = [scene_index(index, offset) for offset in offsets]
    return min((start for start in found if abs(start - wanted) <= INDEX_WINDOW),
               key=lambda start: abs(start - wanted), default=None)


def decode(frame):
    if len(frame) < framer.FRAME_HEADER:
        return None
    header = framer.parse_frame(frame)
    header["ethertype"] = struct.unpack(">H", frame[12:14])[0]
    header["flags"] = frame[framer.ETHERNET_HEADER + framer.IPV4_HEADER + framer.UDP_HEADER + 3]
    return header


def pixel_lists(scene, starts, tails, lost, number, truncated):
    """Candidate lists of one pixel with the chirps cut where the RTL framed them."""
    up_lists, down_lists, status = [], [], []
    for beam in range(p.BEAMS):
        side = beam // p.BEAMS_PER_SIDE
        flags = 0
        if lost[side]:
            for direction, lists in ((0, up_lists), (1, down_lists)):
                tag = cfar.make_tag(number, direction, lost=1)
                words = cfar.cfar(None, tag=tag, beam=beam)
                up, down = pairing.candidates_from_words(words)
                lists.append(down if direction else up)
                flags |= chain.list_status(words[-1])
            status.append(flags)
            continue
        start = starts[side]
        samples = scene["samples"][beam]
        up = samples[start:start + p.CHIRP_SAMPLES].copy()
        down = samples[start + p.CHIRP_SAMPLES:start + p.PIXEL_SAMPLES].copy()
        if tails[side]:
            down[p.CHIRP_SAMPLES - tails[side]:] = 0
        power = fft.spectrum(np.stack((up, down)))
        for direction, lists in ((0, up_lists), (1, down_lists)):
            tag = cfar.make_tag(number, direction, short_tail=int(direction == 1 and tails[side] > 0),
                                truncated=truncated[side])
            words = cfar.cfar(power[direction], tag=tag, beam=beam)
            up_found, down_found = pairing.candidates_from_words(words)
            lists.append(down_found if direction else up_found)
            flags |= chain.list_status(words[-1])
        status.append(flags)
    return up_lists, down_lists, status


def describe_difference(model, rtl):
    for position, (a, b) in enumerate(zip(model, rtl)):
        if a != b:
            if position < framer.FRAME_HEADER:
                where = "header byte %d" % position
            else:
                record = (position - framer.FRAME_HEADER) // framer.POINT_BYTES
                where = "point %d byte %d" % (record, (position - framer.FRAME_HEADER) % framer.POINT_BYTES)
            return "%s: model %02x, RTL %02x" % (where, a, b)
    return "lengths differ: model %d, RTL %d bytes" % (len(model), len(rtl))


def windows(allowed):
    """One window [first, last] or a list of them, as a list."""
    if not allowed:
        return []
    return [allowed] if isinstance(allowed[0], int) else allowed


def within(allowed, number):
    return any(first <= number <= last for first, last in windows(allowed))


def match_frames(run, expected, decoded, changes):
    """Expected pixel of every frame, by its first samples, or by its
    timestamp when both sides are lost."""
    matched = {}
    blind = []
    for end_ps, frame, header in decoded:
        lost_sides = [bool(header["flags"] & 0x80), bool(header["flags"] & 0x40)]
        choices = []
        for side, name in enumerate(("left", "right")):
            index = header["left_index"] if side == 0 else header["right_index"]
            choices.append([scene_index(index, offset) for offset in offsets_near(changes[name], end_ps)] or [None])
        starts = [choices[0][0], choices[1][0]]
        number = None
        if all(lost_sides):
            blind.append((end_ps, frame, header))
            continue
        for candidate, pixel in enumerate(expected["pixels"]):
            if number is not None:
                break
            near = []
            for side in range(2):
                if lost_sides[side]:
                    continue
                found = [start for start in choices[side]
                         if start is not None and abs(start - pixel["start"][side]) <= INDEX_WINDOW]
                near.append(found[0] if found else None)
            if near and None not in near:
                number = candidate
                starts = [min((start for start in choices[side] if start is not None),
                              key=lambda start: abs(start - pixel["start"][side]), default=None)
                          for side in range(2)]
        if number is None:
            run.fail("frame %d (pixel %d): first samples %s match no strobe" % (header["sequence"], header["pixel"], starts))
            continue
        if number in matched:
            run.fail("frame %d repeats expected pixel %d" % (header["sequence"], number))
            continue
        matched[number] = (end_ps, frame, header, [None if lost_sides[side] else starts[side] for side in range(2)])
    clock = timestamp_clock(expected, matched)
    for end_ps, frame, header in blind:
        number = clock(header["timestamp"], end_ps)
        if number is None or number in matched:
            run.fail("frame %d with both sides lost matches no strobe" % header["sequence"])
            continue
        matched[number] = (end_ps, frame, header, [None, None])
    return matched


def timestamp_clock(expected, matched):
    """Expected pixel of a pixel timestamp seen at a given time. The reference
    is a matched frame of the same run of the dp_clk time base, found by the
    time at which that time base started."""
    references = []
    for number, (end_ps, _, header, _) in matched.items():
        start_ps = end_ps - header["timestamp"] / DP_HZ * 1e12
        references.append((start_ps, header["timestamp"], expected["pixels"][number]["strobe_ps"]))

    def find(timestamp, time_ps):
        if not references:
            return None
        start_ps = time_ps - timestamp / DP_HZ * 1e12
        reference = min(references, key=lambda item: abs(item[0] - start_ps))
        strobe_ps = reference[2] + (timestamp - reference[1]) / DP_HZ * 1e12
        number = min(range(len(expected["pixels"])), key=lambda k: abs(expected["pixels"][k]["strobe_ps"] - strobe_ps))
        if abs(expected["pixels"][number]["strobe_ps"] - strobe_ps) > STROBE_MATCH_PS:
            return None
        return number
    return find


def check_order(run, matched, allow):
    """Sequence and pixel numbers advance by one, except across the frames
    that the fault may remove and where it restarts a count."""
    restarts = {"sequence": 0, "pixel": 0}
    missing = allow.get("missing")
    previous = None
    for number in sorted(matched):
        header = matched[number][2]
        if previous is not None:
            before, step = previous
            gap_allowed = any(before >= first - 1 and number <= last + 1 for first, last in windows(missing))
            for key, restart in (("sequence", "restart_sequence"), ("pixel", "restart_pixel")):
                if header[key] == before_header[key] + (number - before):
                    continue
                if header[key] <= before_header[key] and restarts[key] < int(allow.get(restart, 0)) and gap_allowed:
                    restarts[key] += 1
                    continue
                if key == "sequence" and gap_allowed and header[key] > before_header[key]:
                    continue
                run.fail("%s jumps from %d to %d between expected pixels %d and %d"
                         % (key, before_header[key], header[key], before, number))
        previous = (number, header)
        before_header = header
    for key, restart in (("sequence", "restart_sequence"), ("pixel", "restart_pixel")):
        if allow.get(restart) and restarts[key] != int(allow[restart]):
            run.fail("the %s count restarted %d times for %d resets" % (key, restarts[key], int(allow[restart])))


def lists_ahead(lists):
    """Times of the lost list ends of a pixel written into a side's candidate
    FIFO while another beam of that side has still to write its down list end
    of the pixel before."""
    times = []
    for position, (time_ps, word) in enumerate(lists):
        if not word >> 26 & 1:
            continue
        beam = word >> 13 & 7
        before = (word >> 27) - 1 & 0xFFFF
        for later_ps, later in lists[position + 1:]:
            if later_ps > time_ps + LIST_WINDOW_PS:
                break
            other = later >> 13 & 7
            if other // 4 == beam // 4 and other != beam and later >> 16 & 1 and later >> 27 & 0xFFFF == before:
                times.append(time_ps)
                break
    return times


def held_record(records, pair_times, time_ps):
    """The last pixel record taken by time_ps with its taking time, or None when
    there is none or its pixel has been paired since."""
    taken = [(taken_ps, record) for taken_ps, record in records if taken_ps <= time_ps]
    if not taken or any(taken[-1][0] < done_ps <= time_ps for done_ps in pair_times):
        return None
    return taken[-1]


def lost_leads(lists, records, pair_times, losses):
    """For each loss, the largest number of pixels by which a list end of the
    lost side runs ahead of the pixel record that the pairing unit holds, a
    record being held from its taking until its pixel is paired."""
    leads = []
    for loss in losses:
        lead = None
        for time_ps, word in lists:
            if time_ps > loss["effect_ps"] + LEAD_WINDOW_PS:
                break
            side = (word >> 13 & 7) // p.BEAMS_PER_SIDE
            if time_ps < loss["effect_ps"] or side != loss["side"] or not word >> 26 & 1:
                continue
            held = held_record(records, pair_times, time_ps)
            if held is None:
                continue
            ahead = (word >> 27) - held[1].number & 0xFFFF
            lead = ahead if lead is None else max(lead, ahead)
        leads.append(lead)
    return leads


def resets_while_waiting(events, records, pair_times, lists):
    """dp_clk resets that took effect while the pairing unit held a pixel
    record whose down lists had not all been written."""
    count = 0
    for event in events:
        if "release_ps" not in event:
            continue
        effect_ps = event["effect_ps"]
        held = held_record(records, pair_times, effect_ps)
        if held is None:
            continue
        taken_ps, record = held
        written = {word >> 13 & 7 for time_ps, word in lists
                   if taken_ps - LIST_WINDOW_PS <= time_ps <= effect_ps and word >> 16 & 1
                   and word >> 27 & 0xFFFF == record.number & 0xFFFF}
        if len(written) < p.BEAMS:
            count += 1
    return count


def check_watches(run, allow):
    """TXC runs at mac_clk and TX_CTL and TXD stay low in each window. Both
    edges of TXC are counted, one more or less for the window ends."""
    expected = allow.get("watches", [])
    if not expected:
        return
    seen = run.watches()
    for watch in expected:
        label = watch["label"]
        if label not in seen:
            run.fail("watch %s not reported" % label)
            continue
        start, end, rising, falling, tx_ctl_high, txd_high = seen[label]
        edges = 2 * (end - start) * 1e-12 * MAC_HZ
        if abs(rising + falling - edges) > 1:
            run.fail("%s: %d TXC edges (%d rising) in %.3f us, expected %.0f"
                     % (label, rising + falling, rising, (end - start) * 1e-6, edges))
        if tx_ctl_high or txd_high:
            run.fail("%s: TX_CTL %s and TXD %s, expected both low"
                     % (label, "high" if tx_ctl_high else "low", "high" if txd_high else "low"))


def check_cut(run, allow, frames):
    """A cut frame is exactly the one on the wire when the fault lands, cut
    before the first watch window."""
    if not allow.get("cut_exact"):
        return
    cut = [end_ps for end_ps, verdict, _ in frames if verdict != "ok"]
    limit = min((watch["start_ps"] for watch in allow.get("watches", [])), default=float("inf"))
    if len(cut) != allow.get("cut_frames", 0):
        run.fail("%d frames cut, the fault cuts %d" % (len(cut), allow.get("cut_frames", 0)))
    for end_ps in cut:
        if not allow.get("fault_ps", 0) <= end_ps <= limit:
            run.fail("cut frame ends at %.3f us, outside the fault at %.3f us to %.3f us"
                     % (end_ps * 1e-6, allow.get("fault_ps", 0) * 1e-6, limit * 1e-6))


def check_events(run, allow, registers):
    """Counters read right after an event must show it, or the event did not happen."""
    for name in allow.get("counter_events", []):
        if name not in registers:
            run.fail("register %s was not read" % name)
        elif registers[name] == 0:
            run.fail("register %s reads 0, so the event did not happen" % name)


def check(run, args):
    expected = run.expected
    allow = expected.get("allow", {})
    scene = chain.load_scene(expected["scene"])
    sides = expected["sides"]
    summary = run.summary()
    frames = run.frames()
    changes = run.index_map()
    engines, pair_cycles, records = run.monitor()
    limit_changes = check_limits(run)
    free = set(allow.get("free", []))

    for key, limit in (("bad_frames", allow.get("cut_frames", 0)), ("rgmii_errors", 0), ("spi_failures", 0)):
        if not 0 <= summary.get(key, -1) <= limit:
            run.fail("%s is %s" % (key, summary.get(key)))
    if summary.get("spi_done") != summary.get("spi_steps"):
        run.fail("SPI script not finished: %s of %s steps" % (summary.get("spi_done"), summary.get("spi_steps")))
    run.spi_failures()
    check_watches(run, allow)
    check_cut(run, allow, frames)

    decoded = []
    for end_ps, verdict, data in frames:
        if verdict != "ok":
            if not allow.get("cut_frames") or allow.get("fault_ps", 0) > end_ps:
                run.fail("frame ending at %.3f us: %s" % (end_ps * 1e-6, verdict))
            continue
        frame = data[FRAME_OFFSET:-framer.FCS_BYTES]
        header = decode(frame)
        if header is None:
            run.fail("frame ending at %.3f us is too short to decode" % (end_ps * 1e-6))
            continue
        if header["ethertype"] != framer.ETHERTYPE_IPV4 or not header["ip_checksum_ok"] or header["version"] != 1:
            run.fail("frame %d: Ethernet, IPv4 or payload header wrong" % header["sequence"])
        decoded.append((end_ps, frame, header))

    matched = match_frames(run, expected, decoded, changes)
    check_order(run, matched, allow)
    count = len(expected["pixels"])
    missing = [number for number in range(count) if number not in matched]
    for number in missing:
        if not within(allow.get("missing"), number):
            run.fail("no frame for expected pixel %d (scene pixel %d)" % (number, expected["pixels"][number]["scene_pixel"]))

    # lost sides only inside the fault window, and good again at the end where the side recovers
    lost_pixels = [0, 0]
    for number, (_, _, header, _) in matched.items():
        for side, mask in ((0, 0x80), (1, 0x40)):
            if header["flags"] & mask:
                lost_pixels[side] += 1
                if not within(allow.get("lost", {}).get(str(side)), number):
                    run.fail("expected pixel %d: side %d reported lost" % (number, side))
    for side, numbers in allow.get("flagged", {}).items():
        for number in numbers:
            if number in matched and not matched[number][2]["flags"] & (0x80 >> int(side)):
                run.fail("expected pixel %d: side %s not reported lost where its loss falls" % (number, side))
    for side in allow.get("recover", []):
        tail = [number for number in sorted(matched)][-RECOVERED_PIXELS:]
        if len(tail) < RECOVERED_PIXELS or any(matched[number][2]["flags"] & (0x80 >> side) for number in tail):
            run.fail("side %d is not good again in the last %d pixels" % (side, RECOVERED_PIXELS))

    # pixels without a frame are framed as the arbiter's pixel record says
    recorded = {}
    clock = timestamp_clock(expected, matched)
    for time_ps, record in records:
        number = clock(record.timestamp, time_ps)
        if number is None or number in matched or number in recorded:
            continue
        starts = []
        for side, name in enumerate(("left", "right")):
            index = record.left_index if side == 0 else record.right_index
            offsets = offsets_near(changes[name], time_ps)
            starts.append(None if record.flags & (0x80 >> side) or not offsets else scene_index(index, offsets[0]))
        recorded[number] = (record, starts, time_ps)

    # the list order or reset phase that the scenario exists to test
    ahead_times = lists_ahead(run.lists)
    losses = [event for event in allow.get("events", []) if "end_ps" in event]
    ahead = sum(any(event["effect_ps"] <= time_ps <= event["effect_ps"] + LIST_WINDOW_PS for time_ps in ahead_times)
                for event in losses)
    if allow.get("lists_ahead") and ahead < len(losses):
        run.fail("%d of %d losses sent a lost list ahead of the pixel before on another beam of their side"
                 % (ahead, len(losses)))
    leads = lost_leads(run.lists, records, run.pair_times, [event for event in losses if "side" in event])
    if allow.get("lead") and any(lead is None or lead < allow["lead"] for lead in leads):
        run.fail("losses sent lost list ends %s pixels ahead of the record in hand, the scenario needs %d"
                 % (leads, allow["lead"]))
    waiting = resets_while_waiting(allow.get("events", []), records, run.pair_times, run.lists)
    if waiting < allow.get("waiting_resets", 0):
        run.fail("%d dp_clk resets came while a pixel record waited for its down lists, the scenario needs %d"
                 % (waiting, allow["waiting_resets"]))

    # the RTL's own first samples decide the short tails and time-outs that the model applies. A side
    # that loses a pixel after its mark took it still reports the first sample, and that mark decided
    # the tail of the pixel before. A lost side without a mark reports zero
    cuts = []
    for number, pixel in enumerate(expected["pixels"]):
        cut = list(pixel["start"])
        cuts.append(cut)
        if number in matched:
            time_ps, _, header, starts = matched[number]
            indices = (header["left_index"], header["right_index"])
        elif number in recorded:
            record, starts, time_ps = recorded[number]
            indices = (record.left_index, record.right_index)
        else:
            continue
        for side, name in enumerate(("left", "right")):
            if starts[side] is not None:
                cut[side] = starts[side]
            elif indices[side]:
                reported = reported_start(indices[side], offsets_near(changes[name], time_ps), cut[side])
                if reported is not None and not STROBE_DELAY_MIN <= reported - cut[side] <= STROBE_DELAY_MAX:
                    run.fail("expected pixel %d: lost side %d first sample %d, the strobe gives %d to %d"
                             % (number, side, reported, cut[side] + STROBE_DELAY_MIN, cut[side] + STROBE_DELAY_MAX))
                cut[side] = cut[side] if reported is None else reported
    # a pixel that a reset flushed before the RTL reported it has its first samples anywhere the
    # strobe rule allows, and each of them gives the pixel before its own tail
    framed = []
    for number, pixel in enumerate(expected["pixels"]):
        delays = [0]
        if number + 1 < len(cuts) and number + 1 not in matched and number + 1 not in recorded \
                and within(allow.get("missing"), number + 1):
            delays = list(range(STROBE_DELAY_MAX, STROBE_DELAY_MIN - 1, -1))
        options = []
        for delay in delays:
            tails, truncated = [], []
            for side in range(2):
                following = cuts[number + 1][side] + delay if number + 1 < len(cuts) else None
                if following is None or following - cuts[number][side] > p.STROBE_TIMEOUT:
                    tails.append(0)
                    truncated.append(1)
                else:
                    tails.append(max(0, cuts[number][side] + p.PIXEL_SAMPLES - following))
                    truncated.append(0)
            if (tails, truncated) not in options:
                options.append((tails, truncated))
        framed.append(options)

    # model over every expected pixel in order, so that the arbiter history follows the RTL;
    # pixels that a reset flushed before the arbiter paired them are left out
    arbiter = pairing.Arbiter()
    backend = chain.Backend(scene)
    for address, bit in expected.get("ecc_flips", []):
        backend.store.flip(address, bit)
    flushed = allow.get("restart_sequence") or allow.get("restart_pixel")
    paired = {(record.number, record.timestamp) for _, record in run.framed}
    frames_compared = points_compared = mismatches = uncalibrated = 0
    latencies, index_errors, framing_changes, timestamps = [], [], [], []
    history_cleared = False
    unrecorded = []
    previous_sequence = None
    for number, pixel in enumerate(expected["pixels"]):
        angle = pixel["angle"]
        arbiter.registers.ego_velocity = chain.ego_register(scene["ego_velocity"][pixel["scene_pixel"]])
        entry = matched.get(number)
        if entry is None and flushed and within(allow.get("missing"), number) and (
                number not in recorded or (recorded[number][0].number, recorded[number][0].timestamp) not in paired):
            continue
        if entry is not None:
            end_ps, rtl_frame, header, starts = entry
            lost = [bool(header["flags"] & 0x80), bool(header["flags"] & 0x40)]
            rtl_number = header["pixel"]
            if allow.get("restart_sequence") and not history_cleared and previous_sequence is not None \
                    and header["sequence"] <= previous_sequence:
                arbiter.clear()
                history_cleared = True
            previous_sequence = header["sequence"]
        elif number in recorded:
            record, starts, _ = recorded[number]
            lost = [bool(record.flags & 0x80), bool(record.flags & 0x40)]
            rtl_number = record.number
        else:
            starts, lost, rtl_number = pixel["start"], [False, False], number
            unrecorded.append(number)
        cut = cuts[number]
        options = framed[number] if entry is not None else framed[number][:1]
        chosen = None
        for tails, truncated in options:
            trial = copy.deepcopy(arbiter) if len(options) > 1 else arbiter
            up_lists, down_lists, status = pixel_lists(scene, cut, tails, lost, rtl_number, truncated)
            beams = trial.run_pixel(angle, up_lists, down_lists, lost=tuple(lost), status=status)
            records = [pair.record() for pairs in beams for pair in pairs]
            if entry is None:
                chosen = (trial, tails, truncated, None)
                break
            flags = 0
            flags |= 0x80 if lost[0] else 0
            flags |= 0x40 if lost[1] else 0
            flags |= 0x20 if tails[0] and not lost[0] else 0
            flags |= 0x10 if tails[1] and not lost[1] else 0
            flags |= 0x08 if truncated[0] and not lost[0] else 0
            flags |= 0x04 if truncated[1] and not lost[1] else 0
            record = framer.PixelRecord(number=rtl_number, timestamp=header["timestamp"], angle=angle,
                                        left_index=header["left_index"], right_index=header["right_index"],
                                        flags=flags)
            states = [True, False] if within(allow.get("uncalibrated"), number) else [True]
            models = []
            for state in states:
                solved = [solve.solve_record(word, angle, backend.slopes, backend.store.lookup, calibrated=state)
                          for word in records]
                models.append(framer.build_frame(solved, record, sequence=header["sequence"]))
            if chosen is None or rtl_frame in models:
                chosen = (trial, tails, truncated, models)
            if rtl_frame in models:
                break
        arbiter, tails, truncated, models = chosen
        for side in range(2):
            if entry is None or lost[side]:
                continue
            if starts[side] != pixel["start"][side] and not within(allow.get("moved"), number):
                index_errors.append((number, side, starts[side], pixel["start"][side]))
            if bool(tails[side]) != bool(pixel["short_tail"][side]) or truncated[side] != pixel["truncated"][side]:
                framing_changes.append((number, side, tails[side], truncated[side]))
        if entry is None:
            continue

        if header["angle"] != angle:
            run.fail("expected pixel %d: angle %d, RTL %d" % (number, angle, header["angle"]))
        frames_compared += 1
        points_compared += header["count"]
        if rtl_frame not in models:
            mismatches += 1
            run.fail("expected pixel %d (scene pixel %d, frame %d): %s" % (
                number, pixel["scene_pixel"], header["sequence"], describe_difference(models[0], rtl_frame)))
        elif rtl_frame != models[0]:
            uncalibrated += 1
        if not flushed or not within(allow.get("missing"), number):
            timestamps.append((pixel["strobe_ps"], header["timestamp"], header["pixel"], number))

        # latency of the frame from the earlier side's last down-chirp sample at the pins
        last_sample = []
        for side in range(2):
            if lost[side]:
                continue
            origin = sides[side]["origin_s"] * 1e12
            last_sample.append(origin + (cut[side] + p.PIXEL_SAMPLES) * 1e12 / sides[side]["rate_hz"])
        if last_sample:
            latency = (end_ps - min(last_sample)) * 1e-6
            latencies.append((latency, number))
            if latency > LATENCY_LIMIT_US:
                run.fail("expected pixel %d: latency %.3f us over %.0f us" % (number, latency, LATENCY_LIMIT_US))

    deviations = {}
    for number, side, found, wanted in index_errors:
        delay = found - wanted
        key = "%s %+d" % (("left", "right")[side], delay)
        deviations[key] = deviations.get(key, 0) + 1
        if not STROBE_DELAY_MIN <= delay <= STROBE_DELAY_MAX:
            run.fail("expected pixel %d: side %d first sample %d, the strobe gives %d to %d"
                     % (number, side, found, wanted + STROBE_DELAY_MIN, wanted + STROBE_DELAY_MAX))

    # timestamps advance with the strobes, within one run of pixel numbers
    for (strobe_a, stamp_a, pixel_a, a), (strobe_b, stamp_b, pixel_b, b) in zip(timestamps, timestamps[1:]):
        if pixel_b < pixel_a or (allow.get("restart_pixel") and stamp_b < stamp_a):
            continue
        if allow.get("restart_pixel") and any(a <= last and b >= first for first, last in windows(allow.get("missing"))):
            continue
        cycles = (strobe_b - strobe_a) * 1e-12 * DP_HZ
        if abs((stamp_b - stamp_a) - cycles) > TIMESTAMP_TOLERANCE:
            run.fail("timestamps advance by %d cycles for %.1f cycles between strobes" % (stamp_b - stamp_a, cycles))

    # counters that the run decides
    registers = run.registers()
    sent = len(decoded)
    truncated_frames = [sum(1 for _, _, header in decoded if header["flags"] & mask) for mask in (0x08, 0x04)]
    stale = len([number for number in missing if within(allow.get("missing"), number)])
    counter = allow.get("missing_counter", "frames_stale" if allow.get("stale_missing") else None)
    wanted = {
        "frames_built": sent + (stale if counter in ("frames_stale", "frames_disabled") else 0),
        "frames_sent": sent,
        "frames_stale": stale if counter == "frames_stale" else 0,
        "frames_dropped": stale if counter == "frames_dropped" else 0,
        "frames_disabled": stale if counter == "frames_disabled" else 0,
        "left_truncated": truncated_frames[0],
        "right_truncated": truncated_frames[1],
        "left_lost": lost_pixels[0],
        "right_lost": lost_pixels[1],
    }
    if pair_cycles:
        wanted["arbiter_cycles_max"] = max(pair_cycles)
    for name, value in wanted.items():
        if name in free:
            continue
        if name not in registers:
            run.fail("register %s was not read" % name)
        elif registers[name] != value:
            run.fail("register %s reads %d, the run gives %d" % (name, registers[name], value))
    check_events(run, allow, registers)
    if "solve_ecc" in registers:
        corrected, failed = backend.store.counters["corrected"], backend.store.counters["uncorrectable"]
        if (registers["solve_ecc"] & 0xFFFF, registers["solve_ecc"] >> 16) != (corrected, failed):
            run.fail("SOLVE_ECC reads %d corrected and %d failed, the model gives %d and %d" % (
                registers["solve_ecc"] & 0xFFFF, registers["solve_ecc"] >> 16, corrected, failed))
    for name, value in registers.items():
        if name.endswith("align_time_us") and not 0 < value <= RECOVERY_LIMIT_US:
            run.fail("%s is %d, the limit is %d" % (name, value, RECOVERY_LIMIT_US))

    # engine and arbiter cycles
    good_chirps = [(beam, latency) for beam, tag, pending_tag, latency in engines if not tag >> 2 & 1]
    for beam, tag, pending_tag, latency in engines:
        if tag != pending_tag:
            run.fail("engine %d: spectrum tag %05x for chirp tag %05x" % (beam, tag, pending_tag))
    engine_max = max((latency for _, latency in good_chirps), default=None)
    if engine_max is None:
        run.fail("no engine latency measured")
    elif engine_max > ENGINE_LIMIT:
        run.fail("engine latency %d cycles over %d" % (engine_max, ENGINE_LIMIT))
    pair_max = max(pair_cycles, default=None)
    if args.pair_monitor and pair_max is None:
        run.fail("no arbiter cycle count measured")
    elif pair_max is not None and pair_max > PAIR_LIMIT:
        run.fail("arbiter %d cycles over %d" % (pair_max, PAIR_LIMIT))

    run.figures = {
        "scene": pathlib.Path(expected["scene"]).stem,
        "scenario": allow.get("scenario"),
        "pixels_expected": count,
        "frames_received": len(frames),
        "frames_compared": frames_compared,
        "points_compared": points_compared,
        "frame_mismatches": mismatches,
        "frames_missing": len(missing),
        "missing_without_record": unrecorded,
        "lost_pixels": lost_pixels,
        "uncalibrated_frames": uncalibrated,
        "ecc": dict(backend.store.counters),
        "first_sample_delays": deviations,
        "tails_moved_by_delay": len(framing_changes),
        "latency_max_us": max(latencies)[0] if latencies else None,
        "latency_min_us": min(latencies)[0] if latencies else None,
        "engine_chirps": len(good_chirps),
        "engine_max_cycles": engine_max,
        "arbiter_pixels": len(pair_cycles),
        "arbiter_max_cycles": pair_max,
        "losses_with_lists_ahead": ahead,
        "lost_leads": leads,
        "resets_while_waiting": waiting,
        "pairing_state_last": [run.states[-1][1], run.states[-1][0] * 1e-6] if run.states else None,
        "registers": {name: value for name, value in registers.items() if name.endswith("_us")},
        "simulated_us": summary.get("simulated_us"),
        "wall_s": summary.get("wall_s"),
        "speed_us_per_s": summary["simulated_us"] / summary["wall_s"] if summary.get("wall_s") else None,
        "limit_changes": limit_changes,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus")
    parser.add_argument("output")
    parser.add_argument("--pair-monitor", action="store_true", help="arbiter cycles must be measured")
    args = parser.parse_args()

    run = Run(args.stimulus, args.output)
    try:
        check(run, args)
    except Exception as error:
        run.fail("checker stopped: %r" % error)
    (run.output / "figures.json").write_text(json.dumps(run.figures, indent=1) + "\n")
    for text in run.failures[:200]:
        print("FAIL", text)
    for key, value in run.figures.items():
        print("%s %s" % (key, value))
    passed = 0 if run.failures else 1
    print("%d passed, %d failed" % (passed, 1 - passed))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
