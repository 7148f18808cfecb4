#!/usr/bin/env python3
"""Static IR drop of both levels together against the 3% a rail.

Sign-off judges each level's drop against its own share (1% the tile, 2% the
top). The drop that a tile's cells see is the sum of the two, which it does
not judge, so this script adds the figures of the two sign-off reports.
"""
import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

RAIL_LIMIT_PCT = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("--tile", default="build/signoff/ucm_bank/report.json")
parser.add_argument("--top", default="build/signoff/tevel_ucm/report.json")
args = parser.parse_args()

failed = 0
drops = {}
for level, report in (("ucm_bank", args.tile), ("tevel_ucm", args.top)):
    path = ROOT / report
    if not path.is_file():
        print(f"FAIL  {level}: no sign-off report at {report}")
        failed += 1
        continue
    figures = json.loads(path.read_text()).get("figures", {})
    if "ir_drop_pct" not in figures:
        print(f"FAIL  {level}: the report at {report} has no ir_drop_pct")
        failed += 1
        continue
    drops[level] = float(figures["ir_drop_pct"])
    print(f"      {level}: {drops[level]:.3f}% of the supply, from {report}")

if len(drops) == 2:
    total = sum(drops.values())
    verdict = "PASS" if total <= RAIL_LIMIT_PCT else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict}  both levels: {total:.3f}% of the supply, at most {RAIL_LIMIT_PCT:.1f}% a rail")

print(f"CHECK_IR_SHARE {'FAIL' if failed else 'PASS'}: {failed} failed")
sys.exit(1 if failed else 0)
