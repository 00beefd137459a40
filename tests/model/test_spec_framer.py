import struct
import zlib

import numpy as np
import pytest

from fmcw import flash, framer, solve

LIMIT = 4786
AGE_OFFSET = 3094
DP_HZ = 120e6


# crc-32

def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


CHECK_VALUES = [
    (b"123456789", 0xCBF43926),
    (b"", 0x00000000),
    (b"a", 0xE8B7BE43),
    (b"The quick brown fox jumps over the lazy dog", 0x414FA339),
    (bytes(32), 0x190A55AD),
    (b"\xff" * 32, 0xFF6CAB0B),
]


@pytest.mark.parametrize("data, value", CHECK_VALUES)
def test_crc_check_values(data, value):
    assert bitwise_crc32(data) == value
    assert flash.crc32(data) == value
    assert framer.fcs(data) == value.to_bytes(4, "little")


def test_crc_against_zlib():
    rng = np.random.default_rng(1)
    for length in list(range(0, 70)) + [1500, 4096]:
        data = rng.integers(0, 256, length, dtype=np.uint8).tobytes()
        assert flash.crc32(data) == zlib.crc32(data)
        assert framer.fcs(data) == zlib.crc32(data).to_bytes(4, "little")


def test_crc_in_pieces():
    data = bytes(range(256)) * 5
    crc = 0
    for start in range(0, len(data), 97):
        crc = flash.crc32(data[start:start + 97], crc)
    assert crc == zlib.crc32(data)


def test_fcs_residue():
    frame = framer.build_frame([], framer.PixelRecord(number=3))
    assert zlib.crc32(frame + framer.fcs(frame)) == 0x2144DF1C


def test_crc_check_rejects_a_flipped_bit(monkeypatch):
    crc = flash.crc32
    monkeypatch.setattr(flash, "crc32", lambda data, start=0: crc(data, start) ^ 1 << 7)
    with pytest.raises(AssertionError):
        test_crc_check_values(b"123456789", 0xCBF43926)


# ipv4 header checksum

def ones_complement_checksum(header):
    total = 0
    for high, low in zip(header[0::2], header[1::2]):
        total += high << 8 | low
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


KNOWN_HEADER = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")


def test_ipv4_checksum_known_header():
    assert ones_complement_checksum(KNOWN_HEADER) == 0xB861
    assert framer.ipv4_checksum(KNOWN_HEADER) == 0xB861
    filled = KNOWN_HEADER[:10] + b"\xb8\x61" + KNOWN_HEADER[12:]
    assert framer.ipv4_checksum(filled) == 0


def test_ipv4_checksum_random_headers():
    rng = np.random.default_rng(2)
    for _ in range(2000):
        header = bytearray(rng.integers(0, 256, 20, dtype=np.uint8).tobytes())
        header[10:12] = b"\0\0"
        assert framer.ipv4_checksum(bytes(header)) == ones_complement_checksum(header)


def test_ipv4_checksum_with_carries():
    header = b"\xff\xff" * 5 + b"\0\0" + b"\xff\xff" * 4
    assert framer.ipv4_checksum(header) == ones_complement_checksum(header) == 0


def test_checksum_check_rejects_missing_end_around_carry(monkeypatch):
    def no_carry(header):
        return ~sum(high << 8 | low for high, low in zip(header[0::2], header[1::2])) & 0xFFFF
    monkeypatch.setattr(framer, "ipv4_checksum", no_carry)
    with pytest.raises(AssertionError):
        test_ipv4_checksum_random_headers()


# frame layout

def point_bytes(point):
    return (struct.pack(">i", point.x)[1:] + struct.pack(">i", point.y)[1:] + struct.pack(">i", point.z)[1:]
            + struct.pack(">hH", point.velocity, point.intensity)
            + bytes([point.beam << 5 | point.ret << 2 | point.reading]) + struct.pack(">H", point.flags))


