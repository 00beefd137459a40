#!/usr/bin/env python3
import json
import pathlib
import re
import sys

# LUT4 equivalents as the resource targets count them
WEIGHTS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}


def module_cells(stat):
    """Cell counts of every module section of a hierarchical yosys stat."""
    modules, name = {}, None
    for line in stat.splitlines():
        header = re.match(r"^=== (.+) ===", line)
        if header:
            name = "total" if header.group(1) == "design hierarchy" else header.group(1)
            modules[name] = {}
            continue
        cell = re.match(r"^\s+(\d+)\s+(\S+)\s*$", line)
        if name and cell:
            modules[name][cell.group(2)] = int(cell.group(1))
    return modules


def equivalents(cells):
    return sum(cells.get(cell, 0) * weight for cell, weight in WEIGHTS.items())


def main():
    out, run, lpf = (pathlib.Path(argument) for argument in sys.argv[1:4])
    targets = {match.group(1): float(match.group(2)) for match in
               re.finditer(r'FREQUENCY NET "(\w+)" ([\d.]+) MHZ', lpf.read_text())}
    if not targets:
        raise SystemExit(f"no clock targets in {lpf}")
    report = run / "report.json"
    log = run / "pnr.log"
    if not report.exists():
        raise SystemExit(f"no nextpnr report in {run}, see {log}")
    data = json.loads(report.read_text())
    fmax = data.get("fmax", {})
    if not fmax:
        raise SystemExit("report has no clock figures")

    ok = not (run / "pnr.status").exists()
    if not ok:
        print((run / "pnr.status").read_text().strip())
    for clock, target in sorted(targets.items()):
        figures = next((value for name, value in fmax.items() if name == clock or name.endswith("$" + clock)), None)
        if figures is None:
            raise SystemExit(f"report has no figure for clock {clock}")
        achieved = figures["achieved"]
        ok = ok and achieved >= target
        print(f"{clock:12s} {achieved:8.2f} MHz of {target:.2f} MHz  {'met' if achieved >= target else 'MISSED'}")

    utilization = data.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
        if cell not in utilization:
            raise SystemExit(f"report has no utilization of {cell}")
        print(f"{cell:14s} {utilization[cell]['used']:6d} of {utilization[cell]['available']}")

    # a module's own cells exclude its submodules; the totals include them
    modules = module_cells((out / "stat.txt").read_text())
    if not modules:
        raise SystemExit("stat has no module sections")
    for name, cells in sorted(modules.items()):
        counts = " ".join(f"{cell} {cells.get(cell, 0)}" for cell in
                          ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"))
        print(f"yosys {name:28s} {counts}  LUT4 equivalents {equivalents(cells)}")

    # the routed critical path of each clock, the last report of it in the log
    text = log.read_text(errors="replace")
    sections = {}
    for match in re.finditer(r"Critical path report for clock '(\w+)'[^\n]*\n((?:Info: .*\n)+)", text):
        sections[match.group(1)] = match.group(2)
    if not sections:
        raise SystemExit("log has no critical path report")
    for clock, section in sorted(sections.items()):
        print(f"critical path of {clock}:")
        for line in section.splitlines():
            if re.match(r"Info: +(clk-to-q|logic|routing|setup)|Info: [\d.]+ ns logic", line):
                print("  " + line.replace("Info:", "").rstrip())
    if not ok:
        raise SystemExit("timing not met")


if __name__ == "__main__":
    main()
