#!/usr/bin/env python3
"""DEF to GDS stream."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS, with the kit's cell layouts as instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the layer map from the technology file, and give the LEFs by full
    # path: the file's own LEF paths count from the DEF's folder.
    with open(args.tech) as tech_file:
        technology = db.Technology.technology_from_xml(tech_file.read())
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    # Every cell is left as an empty cell of its name, for its GDS to fill.
    lefdef.macro_resolution_mode = 2

    print(f"def2gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def2gds: the DEF has no cell {args.top}")
    used = {layout.cell(index).name for index in top.each_child_cell()}

    # merge the cell layouts into the cells of the same name
    for path in args.gds:
        print(f"def2gds: merging {path}")
        cell_options = db.LoadLayoutOptions()
        cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
        layout.read(path, cell_options)

    # drop the library cells that the design does not place
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()

    empty = sorted(name for name in used if layout.cell(name).bbox().empty())
    if empty:
        sys.exit(f"def2gds: no layout for {len(empty)} cells: {', '.join(empty[:10])}")
    # Leave the library's dates out, so that the same DEF always streams to
    # the same bytes.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"def2gds: wrote {args.out}, {len(used)} cells placed as instances, top {args.top}")


if __name__ == "__main__":
    main()
