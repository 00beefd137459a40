import argparse
import json
import re
from collections import defaultdict

COMB_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}


def bit_names(module):
    names = {}
    for name, info in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
        for bit in info["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, (name, info["hide_name"]))
    return names


def register(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mapped")
    parser.add_argument("unmapped")
    parser.add_argument("top")
    parser.add_argument("--depth", type=int, default=99)
    args = parser.parse_args()

    module = json.load(open(args.mapped))["modules"][args.top]
    before = json.load(open(args.unmapped))["modules"][args.top]
    cells = module["cells"]

    # abc9 drops the register wires, so flops are named from the netlist before it
    names_before = bit_names(before)
    flop_name = {}
    for name, cell in before["cells"].items():
        if cell["type"] == "TRELLIS_FF":
            wire, hidden = names_before.get(cell["connections"]["Q"][0], (name, 1))
            flop_name[name] = register(wire) if not hidden else "unnamed"

    sinks = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            sinks[name] = flop_name.get(name, "unnamed")
        elif cell["type"] not in COMB_WEIGHT:
            sinks[name] = cell["type"] + ":" + name

    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name

    users = defaultdict(set)
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int) and bit in driver:
                        users[driver[bit]].add(name)
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if isinstance(bit, int) and bit in driver:
                    users[driver[bit]].add("port:" + name)

    # a comb cell is shared out equally among the registers and ports its fan-out reaches
    reached = {}

    def reach(name):
        if name in reached:
            return reached[name]
        reached[name] = set()
        result = set()
        for user in users[name]:
            if user.startswith("port:"):
                result.add(user)
            elif cells[user]["type"] in COMB_WEIGHT:
                result |= reach(user)
            else:
                result.add(sinks[user])
        reached[name] = result
        return result

    comb = defaultdict(float)
    flops = defaultdict(int)
    for name, cell in cells.items():
        weight = COMB_WEIGHT.get(cell["type"])
        if weight is None:
            if cell["type"] == "TRELLIS_FF":
                flops[sinks[name]] += 1
            continue
        targets = reach(name) or {"unused"}
        for target in targets:
            comb[target] += weight / len(targets)

    def group(name):
        return ".".join(name.split(".")[:args.depth])

    rows = defaultdict(lambda: [0.0, 0])
    for name, value in comb.items():
        rows[group(name)][0] += value
    for name, value in flops.items():
        rows[group(name)][1] += value
    print(f"{'LUT4 eq':>8s} {'FF':>6s}  register")
    for name, (lut, ff) in sorted(rows.items(), key=lambda item: -item[1][0]):
        print(f"{lut:8.1f} {ff:6d}  {name}")
    print(f"{sum(row[0] for row in rows.values()):8.1f} {sum(row[1] for row in rows.values()):6d}  total")


if __name__ == "__main__":
    import sys
    sys.setrecursionlimit(100000)
    main()
