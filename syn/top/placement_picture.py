import collections
import sys

from units import unit_of

TILE = 6
WIDTH, HEIGHT = 126, 95
ENGINE_COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728",
                  "#9467bd", "#8c564b", "#e377c2", "#17becf"]
UNIT_COLOURS = {
    "CFAR": "#bcbd22",
    "pairing": "#ff00ff",
    "capture": "#000000",
    "control": "#a0a0a0",
    "solve and calibration": "#00c080",
    "framer and MAC": "#4040ff",
    "other": "#e0e0e0",
}


def colour_of(unit):
    if unit.startswith("engine "):
        return ENGINE_COLOURS[int(unit.split()[1])]
    return UNIT_COLOURS[unit]


def main():
    dump, svg = sys.argv[1], sys.argv[2]
    tiles = collections.defaultdict(collections.Counter)
    with open(dump) as stream:
        for line in stream:
            x, y, _, _, name = line.rstrip("\n").split("\t")
            tiles[(int(x), int(y))][unit_of(name)] += 1
    if not tiles:
        raise SystemExit(f"{dump}: no placed cells")

    shapes = []
    for (x, y), units in sorted(tiles.items()):
        unit, count = units.most_common(1)[0]
        opacity = min(1.0, 0.3 + count / 12)
        shapes.append(f'<rect x="{x * TILE}" y="{y * TILE}" width="{TILE}" height="{TILE}" '
                      f'fill="{colour_of(unit)}" fill-opacity="{opacity:.2f}"/>')

    # legend under the die
    names = [f"engine {beam}" for beam in range(8)] + list(UNIT_COLOURS)
    top = HEIGHT * TILE + 10
    for index, unit in enumerate(names):
        x, y = (index % 4) * 190 + 4, top + (index // 4) * 18
        shapes.append(f'<rect x="{x}" y="{y}" width="12" height="12" fill="{colour_of(unit)}"/>')
        shapes.append(f'<text x="{x + 18}" y="{y + 11}" font-family="DejaVu Sans" '
                      f'font-size="13">{unit}</text>')
    height = top + 18 * ((len(names) + 3) // 4) + 4

    with open(svg, "w") as stream:
        stream.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH * TILE}" height="{height}">\n')
        stream.write('<rect width="100%" height="100%" fill="white"/>\n')
        stream.write("\n".join(shapes) + "\n</svg>\n")


if __name__ == "__main__":
    main()
