import argparse
import re
import sys

import numpy as np

from channel_map import write_png

ROW_PIXELS = 3
BAND_PIXELS = 6
# share of the raw tracks in use: blue up to 40%, through green and yellow to red at 100%
STOPS = [(0.4, (20, 30, 120)), (0.64, (30, 160, 80)), (0.82, (230, 220, 40)), (1.0, (220, 40, 20))]
OVERFLOW = (255, 0, 255)
PARTITION = (110, 110, 110)
CHANNEL = (255, 255, 255)


def read_gcells(path):
    partition_top = None
    partitions = []
    layers = []
    gcells = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "partition_top":
            partition_top = float(fields[1])
        elif fields[0] == "partition":
            partitions.append((float(fields[1]), float(fields[2])))
        elif fields[0] == "column":
            layers = [field.split("_", 1)[1] for field in fields[4::2]]
        elif len(fields) == 4 + 2 * len(layers):
            gcells.append([float(field) for field in fields])
        else:
            raise ValueError(f"line {number} does not match the header")
    if partition_top is None or len(partitions) < 2 or not layers or not gcells:
        raise ValueError("no partitions, layers or gcells")
    return partition_top, partitions, layers, np.array(gcells)


def read_overflow(path):
    pattern = r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\)"
    return [(kind, int(tracks), float(x), float(y)) for kind, _, _, tracks, x, y in re.findall(pattern, open(path).read(), re.S)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gcells", required=True)
    parser.add_argument("--overflow", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    try:
        partition_top, partitions, layers, gcells = read_gcells(args.gcells)
        overflow = read_overflow(args.overflow)
    except (OSError, ValueError) as error:
        sys.exit(f"strip_map: {error}")

    # GRID
    # Row 0 of the arrays is the strip's south row.
    column = gcells[:, 0].astype(int)
    row = gcells[:, 1].astype(int)
    column_x = np.unique(gcells[:, 2])
    row_y = np.unique(gcells[:, 3])
    row -= row.min()
    capacity = np.zeros((len(row_y), len(column_x)))
    usage = np.zeros((len(row_y), len(column_x)))
    capacity[row, column] = gcells[:, 4::2].sum(axis=1)
    usage[row, column] = gcells[:, 5::2].sum(axis=1)
    share = np.divide(usage, capacity, out=np.zeros_like(usage), where=capacity > 0)

    # COLOURS
    image = np.zeros((len(row_y), len(column_x), 3))
    shares = [stop for stop, _ in STOPS]
    for channel in range(3):
        image[..., channel] = np.interp(share, shares, [colour[channel] for _, colour in STOPS])
    image[capacity == 0] = (0, 0, 0)

    # OVERFLOW
    # The router names each gcell whose edge is over the adjusted capacity.
    # Only horizontal ones inside the strip are drawn.
    step = column_x[1] - column_x[0]
    edges = 0
    tracks = 0
    for kind, over, x, y in overflow:
        if kind != "Horizontal" or y < row_y[0] - step / 2:
            continue
        edge_column = np.searchsorted(column_x, x + step / 2) - 1
        edge_row = np.searchsorted(row_y, y + step / 2) - 1
        image[edge_row, edge_column] = OVERFLOW
        edges += 1
        tracks += over

    # CHANNELS
    # A band under the map, partitions in grey and the channels between them in white.
    centres = column_x + step / 2
    band = np.zeros((len(column_x), 3))
    for x_low, x_high in partitions:
        band[(centres >= x_low) & (centres < x_high)] = PARTITION
    for (_, west), (east, _) in zip(partitions, partitions[1:]):
        band[(centres >= west) & (centres < east)] = CHANNEL

    # PICTURE
    # North at the top, as in the layout.
    picture = np.repeat(image[::-1], ROW_PIXELS, axis=0)
    picture = np.concatenate([picture, np.zeros((2, len(column_x), 3)), np.repeat(band[np.newaxis], BAND_PIXELS, axis=0)])
    write_png(args.png, picture)

    fullest_row, fullest_column = np.unravel_index(np.argmax(share), share.shape)
    print(f"{args.png}: {len(column_x)} x {len(row_y)} gcells of {'+'.join(layers)} above {partition_top:.2f} um, "
          f"{len(partitions) - 1} channels")
    print(f"fullest gcell at ({column_x[fullest_column]:.2f}, {row_y[fullest_row]:.2f}) um: "
          f"{share[fullest_row, fullest_column]:.0%} of its raw tracks")
    print(f"over the adjusted capacity in the strip: {tracks} tracks on {edges} gcells")


if __name__ == "__main__":
    main()
