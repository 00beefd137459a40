import json
import sys

# nextpnr adds a feed-out cell behind a chain whose last COUT has a net, even
# one without a load, and a feed-in cell in front of one whose CIN has a net,
# even a constant. Both are left open here: a dangling COUT, and the CIN of
# a chain whose first half generates its own carry (carry_map.v).
netlist_path = sys.argv[1]
netlist = json.load(open(netlist_path))

opened = {"COUT": 0, "CIN": 0}
for module in netlist["modules"].values():
    loads = {}
    for bits in (port["bits"] for port in module["ports"].values() if port["direction"] != "input"):
        for bit in bits:
            loads[bit] = loads.get(bit, 0) + 1
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                for bit in bits:
                    loads[bit] = loads.get(bit, 0) + 1

    for cell in module["cells"].values():
        if cell["type"] != "CCU2C":
            continue
        connections = cell["connections"]
        carry_out = connections.get("COUT", [])
        if carry_out and isinstance(carry_out[0], int) and loads.get(carry_out[0], 0) == 0:
            connections["COUT"] = ["x"]
            opened["COUT"] += 1
        if "carry_generator" in cell.get("attributes", {}):
            if connections.get("CIN") not in (["0"], ["1"], ["x"]):
                raise SystemExit(f"carry generator {cell.get('attributes', {}).get('src')} has a CIN net")
            connections["CIN"] = ["x"]
            opened["CIN"] += 1

json.dump(netlist, open(netlist_path, "w"))
print(f"carry ends opened: {opened['COUT']} COUT, {opened['CIN']} CIN")
