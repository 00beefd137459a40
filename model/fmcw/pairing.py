import math
from dataclasses import dataclass, field

from fmcw import params

DIRECT = 0
UP_FOLDED = 1
DOWN_FOLDED = 2

LANES = params.BEAMS_PER_SIDE
PEAKS = params.PEAKS_PER_CHIRP
COST_MAX = 31
BUCKETS = COST_MAX + 1
AGE_MAX = 15
VARIATION_HALF = 2047
COS_TABLE_BITS = 9
UNIT_ONE = 1 << 16

CONTROL_JOINT = 1 << 0
CONTROL_NEAR_FOLD = 1 << 1
CONTROL_SHARED = 1 << 2
CONTROL_CLAIMS = 1 << 3
CONTROL_RESOLVE = 1 << 4
CONTROL_CLEAR = 1 << 8
CONTROL_RESET = CONTROL_JOINT | CONTROL_NEAR_FOLD | CONTROL_SHARED | CONTROL_CLAIMS | CONTROL_RESOLVE


@dataclass
class Registers:
    control: int = CONTROL_RESET
    range_low: int = math.floor(params.range_to_bins(params.RANGE_MIN, -params.SLOPE_ERROR_MAX) * 128)
    range_high: int = math.ceil(params.range_to_bins(params.RANGE_MAX, params.SLOPE_ERROR_MAX) * 128)
    doppler_limit: int = math.ceil(params.velocity_to_bins(params.VELOCITY_MAX) * 128)
    ego_velocity: int = 0
    ego_scale: int = round(params.velocity_to_bins(1.0) * 128 / 1024 * (1 << 14))
    ego_tolerance: int = 128
    continuity_window: int = 64
    continuity_cap: int = 8
    magnitude_cap: int = 15
    magnitude_gate: int = 64
    spread_cap: int = 1024
    resolve_pixels: int = 2
    resolve_margin: int = 6
    resolve_shift: int = 3
    beam_margin: int = 8
    claim_window: int = 64
    crosstalk_ratio: int = 64
    copy_window: int = 10
    copy_ratio: int = 16
    cos_elevation: list = field(default_factory=lambda: [
        round(math.cos(params.radians(params.beam_elevation_deg(beam))) * UNIT_ONE)
        for beam in range(params.BEAMS)])


# offset, field, width, signed
REGISTER_MAP = [
    (0x200, "control", 9, False),
    (0x201, "range_low", 16, False),
    (0x202, "range_high", 16, False),
    (0x203, "doppler_limit", 16, False),
    (0x204, "ego_velocity", 16, True),
    (0x205, "ego_scale", 16, False),
    (0x206, "ego_tolerance", 8, False),
    (0x207, "continuity_window", 10, False),
    (0x208, "continuity_cap", 4, False),
    (0x209, "magnitude_cap", 4, False),
    (0x20A, "magnitude_gate", 8, False),
    (0x20B, "spread_cap", 11, False),
    (0x20C, "resolve_pixels", 4, False),
    (0x20D, "resolve_margin", 10, False),
    (0x20E, "resolve_shift", 3, False),
    (0x20F, "beam_margin", 10, False),
    (0x210, "claim_window", 10, False),
    (0x211, "crosstalk_ratio", 8, False),
    (0x212, "copy_window", 6, False),
    (0x213, "copy_ratio", 8, False),
]
COS_ELEVATION_BASE = 0x218
COUNTER_BASE = 0x220
COUNTER_NAMES = ["pairs", "ambiguous", "near_fold", "shared", "claimed",
                 "track_decided", "beam_decided", "swapped", "lone", "cycles_max"]


def write_register(registers, offset, value):
    if COS_ELEVATION_BASE <= offset < COS_ELEVATION_BASE + params.BEAMS:
        registers.cos_elevation[offset - COS_ELEVATION_BASE] = value & 0x1FFFF
        return
    for address, name, width, signed in REGISTER_MAP:
        if address == offset:
            value &= (1 << width) - 1
            if signed and value >> (width - 1):
                value -= 1 << width
            setattr(registers, name, value)
            return
    raise KeyError("no pairing register at 0x%03X" % offset)


# tables

def cos_azimuth_table():
    table = []
    for index in range(1 << COS_TABLE_BITS):
        word = (index << (16 - COS_TABLE_BITS)) + (1 << (15 - COS_TABLE_BITS))
        table.append(round(math.cos(params.radians(params.azimuth_deg(word))) * UNIT_ONE))
    return table


