#!/usr/bin/env python3
import json
import re
import sys
from collections import defaultdict

# LUT4 equivalents of a cell, as the area target counts them
WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6, "PFUMX": 0, "L6MUX21": 0}
STORAGE = {"TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD"}


def register_of(name):
    name = name.lstrip("\\$")
    name = re.sub(r"_TRELLIS_FF_Q.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\.\d+\.\d+(_D[IO][AB]?\d*)?$", "", name)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: area.py netlist.json top")
    module = json.load(open(sys.argv[1]))["modules"][sys.argv[2]]
    cells = module["cells"]

    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)

    loads = defaultdict(list)
    for cell_name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        loads[bit].append(cell_name)
    ports = {bit: name for name, port in module["ports"].items() if port["direction"] == "output"
             for bit in port["bits"]}

    def outputs(cell):
        return [bit for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"
                for bit in bits if isinstance(bit, int)]

    def sink(cell_name):
        cell = cells[cell_name]
        name = cell_name
        if name.startswith("$"):
            name = names.get(outputs(cell)[0], cell_name)
        kind = {"TRELLIS_DPR16X4": "lut ram ", "DP16KD": "block ram ", "PDPW16KD": "block ram "}
        return kind.get(cell["type"], "") + register_of(name)

    flip_flops = defaultdict(int)
    area = defaultdict(float)
    counts = defaultdict(int)
    for cell_name, cell in cells.items():
        counts[cell["type"]] += 1
        if cell["type"] == "TRELLIS_FF":
            flip_flops[sink(cell_name)] += 1
        elif cell["type"] == "TRELLIS_DPR16X4":
            area[sink(cell_name)] += 6

    # a logic cell is shared among the storage it reaches through logic alone
    for cell_name, cell in cells.items():
        if cell["type"] in STORAGE:
            continue
        if cell["type"] not in WEIGHT:
            raise SystemExit(f"unknown cell type {cell['type']}")
        weight = WEIGHT[cell["type"]]
        if not weight:
            continue
        reached, seen, frontier = set(), {cell_name}, [cell_name]
        while frontier:
            for bit in outputs(cells[frontier.pop()]):
                if bit in ports:
                    reached.add("port " + ports[bit])
                for load in loads[bit]:
                    if cells[load]["type"] in STORAGE:
                        reached.add(sink(load))
                    elif load not in seen:
                        seen.add(load)
                        frontier.append(load)
        reached = reached or {"unloaded"}
        for name in reached:
            area[name] += weight / len(reached)

    total = counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]
    print(", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    print(f"LUT4 equivalent {total}")
    print(f"{'register':40} {'FF':>5} {'LUT4 eq':>8}")
    for name in sorted(set(flip_flops) | set(area), key=lambda key: -(area[key] + flip_flops[key])):
        print(f"{name:40} {flip_flops[name]:5d} {area[name]:8.1f}")


if __name__ == "__main__":
    main()
