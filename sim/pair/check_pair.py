#!/usr/bin/env python3
import argparse
import pathlib
import statistics
import sys

from fmcw import params

BUDGET = params.PAIR_BUDGET_CYCLES
FIELDS = [("beam", 61, 3), ("index", 58, 3), ("reading", 56, 2), ("ambiguous", 55, 1), ("near_fold", 54, 1),
          ("shared", 53, 1), ("up", 38, 15), ("down", 23, 15), ("up_mag", 13, 10), ("down_mag", 3, 10)]
COUNTERS = 10
COUNTER_BASE = 0x220


def decode(word):
    return " ".join(f"{name}={(word >> shift) & ((1 << width) - 1)}" for name, shift, width in FIELDS)


def read_expected(path):
    cases, resets = [], []
    for line in path.read_text().splitlines():
        kind, *rest = line.split()
        if kind == "reset":
            resets.append((int(rest[0], 16), int(rest[1], 16)))
        elif kind == "case":
            cases.append({"name": " ".join(rest), "pixels": [], "counters": None, "specified_counters": {}})
        elif kind == "pixel":
            cases[-1]["pixels"].append({"number": int(rest[0]), "model_cycles": int(rest[1]), "records": [],
                                        "specified": None})
        elif kind == "record":
            cases[-1]["pixels"][-1]["records"].append(int(rest[0], 16))
        elif kind == "specified":
            cases[-1]["pixels"][-1]["specified"] = sorted(tuple(int(value, 16) for value in item.split(":"))
                                                          for item in rest)
        elif kind == "counters":
            cases[-1]["counters"] = [int(value) for value in rest]
        elif kind == "specified_counter":
            cases[-1]["specified_counters"][int(rest[0], 16)] = (rest[1], int(rest[2]))
        else:
            raise SystemExit(f"unparsed expected line: {line}")
    return cases, resets


def read_output(lines):
    pixels, cycles, reads, records = [], [], [], []
    finished = False
    for line in lines:
        kind, *rest = line.split()
        if kind == "record":
            records.append(int(rest[0], 16))
        elif kind == "end":
            pixels.append({"number": int(rest[0], 16), "records": records})
            records = []
        elif kind == "cycles":
            cycles.append(int(rest[0]))
        elif kind == "read":
            reads.append((int(rest[0], 16), int(rest[1], 16)))
        elif kind == "done":
            finished = True
        elif kind == "timeout":
            raise SystemExit(f"testbench timed out at event {rest[0]}")
        else:
            raise SystemExit(f"unparsed output line: {line}")
    if not finished:
        raise SystemExit("testbench output has no done line")
    if records:
        raise SystemExit(f"{len(records)} records after the last end beat")
    return pixels, cycles, reads


def positions(records):
    return sorted(((word >> 61) & 7, (word >> 38) & 0x7FFF, (word >> 23) & 0x7FFF) for word in records)


def per_beam(pairs):
    return [sum(1 for beam, _, _ in pairs if beam == number) for number in range(params.BEAMS)]


def check_specified(cases, pixels, reads):
    """Compare the pairs and counter moves that a case specifies by hand, without the model."""
    failures = []
    expected_pixels = [(case, pixel) for case in cases for pixel in case["pixels"]]
    for (case, expected), actual in zip(expected_pixels, pixels):
        if expected["specified"] is None:
            continue
        got = positions(actual["records"])
        if got != expected["specified"]:
            missing = [item for item in expected["specified"] if item not in got]
            extra = [item for item in got if item not in expected["specified"]]
            failures.append(f"{case['name']} pixel {expected['number']}: pairs per beam {per_beam(got)}, "
                            f"specification {per_beam(expected['specified'])}, missing (beam, up, down) "
                            f"{missing}, extra {extra}")
    if len(pixels) < len(expected_pixels) and any(pixel["specified"] for _, pixel in expected_pixels[len(pixels):]):
        failures.append("specified pixels missing from the output")

    previous = {}
    for number, case in enumerate(cases):
        block = dict(reads[number * COUNTERS:(number + 1) * COUNTERS])
        for offset, (name, moved) in case["specified_counters"].items():
            if offset not in block:
                failures.append(f"{case['name']}: counter 0x{offset:03x} ({name}) not read")
                continue
            seen = block[offset] - previous.get(offset, 0)
            if seen != moved:
                failures.append(f"{case['name']}: counter 0x{offset:03x} ({name}) moved by {seen}, "
                                f"specification {moved}")
        previous = block
    return failures


