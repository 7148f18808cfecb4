#!/usr/bin/env python3
"""Share of SLVT cells over the whole block: the top's own cells and every tile's."""

import argparse
import sys
from collections import Counter

from layout_files import PHYSICAL_CELLS, VT_OF_CELL, CannotCheck, Report, read_def, netlist_cells, toml_files

MOST_SLVT_PCT = 32.0
TILE = "ucm_bank"


def cell_counts(path):
    """{threshold flavour: cells}, and the number of tiles placed, of a netlist or DEF."""
    if str(path).endswith(".def"):
        cells = {name: component.master for name, component in read_def(path).components.items()}
    else:
        cells = netlist_cells(path)
    counts = Counter()
    tiles = 0
    for cell in cells.values():
        if cell == TILE:
            tiles += 1
            continue
        match = VT_OF_CELL.search(cell)
        if match and not PHYSICAL_CELLS.match(cell):
            counts[match[1]] += 1
    return counts, tiles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", help="the top's netlist or DEF (default: its synthesized netlist)")
    parser.add_argument("--tile", help="the tile's netlist or DEF (default: its synthesized netlist)")
    arguments = parser.parse_args()
    report = Report("check_vt_mix")

    try:
        top = arguments.top or toml_files("tevel_ucm")["synth"]
        tile = arguments.tile or toml_files(TILE)["synth"]
        top_counts, tiles = cell_counts(top)
        tile_counts, _ = cell_counts(tile)
    except (CannotCheck, KeyError, OSError) as error:
        report.cannot("vt_mix", error)
        return report.finish()

    report.item("tiles", tiles == 20, f"{tiles} instances of {TILE} in {top}, 20 expected")
    whole = top_counts + Counter({flavour: count * tiles for flavour, count in tile_counts.items()})
    for name, counts in (("tevel_ucm", top_counts), (TILE, tile_counts), ("block", whole)):
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total if total else 0.0
        print(f"      {name:10} {total:7d} cells: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%)")
    total = sum(whole.values())
    share = 100.0 * whole["SL"] / total if total else 100.0
    report.item("slvt_share", total > 0 and share <= MOST_SLVT_PCT,
                f"{share:.1f}% SLVT cells of {total} over the top and {tiles} tiles, at most {MOST_SLVT_PCT:g}%")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
