import math
import sys

import numpy as np

from . import params

# formats
SAMPLE_BITS = params.SAMPLE_BITS
DATA_BITS = 18
COEF_BITS = 18
COEF_FRAC = 17
WINDOW_SHIFT = 12
TWIDDLE_FRAC = 16
PRODUCT_FRAC = 3
POWER_BITS = 36

# passes
POINTS = params.FFT_POINTS
PASS_RADIX = (4, 4, 4, 4, 2)
PASS_SHIFT = (2, 2, 2, 2, 1)
BUTTERFLIES = POINTS // 4
SPLIT_SHIFT = PRODUCT_FRAC + 1

# memory
BANKS = 4
BANK_WORDS = 512
DATA_WORDS = POINTS // BANKS
TABLE_LOW = 128
TABLE_HIGH = 256

# schedule, in dp_clk cycles
END_BEAT_DELAY = 1
WINDOW_LATENCY = 7
PASS_GAP = 12
SPLIT_BEATS = 256
OUTPUT_LATENCY = 18

DATA_MAX = (1 << (DATA_BITS - 1)) - 1


def _check(name, value, bits, signed=True):
    value = np.asarray(value)
    if value.size == 0:
        return
    low = -(1 << (bits - 1)) if signed else 0
    high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
    if value.min() < low or value.max() > high:
        raise OverflowError(f"{name} leaves {bits} bits: {value.min()} .. {value.max()}")


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# window

def window_coefficients():
    n = np.arange(params.CHIRP_SAMPLES)
    ideal = 0.54 - 0.46 * np.cos(2.0 * math.pi * n / (params.CHIRP_SAMPLES - 1))
    coef = np.floor(ideal * ((1 << COEF_FRAC) - 1) + 0.5).astype(np.int64)
    _check("window coefficient", coef, COEF_BITS)
    return coef


def window(samples):
    samples = np.asarray(samples, dtype=np.int64)
    _check("sample", samples, SAMPLE_BITS)
    return round_shift(samples * window_coefficients(), WINDOW_SHIFT)


def pack(windowed):
    windowed = np.asarray(windowed, dtype=np.int64)
    return np.stack((windowed[..., 0::2], windowed[..., 1::2]), axis=-1)


# addressing

def digit_reverse(n):
    n = np.asarray(n)
    return ((n >> 7) & 3) | (((n >> 5) & 3) << 2) | (((n >> 3) & 3) << 4) \
        | (((n >> 1) & 3) << 6) | ((n & 1) << 8)


def bank(address):
    """Bank of an address in a map that keeps k and 512 - k apart. This is not
    the engine's map, which is d0 ^ d1 ^ d2 ^ d3 ^ 2 d4 (fft_pkg::bank_of) and
    keeps k and 511 - k apart instead. No model output depends on either."""
    a = np.asarray(address)
    bit = [(a >> i) & 1 for i in range(9)]
    return (bit[0] ^ bit[3] ^ bit[4] ^ bit[7]) | ((bit[1] ^ bit[2] ^ bit[5] ^ bit[6] ^ bit[8]) << 1)


def local_address(address):
    return np.asarray(address) >> 2