def scallop_table():
    samples = params.CHIRP_SAMPLES
    window = [0.54 - 0.46 * math.cos(2.0 * math.pi * n / samples) for n in range(samples)]
    peak = sum(window)
    table = []
    for fraction in range(-32, 32):
        offset = fraction / 64.0
        real = sum(w * math.cos(2.0 * math.pi * offset * n / samples) for n, w in enumerate(window))
        imag = sum(w * math.sin(2.0 * math.pi * offset * n / samples) for n, w in enumerate(window))
        loss = -math.log2((real * real + imag * imag) / (peak * peak))
        table.append(round(loss * (1 << params.MAG_FRAC_BITS)))
    return table


COS_AZIMUTH = cos_azimuth_table()
SCALLOP = scallop_table()


# words

@dataclass(frozen=True)
class Candidate:
    position: int
    magnitude: int
    low_band: bool = False


@dataclass
class Pair:
    beam: int
    index: int
    reading: int
    ambiguous: bool
    near_fold: bool
    shared: bool
    up_position: int
    down_position: int
    up_magnitude: int
    down_magnitude: int
    range_sum: int
    doppler_sum: int
    up_peak: int = -1
    down_peak: int = -1
    match: int = -1
    track: tuple = (0, 0, 0)
    decided_by: str = ""
    firm: bool = False
    status: int = 0

    def record(self):
        return pack_pair(self)


@dataclass
class HistoryEntry:
    up_position: int
    down_position: int
    reading: int
    firm: bool
    age: int = 0
    variation_direct: int = 0
    variation_folded: int = 0

    @property
    def range_sum(self):
        return reading_values(self.up_position, self.down_position, self.reading)[0]

    @property
    def doppler_sum(self):
        return reading_values(self.up_position, self.down_position, self.reading)[1]


def pack_pair(pair):
    word = (pair.beam & 7) << 61
    word |= (pair.index & 7) << 58
    word |= (pair.reading & 3) << 56
    word |= int(pair.ambiguous) << 55
    word |= int(pair.near_fold) << 54
    word |= int(pair.shared) << 53
    word |= (pair.up_position & 0x7FFF) << 38
    word |= (pair.down_position & 0x7FFF) << 23
    word |= (pair.up_magnitude & 0x3FF) << 13
    word |= (pair.down_magnitude & 0x3FF) << 3
    word |= pair.status & 7
    return word


def unpack_pair(word):
    up = (word >> 38) & 0x7FFF
    down = (word >> 23) & 0x7FFF
    reading = (word >> 56) & 3
    range_sum, doppler_sum = reading_values(up, down, reading)
    return Pair(beam=(word >> 61) & 7, index=(word >> 58) & 7, reading=reading,
                ambiguous=bool((word >> 55) & 1), near_fold=bool((word >> 54) & 1),
                shared=bool((word >> 53) & 1), up_position=up, down_position=down,
                up_magnitude=(word >> 13) & 0x3FF, down_magnitude=(word >> 3) & 0x3FF,
                range_sum=range_sum, doppler_sum=doppler_sum, status=word & 7)


def candidates_from_words(words):
    up, down = [], []
    for word in words:
        if (word >> 43) & 1:
            continue
        candidate = Candidate(position=(word >> 28) & 0x7FFF, magnitude=(word >> 18) & 0x3FF,
                              low_band=bool((word >> 17) & 1))
        (down if (word >> 16) & 1 else up).append(candidate)
    return up, down


# readings and terms

def reading_values(up, down, reading):
    if reading == DIRECT:
        return up + down, down - up
    if reading == UP_FOLDED:
        return down - up, down + up
    return up - down, -(up + down)


def readings(up, down):
    result = [(DIRECT, up + down, down - up)]
    if down > up:
        result.append((UP_FOLDED, down - up, down + up))
    elif up > down:
        result.append((DOWN_FOLDED, up - down, -(up + down)))
    return result


def folded_reading(up, down):
    return UP_FOLDED if down > up else DOWN_FOLDED


def corrected_magnitude(candidate):
    fraction = ((candidate.position + 32) & 63) - 32
    return candidate.magnitude + SCALLOP[fraction + 32]


def steadier(direct, folded, margin, shift):
    if folded + (folded >> shift) + margin <= direct:
        return "folded"
    if direct + (direct >> shift) + margin <= folded:
        return "direct"
    return None


