import math
import pathlib

import numpy as np
import pytest

from fmcw import fft, params

ROOT = pathlib.Path(__file__).resolve().parents[2]
N = np.arange(params.CHIRP_SAMPLES)

TONE_ERROR_LIMIT_DB = -66.0
NOISE_ERROR_LIMIT_DB = -64.0


def tone(cycles, phase=0.0, amplitude=2047.5):
    wave = np.floor(amplitude * np.cos(2 * math.pi * cycles * N / params.CHIRP_SAMPLES + phase))
    return wave.astype(np.int64).clip(-2048, 2047)


def square(cycles, phase=0.0):
    return np.where(np.cos(2 * math.pi * cycles * N / params.CHIRP_SAMPLES + phase) >= 0, 2047, -2048)


def error_db(samples):
    x = fft.split(fft.fft_passes(fft.pack(fft.window(samples))))
    reference = np.fft.fft(fft.window(samples).astype(np.float64))[..., :fft.POINTS] / (1 << sum(fft.PASS_SHIFT))
    error = x[..., 0] + 1j * x[..., 1] - reference
    return 10 * math.log10(np.sum(np.abs(error) ** 2) / np.sum(np.abs(reference) ** 2))


# window

def test_window_symmetric_and_peak():
    coef = fft.window_coefficients()
    assert np.array_equal(coef, coef[::-1])
    assert coef.max() == (1 << 17) - 1
    assert coef.min() == 10486


def test_window_rounding():
    assert fft.window(np.full(1024, -2048)).min() == -65535
    assert fft.window(np.full(1024, 2047)).max() == 65504


# addressing

def test_digit_reverse_is_permutation():
    a = fft.digit_reverse(np.arange(512))
    assert np.array_equal(np.sort(a), np.arange(512))


@pytest.mark.parametrize("p", range(5))
def test_pass_banks_conflict_free(p):
    address = fft.pass_addresses(p)
    assert np.array_equal(np.sort(address.ravel()), np.arange(512))
    banks = fft.bank(address)
    assert all(len(set(row)) == 4 for row in banks.tolist())


def test_split_banks_conflict_free():
    k = np.arange(256)
    other = np.where(k == 0, 256, 512 - k)
    assert np.all(fft.bank(k) != fft.bank(other))


def test_local_address_unique_per_bank():
    a = np.arange(512)
    pairs = set(zip(fft.bank(a).tolist(), fft.local_address(a).tolist()))
    assert len(pairs) == 512
    assert fft.local_address(a).max() < fft.DATA_WORDS


def test_schedule_is_exact_dft_in_float():
    rng = np.random.default_rng(13)
    z = rng.normal(size=512) + 1j * rng.normal(size=512)
    memory = np.empty(512, dtype=complex)
    memory[fft.digit_reverse(np.arange(512))] = z
    for p, radix in enumerate(fft.PASS_RADIX):
        address = fft.pass_addresses(p)
        x = memory[address] * np.exp(-2j * math.pi * fft.pass_exponents(p) / 512)
        if radix == 4:
            y = np.fft.fft(x, axis=1)
        else:
            y = np.stack((x[:, 0] + x[:, 2], x[:, 1] + x[:, 3], x[:, 0] - x[:, 2], x[:, 1] - x[:, 3]), axis=1)
        memory[address] = y
    assert np.allclose(memory, np.fft.fft(z))


# The engine places address a in bank d0 ^ d1 ^ d2 ^ d3 ^ 2 d4 (fft_pkg::bank_of),
# so slot s of every butterfly is in bank b ^ s, and the split reads B of beat
# k + 1 together with A of beat k.

def engine_bank(a):
    a = np.asarray(a)
    return (a ^ (a >> 2) ^ (a >> 4) ^ (a >> 6) ^ ((a >> 7) & 2)) & 3


def split_reads():
    step = np.arange(256)
    return step, 511 - step


@pytest.mark.parametrize("p", range(5))
def test_engine_slot_in_bank_of_slot0_xor_slot(p):
    banks = engine_bank(fft.pass_addresses(p))
    assert np.array_equal(banks, banks[:, :1] ^ np.arange(4)[None, :])


def test_engine_split_reads_conflict_free():
    first, mirror = split_reads()
    assert np.all(engine_bank(first) != engine_bank(mirror))
    assert set(mirror[:-1] + first[1:]) == {512} and mirror[-1] == 256


def test_engine_map_fails_on_same_beat_pairs():
    k = np.arange(256)
    other = np.where(k == 0, 256, 512 - k)
    assert np.any(engine_bank(k) == engine_bank(other))


# Pass 0 reads the collected chirp from one of two regions of the collecting
# set and takes W^0 from a constant, so bank 0's first table is read as entries
# 256 + 4u of its second, and the regions keep clear of every table word read.

TABLE_WORDS_READ = ([range(256, 512)], [range(128, 192), range(256, 384)],
                    [range(128, 192), range(256, 384)], [range(256, 512)])
REGION_START = ((0, 128), (0, 384), (0, 384), (0, 128))


