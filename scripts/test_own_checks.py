#!/usr/bin/env python3
"""Each of the project's own checks must fail its hand-made bad input, on exactly the items planted there."""

import os
import subprocess
import sys

from layout_files import ROOT

BAD = "tests/cases/bad_floorplan"
KEYS = "tests/cases/bad_xtalk_keys"
CASES = [
    ("floorplan of the tile",
     ["check_floorplan.py", "tile", "--def", f"{BAD}/tile.def", "--settings", f"{BAD}/tile_settings.tcl"],
     ["ucm_bank/keep_outs", "ucm_bank/pin_sides", "ucm_bank/pin_regions", "ucm_bank/orientation", "ucm_bank/scan_flops",
      "ucm_bank/scan_chains", "ucm_bank/layers"]),
    ("floorplan of the top",
     ["check_floorplan.py", "top", "--def", f"{BAD}/top.def", "--settings", f"{BAD}/top_settings.tcl",
      "--lef", f"{BAD}/ucm_bank.lef", "--tile-def", f"{BAD}/tile.def"],
     ["tevel_ucm/pin_sides", "tevel_ucm/orientation", "tevel_ucm/tile_rows", "tevel_ucm/scan_chains"]),
    ("Vt mix",
     ["check_vt_mix.py", "--top", "tests/cases/bad_vt_mix/top.v", "--tile", "tests/cases/bad_vt_mix/tile.v"],
     ["slvt_share"]),
    ("outline",
     ["check_outline.py", "--def", "tests/cases/bad_outline/top.def", "--top", "tests/cases/bad_vt_mix/top.v",
      "--tile", "tests/cases/bad_vt_mix/tile.v"],
     ["aspect", "utilization"]),
    ("crosstalk rows keyed by another configuration",
     ["xtalk.py", "--report", f"{KEYS}/report.json", "--pending", f"{KEYS}/pending", "--config", "tevel_ucm_eco1",
      "--judge"],
     ["tevel_ucm_eco1/target/setup_func", "tevel_ucm_eco1/target/hold_func", "tevel_ucm_eco1/target/hold_shift"]),
]


# Checks judged by one line: each must exit as given and print that line.
# The crosstalk verdict under its own configuration is the control of the
# case keyed by another.
PLAIN_CASES = [
    ("net diff with the clocks held",
     ["def_net_diff.py", "tests/cases/bad_def_diff/old.def", "tests/cases/bad_def_diff/new.def", "--clocks-held"],
     1, "def_net_diff: FAIL: 1 clock nets changed their wiring"),
    ("crosstalk rows keyed by the analysed configuration",
     ["xtalk.py", "--report", f"{KEYS}/report.json", "--pending", f"{KEYS}/pending", "--config", "tevel_ucm_eco2",
      "--judge"],
     0, "XTALK OPEN: 5 passed, 0 failed, 3 open"),
    ("crosstalk under a name of no configuration",
     ["xtalk.py", "--report", f"{KEYS}/report.json", "--pending", f"{KEYS}/pending", "--config", "tevel_ucm_ec02",
      "--judge"],
     1, "FAIL  xtalk: could not be analyzed: signoff/tevel_ucm_ec02.toml is missing, so tevel_ucm_ec02 names no "
        "sign-off configuration"),
]


def main():
    passed = failed = 0
    for title, command, status, expected in PLAIN_CASES:
        run = subprocess.run([sys.executable, str(ROOT / "scripts" / command[0]), *command[1:]], cwd=ROOT,
                             capture_output=True, text=True, timeout=120)
        good = run.returncode == status and expected in run.stdout.splitlines()
        print(f"{'PASS' if good else 'FAIL'}  {title}: exit {run.returncode}"
              + ("" if good else f"; expected the line '{expected}'"))
        if not good:
            print(run.stdout + run.stderr)
        passed, failed = passed + good, failed + (not good)
    for title, command, planted in CASES:
        run = subprocess.run([sys.executable, str(ROOT / "scripts" / command[0]), *command[1:]], cwd=ROOT,
                             env=os.environ | {"OWN_CHECKS_PENDING": "0"}, capture_output=True, text=True, timeout=120)
        failing = {line.split()[1].rstrip(":") for line in run.stdout.splitlines() if line.startswith("FAIL  ")}
        missed = [item for item in planted if item not in failing]
        extra = sorted(failing - set(planted))
        good = run.returncode == 1 and not missed and not extra
        print(f"{'PASS' if good else 'FAIL'}  {title}: exit {run.returncode}, failed {len(failing)} items"
              + (f"; planted faults not caught: {', '.join(missed)}" if missed else "")
              + (f"; unexpected failures: {', '.join(extra)}" if extra else ""))
        if not good:
            print(run.stdout + run.stderr)
        passed, failed = passed + good, failed + (not good)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
