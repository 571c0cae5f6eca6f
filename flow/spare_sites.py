import argparse
import re
import sys


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    start = text.index("\nCOMPONENTS")
    section = text[text.index(";", start) + 1:text.index("END COMPONENTS")]
    components = []
    for entry in section.split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not head or not place:
            sys.exit(f"spare sites: cannot read component entry: {entry.strip()[:120]}")
        name, master = head.groups()
        if master not in sizes:
            sys.exit(f"spare sites: no size for master {master}")
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        components.append((name, master, x, y, width, height))
    return die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--distance", type=float, required=True, help="limit from any cell to a cluster, um")
    parser.add_argument("--extent", type=float, default=4.0, help="allowance for the spread of a cluster, um")
    parser.add_argument("--grid", type=float, required=True, help="pitch of candidate centres, um")
    parser.add_argument("--clearance", type=float, default=0.0, help="distance kept from macros and partitions, um")
    parser.add_argument("--free", type=float, default=6.0, help="free area needed in a grid square, um2")
    parser.add_argument("--required", action="append", default=[], help="instance-name prefixes whose centre takes a cluster")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components = read_def(arguments.def_path, sizes)
    blocks = []
    cells = []
    free = []
    for name, master, x, y, width, height in components:
        if master.startswith("FILLER"):
            free.append((x + width / 2, y + height / 2, width * height))
        elif master.startswith(("TAPCELL", "DECAP")):
            continue
        elif width > 5 or height > 5:
            blocks.append((x, y, x + width, y + height))
        else:
            cells.append((name, x + width / 2, y + height / 2))
    if not cells or not free:
        sys.exit("spare sites: no standard cells or no fill in the layout")

    # CANDIDATES
    # Each grid square with room for a cluster offers the centre of its free
    # area, away from macros and partitions.
    grid = arguments.grid
    room = {}
    moments = {}
    for x, y, area in free:
        key = (int(x / grid), int(y / grid))
        room[key] = room.get(key, 0.0) + area
        mx, my = moments.get(key, (0.0, 0.0))
        moments[key] = (mx + x * area, my + y * area)
    clearance = arguments.clearance

    def near_block(x, y):
        return any(x0 - clearance < x < x1 + clearance and y0 - clearance < y < y1 + clearance for x0, y0, x1, y1 in blocks)

    point = {key: (moments[key][0] / room[key], moments[key][1] / room[key]) for key in room}
    candidates = [key for key, area in room.items() if area >= arguments.free and not near_block(*point[key])]
    if not candidates:
        sys.exit("spare sites: no candidate centre has room")

    # COVER
    # Cells are counted in bins of the grid's pitch; a bin is covered when its
    # farthest corner is within reach.
    reach = arguments.distance - arguments.extent
    bins = {}
    for _, x, y in cells:
        key = (int(x / grid), int(y / grid))
        bins.setdefault(key, []).append((x, y))
    span = int(reach / grid) + 1
    covers = {}
    covered_by = {}
    for candidate in candidates:
        cx, cy = point[candidate]
        members = []
        for column in range(candidate[0] - span, candidate[0] + span + 1):
            for row in range(candidate[1] - span, candidate[1] + span + 1):
                points = bins.get((column, row))
                if points and all(abs(x - cx) + abs(y - cy) <= reach for x, y in points):
                    members.append((column, row))
        covers[candidate] = members
        for key in members:
            covered_by.setdefault(key, []).append(candidate)
    uncovered = set(bins)
    weight = {candidate: sum(len(bins[key]) for key in covers[candidate]) for candidate in candidates}
    chosen = []

    def take(candidate, reason):
        chosen.append((candidate, reason))
        for key in covers[candidate]:
            if key in uncovered:
                uncovered.discard(key)
                for other in covered_by[key]:
                    weight[other] -= len(bins[key])

    for prefix in arguments.required:
        points = [(x, y) for name, x, y in cells if name.replace("\\", "").startswith(prefix)]
        if not points:
            sys.exit(f"spare sites: no cell of {prefix}")
        mx = sum(x for x, _ in points) / len(points)
        my = sum(y for _, y in points) / len(points)
        nearest = min(candidates, key=lambda key: abs(point[key][0] - mx) + abs(point[key][1] - my))
        take(nearest, f"required {prefix}")
    while uncovered:
        best = max(candidates, key=lambda key: (weight[key], room[key]))
        if weight[best] <= 0:
            lost = sum(len(bins[key]) for key in uncovered)
            sys.exit(f"spare sites: {lost} cells are out of reach of every candidate")
        take(best, "cover")

    with open(arguments.out, "w") as output:
        for index, (candidate, reason) in enumerate(chosen):
            output.write(f"c{index:02d} {point[candidate][0]:.3f} {point[candidate][1]:.3f} {reason}\n")
    print(f"spare sites: {len(chosen)} clusters for {len(cells)} cells within {reach:.1f} um")


if __name__ == "__main__":
    main()