def check(cases, resets, lines):
    """Compare one testbench output with the model; return the failures and a summary."""
    failures, summary = [], []
    try:
        pixels, cycles, reads = read_output(lines)
    except SystemExit as problem:
        return [str(problem)], summary

    for (offset, want), (address, got) in zip(resets, reads):
        if address != offset or got != want:
            failures.append(f"register 0x{offset:03x} reads 0x{got:x} after reset, model 0x{want:x}")
    if len(reads) < len(resets):
        failures.append(f"{len(reads)} register reads, {len(resets)} reset values expected")
    reads = reads[len(resets):]

    expected_pixels = [(case, pixel) for case in cases for pixel in case["pixels"]]
    if len(pixels) != len(expected_pixels):
        failures.append(f"{len(pixels)} pixels out, {len(expected_pixels)} expected")
    if len(cycles) != len(expected_pixels):
        failures.append(f"{len(cycles)} cycle counts, {len(expected_pixels)} pixels expected")

    compared = mismatched = 0
    for (case, expected), actual in zip(expected_pixels, pixels):
        compared += len(expected["records"])
        if actual["number"] != expected["number"]:
            failures.append(f"{case['name']}: end beat of pixel {actual['number']}, expected {expected['number']}")
        if actual["records"] != expected["records"]:
            mismatched += 1
            if mismatched <= 5:
                report = [f"{case['name']} pixel {expected['number']}: records differ"]
                for index in range(max(len(actual["records"]), len(expected["records"]))):
                    want = expected["records"][index] if index < len(expected["records"]) else None
                    got = actual["records"][index] if index < len(actual["records"]) else None
                    mark = "  " if want == got else "! "
                    report.append(f"  {mark}model {decode(want) if want is not None else '-'}")
                    if want != got:
                        report.append(f"  {mark}rtl   {decode(got) if got is not None else '-'}")
                failures.append("\n".join(report))
    if mismatched > 5:
        failures.append(f"{mismatched - 5} more pixels differ")

    # counters are read at the end of every case and accumulate across cases
    previous = [0] * COUNTERS
    pixel_index = 0
    for number, case in enumerate(cases):
        pixel_index += len(case["pixels"])
        seen_cycles = cycles[:pixel_index]
        block = reads[number * COUNTERS:(number + 1) * COUNTERS]
        if len(block) != COUNTERS:
            failures.append(f"{case['name']}: {len(block)} counter reads, {COUNTERS} expected")
            continue
        values = [value for _, value in block]
        for index in range(COUNTERS - 1):
            if values[index] - previous[index] != case["counters"][index]:
                failures.append(f"{case['name']}: counter {index} moved by {values[index] - previous[index]}, "
                                f"model {case['counters'][index]}")
        if seen_cycles and values[COUNTERS - 1] != max(seen_cycles):
            failures.append(f"{case['name']}: cycles_max {values[COUNTERS - 1]}, largest count seen {max(seen_cycles)}")
        previous = values

    failures += check_specified(cases, pixels, reads)

    over = [(index, count) for index, count in enumerate(cycles) if count > BUDGET]
    for index, count in over[:5]:
        failures.append(f"pixel {index} took {count} cycles, budget {BUDGET}")

    if cycles and expected_pixels:
        model_worst = max(pixel["model_cycles"] for _, pixel in expected_pixels)
        summary.append(f"pixels {len(pixels)}, pair records {compared}, pixels differing {mismatched}")
        summary.append(f"cycles per pixel: worst {max(cycles)}, median {statistics.median(cycles):.0f}, "
                       f"budget {BUDGET}, model estimate worst {model_worst}")
        start = 0
        for case in cases:
            share = cycles[start:start + len(case["pixels"])]
            start += len(case["pixels"])
            if share:
                summary.append(f"  {case['name']:28s} pixels {len(share):3d}  cycles worst {max(share):3d} "
                               f"median {statistics.median(share):5.0f}")
    return failures, summary


