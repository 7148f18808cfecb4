#!/usr/bin/env python3
"""Runs flat timing of tevel_ucm for each mode and corner, and judges the figures."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FIGURES = [
    "setup_wns", "setup_tns", "hold_wns", "hold_tns",
    "top_to_tile_setup", "top_to_tile_hold", "tile_to_top_setup", "tile_to_top_hold",
    "in_tile_setup", "in_tile_hold", "clk_to_axil_setup", "clk_to_axil_hold", "axil_to_clk_setup",
    "axil_to_clk_hold", "unannotated_drivers", "unannotated_loaded_drivers",
]
SLACKS = ["setup_wns", "hold_wns", "top_to_tile_setup", "top_to_tile_hold", "tile_to_top_setup", "tile_to_top_hold",
          "in_tile_setup", "in_tile_hold", "clk_to_axil_setup", "clk_to_axil_hold", "axil_to_clk_setup",
          "axil_to_clk_hold"]
LINE = re.compile(r"^flat: (\w+) (-?[0-9]+(?:\.[0-9]+)?)$")


def run_session(args, mode, corner):
    out = Path(args.out) / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    log = out / "flat.log"
    env = dict(os.environ)
    env.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_OUT": str(out),
        "FLAT_SDC_DIR": args.sdc_dir,
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_TOP_SPEF": args.top_spef,
        "FLAT_TILE_NETLIST": args.tile_netlist,
        "FLAT_TILE_SPEF": args.tile_spef,
        "FLAT_THREADS": str(args.threads),
    })
    command = shlex.split(args.pnr) + ["-no_init", "-exit", "-threads", str(args.threads), args.script]
    start = time.monotonic()
    with open(log, "w") as channel:
        try:
            status = subprocess.run(command, env=env, stdout=channel, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.monotonic() - start
    return mode, corner, status, seconds, log


def judge(mode, corner, status, log, min_setup=0.0, min_hold=0.0):
    """Figures of one session and the reasons it fails."""
    faults = []
    if status != 0:
        faults.append(f"session ended with {status}")
    text = log.read_text(errors="replace") if log.exists() else ""
    figures = {}
    for line in text.splitlines():
        match = LINE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if "flat: done" not in text.splitlines():
        faults.append("no closing line in the log")
    if f"flat: mode {mode} corner {corner}" not in text.splitlines():
        faults.append("the log names another mode or corner")
    for name in FIGURES:
        if name not in figures:
            faults.append(f"no figure {name}")
    for name in SLACKS:
        if name in figures and figures[name] < 0:
            faults.append(f"{name} {figures[name]:.2f} ps")
    for name, least in (("setup_wns", min_setup), ("hold_wns", min_hold)):
        if least > 0 and name in figures and figures[name] < least:
            faults.append(f"{name} {figures[name]:.2f} ps, under the {least:.2f} ps that the block keeps")
    for name in ("setup_tns", "hold_tns"):
        if name in figures and figures[name] != 0:
            faults.append(f"{name} {figures[name]:.2f} ps")
    if figures.get("unannotated_loaded_drivers", 0) > 0:
        faults.append(f"{figures['unannotated_loaded_drivers']:.0f} loaded drivers without parasitics")
    for line in text.splitlines():
        if line.startswith("Error") or line.startswith("flat timing: drivers with loads"):
            faults.append(line.strip())
    return figures, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--script", default="scripts/flat_timing.tcl")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--min-setup", type=float, default=0.0, help="least worst setup slack in ps")
    parser.add_argument("--min-hold", type=float, default=0.0, help="least worst hold slack in ps")
    args = parser.parse_args()

    missing = [path for path in (args.top_netlist, args.top_spef, args.tile_netlist, args.tile_spef)
               if not Path(path).is_file()]
    missing += [f"{args.sdc_dir}/tevel_ucm_{mode}.sdc" for mode in args.modes
                if not Path(f"{args.sdc_dir}/tevel_ucm_{mode}.sdc").is_file()]
    if missing:
        print("flat timing: FAIL, missing " + ", ".join(missing))
        return 1

    start = time.monotonic()
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(args, *session), sessions))
    total = time.monotonic() - start

    rows = []
    failed = False
    header = f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} " \
             f"{'top>tile setup':>15} {'top>tile hold':>14} {'tile>top setup':>15} {'tile>top hold':>14} " \
             f"{'tile setup':>11} {'tile hold':>10} {'clk>axil setup':>15} {'clk>axil hold':>14} " \
             f"{'axil>clk setup':>15} {'axil>clk hold':>14} {'time':>6}"
    rows.append(header)
    faults_all = []
    for mode, corner, status, seconds, log in results:
        figures, faults = judge(mode, corner, status, log, args.min_setup, args.min_hold)
        cells = [f"{figures[name]:.2f}" if name in figures else "-" for name in
                 ("setup_wns", "setup_tns", "hold_wns", "hold_tns",
                  "top_to_tile_setup", "top_to_tile_hold", "tile_to_top_setup", "tile_to_top_hold",
                  "in_tile_setup", "in_tile_hold", "clk_to_axil_setup", "clk_to_axil_hold",
                  "axil_to_clk_setup", "axil_to_clk_hold")]
        rows.append(f"{mode:6} {corner:6} {cells[0]:>10} {cells[1]:>10} {cells[2]:>9} {cells[3]:>9} "
                    f"{cells[4]:>15} {cells[5]:>14} {cells[6]:>15} {cells[7]:>14} {cells[8]:>11} {cells[9]:>10} "
                    f"{cells[10]:>15} {cells[11]:>14} {cells[12]:>15} {cells[13]:>14} {seconds:5.0f}s")
        for fault in faults:
            faults_all.append(f"{mode} {corner}: {fault} (log {log})")
        failed = failed or bool(faults)
    rows.append(f"slacks in ps; {len(sessions)} sessions, {args.jobs} at a time on {args.threads} threads each, "
                f"{total:.0f} s in all")
    summary = "\n".join(rows + faults_all)
    Path(args.out).mkdir(parents=True, exist_ok=True)
    (Path(args.out) / "summary.txt").write_text(summary + "\n")
    print(summary)
    print(f"flat timing: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