def pixel_word(pixel):
    return (pixel.number << 160 | pixel.timestamp << 96 | pixel.angle << 80 | pixel.left_index << 48
            | pixel.right_index << 16 | pixel.flags)


def expected_frame(points, pixel, config, sequence):
    lost = (0x0F if pixel.flags >> 7 & 1 else 0) | (0xF0 if pixel.flags >> 6 & 1 else 0)
    kept = {}
    for point in points:
        if not lost >> point.beam & 1:
            kept[(point.beam, point.ret)] = point
    ordered = [kept[key] for key in sorted(kept)]
    n = len(ordered)
    per_beam = 0
    for beam, _ in kept:
        per_beam += 1 << (28 - 4 * beam)

    ethernet = (config.dest_mac.to_bytes(6, "big") + config.src_mac.to_bytes(6, "big") + b"\x08\x00")
    ip = bytearray(struct.pack(">BBHHHBBH", 0x45, config.tos, 68 + 16 * n, sequence & 0xFFFF, 0x4000,
                               config.ttl, 17, 0)
                   + config.src_ip.to_bytes(4, "big") + config.dest_ip.to_bytes(4, "big"))
    ip[10:12] = ones_complement_checksum(ip).to_bytes(2, "big")
    udp = struct.pack(">HHHH", config.src_port, config.dest_port, 48 + 16 * n, 0)
    header = (bytes([1, n, lost, pixel.flags & 0xFF]) + struct.pack(">IIQHH", sequence & 0xFFFFFFFF,
                                                                   pixel.number, pixel.timestamp, pixel.angle, 0)
              + struct.pack(">IIII", pixel.left_index, pixel.right_index, per_beam, 0))
    return ethernet + bytes(ip) + udp + header + b"".join(point_bytes(point) for point in ordered)


def random_point(rng, beam=None, ret=None):
    return solve.Point(x=int(rng.integers(-2**23, 2**23)), y=int(rng.integers(-2**23, 2**23)),
                       z=int(rng.integers(-2**23, 2**23)), velocity=int(rng.integers(-2**15, 2**15)),
                       intensity=int(rng.integers(0, 2**16)),
                       beam=int(rng.integers(0, 8)) if beam is None else beam,
                       ret=int(rng.integers(0, 8)) if ret is None else ret,
                       reading=int(rng.integers(0, 3)), flags=int(rng.integers(0, 256)))


def random_pixel(rng, flags=None):
    return framer.PixelRecord(number=int(rng.integers(0, 2**32)), timestamp=int(rng.integers(0, 2**63)),
                              angle=int(rng.integers(0, 2**16)), left_index=int(rng.integers(0, 2**32)),
                              right_index=int(rng.integers(0, 2**32)),
                              flags=int(rng.integers(0, 64)) << 2 if flags is None else flags)


def test_default_configuration_is_register_reset():
    config = framer.FramerConfig()
    assert config.dest_mac == 0xFFFF_FFFFFFFF and config.src_mac == 0x0200_00000000
    assert config.src_ip == 0 and config.dest_ip == 0xFFFFFFFF
    assert (config.src_port, config.dest_port, config.ttl, config.tos) == (18000, 18000, 64, 0)
    assert config.age_offset == AGE_OFFSET


def test_empty_frame_bytes():
    pixel = framer.PixelRecord(number=0x01020304, timestamp=0x1112131415161718, angle=0xA55A,
                               left_index=0x21222324, right_index=0x31323334, flags=0)
    frame = framer.build_frame([], pixel, framer.FramerConfig(), sequence=0x00012345)
    assert len(frame) == 82
    assert frame[0:14] == bytes.fromhex("ffffffffffff" "020000000000" "0800")
    assert frame[14:24] == bytes.fromhex("45 00 0044 2345 4000 40 11".replace(" ", ""))
    assert frame[24:26] == ones_complement_checksum(frame[14:24] + b"\0\0" + frame[26:34]).to_bytes(2, "big")
    assert frame[26:34] == bytes.fromhex("00000000ffffffff")
    assert frame[34:42] == bytes.fromhex("4650" "4650" "0030" "0000")
    assert frame[42:82] == bytes.fromhex("01000000" "00012345" "01020304" "1112131415161718" "a55a" "0000"
                                         "21222324" "31323334" "00000000" "00000000")