def expected_doppler(registers, angle_word):
    boresight = (registers.ego_velocity * registers.ego_scale) >> 14
    azimuth = (boresight * COS_AZIMUTH[(angle_word & 0xFFFF) >> (16 - COS_TABLE_BITS)]) >> 16
    return [(azimuth * registers.cos_elevation[beam]) >> 16 for beam in range(params.BEAMS)]


@dataclass
class Entry:
    up_peak: int
    down_peak: int
    reading: int
    ambiguous: bool
    range_sum: int
    doppler_sum: int
    cost: int
    match: int
    track: tuple
    decided_by: str
    firm: bool

    @property
    def index(self):
        return self.up_peak * PEAKS + self.down_peak

    @property
    def rank(self):
        return (self.cost, self.index)


class Lane:
    def __init__(self, registers, beam, expected, slots):
        self.registers = registers
        self.beam = beam
        self.expected = expected
        self.slots = slots
        self.swaps = 0
        self.lone = 0
        self.cycles = lane_cycles(0, 0, 0, 0, 0)

    def match(self, up, down):
        window = self.registers.continuity_window
        found = []
        for slot, entry in enumerate(self.slots):
            if entry is None:
                continue
            up_distance = abs(up - entry.up_position)
            down_distance = abs(down - entry.down_position)
            if up_distance <= window and down_distance <= window:
                found.append((up_distance + down_distance, slot))
                if len(found) == 2:
                    break
        return min(found)[1] if found else -1

    def evaluate(self, up_peak, down_peak, up, down):
        registers = self.registers
        magnitude = abs(corrected_magnitude(up) - corrected_magnitude(down))
        if magnitude >= registers.magnitude_gate:
            return None
        slot = self.match(up.position, down.position)
        entry = self.slots[slot] if slot >= 0 else None

        # track evidence, the doppler variation of both readings
        track = (0, 0, 0)
        preferred = None
        if entry is not None:
            up_step = up.position - entry.up_position
            down_step = down.position - entry.down_position
            direct = entry.variation_direct + abs(down_step - up_step)
            folded = entry.variation_folded + abs(down_step + up_step)
            if direct > VARIATION_HALF or folded > VARIATION_HALF:
                direct, folded = direct >> 1, folded >> 1
            track = (min(entry.age + 1, AGE_MAX), direct, folded)
            if registers.control & CONTROL_RESOLVE and track[0] >= registers.resolve_pixels:
                preferred = steadier(direct, folded, registers.resolve_margin, registers.resolve_shift)

        scored = []
        for reading, range_sum, doppler_sum in readings(up.position, down.position):
            if not registers.range_low <= range_sum <= registers.range_high:
                continue
            if abs(doppler_sum) > registers.doppler_limit:
                continue
            ego = min(abs(doppler_sum - self.expected), registers.ego_tolerance) >> 4
            evidence = registers.continuity_cap
            if preferred is not None and (preferred == "direct") == (reading == DIRECT):
                evidence = 0
            history = registers.continuity_cap
            if entry is not None and entry.firm:
                distance = abs(range_sum - entry.range_sum) + abs(doppler_sum - entry.doppler_sum)
                history = min(distance >> 5, registers.continuity_cap)
            scored.append((ego, evidence, history, reading, range_sum, doppler_sum))
        if not scored:
            return None

        # ordered discriminators, then the direct reading on a tie
        scored.sort(key=lambda item: item[:4])
        ego, evidence, history, reading, range_sum, doppler_sum = scored[0]
        decided_by = ""
        if len(scored) == 2:
            names = ("ego", "track", "history")
            decided_by = next((name for name, mine, other in zip(names, scored[0], scored[1])
                               if mine != other), "")
        ambiguous = len(scored) == 2 and not decided_by
        firm = not ambiguous and decided_by != "track"

        continuity = evidence if preferred is not None else history
        cost = min((ego >> 1) + continuity + min(magnitude, registers.magnitude_cap), COST_MAX)
        return Entry(up_peak, down_peak, reading, ambiguous, range_sum, doppler_sum, cost, slot,
                     track, decided_by, firm)

    def spread(self, first, second):
        return min(abs(first.doppler_sum - second.doppler_sum), self.registers.spread_cap) >> 7

    def joint(self, entry, table, up_taken, down_taken):
        a, b = entry.up_peak, entry.down_peak
        row = [item for (i, j), item in table.items() if i == a and j != b and not down_taken[j]]
        if not row:
            return None
        across = min(row, key=lambda item: item.rank)
        b2 = across.down_peak

        # second up peak from column b, then from column b2
        best, best_gain = None, 0
        for column in (b, b2):
            options = [item for (i, j), item in table.items() if j == column and i != a and not up_taken[i]]
            if not options:
                continue
            a2 = min(options, key=lambda item: item.rank).up_peak
            partner = table.get((a2, b2))
            other = table.get((a2, b))
            if partner is None or other is None:
                continue
            keep = entry.cost + partner.cost + self.spread(entry, partner)
            swap = across.cost + other.cost + self.spread(across, other)
            if keep - swap > best_gain:
                best, best_gain = (across, other), keep - swap
        return best

    def pair(self, up_list, down_list):
        registers = self.registers
        control = registers.control
        ups = [c for c in up_list if not c.low_band][:PEAKS]
        downs = [c for c in down_list if not c.low_band][:PEAKS]
        up_low = next((c for c in up_list if c.low_band), None)
        down_low = next((c for c in down_list if c.low_band), None)

        # costing into buckets, in index order
        table = {}
        buckets = [[] for _ in range(BUCKETS)]
        for up_peak, up in enumerate(ups):
            for down_peak, down in enumerate(downs):
                entry = self.evaluate(up_peak, down_peak, up, down)
                if entry is not None:
                    table[(up_peak, down_peak)] = entry
                    buckets[entry.cost].append(entry)

        up_taken = [False] * len(ups)
        down_taken = [False] * len(downs)
        up_taker = [None] * len(ups)
        down_taker = [None] * len(downs)
        chosen = []

        def take(entry, near_fold=False, shared=False):
            chosen.append((entry, near_fold, shared))
            if entry.up_peak >= 0:
                up_taken[entry.up_peak] = True
                up_taker[entry.up_peak] = up_taker[entry.up_peak] or entry
            if entry.down_peak >= 0:
                down_taken[entry.down_peak] = True
                down_taker[entry.down_peak] = down_taker[entry.down_peak] or entry

        # greedy walk
        visited = 0
        for entry in (entry for bucket in buckets for entry in bucket):
            if len(chosen) >= params.POINTS_PER_BEAM:
                break
            visited += 1
            if up_taken[entry.up_peak] or down_taken[entry.down_peak]:
                continue
            swap = self.joint(entry, table, up_taken, down_taken) if control & CONTROL_JOINT else None
            if swap is None:
                take(entry)
                continue
            self.swaps += 1
            take(swap[0])
            if len(chosen) < params.POINTS_PER_BEAM:
                take(swap[1])
        takes = len(chosen)

        # near-fold recovery, each low-band candidate used once
        if control & CONTROL_NEAR_FOLD:
            for lone_up, low, peaks, taken in ((True, down_low, ups, up_taken),
                                               (False, up_low, downs, down_taken)):
                if low is None or len(chosen) >= params.POINTS_PER_BEAM:
                    continue
                best = None
                for peak, candidate in enumerate(peaks):
                    if taken[peak]:
                        continue
                    if lone_up:
                        entry = self.evaluate(peak, -1, candidate, low)
                    else:
                        entry = self.evaluate(-1, peak, low, candidate)
                    if entry is not None and (best is None or entry.cost < best.cost):
                        best = entry
                if best is not None:
                    take(best, near_fold=True)

        # shared-peak recovery, a second return backed by the history
        if control & CONTROL_SHARED:
            for lone_up in (True, False):
                lone_taken, takers = (up_taken, down_taker) if lone_up else (down_taken, up_taker)
                for peak in range(len(lone_taken)):
                    if len(chosen) >= params.POINTS_PER_BEAM:
                        break
                    if lone_taken[peak]:
                        continue
                    options = []
                    for other, taker in enumerate(takers):
                        entry = table.get((peak, other) if lone_up else (other, peak))
                        if entry is None or entry.match < 0 or taker is None or taker.match == entry.match:
                            continue
                        options.append(entry)
                    if options:
                        take(min(options, key=lambda item: item.rank), shared=True)

        self.lone = up_taken.count(False) + down_taken.count(False)
        self.cycles = lane_cycles(len(ups), len(downs), visited, sum(1 for b in buckets if b), takes)
        result = []
        for entry, near_fold, shared in chosen:
            up = ups[entry.up_peak] if entry.up_peak >= 0 else up_low
            down = downs[entry.down_peak] if entry.down_peak >= 0 else down_low
            result.append(Pair(beam=self.beam, index=0, reading=entry.reading, ambiguous=entry.ambiguous,
                               near_fold=near_fold, shared=shared, up_position=up.position,
                               down_position=down.position, up_magnitude=up.magnitude,
                               down_magnitude=down.magnitude, range_sum=entry.range_sum,
                               doppler_sum=entry.doppler_sum, up_peak=entry.up_peak,
                               down_peak=entry.down_peak, match=entry.match, track=entry.track,
                               decided_by=entry.decided_by, firm=entry.firm))
        return result


