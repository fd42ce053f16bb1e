#!/usr/bin/env python3
"""Die or core area of qht_top from the tile's abstract, in um, for the flow settings."""

import math
import re
import sys

# ASAP7 grid, in nm: the cell site and row, the core margin, and the grid on
# which the tiles' M4 to M7 pin tracks meet the top's
SITE = 54
ROW = 270
MARGIN = 1080
PIN_GRID = 192


def snap(value, step):
    return round(value / step) * step


def main():
    which, lef, region, channel, row_y, east_column = sys.argv[1:7]
    with open(lef) as handle:
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read()).groups()
    tile_width = round(float(width) * 1000)
    tile_height = round(float(height) * 1000)

    # x: the top region, then eight tiles on a pitch of the tile and one channel,
    # then a column east of tile 7 for the port buffers
    first_x = snap(MARGIN + float(region) * 1000 + float(channel) * 1000, PIN_GRID)
    pitch = snap(tile_width + float(channel) * 1000, PIN_GRID)
    last_east = first_x + 7 * pitch + tile_width
    sites = math.ceil((last_east + float(east_column) * 1000 - MARGIN) / SITE)
    core_x = MARGIN + sites * SITE

    # y: the strip under the row, then the tiles, and whole rows over them
    tile_y = snap(float(row_y) * 1000, PIN_GRID)
    rows = math.ceil((tile_y + tile_height - MARGIN) / ROW)
    core_y = MARGIN + rows * ROW

    def um(value):
        return f"{value / 1000:.3f}"

    if which == "die":
        print(f"0 0 {um(core_x + MARGIN)} {um(core_y + MARGIN)}")
    else:
        print(f"{um(MARGIN)} {um(MARGIN)} {um(core_x)} {um(core_y)}")


if __name__ == "__main__":
    main()
