#!/usr/bin/env python3
"""design.json of the tile in a patched copy: the tile's RTL from the copy,
and its bench the copy's top bench, with the copy's top RTL around the tile
and the copy's cases, so that the tile's power is that of the named copy on
the top's workload."""

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--tile", required=True, help="the tile's design.json in the project (designs/ucm_bank.json)")
parser.add_argument("--top", required=True, help="the copy's top design.json, as scripts/eco_design.py wrote it")
parser.add_argument("--root", required=True, help="the copy's folder, from the project's root")
parser.add_argument("--instance", required=True, help="the tile copy whose power counts, such as dut.u_bank_d0")
parser.add_argument("--out", required=True)
args = parser.parse_args()

tile = json.loads(pathlib.Path(args.tile).read_text())
top = json.loads(pathlib.Path(args.top).read_text())
root = args.root.rstrip("/")


def in_copy(path):
    moved = f"{root}/{path}"
    if not pathlib.Path(moved).exists():
        sys.exit(f"tile-design: {path} is not in the copy {root}")
    return moved


tile["files"] = [in_copy(path) for path in tile["files"]]
names = {pathlib.Path(path).name for path in tile["files"]}
bench = dict(top["bench"])
bench["files"] = [path for path in top["files"] if pathlib.Path(path).name not in names] + bench["files"]
if len(bench["files"]) != len(top["files"]) - len(names) + len(top["bench"]["files"]):
    sys.exit("tile-design: the top's RTL does not hold every file of the tile")
if not args.instance.startswith("dut.u_bank_"):
    sys.exit(f"tile-design: {args.instance} is not a tile copy of the top's bench")
bench["instance"] = args.instance
tile["bench"] = bench
pathlib.Path(args.out).write_text(json.dumps(tile, indent=2) + "\n")
print(f"tile-design: {args.out} names {len(tile['files'])} tile files, {len(bench['files'])} bench files "
      f"and {len(bench['plusargs'])} runs, power from {args.instance}")