class Arbiter:
    """Both arbiters of the sensor, beams 0 to 3 on the left and 4 to 7 on the right."""

    def __init__(self, registers=None):
        self.registers = registers if registers is not None else Registers()
        self.history = [[] for _ in range(params.BEAMS)]
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.last_cycles = 0
        self.last_claimed = []

    def clear(self):
        self.history = [[] for _ in range(params.BEAMS)]

    def slots(self, beam):
        slots = []
        for source in (beam, beam - 1, beam + 1):
            entries = self.history[source] if 0 <= source < params.BEAMS else []
            slots.extend(entries + [None] * (PEAKS - len(entries)))
        return slots

    def run_pixel(self, angle_word, up_lists, down_lists, lost=(False, False), status=None):
        registers = self.registers
        if registers.control & CONTROL_CLEAR:
            self.clear()
            registers.control &= ~CONTROL_CLEAR
        expected = expected_doppler(registers, angle_word)

        lanes, pairs = [], []
        for beam in range(params.BEAMS):
            if lost[beam // LANES]:
                lanes.append(None)
                pairs.append([])
                continue
            lane = Lane(registers, beam, expected[beam], self.slots(beam))
            lanes.append(lane)
            pairs.append(lane.pair(up_lists[beam], down_lists[beam]))

        # claims, all decided on the pairs before any removal
        survivors = []
        self.last_claimed = []
        for beam in range(params.BEAMS):
            kept = []
            for pair in pairs[beam]:
                if registers.control & CONTROL_CLAIMS and self.claimed(pair, beam, pairs, up_lists, down_lists, lost):
                    self.last_claimed.append(pair)
                else:
                    kept.append(pair)
            for index, pair in enumerate(kept):
                pair.index = index
                pair.status = status[beam] if status is not None else 0
            survivors.append(kept)

        # fold test against the neighbouring beams
        if registers.control & CONTROL_RESOLVE:
            decisions = [[self.beam_reading(pair, beam, survivors) for pair in survivors[beam]]
                         for beam in range(params.BEAMS)]
            for beam in range(params.BEAMS):
                for pair, reading in zip(survivors[beam], decisions[beam]):
                    if reading is None:
                        continue
                    pair.reading = reading
                    pair.range_sum, pair.doppler_sum = reading_values(pair.up_position, pair.down_position, reading)
                    pair.ambiguous = False
                    pair.decided_by = "beam"
                    pair.firm = True

        # history of the next pixel
        for beam in range(params.BEAMS):
            self.history[beam] = [] if lanes[beam] is None else [
                HistoryEntry(pair.up_position, pair.down_position, pair.reading, pair.firm, *pair.track)
                for pair in survivors[beam]]

        self.count(lanes, survivors)
        return survivors

    def count(self, lanes, survivors):
        counters = self.counters
        counters["claimed"] += len(self.last_claimed)
        for lane, pairs in zip(lanes, survivors):
            if lane is None:
                continue
            counters["swapped"] += lane.swaps
            counters["lone"] += lane.lone
            for pair in pairs:
                counters["pairs"] += 1
                counters["ambiguous"] += pair.ambiguous
                counters["near_fold"] += pair.near_fold
                counters["shared"] += pair.shared
                counters["track_decided"] += pair.decided_by == "track"
                counters["beam_decided"] += pair.decided_by == "beam"
        self.last_cycles = pixel_cycles([None if lane is None else lane.cycles for lane in lanes])
        counters["cycles_max"] = max(counters["cycles_max"], self.last_cycles)

    def claimed(self, pair, beam, pairs, up_lists, down_lists, lost):
        registers = self.registers
        ratio = registers.crosstalk_ratio
        strength = pair.up_magnitude + pair.down_magnitude
        up_near, down_near = [False, False], [False, False]
        for side, neighbour in enumerate((beam - 1, beam + 1)):
            if not 0 <= neighbour < params.BEAMS or lost[neighbour // LANES]:
                continue

            # exact copy of a neighbour pair, claimed below the ratio
            for other in pairs[neighbour]:
                if abs(other.up_position - pair.up_position) <= registers.copy_window \
                        and abs(other.down_position - pair.down_position) <= registers.copy_window \
                        and other.up_magnitude + other.down_magnitude >= strength + registers.copy_ratio:
                    return True

            # both peaks explained by stronger candidates of this one neighbour, because crosstalk
            # copies the beats of a single beam into both chirps
            up_explained = any(abs(candidate.position - pair.up_position) <= registers.claim_window
                               and candidate.magnitude >= pair.up_magnitude + registers.crosstalk_ratio
                               for candidate in up_lists[neighbour][:PEAKS + 1])
            down_explained = any(abs(candidate.position - pair.down_position) <= registers.claim_window
                                 and candidate.magnitude >= pair.down_magnitude + registers.crosstalk_ratio
                                 for candidate in down_lists[neighbour][:PEAKS + 1])
            if up_explained and down_explained:
                return True

            # peaks 1 to 4 ratios below a candidate of this neighbour, for the cross rule
            up_near[side] = any(abs(candidate.position - pair.up_position) <= registers.claim_window
                                and pair.up_magnitude + ratio <= candidate.magnitude
                                < pair.up_magnitude + 4 * ratio
                                for candidate in up_lists[neighbour][:PEAKS + 1])
            down_near[side] = any(abs(candidate.position - pair.down_position) <= registers.claim_window
                                  and pair.down_magnitude + ratio <= candidate.magnitude
                                  < pair.down_magnitude + 4 * ratio
                                  for candidate in down_lists[neighbour][:PEAKS + 1])

        # an up copy of one neighbour paired with a down copy of the other, whose other-chirp copies
        # are missing or merged
        return up_near[0] and down_near[1] or up_near[1] and down_near[0]

    def beam_reading(self, pair, beam, survivors):
        if not pair.ambiguous:
            return None
        registers = self.registers
        strength = pair.up_magnitude + pair.down_magnitude
        direct = folded = 0
        for neighbour in (beam - 1, beam + 1):
            if not 0 <= neighbour < params.BEAMS:
                continue
            best, best_distance = None, 0
            for other in survivors[neighbour]:
                up_distance = abs(other.up_position - pair.up_position)
                down_distance = abs(other.down_position - pair.down_position)
                if up_distance > registers.continuity_window or down_distance > registers.continuity_window:
                    continue
                if abs(other.up_magnitude + other.down_magnitude - strength) >= 2 * registers.crosstalk_ratio:
                    continue
                if best is None or up_distance + down_distance < best_distance:
                    best, best_distance = other, up_distance + down_distance
            if best is None:
                continue
            up_step = best.up_position - pair.up_position
            down_step = best.down_position - pair.down_position
            direct += abs(down_step - up_step)
            folded += abs(down_step + up_step)
        choice = steadier(direct, folded, registers.beam_margin, registers.resolve_shift)
        if choice == "folded":
            return folded_reading(pair.up_position, pair.down_position)
        return DIRECT if choice == "direct" else None


# pass lengths in pt_clk cycles; an engine costs its second beam while it walks the first
START_CYCLES = 51
COSTING_LATENCY = 12
JOINT_CYCLES = 10
RECOVERY_CYCLES = 2 * (PEAKS + 4) + 2 * PEAKS + 3
DRAIN_CYCLES = 13
# one bank a side: four sub-passes of eight steps per pass, and the output in two lanes that
# starts after fold step 51 with the last twelve steps beside it
COPY_CYCLES = 4 * PEAKS + 1
FOLD_CYCLES = 4 * PEAKS - 12 + 9
OUTPUT_CYCLES = 2 * PEAKS + 4


def lane_cycles(ups, downs, visited, buckets, takes):
    costing = ups * downs + 2 * PEAKS + COSTING_LATENCY
    walk = visited + JOINT_CYCLES * takes + RECOVERY_CYCLES
    return costing, walk


def engine_cycles(first, second):
    return START_CYCLES + COSTING_LATENCY + max(first[1], second[0]) + second[1] + DRAIN_CYCLES


def pixel_cycles(lane_counts):
    idle = lane_cycles(0, 0, 0, 0, 0)
    lanes = [idle if count is None else count for count in lane_counts]
    engines = [engine_cycles(lanes[beam], lanes[beam + 1]) for beam in range(0, len(lanes) - 1, 2)]
    return max(engines, default=0) + COPY_CYCLES + FOLD_CYCLES + OUTPUT_CYCLES


PAIR_CYCLES_WORST = pixel_cycles([lane_cycles(PEAKS, PEAKS, PEAKS * PEAKS, BUCKETS, PEAKS)] * params.BEAMS)
