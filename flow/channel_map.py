import argparse
import re
import struct
import zlib

import numpy as np

PIXELS_PER_GCELL = 6
MARGIN_UM = 12.0
# share of a layer's tracks in use: up to 40% dark green, then green, yellow, orange, red from 90%
LEVELS = [(0.4, (0, 70, 0)), (0.6, (0, 160, 0)), (0.8, (220, 220, 0)), (0.9, (255, 140, 0)), (float("inf"), (230, 0, 0))]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    grids = {axis: (int(start), int(count), int(step)) for axis, start, count, step in re.findall(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", text)}
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        tracks.setdefault(layer, {}).setdefault(axis, 0.0)
        tracks[layer][axis] += 1.0 / int(step)
    components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
    blockages = [tuple(map(int, box)) for box in re.findall(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    return units, grids, tracks, placed, blockages


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_segments(path):
    for line in open(path):
        fields = line.split()
        if len(fields) == 6:
            yield int(fields[0]), int(fields[1]), fields[2], int(fields[3]), int(fields[4]), fields[5]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEFs of the macros")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    units, grids, tracks, placed, blockages = read_def(args.def_file)
    x0, columns, step = grids["X"]
    y0, rows, _ = grids["Y"]

    # DEMAND
    # Each global-route wire counts once on every gcell edge that it crosses,
    # against the tracks of its layer through that edge.
    usage = {}
    for xa, ya, layer, xb, yb, other in read_segments(args.segments):
        if layer != other or (xa == xb and ya == yb):
            continue
        if ya == yb:
            share = usage.setdefault((layer, "Y"), np.zeros((rows, columns)))
            row = (ya - y0) // step
            low, high = sorted(((xa - x0) // step, (xb - x0) // step))
            share[row, low:high] += 1
            share[row, low + 1:high + 1] += 1
        else:
            share = usage.setdefault((layer, "X"), np.zeros((rows, columns)))
            column = (xa - x0) // step
            low, high = sorted(((ya - y0) // step, (yb - y0) // step))
            share[low:high, column] += 1
            share[low + 1:high + 1, column] += 1

    # A horizontal wire takes one of the layer's Y tracks, a vertical one an
    # X track. Both edges of a gcell were counted, so half the sum is their mean.
    demand = np.zeros((rows, columns))
    for (layer, axis), share in usage.items():
        capacity = step * tracks[layer][axis]
        demand = np.maximum(demand, share / 2 / capacity)

    # PICTURE
    image = np.zeros((rows, columns, 3))
    floor = -1.0
    for top, colour in LEVELS:
        image[(demand > floor) & (demand <= top)] = colour
        floor = top
    image[demand == 0] = (0, 0, 0)
    image = np.repeat(np.repeat(image, PIXELS_PER_GCELL, axis=0), PIXELS_PER_GCELL, axis=1)

    def pixel(x, y):
        return int((x - x0) / step * PIXELS_PER_GCELL), int((y - y0) / step * PIXELS_PER_GCELL)

    def outline(box, colour):
        (left, bottom), (right, top) = pixel(box[0], box[1]), pixel(box[2], box[3])
        right, top = min(right, image.shape[1] - 1), min(top, image.shape[0] - 1)
        image[bottom:top + 1, [left, right]] = colour
        image[[bottom, top], left:right + 1] = colour

    sizes = macro_sizes(args.lef)
    macros = []
    for name, master, x, y, orient in placed:
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
            macros.append(box)
            outline(box, (255, 255, 255))
    for box in blockages:
        outline(box, (0, 200, 255))

    # Rows from the bottom of the band to its top, with a margin each side.
    bottom = max(min(box[1] for box in macros) - MARGIN_UM * units, y0)
    top = max(box[3] for box in macros) + MARGIN_UM * units
    first, last = pixel(0, bottom)[1], min(pixel(0, top)[1], image.shape[0])
    write_png(args.png, image[first:last][::-1])
    print(f"{args.png}: {len(macros)} macros, {len(usage)} layers, worst gcell at {demand.max():.0%} of its tracks")


if __name__ == "__main__":
    main()
