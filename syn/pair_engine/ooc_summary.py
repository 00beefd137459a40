#!/usr/bin/env python3
import json
import pathlib
import re
import sys

TARGET_MHZ = 120.0
LUT_TARGET = 3800
FF_TARGET = 2500


def cell_count(stat, cell):
    match = re.search(rf"^\s+(\d+)\s+(?:\S+\s+)?{cell}\s*$", stat, re.M)
    if not match:
        raise SystemExit(f"stat has no line for {cell}")
    return int(match.group(1))


def main():
    out = pathlib.Path(sys.argv[1])
    seeds = sys.argv[2:]
    stat = (out / "stat.txt").read_text()
    cells = {}
    for cell in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF"):
        cells[cell] = cell_count(stat, cell)
    for cell in ("DP16KD", "MULT18X18D"):
        cells[cell] = cell_count(stat, cell) if re.search(rf"\s{cell}\s*$", stat, re.M) else 0
    equivalent = cells["LUT4"] + 2 * cells["CCU2C"] + 6 * cells["TRELLIS_DPR16X4"]
    for cell, count in cells.items():
        print(f"{cell:16s} {count:6d}")
    print(f"LUT4 equivalent  {equivalent:6d} of {LUT_TARGET}  {'met' if equivalent <= LUT_TARGET else 'MISSED'}")
    print(f"FF               {cells['TRELLIS_FF']:6d} of {FF_TARGET}  {'met' if cells['TRELLIS_FF'] <= FF_TARGET else 'MISSED'}")
    ok = equivalent <= LUT_TARGET and cells["TRELLIS_FF"] <= FF_TARGET

    for seed in seeds:
        report = out / f"seed{seed}.json"
        log = out / f"seed{seed}.log"
        # nextpnr also exits with an error when the clock misses, after it has written its report
        if (out / f"seed{seed}.status").exists():
            ok = False
        if not report.exists():
            print(f"seed {seed}: nextpnr failed before its report, see {log}")
            continue
        data = json.loads(report.read_text())
        fmax = data.get("fmax", {})
        if not fmax:
            raise SystemExit(f"seed {seed}: report has no clock figures")
        for clock, figures in sorted(fmax.items()):
            achieved = figures["achieved"]
            met = achieved >= TARGET_MHZ
            ok = ok and met
            print(f"seed {seed} {clock:8s} {achieved:8.2f} MHz of {TARGET_MHZ:.2f} MHz  {'met' if met else 'MISSED'}")
        utilization = data.get("utilization", {})
        for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            if cell not in utilization:
                raise SystemExit(f"seed {seed}: report has no utilization of {cell}")
            print(f"seed {seed} {cell:14s} {utilization[cell]['used']:6d}")
        text = log.read_text(errors="replace")
        paths = text.split("Critical path report for clock")
        if len(paths) < 2:
            raise SystemExit(f"seed {seed}: log has no critical path report")
        print(f"seed {seed} critical path:")
        for line in paths[1].split("\n\n")[0].splitlines()[:40]:
            print("  " + line.replace("Info:", "").rstrip())
    if not ok:
        raise SystemExit("a target is missed")


if __name__ == "__main__":
    main()
