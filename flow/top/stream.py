#!/usr/bin/env python3
"""Top GDS stream."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams the top's routed DEF to GDS with the kit's cells "
                                     "and the hardened blocks' own GDS placed as instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the kit's cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of hardened blocks")
    parser.add_argument("--black-box", default="", help="names of macros that have no layout, as a regular expression")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the layer map from the technology file, and give the LEFs by full
    # path, because the reader takes LEF paths from the DEF's folder.
    with open(args.tech) as tech_file:
        technology = db.Technology.technology_from_xml(tech_file.read())
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2

    print(f"stream: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: the DEF has no cell {args.top}")
    used = {layout.cell(index).name for index in top.each_child_cell()}

    # Fill the kit's cells first. A block's GDS then fills only its own
    # cell and the cells that the top lacks, because it holds copies of
    # the kit's cells that must not be drawn twice.
    for path in args.cells:
        print(f"stream: merging {path}")
        layout.read(path)
    for path in args.blocks:
        print(f"stream: merging {path}")
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        layout.read(path, block_options)

    # Drop the library cells that the design does not place
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()

    black_box = re.compile(args.black_box) if args.black_box else None
    empty = sorted(name for name in used if layout.cell(name).bbox().empty())
    missing = [name for name in empty if not (black_box and black_box.fullmatch(name))]
    if missing:
        sys.exit(f"stream: no layout for {len(missing)} cells: {', '.join(missing[:10])}")
    for name in empty:
        print(f"stream: {name} has no layout and stays a black box")
    # Leave the library's dates out, so that the same DEF always streams to
    # the same bytes.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"stream: wrote {args.out}, {len(used)} cells placed as instances, top {args.top}")


if __name__ == "__main__":
    main()
