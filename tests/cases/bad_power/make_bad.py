#!/usr/bin/env python3
"""Copies of the small power run, each with one fault that scripts/power_classes.py must reject."""

import json
import shutil
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
MADE = []


def copy(out, name):
    MADE.append(name)
    target = out / name
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(HERE / "run", target)
    return target


def edit(path, old, new):
    text = path.read_text()
    if old not in text:
        sys.exit(f"make_bad: '{old}' is not in {path}")
    path.write_text(text.replace(old, new, 1))


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    # A master from no known family
    run = copy(out, "unknown_master")
    edit(run / "power" / "instances.tsv", "_1_\tINVx1_ASAP7_75t_L", "_1_\tINVx1_ASAP7_75t_Q")

    # A row without its total
    run = copy(out, "unparsed_row")
    edit(run / "power" / "instances.tsv", "\t1.26025e-06\n", "\n")

    # Classes that fall 0.01 mW short of the report
    run = copy(out, "sum_short")
    report = json.loads((run / "report.json").read_text())
    report["figures"]["power_mw"] += 0.01
    (run / "report.json").write_text(json.dumps(report, indent=2) + "\n")

    # No activity on the SRAM's clock pin
    run = copy(out, "no_clock_activity")
    edit(run / "activity" / "activity.tcl", 'set "::so::activity(u_sram.u_memory.clk)" {2e+09 0.5}\n', "")

    for name in MADE:
        print(name)


if __name__ == "__main__":
    main()
