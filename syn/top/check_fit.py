import json
import sys

# LFE5U-85F resources; LUT figures count a CCU2C as two LUT4 and a
# TRELLIS_DPR16X4 as six, its four RAM LUTs and two write-port LUTs, as
# nextpnr counts them
DEVICE = {
    "LUT4": 83640,
    "TRELLIS_FF": 83640,
    "DP16KD": 208,
    "MULT18X18D": 156,
    "ALU54B": 78,
    "EHXPLLL": 4,
    "TRELLIS_IO": 365,
    "DELAYF": 224,
    "IDDRX2F": 224,
    "CLKDIVF": 4,
    "ECLKSYNCB": 10,
}
PACK_SECTIONS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD",
                 "MULT18X18D", "EHXPLLL", "TRELLIS_IO", "IOLOGIC",
                 "SIOLOGIC", "CLKDIVF", "ECLKSYNCB", "DCCA"]


def synth_rows(path):
    with open(path) as stream:
        cells = json.load(stream)["design"]["num_cells_by_type"]
    if not cells:
        raise SystemExit(f"{path}: no cells in the design")
    lut4 = (cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
            + 6 * cells.get("TRELLIS_DPR16X4", 0))
    rows = [("LUT4", lut4, DEVICE["LUT4"])]
    # a PDPW16KD takes a DP16KD site
    block_rams = cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
    if block_rams:
        rows.append(("DP16KD", block_rams, DEVICE["DP16KD"]))
    for name in DEVICE:
        if name not in ("LUT4", "DP16KD") and name in cells:
            rows.append((name, cells[name], DEVICE[name]))
    rows.append(("TRELLIS_FF", cells.get("TRELLIS_FF", 0), DEVICE["TRELLIS_FF"]))
    other = sorted(set(cells) - set(DEVICE) - {"LUT4", "CCU2C", "TRELLIS_DPR16X4", "PDPW16KD"})
    return rows, {name: cells[name] for name in other}


def pack_rows(path):
    with open(path) as stream:
        usage = json.load(stream)["utilization"]
    missing = [name for name in PACK_SECTIONS if name not in usage]
    if missing:
        raise SystemExit(f"{path}: no utilisation for {', '.join(missing)}")
    return [(name, usage[name]["used"], usage[name]["available"])
            for name in PACK_SECTIONS], {}


def main():
    stage, path = sys.argv[1], sys.argv[2]
    rows, other = {"synth": synth_rows, "pack": pack_rows}[stage](path)
    over = []
    for name, used, available in dict((row[0], row) for row in rows).values():
        share = 100.0 * used / available
        print(f"{name:14s} {used:7d} / {available:6d}  {share:5.1f} %")
        if used > available:
            over.append(name)
    for name, count in other.items():
        print(f"{name:14s} {count:7d}")
    if over:
        raise SystemExit(f"design does not fit the LFE5U-85F: {', '.join(over)}")


if __name__ == "__main__":
    main()
