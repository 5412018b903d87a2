#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the routed design, with vias built from the technology LEF
    # The reader takes relative LEF paths from the DEF's folder and drops the vias of a LEF that it
    # cannot find with a warning only, so the paths are made absolute and must exist.
    missing = [path for path in args.lef if not os.path.isfile(path)]
    if missing:
        sys.exit(f"gds_merge: no LEF file {', '.join(missing)}")
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.map_file = args.map
    lefdef.read_lef_with_def = False
    lefdef.read_all_layers = False
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_net_names = False
    lefdef.produce_inst_names = False
    lefdef.produce_pin_names = False
    lefdef.dbu = 0.001
    # cells come from their own GDS files, never from their LEF abstracts
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")
    needed = {layout.cell(index).name for index in top.called_cells()}

    # cell layouts replace the empty cells that the DEF placed
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)

    empty = sorted(name for name in needed if not name.startswith("VIA_")
                   and layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
    if empty:
        sys.exit(f"gds_merge: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

    # only the design's own tree goes out
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"gds_merge: {args.out} with {len(needed)} cells under {args.top}")


if __name__ == "__main__":
    main()
