import re
import sys

MULTIPLIERS = 12
BLOCK_RAMS = 8
LUT_LIMIT = 2600
FF_LIMIT = 3000


def main(path):
    counts = {}
    with open(path) as f:
        for line in f:
            match = re.match(r"\s+(\d+)\s+(\w+)\s*$", line)
            if match:
                counts[match.group(2)] = int(match.group(1))
    for cell in ("LUT4", "CCU2C", "TRELLIS_FF", "MULT18X18D"):
        if cell not in counts:
            print(f"{path}: no {cell} line")
            return 1
    if "DP16KD" not in counts and "PDPW16KD" not in counts:
        print(f"{path}: no DP16KD or PDPW16KD line")
        return 1

    # the banks are PDPW16KD, which nextpnr packs as DP16KD, and a TRELLIS_DPR16X4
    # counts as its four RAM LUTs and two write-port LUTs
    luts = counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts.get("TRELLIS_DPR16X4", 0)
    block_rams = counts.get("DP16KD", 0) + counts.get("PDPW16KD", 0)
    flip_flops = counts["TRELLIS_FF"]
    print(f"LUT4 {luts} ({counts['LUT4']} logic, {counts['CCU2C']} CCU2C, "
          f"{counts.get('TRELLIS_DPR16X4', 0)} TRELLIS_DPR16X4), FF {flip_flops}, "
          f"EBR {block_rams}, MULT18X18D {counts['MULT18X18D']}")

    status = 0
    if counts["MULT18X18D"] != MULTIPLIERS:
        print(f"MULT18X18D: {counts['MULT18X18D']}, want {MULTIPLIERS}")
        status = 1
    if block_rams != BLOCK_RAMS:
        print(f"EBR: {block_rams}, want {BLOCK_RAMS}")
        status = 1
    if luts > LUT_LIMIT:
        print(f"LUT4 over the engine's share of {LUT_LIMIT}")
        status = 1
    if flip_flops > FF_LIMIT:
        print(f"FF over the engine's limit of {FF_LIMIT}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
