import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell libraries")
    parser.add_argument("--empty", action="append", default=[], help="cells that have no layout (macros kept as black boxes)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF
    # The technology's own LEF paths are relative and would be taken from the
    # DEF's folder, where the vias would silently go missing, so every LEF
    # is given here with its full path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # CELL LIBRARIES
    # The DEF gives every master an empty cell of its name, which the
    # libraries then fill.
    masters = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
    for path in args.gds:
        layout.read(path)

    # PINS
    # Port pins come in on the pin datatype alone. They are copied to drawn
    # metal so that the level above lands its wires on real metal.
    pin_datatype = 251
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == pin_datatype:
            drawn = layout.layer(info.layer, 0)
            top.shapes(drawn).insert(db.Region(top.shapes(index)))

    # CHECK AND WRITE
    missing = sorted(name for name in masters if layout.cell(name).is_empty() and name not in args.empty)
    if missing:
        sys.exit(f"{len(missing)} cells have no layout: {', '.join(missing[:10])}")
    write_options = db.SaveLayoutOptions()
    write_options.format = "GDS2"
    # No time stamps, so that the same layout always streams to the same file.
    write_options.gds2_write_timestamps = False
    write_options.select_cell(top.cell_index())
    layout.write(args.out, write_options)
    print(f"wrote {args.out}: {len(masters)} masters, {len(args.empty)} without layout")


if __name__ == "__main__":
    main()
