"""GDS of a routed level: its DEF streamed with the kit's layer map, and the cells' own layouts merged in."""

import argparse
import fnmatch
import sys

import klayout.db as db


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


def merge(layout, top_name, files, allow_empty):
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
        if cell.is_empty() and not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in allow_empty):
            empty.append(cell.name)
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
    top, empty = merge(layout, arguments.top, arguments.gds, arguments.allow_empty)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout in the GDS files: {', '.join(sorted(empty)[:8])}")
    layout.write(arguments.out)
    cells = sum(1 for _ in top.each_inst())
    print(f"gds: {arguments.out}, top cell {top.name}, {cells} instances, {layout.cells()} cells")


if __name__ == "__main__":
    main()
