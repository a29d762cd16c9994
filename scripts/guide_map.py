#!/usr/bin/env python3
"""Print the routing demand of a global route as a map of tiles.

Reads a route guide file (OpenROAD's write_guides) and prints, for horizontal and for vertical wiring separately, the guide
length on M2 to M7 in each tile as a percentage of the raw track length that the three layers of that direction offer
there (tracks at each layer's pitch, before any adjustment, macro blockage or grid strap). Rows run north to south, columns
west to east. Used to find where a placement crowds the wiring; the run record quotes its maps.

usage: guide_map.py GUIDE_FILE [TILE_UM]
"""
import collections
import sys

PITCH_NM = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
DIRECTION = {"M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}
DBU = 1000


def read_guides(path, tile):
    use = collections.defaultdict(float)
    extent = [0, 0]
    boxes = 0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                continue
            layer = fields[4]
            if layer not in PITCH_NM:
                continue
            x0, y0, x1, y1 = map(int, fields[:4])
            extent = [max(extent[0], x1), max(extent[1], y1)]
            boxes += 1
            if DIRECTION[layer] == "H":
                low, high, across = x0, x1, (y0 + y1) // 2
            else:
                low, high, across = y0, y1, (x0 + x1) // 2
            for step in range(low // tile, (high - 1) // tile + 1):
                length = min(high, (step + 1) * tile) - max(low, step * tile)
                key = (step, across // tile) if DIRECTION[layer] == "H" else (across // tile, step)
                use[key + (DIRECTION[layer],)] += length * PITCH_NM[layer]
    if boxes == 0:
        raise SystemExit(f"{path}: no guide boxes on M2 to M7")
    return use, extent


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    tile = int(float(sys.argv[2] if len(sys.argv) == 3 else 8) * DBU)
    use, extent = read_guides(sys.argv[1], tile)
    columns = extent[0] // tile + 1
    rows = extent[1] // tile + 1
    capacity = tile * tile * 3
    for direction, name in (("H", "horizontal"), ("V", "vertical")):
        print(f"{name} demand, % of the raw tracks of three layers, tiles of {tile / DBU:g} um; y of each row's south edge")
        for row in range(rows - 1, -1, -1):
            cells = "".join(f"{min(99, round(100 * use[(column, row, direction)] / capacity)):3d}"
                            for column in range(columns))
            print(f"{row * tile / DBU:5.0f} {cells}")


if __name__ == "__main__":
    main()
