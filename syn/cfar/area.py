import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = {"TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD", "MULT18X18D"}
WEIGHT = {"LUT4": 1, "CCU2C": 2, "PFUMX": 0, "L6MUX21": 0}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def group_name(name):
    name = name.lstrip("\\$")
    name = re.sub(r"_TRELLIS_FF_Q.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return name


if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["--lut-only"]):
    fail("usage: area.py <netlist.json> <top> [--lut-only]")
if sys.argv[3:]:
    WEIGHT["CCU2C"] = 0
try:
    netlist = json.loads(Path(sys.argv[1]).read_text())
    module = netlist["modules"][sys.argv[2]]
except (OSError, ValueError, KeyError) as error:
    fail(f"no netlist: {error}")

# the name of each net bit, public names first
bit_name = {}
for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int) and bit not in bit_name:
            bit_name[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

drivers = {}
loads = defaultdict(list)
for cell_name, cell in module["cells"].items():
    for pin, bits in cell["connections"].items():
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if cell["port_directions"][pin] == "output":
                drivers[bit] = cell_name
            else:
                loads[bit].append(cell_name)

output_bits = {}
for name, port in module["ports"].items():
    if port["direction"] == "output":
        for bit in port["bits"]:
            output_bits[bit] = name


def cell_outputs(cell):
    return [bit for pin, bits in cell["connections"].items()
            if cell["port_directions"][pin] == "output"
            for bit in bits if isinstance(bit, int)]


def sink_name(cell_name):
    cell = module["cells"][cell_name]
    name = cell_name
    if name.startswith("$"):
        name = bit_name.get(cell_outputs(cell)[0], cell_name)
    if cell["type"] == "TRELLIS_DPR16X4":
        return "lut ram " + re.sub(r"\.\d+\.\d+$", "", group_name(name))
    if cell["type"] in ("DP16KD", "PDPW16KD"):
        return "block ram " + re.sub(r"\.\d+\.\d+$", "", group_name(name))
    return re.sub(r"\.\d+\.\d+_D[IO][AB]?\d*$", " bypass", group_name(name))


flip_flops = defaultdict(int)
counts = defaultdict(int)
for cell_name, cell in module["cells"].items():
    counts[cell["type"]] += 1
    if cell["type"] == "TRELLIS_FF":
        flip_flops[sink_name(cell_name)] += 1

# share every logic cell among the registers its output reaches
logic = defaultdict(float)
for cell_name, cell in module["cells"].items():
    if cell["type"] in SEQUENTIAL:
        continue
    weight = WEIGHT.get(cell["type"])
    if weight is None:
        fail(f"unknown cell type {cell['type']}")
    if weight == 0:
        continue
    sinks, seen, frontier = set(), {cell_name}, [cell_name]
    while frontier:
        current = frontier.pop()
        for bit in cell_outputs(module["cells"][current]):
            if bit in output_bits:
                sinks.add("port " + output_bits[bit])
            for load in loads[bit]:
                if module["cells"][load]["type"] in SEQUENTIAL:
                    sinks.add(sink_name(load))
                elif load not in seen:
                    seen.add(load)
                    frontier.append(load)
    if not sinks:
        sinks = {"unloaded"}
    for sink in sinks:
        logic[sink] += weight / len(sinks)

print("cells: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
print(f"LUT4 equivalent (LUT4 + 2 x CCU2C): {counts['LUT4'] + 2 * counts['CCU2C']}")
print()
print(f"{'register':32} {'FF':>6} {'LUT4 eq':>8}")
names = sorted(set(flip_flops) | set(logic), key=lambda name: -(flip_flops.get(name, 0) + logic.get(name, 0)))
for name in names:
    print(f"{name:32} {flip_flops.get(name, 0):6d} {logic.get(name, 0):8.1f}")
print(f"{'total':32} {sum(flip_flops.values()):6d} {sum(logic.values()):8.1f}")
