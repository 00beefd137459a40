#!/usr/bin/env python3
import json
import re
import sys
from collections import defaultdict

# rough delays in ns with a share of routing, only to rank paths before placement
LUT = 0.85
CARRY_IN = 0.55
CARRY_STEP = 0.06
CARRY_OUT = 0.45
RAM_READ = 1.0
CLOCK_TO_Q = 0.9
BLOCK_RAM_TO_Q = 4.3
SETUP = 0.1


def register_of(name):
    name = name.lstrip("\\$")
    name = re.sub(r"_TRELLIS_FF_Q.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def main():
    if len(sys.argv) not in (3, 4, 5):
        raise SystemExit("usage: depth.py netlist.json top [limit_ns [endpoint]]")
    limit = float(sys.argv[3]) if len(sys.argv) >= 4 else 7.0
    trace = sys.argv[4] if len(sys.argv) == 5 else None
    cells_by_end = {}
    module = json.load(open(sys.argv[1]))["modules"][sys.argv[2]]
    cells = module["cells"]

    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)

    driver = {}
    for cell_name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, pin)

    # arrival time and start of every net bit, the bit before it on its path, and the latest input
    arrival, through, last = {}, {}, {}

    def pin_arrival(bits):
        best = max(((bit_arrival(bit), bit) for bit in bits if isinstance(bit, int)),
                   default=((0.0, "const"), None))
        last["bit"] = best[1]
        return best[0]

    def bit_arrival(bit):
        if bit in arrival:
            return arrival[bit]
        arrival[bit] = (0.0, "loop")
        if bit not in driver:
            arrival[bit] = (0.0, "port " + names.get(bit, "?"))
            return arrival[bit]
        cell_name, pin = driver[bit]
        cell = cells[cell_name]
        kind = cell["type"]
        inputs = {p: b for p, b in cell["connections"].items() if cell["port_directions"][p] == "input"}
        last["bit"] = None
        if kind == "TRELLIS_FF":
            result = (CLOCK_TO_Q, register_of(names.get(bit, cell_name)))
        elif kind in ("DP16KD", "PDPW16KD"):
            result = (BLOCK_RAM_TO_Q, register_of(cell_name))
        elif kind == "LUT4":
            time, start = pin_arrival(sum(inputs.values(), []))
            result = (time + LUT, start)
        elif kind == "TRELLIS_DPR16X4":
            time, start = pin_arrival(inputs.get("RAD", []))
            result = (max(time, CLOCK_TO_Q) + RAM_READ, start)
        elif kind == "CCU2C":
            data = sum((inputs.get(p, []) for p in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")), [])
            time, start = pin_arrival(data)
            data_bit = last["bit"]
            carry_time, carry_start = pin_arrival(inputs.get("CIN", []))
            carry_bit = last["bit"]
            if pin == "COUT":
                options = [(time + CARRY_OUT, start, data_bit), (carry_time + CARRY_STEP, carry_start, carry_bit)]
            else:
                options = [(time + LUT, start, data_bit), (carry_time + CARRY_IN, carry_start, carry_bit)]
            *result, last["bit"] = max(options)
            result = tuple(result)
        else:
            time, start = pin_arrival(sum(inputs.values(), []))
            result = (time + LUT, start)
        arrival[bit] = result
        through[bit] = (cell_name, kind, last["bit"])
        return result

    sys.setrecursionlimit(100000)
    endpoints = defaultdict(lambda: (0.0, ""))
    for cell_name, cell in cells.items():
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            pins = ["DI", "CE", "LSR"]
        elif kind == "TRELLIS_DPR16X4":
            pins = ["WAD", "DI", "WRE"]
        elif kind in ("DP16KD", "PDPW16KD"):
            pins = [p for p in cell["connections"]
                    if cell["port_directions"][p] == "input" and not p.startswith("CLK")]
        else:
            continue
        for pin in pins:
            time, start = pin_arrival(cell["connections"].get(pin, []))
            end = register_of(cell_name if not cell_name.startswith("$") else
                              names.get(cell["connections"].get("Q", [None])[0], cell_name))
            if kind != "TRELLIS_FF":
                end = f"{kind} {register_of(cell_name)}"
            if time + SETUP > endpoints[end][0]:
                endpoints[end] = (time + SETUP, start)
                cells_by_end[end] = cell_name

    ranked = sorted(endpoints.items(), key=lambda item: -item[1][0])
    for end, (time, start) in ranked:
        if time < limit:
            break
        print(f"{time:6.2f}  {start:36s} -> {end}")
        if trace and end == trace:
            cell = cells_by_end[end]
            pins = [p for p in cells[cell]["connections"] if cells[cell]["port_directions"][p] == "input"]
            bit = max(((arrival.get(b, (0, ""))[0], b) for p in pins for b in cells[cell]["connections"][p]
                       if isinstance(b, int)), default=(0, None))[1]
            while bit in through:
                cell_name, kind, previous = through[bit]
                print(f"        {arrival[bit][0]:6.2f} {kind:16s} {names.get(bit, '')}")
                bit = previous


if __name__ == "__main__":
    main()