def test_engine_bank0_second_table_holds_first():
    words = fft.bank_tables()
    u = np.arange(64)
    assert np.array_equal(words[0, fft.TABLE_LOW + u], words[0, fft.TABLE_HIGH + 4 * u])


def test_engine_regions_clear_of_read_tables():
    for bank, starts in enumerate(REGION_START):
        region = {start + w for start in starts for w in range(fft.DATA_WORDS)}
        assert len(region) == 2 * fft.DATA_WORDS
        assert not region & {w for words in TABLE_WORDS_READ[bank] for w in words}


def test_engine_w0_constant():
    assert fft.bank_tables()[0, fft.TABLE_HIGH] == 0xC_0001_0000


def test_engine_local_address_unique_per_bank():
    a = np.arange(512)
    assert len(set(zip(engine_bank(a).tolist(), fft.local_address(a).tolist()))) == 512


def test_bank_check_fails_on_plain_interleave(monkeypatch):
    monkeypatch.setattr(fft, "bank", lambda a: np.asarray(a) & 3)
    k = np.arange(1, 256)
    assert np.any(fft.bank(k) == fft.bank(512 - k))


# accuracy

def test_full_scale_tone_error():
    assert error_db(tone(100.3, 0.7)) < TONE_ERROR_LIMIT_DB


def test_noise_error():
    rng = np.random.default_rng(11)
    assert error_db(rng.integers(-2048, 2048, (64, 1024))) < NOISE_ERROR_LIMIT_DB


def test_peak_bin():
    p = fft.spectrum(tone(100))
    assert np.argmax(p) == 100


def test_spectrum_batches():
    rng = np.random.default_rng(3)
    s = rng.integers(-2048, 2048, (3, 1024))
    p = fft.spectrum(s)
    assert np.array_equal(p[1], fft.spectrum(s[1]))


# bounds

def test_bound_table_holds():
    rows = fft.check_bounds()
    assert rows[-1]["bound"] < 80000


def test_adversarial_inputs_fit():
    patterns = [np.full(1024, -2048), np.full(1024, 2047)]
    for cycles in (1, 5, 37, 100, 255, 256, 300, 511):
        for phase in (0.0, math.pi / 4, math.pi / 2, -math.pi / 4):
            patterns += [square(cycles, phase), tone(cycles, phase)]
    rng = np.random.default_rng(5)
    patterns += list(rng.choice([2047, -2048], (100, 1024)))
    p = fft.spectrum(np.array(patterns))
    assert p.max() < 2 ** fft.POWER_BITS


def test_overflow_check_fires_with_smaller_first_shift(monkeypatch):
    monkeypatch.setattr(fft, "PASS_SHIFT", (1, 2, 2, 2, 1))
    with pytest.raises(OverflowError):
        fft.spectrum(np.full(1024, -2048))
    with pytest.raises(AssertionError):
        fft.check_bounds()


# schedule and tables

def test_schedule_within_budget():
    assert fft.schedule() <= params.FFT_BUDGET_CYCLES


def test_split_end_bins():
    rng = np.random.default_rng(7)
    z = rng.integers(-40000, 40000, (512, 2))
    x = fft.split(z)
    assert x[0, 0] == z[0, 0] + z[0, 1] and x[0, 1] == 0
    assert x[256, 0] == z[256, 0] and x[256, 1] == -z[256, 1]


def test_tables_file_matches_generator(tmp_path):
    fft.write_tables(tmp_path)
    for bank_number in range(fft.BANKS):
        name = f"fft_bank{bank_number}.hex"
        assert (ROOT / "rtl" / "fft" / name).read_text() == (tmp_path / name).read_text()


def test_tables_decode_to_twiddles():
    words = fft.bank_tables()
    assert not words[:, :fft.DATA_WORDS].any()

    def field(word, index):
        value = (word >> (18 * index)) & ((1 << 18) - 1)
        return np.where(value >> 17, value - (1 << 18), value)

    plus, minus = fft.twiddle_sums(np.arange(256), 1024)
    assert np.array_equal(field(words[0, 256:], 0), plus)
    assert np.array_equal(field(words[0, 256:], 1), minus)
    coef = fft.window_coefficients()
    assert np.array_equal(field(words[3, 256:], 0), coef[0:512:2])


@pytest.mark.parametrize("p", range(5))
def test_table_addresses_give_pass_twiddles(p):
    words = fft.bank_tables()
    address = fft.table_addresses(p)
    exponent = fft.pass_exponents(p)
    slots = (0, 2, 3) if fft.PASS_RADIX[p] == 2 else (1, 2, 3)
    for bank_number, slot in enumerate(slots):
        plus, minus = fft.twiddle_sums(exponent[:, slot], 512)
        word = words[bank_number, address[:, bank_number]]
        assert np.array_equal(word, (plus & 0x3FFFF) | ((minus & 0x3FFFF) << 18))


def test_window_words():
    words = fft.bank_tables()
    n = np.arange(1024)
    address, half = fft.window_word(n)
    coef = (words[3, address] >> (18 * half)) & 0x3FFFF
    assert np.array_equal(coef, fft.window_coefficients())
