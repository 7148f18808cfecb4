#!/usr/bin/env python3
"""Outline of tevel_ucm from the synthesized cell areas: 48% utilization at 1.6:1."""

import argparse
import os
import re
import sys

UTILIZATION = 0.48
ASPECT = 1.6
TILES = 20
TILE_WIDTH = 28.08
TILE_HEIGHT = 88.56
ROW = 0.27
# Tiles start on the 0.048 um M5 pitch and the core on the 0.054 um site, so
# the west region is a multiple of both.
WEST_STEP = 0.432


def summary_area(path):
    with open(path) as handle:
        for line in handle:
            words = line.split("\t")
            if words[0] == "area_um2":
                return float(words[1])
    sys.exit(f"outline: no area_um2 in {path}")


def sram_size(platform):
    lef = os.path.join(platform, "lef", "fakeram_256x128.lef")
    with open(lef) as handle:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if not found:
        sys.exit(f"outline: no SIZE in {lef}")
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/tevel_ucm/synth/summary.tsv")
    parser.add_argument("--bank", default="build/ucm_bank/synth/summary.tsv")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()

    top = summary_area(arguments.top)
    bank = summary_area(arguments.bank)
    sram_width, sram_height = sram_size(arguments.platform)
    sram = TILES * sram_width * sram_height
    cells = top + TILES * bank
    core = (cells + sram) / UTILIZATION
    height = (core / ASPECT) ** 0.5
    width = core / height

    channel = round((height - 2 * TILE_HEIGHT) / ROW) * ROW
    west = round((width - 10 * TILE_WIDTH) / WEST_STEP) * WEST_STEP
    core_width = west + 10 * TILE_WIDTH
    core_height = 2 * TILE_HEIGHT + channel

    print(f"top cells                  {top:10.1f} um2")
    print(f"tile cells, {TILES} x {bank:.1f}      {TILES * bank:10.1f} um2")
    print(f"SRAMs, {TILES} x {sram_width} x {sram_height}  {sram:10.1f} um2")
    print(f"total                      {cells + sram:10.1f} um2")
    print(f"core at {UTILIZATION:.0%}               {core:10.1f} um2, {width:.1f} x {height:.1f} um at {ASPECT}:1")
    print(f"west region                {west:10.3f} um")
    print(f"channel                    {channel:10.2f} um")
    print(f"core                       {core_width:.3f} x {core_height:.2f} um, {core_width * core_height:.0f} um2, "
          f"{100 * (cells + sram) / (core_width * core_height):.1f}%, {core_width / core_height:.3f}:1")


if __name__ == "__main__":
    main()