@pytest.mark.parametrize("seed", range(30))
def test_random_frames(seed):
    rng = np.random.default_rng(seed)
    config = framer.FramerConfig(dest_mac=int(rng.integers(0, 2**48)), src_mac=int(rng.integers(0, 2**48)),
                                 src_ip=int(rng.integers(0, 2**32)), dest_ip=int(rng.integers(0, 2**32)),
                                 src_port=int(rng.integers(0, 2**16)), dest_port=int(rng.integers(0, 2**16)),
                                 ttl=int(rng.integers(0, 256)), tos=int(rng.integers(0, 256)))
    pixel = random_pixel(rng)
    points = [random_point(rng) for _ in range(int(rng.integers(0, 80)))]
    sequence = int(rng.integers(0, 2**32))
    frame = framer.build_frame(points, pixel, config, sequence)
    assert frame == expected_frame(points, pixel, config, sequence)
    assert ones_complement_checksum(frame[14:34]) == 0


def test_full_frame_of_64_points():
    rng = np.random.default_rng(40)
    points = [random_point(rng, beam, ret) for ret in range(8) for beam in range(8)]
    frame = framer.build_frame(points, random_pixel(rng, flags=0), sequence=7)
    assert len(frame) == 82 + 64 * 16
    assert len(framer.wire_bytes(frame)) == 1118
    assert frame[42 + 32:42 + 36] == bytes.fromhex("88888888")


@pytest.mark.parametrize("flags, dropped", [(0x80, range(0, 4)), (0x40, range(4, 8)), (0xC0, range(8))])
def test_points_of_lost_beams_are_dropped(flags, dropped):
    rng = np.random.default_rng(41)
    points = [random_point(rng, beam, 0) for beam in range(8)]
    frame = framer.build_frame(points, random_pixel(rng, flags=flags), sequence=1)
    assert frame[42 + 1] == 8 - len(dropped)
    assert frame[42 + 2] == (0x0F if flags & 0x80 else 0) | (0xF0 if flags & 0x40 else 0)
    assert frame[42 + 3] == flags
    beams = [frame[82 + 16 * i + 13] >> 5 for i in range(8 - len(dropped))]
    assert beams == [b for b in range(8) if b not in dropped]


def test_later_point_of_same_beam_and_return_stays():
    rng = np.random.default_rng(42)
    first, second = random_point(rng, 5, 2), random_point(rng, 5, 2)
    other = random_point(rng, 1, 7)
    frame = framer.build_frame([first, other, second], random_pixel(rng, flags=0))
    assert frame[42 + 1] == 2
    assert frame[82:98] == point_bytes(other) and frame[98:114] == point_bytes(second)


def test_pixel_record_word():
    rng = np.random.default_rng(43)
    for _ in range(200):
        pixel = random_pixel(rng)
        assert pixel.pack() == pixel_word(pixel)
        assert framer.PixelRecord.unpack(pixel_word(pixel)) == pixel


def test_sequence_counts_every_pixel():
    builder = framer.Framer()
    pixel = framer.PixelRecord(number=9)
    sequences = [struct.unpack(">I", builder.pixel([], pixel)[46:50])[0] for _ in range(5)]
    assert sequences == [0, 1, 2, 3, 4]


def test_layout_check_rejects_wrong_identification(monkeypatch):
    build = framer.build_frame

    def wrong(points, pixel, config=None, sequence=0):
        frame = bytearray(build(points, pixel, config, sequence))
        frame[19] ^= 1
        return bytes(frame)
    monkeypatch.setattr(framer, "build_frame", wrong)
    with pytest.raises(AssertionError):
        test_random_frames(0)


