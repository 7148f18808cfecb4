#!/usr/bin/env python3
"""Collect the hand-off views of both levels into build/handoff, or those of
another release's build folders into the folder given."""
import argparse
import hashlib
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top-build", default="build/tevel_ucm", help="the top's build folder (final/ and views/)")
parser.add_argument("--scan-netlist", default="build/tevel_ucm/cts/tevel_ucm.v",
                    help="the top's scan-inserted netlist with the chains in their final order")
parser.add_argument("--tile-build", default="build/ucm_bank", help="the tile's build folder (final/ and views/)")
parser.add_argument("--out", default="build/handoff")
parser.add_argument("--sdc-dir", help="a release's own constraints, which source those of constraints/")
arguments = parser.parse_args()
OUT = ROOT / arguments.out
TOP = arguments.top_build
TILE = arguments.tile_build

# view name, source, destination
VIEWS = [
    ("GDS of the top, tiles merged", f"{TOP}/final/tevel_ucm.gds", "tevel_ucm.gds"),
    ("final netlist of the top", f"{TOP}/final/tevel_ucm.v", "tevel_ucm.v"),
    ("scan-inserted netlist of the top, chains in their final order", arguments.scan_netlist, "tevel_ucm_scan.v"),
    ("parasitics of the top", f"{TOP}/final/tevel_ucm.spef", "tevel_ucm.spef"),
    ("abstract of the top", f"{TOP}/views/tevel_ucm.lef", "tevel_ucm.lef"),
    ("timing view of the top, SS", f"{TOP}/views/tevel_ucm_SS.lib", "tevel_ucm_SS.lib"),
    ("timing view of the top, TT", f"{TOP}/views/tevel_ucm_TT.lib", "tevel_ucm_TT.lib"),
    ("timing view of the top, FF", f"{TOP}/views/tevel_ucm_FF.lib", "tevel_ucm_FF.lib"),
    ("constraints of the top, function, budgets resolved", f"{TOP}/views/tevel_ucm_func.sdc", "tevel_ucm_func.sdc"),
    ("constraints of the top, shift, budgets resolved", f"{TOP}/views/tevel_ucm_shift.sdc", "tevel_ucm_shift.sdc"),
    ("GDS of the tile", f"{TILE}/final/ucm_bank.gds", "ucm_bank.gds"),
    ("final netlist of the tile", f"{TILE}/final/ucm_bank.v", "ucm_bank.v"),
    ("scan-inserted netlist of the tile", "build/ucm_bank/place/ucm_bank.v", "ucm_bank_scan.v"),
    ("parasitics of the tile", f"{TILE}/final/ucm_bank.spef", "ucm_bank.spef"),
    ("abstract of the tile", f"{TILE}/views/ucm_bank.lef", "ucm_bank.lef"),
    ("timing view of the tile, SS", f"{TILE}/views/ucm_bank_SS.lib", "ucm_bank_SS.lib"),
    ("timing view of the tile, TT", f"{TILE}/views/ucm_bank_TT.lib", "ucm_bank_TT.lib"),
    ("timing view of the tile, FF", f"{TILE}/views/ucm_bank_FF.lib", "ucm_bank_FF.lib"),
]
SDC = sorted((ROOT / "constraints").glob("*.sdc"))
if arguments.sdc_dir:
    SDC += sorted((ROOT / arguments.sdc_dir).glob("*.sdc"))


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


missing = [source for _, source, _ in VIEWS if not (ROOT / source).is_file()]
if missing:
    for source in missing:
        print(f"handoff: missing {source}")
    sys.exit(1)

if OUT.exists():
    shutil.rmtree(OUT)
(OUT / "sdc").mkdir(parents=True)

lines = []
for name, source, target in VIEWS:
    shutil.copyfile(ROOT / source, OUT / target)
    lines.append(f"{target:24} {digest(OUT / target)}  {name}")
for sdc in SDC:
    target = f"sdc/{sdc.relative_to(ROOT / 'constraints')}"
    (OUT / target).parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(sdc, OUT / target)
    lines.append(f"{target:24} {digest(OUT / target)}  constraints")

(OUT / "manifest.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"handoff: {len(VIEWS)} views and {len(SDC)} constraint files in {OUT.relative_to(ROOT)}")
