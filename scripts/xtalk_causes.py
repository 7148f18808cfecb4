#!/usr/bin/env python3
"""Causes of the top's crosstalk misses by path class: the worst setup paths at SS with and without coupling.

    python3 scripts/xtalk_causes.py --pnr CMD --db D.odb --def D.def --tile-views DIR --out DIR
    python3 scripts/xtalk_causes.py --def D.def --out DIR --reuse      (reads DIR/causes.txt again)
"""
import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from layout_files import CannotCheck
import track_budget

POINT = re.compile(r"^\s*(?:(-?[\d.]+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+) ([\^v]) (\S+) \((\S+)\)\s*$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
NEIGHBOUR_PITCHES = 3


class Fault(Exception):
    pass


def run_session(args, out):
    env = dict(os.environ)
    env.update({"XT_DB": args.db, "XT_OUT": str(out), "XT_OPTIONS": args.options, "XT_SDC": args.sdc,
                "XT_TILE_LEF": f"{args.tile_views}/ucm_bank.lef", "XT_TILE_LIB": f"{args.tile_views}/ucm_bank_SS.lib",
                "XT_PATHS": str(args.paths), "FLOW_THREADS": str(args.threads)})
    env.setdefault("PLATFORM_DIR", os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    for key in ("XT_DB", "XT_SDC", "XT_TILE_LEF", "XT_TILE_LIB", "XT_OPTIONS"):
        if not Path(env[key]).is_file():
            raise Fault(f"{env[key]} is missing")
    command = shlex.split(args.pnr) + ["-no_init", "-exit", "-threads", str(args.threads), "scripts/xtalk_causes.tcl"]
    with open(out / "causes.log", "w") as log:
        try:
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    text = (out / "causes.log").read_text(errors="replace")
    if status != 0 or "causes: done" not in text:
        raise Fault(f"the timing session ended with {status}:\n" + "\n".join(text.splitlines()[-15:]))


def data_path(report, start):
    """Points of the data path from the start pin to the end: pin, cell, incr, cap, slew, net driven."""
    lines = report.splitlines()
    points = []
    begun = False
    for index, line in enumerate(lines):
        if "data arrival time" in line:
            break
        match = POINT.match(line)
        if not match:
            continue
        pin = match[6]
        if not begun and (pin == start or (pin == start.split("/")[0] and match[7] == "in")):
            begun = True
        if not begun:
            continue
        driven = NET_LINE.match(lines[index + 1]) if index + 1 < len(lines) else None
        numbers = [value for value in match.groups()[:2] if value is not None]
        points.append({"pin": pin, "cell": match[7], "incr": float(match[3]), "time": float(match[4]),
                       "cap": float(numbers[0]) if driven and numbers else None,
                       "net": driven[1] if driven else None})
    if not points:
        raise Fault(f"no data path from {start} in a report")
    return points


def read_blocks(path):
    if not path.is_file():
        raise Fault(f"{path} is missing")
    text = path.read_text()
    if not text.rstrip().endswith("=== done"):
        raise Fault(f"{path} ends before its last class")
    blocks = []
    current = None
    section = None
    for line in text.splitlines():
        match = re.match(r"^=== class (\d+) (.*)$", line)
        if match:
            current = {"rank": int(match[1]), "class": match[2], "with": [], "without": [], "couplings": {}}
            blocks.append(current)
            continue
        match = re.match(r"^=== with (\S+) (\S+) (\S+)$", line)
        if match:
            current.update(start=match[1], end=match[2], slack=float(match[3]))
            section = current["with"]
            continue
        if line == "=== without":
            section = current["without"]
            continue
        match = re.match(r"^=== couplings (\S+)$", line)
        if match:
            net = {"pairs": {}}
            current["couplings"][match[1]] = net
            section = None
            continue
        if line.startswith("=== done"):
            break
        if section is not None:
            section.append(line)
            continue
        if current and current["couplings"]:
            net = list(current["couplings"].values())[-1]
            total = re.match(r"^Net \S+: ([\d.]+) fF, coupled ([\d.]+)", line)
            pair = re.match(r"^  (\S+) ([\d.]+)$", line)
            if total:
                net["total"], net["coupled"] = float(total[1]), float(total[2])
            elif pair:
                net["pairs"][pair[1]] = float(pair[2])
    if not blocks:
        raise Fault(f"no classes in {path}")
    return blocks


def wires_by_layer(segments):
    length = collections.Counter()
    for layer, xa, ya, xb, yb in segments:
        length[layer] += (abs(xb - xa) + abs(yb - ya)) / 1000.0
    return length


def alongside(victim, aggressor):
    """Length (um) that an aggressor runs beside the victim on the same layer, within a few tracks, by layer."""
    found = collections.Counter()
    for layer, xa, ya, xb, yb in victim:
        reach = NEIGHBOUR_PITCHES * PITCH.get(layer, 0.064) * 1000
        for other in aggressor:
            if other[0] != layer:
                continue
            _, xc, yc, xd, yd = other
            if ya == yb and yc == yd and abs(ya - yc) <= reach:
                found[layer] += max(0, min(max(xa, xb), max(xc, xd)) - max(min(xa, xb), min(xc, xd))) / 1000.0
            elif xa == xb and xc == xd and abs(xa - xc) <= reach:
                found[layer] += max(0, min(max(ya, yb), max(yc, yd)) - max(min(ya, yb), min(yc, yd))) / 1000.0
    return found


def analyse_path(block, nets):
    with_points = data_path("\n".join(block["with"]), block["start"])
    without_points = {p["pin"]: p for p in data_path("\n".join(block["without"]), block["start"])}
    path = {"class": block["class"], "rank": block["rank"], "start": block["start"], "end": block["end"],
            "slack with": block["slack"]}
    arrival_without = None
    cells = {"with": 0.0, "without": 0.0}
    wires = {"with": 0.0, "without": 0.0}
    stages = []
    previous = None
    for index, point in enumerate(with_points):
        other = without_points.get(point["pin"])
        if other is None:
            raise Fault(f"{point['pin']} is on the path with coupling but not without ({block['class']})")
        kind = "wires" if index > 0 and previous and previous.get("net") else "cells"
        if index == 0:
            kind = "start"
        else:
            (wires if kind == "wires" else cells)["with"] += point["incr"]
            (wires if kind == "wires" else cells)["without"] += other["incr"]
        if point["net"]:
            stages.append({"driver": point["pin"], "cell": point["cell"], "net": point["net"], "cap": point["cap"],
                           "cell with": point["incr"], "cell without": other["incr"], "wire with": 0.0, "wire without": 0.0})
        elif stages and kind == "wires":
            stages[-1]["wire with"] += point["incr"]
            stages[-1]["wire without"] += other["incr"]
        previous = point
        arrival_without = other["time"]
    path["start arrival"] = with_points[0]["time"] - with_points[0]["incr"]
    path["data with"] = with_points[-1]["time"] - path["start arrival"]
    path["data without"] = arrival_without - (without_points[with_points[0]["pin"]]["time"] - without_points[with_points[0]["pin"]]["incr"])
    path["cells"] = cells
    path["wires"] = wires
    path["start delay"] = (with_points[0]["incr"], without_points[with_points[0]["pin"]]["incr"])
    for stage in stages:
        stage["delta"] = (stage["cell with"] + stage["wire with"]) - (stage["cell without"] + stage["wire without"])
        couplings = block["couplings"].get(stage["net"], {})
        stage["total ff"] = couplings.get("total")
        stage["coupled ff"] = couplings.get("coupled")
        net = nets.get(stage["net"])
        segments = net["segments"] if net else []
        layers = wires_by_layer(segments)
        stage["length"] = sum(layers.values())
        stage["layers"] = {layer: value for layer, value in sorted(layers.items()) if value > 0.5}
        aggressors = sorted(couplings.get("pairs", {}).items(), key=lambda item: -item[1])[:3]
        stage["aggressors"] = []
        for name, value in aggressors:
            beside = alongside(segments, nets[name]["segments"]) if name in nets else collections.Counter()
            main = max(beside.items(), key=lambda item: item[1]) if beside else None
            stage["aggressors"].append({"net": name, "ff": value, "layer": main[0] if main else None,
                                        "beside um": main[1] if main else 0.0})
    path["stages"] = stages
    return path


def describe(path):
    lines = []
    total_with, total_without = path["data with"], path["data without"]
    delta = total_with - total_without
    cell_delta = path["cells"]["with"] - path["cells"]["without"] + path["start delay"][0] - path["start delay"][1]
    wire_delta = path["wires"]["with"] - path["wires"]["without"]
    lines.append(f"{path['class']}, path {path['rank']}: {path['start']} -> {path['end']}, slack with coupling "
                 f"{path['slack with']:.1f} ps")
    lines.append(f"  data path {total_without:.1f} ps without coupling: cells {path['cells']['without'] + path['start delay'][1]:.1f}, "
                 f"wires {path['wires']['without']:.1f}; coupling adds {delta:.1f} ps, {cell_delta:.1f} in cells and "
                 f"{wire_delta:.1f} in wires; {len(path['stages'])} nets")
    worst = sorted(path["stages"], key=lambda stage: -stage["delta"])[:3]
    for stage in worst:
        share = (stage["coupled ff"] / stage["total ff"]) if stage["total ff"] else None
        layers = " ".join(f"{layer} {value:.0f}" for layer, value in stage["layers"].items())
        aggressors = ", ".join(
            f"{a['net']} {a['ff']:.2f}" + (f" ({a['layer']}, {a['beside um']:.0f} um beside)" if a["layer"] else " (crossing)")
            for a in stage["aggressors"])
        lines.append(f"  {stage['net']}: driver {stage['cell']}, {stage['length']:.0f} um ({layers}), "
                     f"{stage['coupled ff'] or 0:.2f} of {stage['total ff'] or 0:.2f} fF coupled "
                     f"({100 * share:.0f}%)" if share is not None else f"  {stage['net']}: no coupling report")
        lines.append(f"    +{stage['delta']:.1f} ps (cell {stage['cell without']:.1f} -> {stage['cell with']:.1f}, "
                     f"wire {stage['wire without']:.1f} -> {stage['wire with']:.1f}); aggressors: {aggressors}")
    return lines


# Every miss of the analysis, by class ---------------------------------------------

MISS_CLASSES = ("crossbar request into the domain tiles", "crossbar request into the path tiles",
                "crossbar response out of the tiles", "register file and AXI4-Lite ports", "request port",
                "result register D", "scan ports", "west region registers", "u_control", "u_probe_xbar",
                "u_path_probe", "clock gate enables", "other")
LOADED_FF = 5.0


def miss_class(end, start):
    """One class for each end, the first that fits, in the order of MISS_CLASSES."""
    if re.match(r"u_bank_d\d+/", end):
        return "crossbar request into the domain tiles"
    if re.match(r"u_bank_p\d+/", end):
        return "crossbar request into the path tiles"
    if re.match(r"u_bank_[dp]\d+/", start):
        return "crossbar response out of the tiles"
    if start.startswith("s_axil_") or end.startswith("s_axil_") or end.startswith("u_control.u_regs."):
        return "register file and AXI4-Lite ports"
    if start.startswith("req_t"):
        return "request port"
    if re.match(r"u_result\.res_t(data|valid)", end):
        return "result register D"
    if start.startswith("scan_") or end.startswith("scan_"):
        return "scan ports"
    module = end.split(".")[0]
    if module in ("u_req_in", "u_normalizer", "u_lanes", "u_resolve"):
        return "west region registers"
    if module in ("u_control", "u_probe_xbar", "u_path_probe"):
        return module
    if end.startswith("clockgate") and end.endswith("/ENA"):
        return "clock gate enables"
    return "other"


def strength(cell):
    """Drive strength of a kit cell from its name (HB1xp67 is 0.67, BUFx12f is 12)."""
    match = re.search(r"x(\d*)(?:p(\d+))?f?_ASAP7", cell or "")
    if not match:
        return None
    return float(f"{match[1] or 0}.{match[2] or 0}")


def read_paths(path):
    """End -> the nets of its worst path with coupling, each (driver pin, net, total fF, coupled fF)."""
    if not path.is_file():
        raise Fault(f"{path} is missing")
    ends = {}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("=== "):
            words = line.split()
            current = []
            ends[words[2].replace("\\", "")] = current
            continue
        words = line.split()
        if current is None or len(words) != 4:
            raise Fault(f"unparsed line of {path}: {line[:80]}")
        current.append((words[0], words[1], float(words[2]), float(words[3])))
    if not ends:
        raise Fault(f"no paths in {path}")
    return ends


def misses_by_class(analysis, cells):
    report = Path(analysis) / "report.json"
    if not report.is_file():
        raise Fault(f"{report} is missing")
    target = json.loads(report.read_text()).get("target", {}).get("setup func")
    if not target:
        raise Fault(f"{report} has no setup target in function")
    paths = read_paths(Path(analysis) / "func_SS" / "paths.txt")
    rows = {}
    for judged, end, start in target["list"]:
        name = miss_class(end, start)
        row = rows.setdefault(name, {"misses": 0, "worst": 0.0, "worst end": "", "loaded": 0, "total": 0.0,
                                     "coupled": 0.0, "weak": 0, "paths": 0})
        row["misses"] += 1
        if judged < row["worst"]:
            row["worst"], row["worst end"] = judged, end
        points = paths.get(end.replace("\\", ""))
        if points is None:
            raise Fault(f"no path of the missing end {end} in paths.txt")
        row["paths"] += 1
        seen = set()
        for pin, net, total, coupled in points:
            if net in seen or total < LOADED_FF:
                continue
            seen.add(net)
            # The net's driver: the point that names an output of a cell, or an input port
            instance = pin.rsplit("/", 1)[0] if "/" in pin else None
            driver = cells.get(instance) if instance else "port"
            if instance and driver is None:
                continue
            row["loaded"] += 1
            row["total"] += total
            row["coupled"] += coupled
            drive = 2.0 if driver in ("port", "ucm_bank") else strength(driver)
            if drive is not None and drive <= 2.0:
                row["weak"] += 1
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pnr", help="the router's command (make gives it)")
    parser.add_argument("--db")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-views")
    parser.add_argument("--analysis", help="the crosstalk analysis's folder of the same layout, for its class table")
    parser.add_argument("--options", default="tools/xtalk.tcl")
    parser.add_argument("--sdc", default="constraints/tevel_ucm_func.sdc")
    parser.add_argument("--paths", type=int, default=3)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reuse", action="store_true", help="read the session's causes.txt again")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        if not args.reuse:
            missing = [name for name in ("pnr", "db", "tile_views") if not getattr(args, name)]
            if missing:
                raise Fault("a session needs " + ", ".join("--" + name.replace("_", "-") for name in missing))
            run_session(args, out)
        blocks = read_blocks(out / "causes.txt")
        _, _, cells, _, nets = track_budget.read_def(args.def_file, ())
        paths = [analyse_path(block, nets) for block in blocks]
        rows = misses_by_class(args.analysis, cells) if args.analysis else {}
    except (Fault, CannotCheck, track_budget.Fault) as fault:
        print(f"xtalk_causes: FAIL: {fault}")
        return 1
    lines = ["Worst setup paths at SS of each class, with the router's coupling model; delays in ps", ""]
    if rows:
        lines.append(f"Misses of the target in function at SS by class ({args.analysis}); nets of at least {LOADED_FF:g} fF")
        lines.append("on each missing end's worst path: their count per path, coupled share and share of weak drivers")
        lines.append("(x2 or less; the ports' BUFx2 and the tile's output buffers count as weak)")
        lines.append(f"  {'class':40s} {'misses':>6s} {'worst':>8s} {'nets':>5s} {'coupled':>8s} {'weak':>5s}")
        for name in MISS_CLASSES:
            row = rows.get(name)
            if not row:
                continue
            lines.append(f"  {name:40s} {row['misses']:6d} {row['worst']:8.1f} {row['loaded'] / row['paths']:5.1f} "
                         f"{100 * row['coupled'] / max(row['total'], 1e-9):7.0f}% {100 * row['weak'] / max(row['loaded'], 1):4.0f}%")
        lines.append(f"  {'all':40s} {sum(r['misses'] for r in rows.values()):6d}")
        lines.append("")
    lines.append("The worst path of each class: data path without coupling (cells + wires), the coupling delta")
    lines.append("(cells + wires), and the net on it that coupling slows most")
    worst = {}
    for path in paths:
        if path["class"] not in worst or path["slack with"] < worst[path["class"]]["slack with"]:
            worst[path["class"]] = path
    for name, path in worst.items():
        cells_without = path["cells"]["without"] + path["start delay"][1]
        cell_delta = path["cells"]["with"] + path["start delay"][0] - cells_without
        wire_delta = path["wires"]["with"] - path["wires"]["without"]
        stage = max(path["stages"], key=lambda item: item["delta"])
        lines.append(f"  {name}: {path['slack with']:.1f} ps at {path['end']}; {path['data without']:.0f} ps "
                     f"({cells_without:.0f} + {path['wires']['without']:.0f}), delta {cell_delta + wire_delta:.0f} "
                     f"({cell_delta:.0f} + {wire_delta:.0f}); {stage['net']} +{stage['delta']:.0f} ps")
    lines.append("")
    for path in paths:
        lines += describe(path)
        lines.append("")
    (out / "causes_summary.txt").write_text("\n".join(lines) + "\n")
    (out / "causes.json").write_text(json.dumps({"paths": paths, "misses": rows}, indent=1))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