def pass_addresses(p):
    c = np.arange(BUTTERFLIES)
    if PASS_RADIX[p] == 2:
        a = 2 * c
        return np.stack((a, a + 1, a + 256, a + 257), axis=1)
    span = 4 ** p
    base = ((c // span) * span * 4) + (c % span)
    return base[:, None] + span * np.arange(4)[None, :]


def twiddle_index(p):
    c = np.arange(BUTTERFLIES)
    if PASS_RADIX[p] == 2:
        return c
    span = 4 ** p
    return (c % span) * (64 // span)


def table_addresses(p):
    """Table words read from banks 0 to 2 of the collecting set, per cycle."""
    c = np.arange(BUTTERFLIES)
    if PASS_RADIX[p] == 2:
        low = np.full_like(c, TABLE_LOW)
        return np.stack((low, TABLE_HIGH + c, TABLE_HIGH + c), axis=1)
    return np.repeat((TABLE_LOW + twiddle_index(p))[:, None], 3, axis=1)


def window_word(n):
    """Window table word and half for sample n."""
    n = np.asarray(n)
    upper = (n >> 9) & 1
    index = np.where(upper == 1, ~(n >> 1) & 0xFF, (n >> 1) & 0xFF)
    return TABLE_HIGH + index, (n & 1) ^ upper


def pass_exponents(p):
    """Twiddle exponents in units of 2*pi/512 for slots 0 to 3."""
    index = twiddle_index(p)
    if PASS_RADIX[p] == 2:
        zero = np.zeros_like(index)
        return np.stack((zero, zero, 2 * index, 2 * index + 1), axis=1)
    return 2 * index[:, None] * np.arange(4)[None, :]


# twiddles

def twiddle(exponent, size):
    angle = 2.0 * math.pi * np.asarray(exponent, dtype=np.float64) / size
    real = np.floor(np.cos(angle) * (1 << TWIDDLE_FRAC) + 0.5).astype(np.int64)
    imag = np.floor(-np.sin(angle) * (1 << TWIDDLE_FRAC) + 0.5).astype(np.int64)
    return real, imag


def twiddle_sums(exponent, size):
    real, imag = twiddle(exponent, size)
    plus, minus = real + imag, imag - real
    _check("twiddle", real, DATA_BITS)
    _check("twiddle sum", plus, DATA_BITS)
    _check("twiddle difference", minus, DATA_BITS)
    return plus, minus


def complex_multiply(data, plus, minus):
    """Three-multiplication product, floored to PRODUCT_FRAC fraction bits."""
    a, b = data[..., 0], data[..., 1]
    real = (plus - minus) >> 1
    _check("multiplier data", a, DATA_BITS)
    _check("multiplier data", b, DATA_BITS)
    _check("multiplier pre-add", a + b, DATA_BITS)
    common = real * (a + b)
    out_real = common - b * plus
    out_imag = common + a * minus
    shift = TWIDDLE_FRAC - PRODUCT_FRAC
    return np.stack((out_real >> shift, out_imag >> shift), axis=-1)


def times_minus_j(value):
    return np.stack((value[..., 1], -value[..., 0]), axis=-1)


# passes

def load(z):
    """Places the packed chirp at its digit-reversed addresses."""
    z = np.asarray(z, dtype=np.int64)
    memory = np.empty_like(z)
    memory[..., digit_reverse(np.arange(POINTS)), :] = z
    return memory


def butterfly_pass(memory, p):
    address = pass_addresses(p)
    exponent = pass_exponents(p)
    x = memory[..., address, :]
    plus, minus = twiddle_sums(exponent, POINTS)
    s0 = x[..., 0, :] << PRODUCT_FRAC
    if PASS_RADIX[p] == 4:
        s1 = complex_multiply(x[..., 1, :], plus[:, 1], minus[:, 1])
    else:
        s1 = complex_multiply(x[..., 1, :], plus[:, 0], minus[:, 0])
    s2 = complex_multiply(x[..., 2, :], plus[:, 2], minus[:, 2])
    s3 = complex_multiply(x[..., 3, :], plus[:, 3], minus[:, 3])
    u0, u1, u2, u3 = s0 + s2, s0 - s2, s1 + s3, s1 - s3
    _check("butterfly first level", np.stack((u0, u1, u2, u3)), DATA_BITS + PRODUCT_FRAC)
    if PASS_RADIX[p] == 4:
        y = (u0 + u2, u1 + times_minus_j(u3), u0 - u2, u1 - times_minus_j(u3))
    else:
        y = (u0, u2, u1, u3)
    y = np.stack(y, axis=-2)
    _check("butterfly sum", y, DATA_BITS + PRODUCT_FRAC + 1)
    y = round_shift(y, PRODUCT_FRAC + PASS_SHIFT[p])
    _check("pass output", y, DATA_BITS)
    out = memory.copy()
    out[..., address, :] = y
    return out


def fft_passes(z):
    """Packed chirp [..., 512, 2] to its scaled 512-point spectrum, natural order."""
    memory = load(z)
    for p in range(len(PASS_RADIX)):
        memory = butterfly_pass(memory, p)
    return memory


# real split

def split_pair(a, b, k):
    """Bins k and 512-k from Z[k] and Z[512-k]."""
    sum_ = np.stack((a[..., 0] + b[..., 0], a[..., 1] - b[..., 1]), axis=-1)
    difference = np.stack((a[..., 0] - b[..., 0], a[..., 1] + b[..., 1]), axis=-1)
    plus, minus = twiddle_sums(k, 2 * POINTS)
    q = complex_multiply(difference, plus, minus)
    scaled = (sum_ << PRODUCT_FRAC) + (1 << (SPLIT_SHIFT - 1))
    low = np.stack((scaled[..., 0] + q[..., 1], scaled[..., 1] - q[..., 0]), axis=-1)
    high = np.stack((scaled[..., 0] - q[..., 1], (1 << (SPLIT_SHIFT - 1)) - (sum_[..., 1] << PRODUCT_FRAC)
                     - q[..., 0]), axis=-1)
    _check("split sum", np.stack((low, high)), DATA_BITS + PRODUCT_FRAC + 1)
    low, high = low >> SPLIT_SHIFT, high >> SPLIT_SHIFT
    _check("split output", low, DATA_BITS)
    _check("split output", high, DATA_BITS)
    return low, high


def split(z):
    """Real-input spectrum X[0..511] from the packed spectrum Z."""
    z = np.asarray(z, dtype=np.int64)
    k = np.arange(POINTS // 2 + 1)
    low, high = split_pair(z[..., k, :], z[..., (POINTS - k) % POINTS, :], k)
    x = np.empty_like(z)
    x[..., k, :] = low
    x[..., POINTS - k[1:-1], :] = high[..., 1:-1, :]
    return x


def power(x):
    x = np.asarray(x, dtype=np.int64)
    p = x[..., 0] * x[..., 0] + x[..., 1] * x[..., 1]
    _check("power", p, POWER_BITS, signed=False)
    return p


def spectrum(samples):
    """1,024 samples of one chirp [..., 1024] to the power spectrum [..., 512]."""
    return power(split(fft_passes(pack(window(samples)))))


def beats(power_spectrum):
    """Spectrum stream order: bin a with bins a and 512-a (256 for a = 0)."""
    power_spectrum = np.asarray(power_spectrum)
    a = np.arange(POINTS // 2)
    high = np.where(a == 0, POINTS // 2, POINTS - a)
    return a, power_spectrum[..., a], power_spectrum[..., high]


# tables in the spare bank words

def bank_tables():
    """Initial contents of the four banks, 36-bit words, data words zero."""
    words = np.zeros((BANKS, BANK_WORDS), dtype=np.int64)
    mask = (1 << DATA_BITS) - 1

    def put(bank_number, start, plus, minus):
        words[bank_number, start:start + len(plus)] = (plus & mask) | ((minus & mask) << DATA_BITS)

    u = np.arange(64)
    for slot in (1, 2, 3):
        put(slot - 1, TABLE_LOW, *twiddle_sums(2 * slot * u, POINTS))
    put(0, TABLE_HIGH, *twiddle_sums(np.arange(256), 2 * POINTS))
    v = np.arange(128)
    put(1, TABLE_HIGH, *twiddle_sums(2 * v, POINTS))
    put(2, TABLE_HIGH, *twiddle_sums(2 * v + 1, POINTS))
    coef = window_coefficients()
    put(3, TABLE_HIGH, coef[0:512:2], coef[1:512:2])
    return words


def write_tables(directory):
    for bank_number, contents in enumerate(bank_tables()):
        with open(f"{directory}/fft_bank{bank_number}.hex", "w") as f:
            f.write("// generated by model/fmcw/fft.py (python3 -m fmcw.fft tables <dir>), do not edit\n")
            for word in contents:
                f.write(f"{int(word):09x}\n")


# schedule

def schedule():
    """Cycles from the last sample beat to the spectrum end beat."""
    first_split = WINDOW_LATENCY + len(PASS_RADIX) * (BUTTERFLIES + PASS_GAP)
    last_bin = first_split + SPLIT_BEATS - 1 + OUTPUT_LATENCY
    return END_BEAT_DELAY + last_bin + 1


# bounds

def bound_table():
    """Worst-case magnitudes per pass for any 12-bit input, in data LSBs."""
    coef = window_coefficients()
    worst = np.abs(round_shift(np.array([-(1 << (SAMPLE_BITS - 1))]) * coef, WINDOW_SHIFT)).astype(np.float64)
    z_bound = np.hypot(worst[0::2], worst[1::2])

    exponents = np.concatenate([pass_exponents(p).ravel() for p in range(len(PASS_RADIX))])
    real, imag = twiddle(exponents, POINTS)
    ideal = np.exp(-2j * math.pi * exponents / POINTS)
    delta = np.max(np.abs((real + 1j * imag) / (1 << TWIDDLE_FRAC) - ideal))
    k = np.arange(POINTS // 2 + 1)
    real, imag = twiddle(k, 2 * POINTS)
    ideal = np.exp(-2j * math.pi * k / (2 * POINTS))
    delta = max(delta, np.max(np.abs((real + 1j * imag) / (1 << TWIDDLE_FRAC) - ideal)))
    floor_error = math.sqrt(2.0) / (1 << PRODUCT_FRAC)
    round_error = math.sqrt(2.0) / 2.0

    rows = []
    node = load(np.stack((z_bound, np.zeros_like(z_bound)), axis=-1))[..., 0]
    error = 0.0
    ideal_max = float(node.max())
    rows.append(dict(stage="window", ideal=ideal_max, error=0.0, bound=ideal_max))
    for p in range(len(PASS_RADIX)):
        address = pass_addresses(p)
        group = node[address]
        if PASS_RADIX[p] == 4:
            total = np.repeat(group.sum(axis=1, keepdims=True), 4, axis=1)
        else:
            total = group + group[:, [2, 3, 0, 1]]
        node = node.copy()
        node[address] = total / (1 << PASS_SHIFT[p])
        product_error = error * (1 + delta) + ideal_max * delta + floor_error
        error = (error + 3 * product_error if PASS_RADIX[p] == 4 else error + product_error) \
            / (1 << PASS_SHIFT[p]) + round_error
        ideal_max = float(node.max())
        rows.append(dict(stage=f"pass {p}", ideal=ideal_max, error=error, bound=ideal_max + error))

    scale = 1 << sum(PASS_SHIFT)
    even = worst[0::2].sum() / scale
    odd = worst[1::2].sum() / scale
    difference = 2 * odd + 2 * error
    rows.append(dict(stage="split difference", ideal=2 * odd, error=2 * error, bound=difference))
    product_error = 2 * error * (1 + delta) + 2 * odd * delta + floor_error
    split_error = (2 * error + product_error) / 2 + round_error
    rows.append(dict(stage="split output", ideal=even + odd, error=split_error, bound=even + odd + split_error))
    return rows


def check_bounds(rows=None):
    rows = bound_table() if rows is None else rows
    limit = DATA_MAX
    for row in rows[:-1]:
        assert row["bound"] <= limit, row
        assert row["bound"] * math.sqrt(2.0) <= limit, row
    assert rows[-1]["bound"] <= limit
    assert rows[-1]["bound"] ** 2 < 2 ** POWER_BITS
    return rows


def _main(argv):
    if len(argv) == 3 and argv[1] == "tables":
        write_tables(argv[2])
        return 0
    if len(argv) == 2 and argv[1] == "bounds":
        for row in check_bounds():
            print(f"{row['stage']:18s} {row['ideal']:12.1f} {row['error']:8.2f} {row['bound']:12.1f}"
                  f" {row['bound'] * math.sqrt(2.0):12.1f}")
        print(f"schedule {schedule()} cycles")
        return 0
    print("usage: python3 -m fmcw.fft tables <directory> | bounds", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(_main(sys.argv))
