"""Picture of an ECO's cells in a routed DEF: the placed cells of the region in
grey, macros in blue, the ECO's new cells in red, as a PNG at a given size of pixel.

usage: eco_picture.py DEF CELLS_FILE OUT_PNG X_MAX_UM UM_PER_PIXEL LEF..."""
import re
import struct
import sys
import zlib

from scan_chains import read_def, read_lefs


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def draw(layout, masters, marked_name, x_max, scale):
    """The layout up to x_max as (width, height, pixels, marked count); cells
    for which marked_name(name) is true are drawn in red over the rest."""
    units = float(layout["dbu"])
    die = [value / units for value in layout["die"]]
    width = int(min(x_max, die[2]) / scale)
    height = int((die[3] - die[1]) / scale)
    pixels = bytearray([255, 255, 255] * width * height)

    def paint(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int(x0 / scale) - grow)
        right = min(width, int(x1 / scale) + 1 + grow)
        bottom = max(0, int(y0 / scale) - grow)
        top = min(height, int(y1 / scale) + 1 + grow)
        for y in range(bottom, top):
            row = (height - 1 - y) * width
            for x in range(left, right):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = colour

    marked = []
    for name, component in layout["components"].items():
        master = component["master"]
        if master not in masters or "orient" not in component or re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        x0, y0 = component["x"] / units, component["y"] / units
        w, h = masters[master]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        if x0 > x_max:
            continue
        name = name.replace("\\", "")
        if master.startswith(("qht_tile", "fakeregfile")):
            paint(x0, y0, x0 + w, y0 + h, (150, 180, 230))
        elif marked_name(name):
            marked.append((x0, y0, x0 + w, y0 + h))
        else:
            paint(x0, y0, x0 + w, y0 + h, (200, 200, 200))
    for box in marked:
        paint(*box, (220, 30, 30), grow=1)
    return width, height, pixels, len(marked)


def main():
    def_path, cells_path, out_path, x_max, scale = sys.argv[1:6]
    masters = read_lefs(sys.argv[6:])
    new = {line.strip() for line in open(cells_path) if line.strip()}
    width, height, pixels, count = draw(read_def(def_path), masters, lambda name: name in new, float(x_max), float(scale))
    write_png(out_path, width, height, pixels)
    print("%d new cells marked of %d listed" % (count, len(new)))


if __name__ == "__main__":
    main()
