#!/usr/bin/env python3
"""Repeater pitch of an M6 trunk at SS, without and with coupling.

    python3 scripts/repeater_pitch.py --out DIR
"""
import argparse
import gzip
import json
import math
import re
import sys
from pathlib import Path

from layout_files import KIT

LIBERTY = KIT / "lib" / "NLDM" / "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
LAYER_RC = KIT / "setRC.tcl"
CELL = "BUFx8_ASAP7_75t_L"
DERATE = 1.05
SWITCHING = 2.0          # worst case, neighbours switching the other way
SHARES = (0.0, 0.70, 0.85)
SLEW_LIMIT_PS = 320.0    # the library's largest table slew
LN9 = math.log(9.0)


class Fault(Exception):
    pass


def layer_rc(layer):
    """Resistance (ohm per um) and capacitance (fF per um) of a layer from the platform's layer RC."""
    if not LAYER_RC.is_file():
        raise Fault(f"{LAYER_RC} is missing")
    match = re.search(rf"set_layer_rc -layer {layer} -resistance (\S+) -capacitance (\S+)", LAYER_RC.read_text())
    if not match:
        raise Fault(f"no RC of {layer} in {LAYER_RC}")
    return float(match[1]) * 1000.0, float(match[2])


def read_cell(path, cell):
    """Input capacitance (fF) and the rise and fall delay and slew tables (ps, fF) of a buffer."""
    if not path.is_file():
        raise Fault(f"{path} is missing")
    text = gzip.open(path, "rt").read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise Fault(f"no {cell} in {path}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    capacitance = re.search(r"pin \(A\).*?\n\s+capacitance : ([\d.]+)", body, re.S)
    tables = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);", body, re.S)
        if not match:
            raise Fault(f"no {kind} table of {cell}")
        slews = [float(v) for v in match[1].split(",")]
        loads = [float(v) for v in match[2].split(",")]
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match[3])]
        tables[kind] = (slews, loads, rows)
    if not capacitance:
        raise Fault(f"no input capacitance of {cell}")
    return float(capacitance[1]), tables


def lookup(table, slew, load):
    """Bilinear interpolation, extrapolated linearly past the table's edges."""
    slews, loads, rows = table

    def bracket(axis, value):
        i = 0
        while i < len(axis) - 2 and value > axis[i + 1]:
            i += 1
        return i, (value - axis[i]) / (axis[i + 1] - axis[i])

    i, a = bracket(slews, slew)
    j, b = bracket(loads, load)
    low = rows[i][j] + b * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + b * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + a * (high - low)


def stage(tables, input_cap, r, c, length, slew_in):
    """Delay of one buffer and its wire to the next buffer (ps), and the slew there.

    The buffer sees the wire's whole capacitance (no shielding by the wire's
    resistance, so its part is an upper bound) and the wire adds its Elmore
    delay, with the slew grown by the wire's own.
    """
    load = c * length + input_cap
    elmore = r * length * (c * length / 2 + input_cap) * 1e-3
    delays, slews = [], []
    for edge, transition in (("cell_rise", "rise_transition"), ("cell_fall", "fall_transition")):
        cell = lookup(tables[edge], slew_in, load)
        near = lookup(tables[transition], slew_in, load)
        wire = r * length * (0.38 * c * length + 0.69 * input_cap) * 1e-3
        delays.append(cell + wire)
        slews.append(math.sqrt(near ** 2 + (LN9 * elmore) ** 2))
    return sum(delays) / 2, sum(slews) / 2


def settled(tables, input_cap, r, c, length):
    """A stage in a long chain of equal stages: its input slew is its own output slew."""
    slew = 20.0
    for _ in range(50):
        delay, new = stage(tables, input_cap, r, c, length, slew)
        if abs(new - slew) < 0.01:
            break
        slew = new
    return delay * DERATE, slew


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--runs", nargs="*", type=float, default=[200.0, 280.8],
                        help="lengths (um) of unrepeated runs to time")
    args = parser.parse_args()
    try:
        r, c = layer_rc(args.layer)
        input_cap, tables = read_cell(LIBERTY, CELL)
    except Fault as fault:
        print(f"repeater_pitch: FAIL: {fault}")
        return 1
    report = {"layer": args.layer, "ohm_per_um": r, "ff_per_um": c, "cell": CELL, "input_ff": input_cap, "shares": {}}
    lines = [f"{CELL} (input {input_cap:.3f} fF, LVT at SS) on {args.layer}, {r:.2f} ohm and {c:.4f} fF per um, "
             f"delays with the {DERATE:.2f} derate"]
    lines.append(f"{'coupled':>8s} {'fF/um':>6s} {'stage at 50':>11s} {'at 65 um':>9s} {'ps/um':>6s} "
                 f"{'best pitch':>10s} {'within 5%':>12s} {'ps/um':>6s} {'slew':>5s} {'scaled 50-65':>13s}")
    for share in SHARES:
        effective = c * (1 - share + SWITCHING * share)
        points = {}
        for length in range(10, 401, 1):
            delay, slew = settled(tables, input_cap, r, effective, float(length))
            points[length] = (delay, slew, delay / length)
        best = min(points, key=lambda length: points[length][2])
        floor = points[best][2]
        near = [length for length in points if points[length][2] <= 1.05 * floor and points[length][1] <= SLEW_LIMIT_PS]
        scale = math.sqrt(c / effective)
        row = {"ff_per_um": effective, "stage_50": points[50][0], "stage_65": points[65][0],
               "ps_per_um_50_65": (points[50][2] + points[65][2]) / 2, "best": best, "best_ps_per_um": floor,
               "within_5": [min(near), max(near)] if near else None, "slew_at_best": points[best][1],
               "scaled": [50 * scale, 65 * scale]}
        for length in (round(50 * scale), round(65 * scale)):
            row[f"stage_{length}"] = points[length][0]
        report["shares"][f"{share:.2f}"] = row
        lines.append(f"{100 * share:7.0f}% {effective:6.3f} {points[50][0]:11.1f} {points[65][0]:9.1f} "
                     f"{row['ps_per_um_50_65']:6.3f} {best:10d} {near[0]:5d} to {near[-1]:4d} {floor:6.3f} "
                     f"{points[best][1]:5.0f} {50 * scale:6.1f} to {65 * scale:4.1f}")
        scaled = (round(50 * scale), round(65 * scale))
        lines.append(f"{'':8s} stage at the scaled pitch {scaled[0]} to {scaled[1]} um: "
                     f"{points[scaled[0]][0]:.1f} to {points[scaled[1]][0]:.1f} ps, "
                     f"{points[scaled[0]][2]:.3f} to {points[scaled[1]][2]:.3f} ps/um")
    lines.append("")
    lines.append("Unrepeated runs driven by one buffer from a settled input slew, to one buffer's input")
    report["runs"] = {}
    for length in args.runs:
        for share in SHARES:
            effective = c * (1 - share + SWITCHING * share)
            _, slew_in = settled(tables, input_cap, r, effective, 50.0)
            delay, slew = stage(tables, input_cap, r, effective, length, slew_in)
            report["runs"][f"{length:g} {share:.2f}"] = {"delay": delay * DERATE, "slew": slew}
            lines.append(f"  {length:6.1f} um, {100 * share:3.0f}% coupled: {delay * DERATE:6.1f} ps, "
                         f"slew at the end {slew:5.0f} ps{' (over the limit)' if slew > SLEW_LIMIT_PS else ''}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "repeater_pitch.txt").write_text("\n".join(lines) + "\n")
    (out / "repeater_pitch.json").write_text(json.dumps(report, indent=1))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