def self_test(cases, resets, lines):
    """Every check must reject a planted fault in an output that passes."""
    def replace_first(kind, change):
        result, done = [], False
        for line in lines:
            if not done and line.startswith(kind + " "):
                line, done = change(line), True
            result.append(line)
        return result

    def flip(line):
        value = int(line.split()[1], 16) ^ (1 << 56)
        return f"record {value:016x}"

    plants = {
        "record bit": replace_first("record", flip),
        "record dropped": replace_first("record", lambda line: ""),
        "cycles over budget": replace_first("cycles", lambda line: f"cycles {BUDGET + 1}"),
        "reset value": replace_first("read", lambda line: line[:-1] + ("0" if line[-1] != "0" else "1")),
        "counter": [line if not line.startswith(f"read {COUNTER_BASE:03x} ") else line[:-1] + "f" for line in lines],
        "end beat pixel": replace_first("end", lambda line: "end ffffffff"),
        "no done line": [line for line in lines if not line.startswith("done")],
        "time-out": lines + ["timeout 3"],
    }
    missed = []
    for name, planted in plants.items():
        planted = [line for line in planted if line]
        failures, _ = check(cases, resets, planted)
        print(f"  plant {name:20s} {'caught' if failures else 'MISSED'}")
        if not failures:
            missed.append(name)
    return missed


def specified_self_test(cases):
    """The specified check must pass an output built from the specification and reject two faults in it."""
    pixels = [{"number": pixel["number"],
               "records": [beam << 61 | up << 38 | down << 23 for beam, up, down in pixel["specified"] or []]}
              for case in cases for pixel in case["pixels"]]
    reads, totals = [], {}
    for case in cases:
        for offset, (_, moved) in case["specified_counters"].items():
            totals[offset] = totals.get(offset, 0) + moved
        reads += [(COUNTER_BASE + index, totals.get(COUNTER_BASE + index, 0)) for index in range(COUNTERS)]

    missed = []
    if check_specified(cases, pixels, reads):
        missed.append("specified output")
    first = 0
    plants = []
    for number, case in enumerate(cases):
        span = range(first, first + len(case["pixels"]))
        first += len(case["pixels"])
        if not case["specified_counters"]:
            continue
        at = next((index for index in span if pixels[index]["records"]), None)
        if at is None:
            missed.append(f"{case['name']} states no pairs")
            continue

        # one pair dropped, one pair twice, each stated counter moved by one
        dropped = [dict(pixel) for pixel in pixels]
        dropped[at]["records"] = pixels[at]["records"][:-1]
        added = [dict(pixel) for pixel in pixels]
        added[at]["records"] = pixels[at]["records"] + pixels[at]["records"][-1:]
        plants += [(f"{case['name']} pair dropped", dropped, reads), (f"{case['name']} pair added", added, reads)]
        for offset, (name, _) in case["specified_counters"].items():
            counted = list(reads)
            index = number * COUNTERS + offset - COUNTER_BASE
            counted[index] = (offset, counted[index][1] + 1)
            plants.append((f"{case['name']} {name}", pixels, counted))
    if not plants:
        print("  no case specifies its pairs and counters")
        return missed + ["nothing specified"]
    for name, planted_pixels, planted_reads in plants:
        caught = bool(check_specified(cases, planted_pixels, planted_reads))
        print(f"  plant {name:32s} {'caught' if caught else 'MISSED'}")
        if not caught:
            missed.append(name)
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("--self-test", action="store_true", help="also plant faults in the output and expect each caught")
    args = parser.parse_args()
    cases, resets = read_expected(args.build / "expected.txt")
    lines = (args.build / "output.txt").read_text().splitlines()
    failures, summary = check(cases, resets, lines)
    print("\n".join(summary))
    if args.self_test:
        missed = specified_self_test(cases)
        if not failures:
            missed += self_test(cases, resets, lines)
        failures += [f"planted fault not caught: {name}" for name in missed]
    if failures:
        print("FAIL")
        for failure in failures:
            print(failure)
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
