#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stream_gds.py : routed DEF to GDS with every cell's layout
# ---------------------------------------------------------------------------
"""Stream a routed DEF to GDS, merging the layouts of all cells and blocks."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Every path is made absolute: the reader takes a relative LEF path from
    # the DEF's folder, and a block or vias then go missing with a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(name) for name in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(name) for name in args.gds]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every cell placed must have come with a layout of its own: a cell made
    # from its LEF alone holds pins and obstructions and no devices.
    drawn = set()
    for name in args.gds:
        source = db.Layout()
        source.read(name)
        drawn.update(cell.name for cell in source.each_cell())
    placed = {layout.cell(inst.cell_index) for inst in top.each_inst()}
    missing = sorted(cell.name for cell in placed
                     if not cell.name.startswith("VIA_") and (cell.name not in drawn or cell.bbox().empty()))
    if missing:
        print(f"stream_gds: {len(missing)} cells without a layout, first: {missing[:5]}", file=sys.stderr)
        return 1

    # No time stamps, so that the same layout streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"stream_gds: {args.out}, top {top.name}, {len(list(top.each_inst()))} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
