#!/usr/bin/env python3
"""Flash images for the loader tests, built with the model's region layout."""
import pathlib
import random
import struct
import sys

from fmcw import flash, params as p
from fmcw.calibration import WORDS


def write_hex(path, region, base):
    with open(path, "w") as stream:
        for offset, value in enumerate(region):
            stream.write("%06x %02x\n" % (base + offset, value))


def main(out):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(7)
    words = [rng.getrandbits(64) for _ in range(WORDS)]
    slopes = [rng.randrange(-2**17, 2**17) for _ in range(p.ANGLE_BINS)]
    region = flash.build_region(words, slopes)
    base = flash.CALIBRATION_BASE

    with open(out / "good_words.txt", "w") as stream:
        for word in words:
            stream.write("%016x\n" % word)
        for slope in slopes:
            stream.write("%08x\n" % (slope & 0xFFFFFFFF))
    write_hex(out / "good.hex", region, base)

    # one payload bit flipped with the header left alone
    bad = bytearray(region)
    bad[flash.HEADER_BYTES + 5000] ^= 0x10
    assert flash.check_region(bytes(b"\xff" * base) + bytes(bad))[0] == "crc"
    write_hex(out / "crc.hex", bad, base)

    bad = bytearray(region)
    bad[0:4] = struct.pack(">I", flash.MAGIC ^ 1)
    write_hex(out / "magic.hex", bad, base)

    # a wrong first version byte and a wrong middle length byte, each
    # followed by correct bytes of its field
    bad = bytearray(region)
    bad[4] ^= 0x80
    assert flash.check_region(bytes(b"\xff" * base) + bytes(bad))[0] == "version"
    write_hex(out / "version.hex", bad, base)

    bad = bytearray(region)
    bad[9] ^= 0x02
    assert flash.check_region(bytes(b"\xff" * base) + bytes(bad))[0] == "length"
    write_hex(out / "length.hex", bad, base)


if __name__ == "__main__":
    main(sys.argv[1])
