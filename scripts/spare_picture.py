"""Picture of the spare clusters of both levels: the routed tile and the top
region side by side at one scale, the whole top below at a coarser one, spare
cells in red.

usage: spare_picture.py TILE_DEF TOP_DEF OUT_PNG LEF..."""
import sys

from eco_picture import draw, write_png
from scan_chains import read_def, read_lefs

SCALE = 0.2
TOP_REGION_UM = 140.0
WHOLE_SCALE = 1.0
GAP = 20


def is_spare(name):
    return name.startswith("spare_")


def main():
    tile_def, top_def, out_path = sys.argv[1:4]
    masters = read_lefs(sys.argv[4:])
    top = read_def(top_def)
    panels = [draw(read_def(tile_def), masters, is_spare, 1e9, SCALE),
              draw(top, masters, is_spare, TOP_REGION_UM, SCALE)]
    whole = draw(top, masters, is_spare, 1e9, WHOLE_SCALE)

    upper = max(panel[1] for panel in panels)
    width = max(sum(panel[0] for panel in panels) + GAP, whole[0])
    height = upper + GAP + whole[1]
    pixels = bytearray([255, 255, 255] * width * height)

    def place(panel, left, top_row):
        panel_width, panel_height, panel_pixels, _ = panel
        for row in range(panel_height):
            start = ((top_row + row) * width + left) * 3
            pixels[start:start + panel_width * 3] = panel_pixels[row * panel_width * 3:(row + 1) * panel_width * 3]

    place(panels[0], 0, upper - panels[0][1])
    place(panels[1], panels[0][0] + GAP, upper - panels[1][1])
    place(whole, 0, upper + GAP)
    write_png(out_path, width, height, pixels)
    print("spare cells marked: %d in the tile, %d in the top" % (panels[0][3], whole[3]))


if __name__ == "__main__":
    main()
