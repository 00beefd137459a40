import collections
import re

# Column bands, two per half of the die. Neighbouring bands share one pair
# of DSP and EBR columns, so that every band keeps spare sites. The right
# half of a DSP row has exactly the 24 multipliers of its two engines, and
# bands without spare sites leave the placer no room to move a multiplier.
COLUMNS = {
    ("left", "outer"): (0, 33),
    ("left", "inner"): (30, 64),
    ("right", "inner"): (60, 94),
    ("right", "outer"): (91, 125),
}

# DSP row and the EBR row that goes with it
BANDS = {"upper": (58, 70), "lower": (34, 46)}

ENGINE_MULTIPLIERS = 12
MEMORIES = {"engine": 8, "detector": 2}
BEAMS = 8

# Each capture side is held beside its own bank (bank 6 on the left edge,
# bank 3 on the right, rows 47 to 92), so that the sample FIFO, the framing
# and the lane logic stay next to their I/O registers. Every register on the
# side's ADC clock goes there too, which takes in the register channel of
# block 4 or 5.
CAPTURE = {"left": (2, 47, 13, 93), "right": (113, 47, 124, 93)}
ADC_CLOCKS = {"$glbnet$adc_l_clk": "left", "$glbnet$adc_r_clk": "right"}
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# Each CFAR is held in its engine's column band on the far side of the DSP
# row, with its block RAMs, instead of leaving its RAMs on the engine's EBR
# row and its logic wherever the engines leave room.
DETECTOR_ROWS = {"upper": (59, 93), "lower": (2, 33)}

# a logic region fuller than this leaves the legaliser too little room
LOGIC_FILL_LIMIT = 0.70


def engine_site(beam):
    side = "left" if beam < 4 else "right"
    channel = beam % 4
    band = "upper" if channel < 2 else "lower"
    column = "outer" if channel % 2 == 0 else "inner"
    return COLUMNS[(side, column)], BANDS[band]


# sites of each type inside each region, and the hard-block sites by row
sites = collections.Counter()
regions = {}
hard_sites = collections.defaultdict(list)


def add_region(name, x0, y0, x1, y1):
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    regions[name] = (x0, y0, x1, y1)


for beam in range(BEAMS):
    (x0, x1), (dsp_row, ebr_row) = engine_site(beam)
    add_region(f"beam{beam}_multipliers", x0, dsp_row, x1, dsp_row)
    add_region(f"beam{beam}_memories", x0, ebr_row, x1, ebr_row)
for side, (x0, y0, x1, y1) in CAPTURE.items():
    add_region(f"{side}_capture", x0, y0, x1, y1)
for beam in range(BEAMS):
    (x0, x1), (dsp_row, _) = engine_site(beam)
    y0, y1 = DETECTOR_ROWS["upper" if dsp_row == BANDS["upper"][0] else "lower"]
    add_region(f"beam{beam}_detector", x0, y0, x1, y1)

for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    loc = ctx.getBelLocation(bel)
    if bel_type in ("MULT18X18D", "DP16KD"):
        hard_sites[(loc.y, bel_type)].append(loc.x)
    for name, (x0, y0, x1, y1) in regions.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            sites[(name, bel_type)] += 1

# Yosys names a LUT after a net that it drives or reads, which may belong
# to a neighbouring unit, so plain LUTs are left to follow their registers.
# A LUT of the block 1 read path named after a framing net was held at the
# right edge and put 6.6 ns of routing on that path.
def region_logic(cell):
    if cell.type not in LOGIC_TYPES:
        return False
    return cell.type != "TRELLIS_COMB" or "MODE" in cell.params


def clock_of(cell):
    if cell.type != "TRELLIS_FF" or "CLK" not in cell.ports or cell.ports["CLK"].net is None:
        return None
    return cell.ports["CLK"].net.name


# Registers held beside the DSP rows left no legal placement, so the engine
# logic is not placed here.
beam_pattern = re.compile(r"^beams\[(\d)\]\.(engine|detector)\.")
multipliers = [0] * BEAMS
memories = {(beam, unit): 0 for beam in range(BEAMS) for unit in MEMORIES}
demand = collections.Counter()


def constrain(name, cell, region):
    ctx.constrainCellToRegion(name, region)
    demand[(region, cell.type)] += 1


for name, cell in ctx.cells:
    side = ADC_CLOCKS.get(clock_of(cell)) or name.split(".")[0]
    if side in CAPTURE and region_logic(cell):
        constrain(name, cell, f"{side}_capture")
        continue

    match = beam_pattern.match(name)
    if not match:
        continue
    beam, unit = int(match.group(1)), match.group(2)
    if cell.type == "MULT18X18D" and unit == "engine":
        constrain(name, cell, f"beam{beam}_multipliers")
        multipliers[beam] += 1
    elif cell.type == "DP16KD" and unit == "engine":
        constrain(name, cell, f"beam{beam}_memories")
        memories[(beam, unit)] += 1
    elif cell.type == "DP16KD":
        constrain(name, cell, f"beam{beam}_detector")
        memories[(beam, unit)] += 1
    elif unit == "detector" and region_logic(cell):
        constrain(name, cell, f"beam{beam}_detector")

# a renamed instance must not silently drop out of the floorplan
errors = [f"beam {beam}: {count} multipliers, not {ENGINE_MULTIPLIERS}"
          for beam, count in enumerate(multipliers) if count != ENGINE_MULTIPLIERS]
errors += [f"beam {beam} {unit}: {count} block RAMs, not {MEMORIES[unit]}"
           for (beam, unit), count in memories.items() if count != MEMORIES[unit]]
for side in CAPTURE:
    if demand[(f"{side}_capture", "TRELLIS_COMB")] == 0:
        errors.append(f"{side} capture: no logic cells")

# Overlapping bands share sites, so every run of neighbouring bands on a
# row must also keep a spare site.
bands_by_row = collections.defaultdict(list)
for (name, cell_type), count in sorted(demand.items()):
    available = sites[(name, cell_type)]
    share = count / available if available else float("inf")
    print(f"floorplan: {name:18s} {cell_type:12s} {count:5d} of {available:5d} sites ({100 * share:5.1f} %)")
    if cell_type in LOGIC_TYPES or name.endswith("_detector"):
        if share > LOGIC_FILL_LIMIT:
            errors.append(f"{name}: {cell_type} {100 * share:.0f} % full, limit {100 * LOGIC_FILL_LIMIT:.0f} %")
        continue
    x0, y0, x1, y1 = regions[name]
    bands_by_row[(y0, cell_type)].append((x0, x1, count))

for (row, cell_type), bands in sorted(bands_by_row.items()):
    bands.sort()
    for first in range(len(bands)):
        for last in range(first, len(bands)):
            run = bands[first:last + 1]
            needed = sum(count for _, _, count in run)
            available = sum(1 for x in hard_sites[(row, cell_type)]
                            if any(x0 <= x <= x1 for x0, x1, _ in run))
            if needed >= available:
                errors.append(f"row {row} columns {run[0][0]} to {run[-1][1]}: {needed} {cell_type} "
                              f"on {available} sites, no spare site")

if errors:
    raise RuntimeError("floorplan: " + "; ".join(errors))
