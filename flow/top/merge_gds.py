#!/usr/bin/env python3
"""GDS of the routed top: wires, vias and pins from its DEF, each cell from its own GDS."""

import argparse
import glob
import os
import sys

import klayout.db as db

# Kit macros with no layout of their own; they stay empty cells, which
# sign-off takes as black boxes
BLACK_BOXES = {"fakeram_256x128"}


def reader_options(platform, lefs):
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths are given whole, so that nothing depends on the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.produce_regions = False
    config.produce_placement_blockages = False
    # Cells come from their GDS, so the reader makes empty cells for them
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the project's own blocks")
    parser.add_argument("--gds", nargs="*", default=[], help="GDS of the project's own blocks")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file] + arguments.lef + arguments.gds:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: {path} is missing")
    kit_lefs = [os.path.join(arguments.platform, "lef", "asap7_tech_1x_201209.lef")]
    kit_lefs += sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    kit_lefs += [os.path.join(arguments.platform, "lef", "fakeram_256x128.lef")]
    kit_gds = sorted(glob.glob(os.path.join(arguments.platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

    layout = db.Layout()
    layout.read(arguments.def_file, reader_options(arguments.platform, kit_lefs + arguments.lef))
    top_name = layout.top_cell().name
    print(f"merge_gds: {arguments.def_file} read, top cell {top_name}")

    # Cells by name from the libraries. The kit's fill the empty cells that
    # the DEF left; a block's GDS replaces its cell and brings its own copies
    # of the kit cells, which are the same.
    for path in kit_gds + arguments.gds:
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = (db.LoadLayoutOptions.OverwriteCell if path in arguments.gds
                                            else db.LoadLayoutOptions.AddToCell)
        layout.read(path, options)
        print(f"merge_gds: {path} read")
    top = layout.cell(top_name)
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(index, -1)

    called = [layout.cell(index) for index in top.called_cells()]
    for cell in called:
        if cell.is_ghost_cell():
            cell.ghost_cell = False
    empty = sorted(cell.name for cell in called if cell.is_empty() and cell.name not in BLACK_BOXES)
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells: {', '.join(empty[:10])}")

    # No timestamps, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"merge_gds: {len(called)} cells under {top.name}; wrote {arguments.out}")


if __name__ == "__main__":
    main()
