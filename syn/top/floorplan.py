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

# Each arbiter's engine RAMs go on EBR row 82 in its own half, and the two
# halves share the centre columns, so that the exchange across beams 3 and
# 4 stays short. Row 22 is left to the calibration store. The pairing logic
# is not held, because at the size that the whole design must reach, a
# region per arbiter at the fill limit would take more than a quarter of
# the die.
ARBITER_MEMORIES = {0: (0, 64, 82), 1: (60, 125, 82)}
ARBITER_ENGINES = 2

# a logic region fuller than this leaves the legaliser too little room
LOGIC_FILL_LIMIT = 0.70

# columns of the die that hold slices
LOGIC_COLUMNS = (2, 124)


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

pairing = False
for name, _ in ctx.cells:
    pairing = pairing or name.startswith("paired.")
if pairing:
    for side, (x0, x1, row) in ARBITER_MEMORIES.items():
        add_region(f"arbiter{side}_memories", x0, row, x1, row)

for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    loc = ctx.getBelLocation(bel)
    if bel_type in ("MULT18X18D", "DP16KD"):
        hard_sites[(loc.y, bel_type)].append(loc.x)
    for name, (x0, y0, x1, y1) in regions.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            sites[(name, bel_type)] += 1


# Yosys names a LUT after a net that it drives or reads, which may belong
# to a neighbouring unit, so a plain LUT is held only with the register in
# its own slice. A LUT of the block 1 read path named after a framing net
# was held at the right edge and put 6.6 ns of routing on that path.
def region_logic(cell):
    if cell.type not in LOGIC_TYPES:
        return False
    return cell.type != "TRELLIS_COMB" or "MODE" in cell.params


def clock_of(cell):
    if cell.type != "TRELLIS_FF" or "CLK" not in cell.ports or cell.ports["CLK"].net is None:
        return None
    return cell.ports["CLK"].net.name


beam_pattern = re.compile(r"^beams\[(\d)\]\.(engine|detector)\.")
arbiter_pattern = re.compile(r"^paired\.pairing\.arbiters\[(\d)\]\.arbiter\.engines\[(\d)\]\.")


# Registers and adders keep the source line of their RTL, which names the
# unit even where the cell name comes from another unit's net. Block 1's
# event counters in the top level were named after CFAR nets, held in
# CFAR regions on both sides of the die, and made the worst dp_clk path.
UNIT_SOURCES = {"capture": ("rtl/capture/", "rtl/common/"), "detector": ("rtl/cfar/", "rtl/common/")}


def from_unit(cell, unit):
    source = str(cell.attrs["src"]).split("|")[0] if "src" in cell.attrs else ""
    return not source.startswith("rtl/") or source.startswith(UNIT_SOURCES[unit])


def logic_region(name, cell):
    if not region_logic(cell):
        return None
    side = ADC_CLOCKS.get(clock_of(cell))
    if side:
        return f"{side}_capture"
    side = name.split(".")[0]
    if side in CAPTURE and from_unit(cell, "capture"):
        return f"{side}_capture"
    match = beam_pattern.match(name)
    if match and match.group(2) == "detector" and from_unit(cell, "detector"):
        return f"beam{match.group(1)}_detector"
    return None


# clusters as the packer leaves them
cluster_parent = {}


def cluster_root(name):
    root = name
    while cluster_parent.get(root, root) != root:
        root = cluster_parent[root]
    while cluster_parent.get(name, name) != root:
        cluster_parent[name], name = root, cluster_parent[name]
    return root


def join(first, second):
    first, second = cluster_root(first), cluster_root(second)
    if first != second:
        cluster_parent[first] = second


def port_net(cell, port):
    return cell.ports[port].net if port in cell.ports else None


def parameter(cell, name):
    return str(cell.params[name]).strip() if name in cell.params else ""


logic_cells = {}
for name, cell in ctx.cells:
    if cell.type not in LOGIC_TYPES:
        continue
    logic_cells[name] = cell
    carry = port_net(cell, "FCO")
    if carry is not None:
        for user in carry.users:
            join(name, user.cell.name)
    for suffix in ("$DPRAM_COMB", "$RAMW_BLOCK", "$RAMW_SLICE"):
        if suffix in name:
            join(name, name.split(suffix)[0] + "$DPRAM_COMB0")
    data = port_net(cell, "DI")
    if cell.type == "TRELLIS_FF" and parameter(cell, "SD") == "1" and data is not None:
        join(name, data.driver.cell.name)

