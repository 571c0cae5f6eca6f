import argparse
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(rf"MACRO {re.escape(macro)}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S)
    if match is None:
        sys.exit(f"no SIZE of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the top's abstract, for its outline")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--copies", type=int, required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    failures = []

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, expected {args.top}")
    top = layout.cell(args.top)
    width, height = lef_size(args.lef, args.top)
    if top is not None:
        box = top.dbbox()
        # The drawn shapes may stop short of the outline, never past it.
        fits = box.left >= -0.001 and box.bottom >= -0.001 and box.right <= width + 0.001 and box.top <= height + 0.001
        if not fits:
            failures.append(f"{args.top} extends past its abstract's {width} x {height} um")
        print(f"CHECK gds {args.top}: {len(list(layout.each_cell()))} cells, drawn {box.width():.3f} x {box.height():.3f} um "
              f"within the abstract's {width:.3f} x {height:.3f} um")

    # PARTITIONS
    partition = layout.cell(args.partition)
    if partition is None or partition.is_empty():
        failures.append(f"{args.partition} has no layout")
    elif top is not None:
        copies = sum(1 for instance in top.each_inst() if instance.cell_index == partition.cell_index())
        if copies != args.copies:
            failures.append(f"{copies} copies of {args.partition}, expected {args.copies}")
        print(f"CHECK gds {args.partition}: {copies} copies placed, {partition.dbbox().width():.3f} x "
              f"{partition.dbbox().height():.3f} um drawn")

    for failure in failures:
        print(f"CHECK gds FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