# wire bytes

def test_wire_bytes():
    frame = framer.build_frame([], framer.PixelRecord(number=1))
    wire = framer.wire_bytes(frame)
    assert wire == b"\x55" * 7 + b"\xd5" + frame + zlib.crc32(frame).to_bytes(4, "little")


def test_short_frame_is_padded_to_60():
    frame = bytes(range(1, 43))
    wire = framer.wire_bytes(frame)
    padded = frame + bytes(18)
    assert wire == b"\x55" * 7 + b"\xd5" + padded + zlib.crc32(padded).to_bytes(4, "little")
    assert framer.wire_length(len(frame)) == 8 + 60 + 4


@pytest.mark.parametrize("points, frame_bytes, wire", [(0, 86, 94), (16, 342, 350), (64, 1110, 1118)])
def test_frame_size_table(points, frame_bytes, wire):
    assert 82 + 16 * points + 4 == frame_bytes
    assert framer.wire_length(82 + 16 * points) == wire


# stale-frame rule

def rule(age, wire, limit=LIMIT):
    return 25 * age + 24 * wire <= 25 * limit


def limit_age(length, limit=LIMIT):
    wire = 8 + max(length, 60) + 4
    return (25 * limit - 24 * wire) // 25


@pytest.mark.parametrize("limit", [LIMIT, 4000, 4786])
@pytest.mark.parametrize("points", [0, 1, 16, 63, 64])
def test_start_rule_on_both_sides_of_the_limit(points, limit):
    length = 82 + 16 * points
    age = limit_age(length, limit)
    for reference in (0, 1000, 65535 - age // 2, 65535):
        now = (reference + age) % 65536
        assert framer.may_start(now, reference, length, limit)
        assert not framer.may_start((now + 1) % 65536, reference, length, limit)


def test_reset_limit():
    length = 82 + 64 * 16
    age = limit_age(length)
    assert framer.may_start(age, 0, length) and not framer.may_start(age + 1, 0, length)


def test_start_rule_counts_transmission_time():
    length = 82 + 64 * 16
    age_35us = round(35e-6 * DP_HZ)
    assert age_35us < LIMIT
    assert not framer.may_start(age_35us, 0, length, LIMIT)
    assert framer.may_start(age_35us, 0, 82 + 16 * 16, LIMIT) == rule(age_35us, 350)


@pytest.mark.parametrize("start_us, sent", [(24.5, True), (30.0, True), (30.9, True), (35.0, False)])
def test_stall_table(start_us, sent):
    age = int(start_us * 1e-6 * DP_HZ)
    assert framer.may_start(age, 0, 82 + 64 * 16, LIMIT) is sent
    last_byte_us = age / DP_HZ * 1e6 + 1118 * 8e-3
    assert (last_byte_us <= 40.0 - 0.1) is sent


def test_limit_is_forty_microseconds_less_margin():
    assert LIMIT == round(40e-6 * DP_HZ) - 14
    wire = 1118
    age = limit_age(82 + 64 * 16)
    margin = 14 / DP_HZ
    assert age / DP_HZ + wire * 8e-9 <= 40e-6 - margin
    assert (age + 1) / DP_HZ + wire * 8e-9 > 40e-6 - margin - 1 / DP_HZ


def test_age_reference():
    rng = np.random.default_rng(44)
    assert AGE_OFFSET == int(1.5 * (16 + 2047))
    for _ in range(100):
        pixel = random_pixel(rng)
        assert framer.age_reference(pixel) == (pixel.timestamp + AGE_OFFSET) % 65536


def test_rule_check_rejects_age_alone(monkeypatch):
    monkeypatch.setattr(framer, "may_start", lambda now, reference, length, limit=LIMIT:
                        (now - reference) % 65536 <= limit)
    with pytest.raises(AssertionError):
        test_start_rule_on_both_sides_of_the_limit(64, LIMIT)
