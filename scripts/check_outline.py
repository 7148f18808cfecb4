#!/usr/bin/env python3
"""The top's outline against its targets: about 1.6:1, long side west to east, 48% starting utilization."""

import argparse
import sys

from layout_files import CannotCheck, Report, kit_lefs, netlist_cells, read_def, read_lef, toml_files

ASPECT = 1.6
ASPECT_TOLERANCE = 0.08
UTILIZATION_PCT = 48.0
UTILIZATION_TOLERANCE = 2.0
TILE = "ucm_bank"


def cell_area(cells, masters):
    """Standard-cell and macro area in um2 of a netlist's cells, and the cells that no LEF knows."""
    standard = macros = 0.0
    unknown = set()
    for cell in cells.values():
        if cell == TILE:
            continue
        master = masters.get(cell)
        if master is None:
            unknown.add(cell)
        elif master.is_block:
            macros += master.area
        else:
            standard += master.area
    return standard, macros, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/tevel_ucm/floorplan/tevel_ucm.def", help="the top's floorplan")
    parser.add_argument("--top", help="the top's synthesized netlist (default: from its sign-off configuration)")
    parser.add_argument("--tile", help="the tile's synthesized netlist (default: from its sign-off configuration)")
    arguments = parser.parse_args()
    report = Report("check_outline")

    try:
        masters, sites = read_lef(kit_lefs())
        design = read_def(arguments.def_file, sites)
        top_cells = netlist_cells(arguments.top or toml_files("tevel_ucm")["synth"])
        tile_cells = netlist_cells(arguments.tile or toml_files(TILE)["synth"])
    except (CannotCheck, KeyError, OSError) as error:
        report.cannot("outline", error)
        return report.finish()

    # Shape
    x1, y1, x2, y2 = design.die
    width, height = x2 - x1, y2 - y1
    aspect = width / height if height else 0.0
    report.item("long_side", width > height, f"die {width:.2f} x {height:.2f} um, long side west to east")
    report.item("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"aspect {aspect:.3f}:1, target {ASPECT}:1 within {ASPECT_TOLERANCE}")

    # Starting utilization
    tiles = sum(cell == TILE for cell in top_cells.values())
    top_area, top_macros, top_unknown = cell_area(top_cells, masters)
    tile_area, tile_macros, tile_unknown = cell_area(tile_cells, masters)
    unknown = top_unknown | tile_unknown
    report.item("cells_known", not unknown, f"cells with no LEF: {', '.join(sorted(unknown)[:6]) or 'none'}")
    report.item("tiles", tiles == 20, f"{tiles} instances of {TILE} in the top's netlist, 20 expected")
    cx1, cy1, cx2, cy2 = design.core
    core_area = (cx2 - cx1) * (cy2 - cy1)
    cells = top_area + tiles * tile_area
    sram = top_macros + tiles * tile_macros
    share = 100.0 * (cells + sram) / core_area if core_area else 0.0
    print(f"      core {cx2 - cx1:.2f} x {cy2 - cy1:.2f} um = {core_area:.0f} um2; standard cells {cells:.0f} um2 "
          f"(top {top_area:.0f}, tile {tile_area:.0f} x {tiles}); SRAM {sram:.0f} um2")
    report.item("utilization", abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                f"starting utilization {share:.1f}%, target {UTILIZATION_PCT:g}% within {UTILIZATION_TOLERANCE:g} points")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
