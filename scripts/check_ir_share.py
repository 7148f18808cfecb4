#!/usr/bin/env python3
"""Static IR drop of each level against its share of the 3% per rail."""
import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Share of the drop, in percent of the supply
SHARES = {"ucm_bank": 1.0, "tevel_ucm": 2.0}
TOTAL = 3.0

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
    drop = float(figures["ir_drop_pct"])
    drops[level] = drop
    verdict = "PASS" if drop <= SHARES[level] else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict}  {level}: {drop:.3f}% of the supply, share {SHARES[level]:.1f}%")

if len(drops) == 2:
    total = sum(drops.values())
    verdict = "PASS" if total <= TOTAL else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict}  both levels: {total:.3f}% of the supply, limit {TOTAL:.1f}% a rail")

print(f"CHECK_IR_SHARE {'FAIL' if failed else 'PASS'}: {failed} failed")
sys.exit(1 if failed else 0)