clusters = collections.defaultdict(list)
for name in logic_cells:
    clusters[cluster_root(name)].append(name)

held = {}
demand = collections.Counter()


def constrain(name, cell, region):
    ctx.constrainCellToRegion(name, region)
    held[name] = region
    demand[(region, cell.type)] += 1


# Each cluster takes the region that most of its members ask for. A
# register can carry the name of a neighbouring CFAR (bits of one CFAR's
# dropped-list counter were named after another CFAR's read path), and the
# packer ties it to the carry chain that drives it. Held by name, such a
# cluster has members in disjoint regions, and the static placer searches
# for a place for it without end.
moved = 0
for members in clusters.values():
    wanted = collections.Counter()
    for name in members:
        region = logic_region(name, logic_cells[name])
        if region:
            wanted[region] += 1
    if not wanted:
        continue
    region = sorted(wanted.items(), key=lambda item: (-item[1], item[0]))[0][0]
    moved += sum(count for other, count in wanted.items() if other != region)
    for name in members:
        constrain(name, logic_cells[name], region)

multipliers = [0] * BEAMS
memories = {(beam, unit): 0 for beam in range(BEAMS) for unit in MEMORIES}
arbiter_memories = collections.Counter()
pairing_blocks = collections.Counter()

for name, cell in ctx.cells:
    if name.startswith("paired.") and cell.type in ("MULT18X18D", "DP16KD"):
        pairing_blocks[cell.type] += 1
    match = arbiter_pattern.match(name)
    if match and cell.type == "DP16KD":
        side, engine = int(match.group(1)), int(match.group(2))
        constrain(name, cell, f"arbiter{side}_memories")
        arbiter_memories[(side, engine)] += 1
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

if moved:
    print(f"floorplan: {moved} logic cells follow their cluster into another region")
if pairing:
    print(f"floorplan: pairing unit {pairing_blocks['DP16KD']} DP16KD, {pairing_blocks['MULT18X18D']} MULT18X18D")

# a renamed instance must not silently drop out of the floorplan
errors = [f"beam {beam}: {count} multipliers, not {ENGINE_MULTIPLIERS}"
          for beam, count in enumerate(multipliers) if count != ENGINE_MULTIPLIERS]
errors += [f"beam {beam} {unit}: {count} block RAMs, not {MEMORIES[unit]}"
           for (beam, unit), count in memories.items() if count != MEMORIES[unit]]
for side in CAPTURE:
    if demand[(f"{side}_capture", "TRELLIS_COMB")] == 0:
        errors.append(f"{side} capture: no logic cells")

# pairing engines, one block RAM count for all four
engine_counts = [arbiter_memories[(side, engine)]
                 for side in ARBITER_MEMORIES for engine in range(ARBITER_ENGINES)]
if pairing and (min(engine_counts) == 0 or len(set(engine_counts)) > 1):
    counts = ", ".join(map(str, engine_counts))
    errors.append(f"pairing engines hold {counts} block RAMs, not one count for all")


# Every member of a cluster must fit inside the regions of all the others,
# and a carry chain runs along X at eight LUTs per tile, so the common part
# must also be wide enough for it.
def overlap(names):
    x0, y0, x1, y1 = LOGIC_COLUMNS[0], 0, LOGIC_COLUMNS[1], 10 ** 6
    for name in names:
        a0, b0, a1, b1 = regions[name]
        x0, y0, x1, y1 = max(x0, a0), max(y0, b0), min(x1, a1), min(y1, b1)
    return x0, y0, x1, y1


split = []
for members in clusters.values():
    names = sorted(set(held[name] for name in members if name in held))
    if not names:
        continue
    carries = sum(1 for name in members if parameter(logic_cells[name], "MODE") == "CCU2")
    x0, y0, x1, y1 = overlap(names)
    if x0 > x1 or y0 > y1 or x1 - x0 + 1 < (carries + 7) // 8:
        label = min((name for name in members if not name.startswith("$")), default=min(members))
        split.append(f"{label} ({len(members)} cells in {', '.join(names)})")
if split:
    errors.append(f"{len(split)} clusters fit no single place: " + "; ".join(split[:4]))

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
