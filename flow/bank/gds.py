"""GDS of a routed level: its DEF streamed with the kit's layer map, and the cells' own layouts merged in."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db

BOUNDARY = db.LayerInfo(100, 0)


def read_def(path, technology, lefs):
    """The DEF with every macro as an empty cell of its name, to be filled from the GDS files."""
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEFs relative to the DEF's folder, so a
    # DEF from elsewhere would lose its vias: give the LEFs by full path.
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    config.produce_regions = False
    config.produce_placement_blockages = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def block_sizes(lefs):
    """{macro: (width, height)} in microns, from the LEFs' SIZE statements."""
    sizes = {}
    for path in lefs:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def merge(layout, top_name, files, allow_empty, sizes):
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {top_name}")
    used = {index for index in top.called_cells()}
    for path in files:
        layout.read(path)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    empty = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_ghost_cell():
            cell.ghost_cell = False
        if not cell.is_empty():
            continue
        if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in allow_empty):
            empty.append(cell.name)
        elif cell.name in sizes:
            # A block with no layout keeps its outline on the boundary layer,
            # which no rule reads, so that its place shows in the GDS.
            width, height = sizes[cell.name]
            cell.shapes(layout.layer(BOUNDARY)).insert(db.DBox(0, 0, width, height))
    return top, empty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout .lyt, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and blocks' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that stay empty (blocks with no layout)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.technology, arguments.lef)
    top, empty = merge(layout, arguments.top, arguments.gds, arguments.allow_empty, block_sizes(arguments.lef))
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout in the GDS files: {', '.join(sorted(empty)[:8])}")
    # No timestamps, so that the same layout gives the same file, by which
    # sign-off finds the tile's own run from the top
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    cells = sum(1 for _ in top.each_inst())
    print(f"gds: {arguments.out}, top cell {top.name}, {cells} instances, {layout.cells()} cells")


if __name__ == "__main__":
    main()
