import re

UNITS = ["engine", "CFAR", "capture", "pairing", "solve and calibration",
         "framer and MAC", "control", "other"]


def unit_of(name):
    match = re.match(r"beams\[(\d)\]\.(engine|detector)\.", name)
    if match:
        return f"engine {match.group(1)}" if match.group(2) == "engine" else "CFAR"
    top = name.split(".")[0]
    if top in ("left", "right"):
        return "capture"
    if top == "paired":
        return "pairing"
    if top in ("control", "sequencer") or top.startswith("channels["):
        return "control"
    if top == "solver":
        return "solve and calibration"
    if top == "frames":
        return "framer and MAC"
    return "other"


def unit_group(name):
    unit = unit_of(name)
    return "engine" if unit.startswith("engine ") else unit
