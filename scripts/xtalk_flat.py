#!/usr/bin/env python3
"""Crosstalk across the two levels, on the flat layout of the block.

Neither level's extraction sees the other's wires. Here the router extracts
the flat DEF of scripts/merge_def.py with the couplings kept and times it
with the top's constraints, without and with coupling as the per-level
analysis does (scripts/xtalk.py), setup at SS and hold at FF in each mode.
There is no sign-off baseline of the flat layout, so we judge each level's
own ends. A flat path's extra delta is its delta with coupling less the
per-level deltas at the level ends that it passes (its end, and for a path
across a tile pin also the other level's end there: the tile pin as the
top's analysis has it, or the tile's output port). Each of those level ends
is judged at its per-level judged figure plus that extra delta, and meets
the target at 0 ps or more. Figures are estimates of the router's model.

    python3 scripts/xtalk_flat.py --config tevel_ucm_eco2 --def FLAT.def --joins FLAT.joins.tsv \\
        --top-level DIR --tile-level DIR --top-signoff DIR --tile-signoff DIR --out OUT --pnr CMD --judge
"""
import argparse
import collections
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from layout_files import ROOT, Report
from xtalk import EQUAL_PS, Fault, norm, read_ends, read_signoff

SIDES = {'max': 'setup', 'min': 'hold'}
CORNER_OF = {'max': 'SS', 'min': 'FF'}
TILE = re.compile(r'^(u_bank_[dp]\d+)\.(.*)$')
SAY = re.compile(r'^xtalk_flat: (.*)$')
MOST = 20
TOP_TILE = 'top nets to tile nets'
JOINED_EXTRA = "joined nets' tile parts to tile nets, beyond the tile's own"
JOINED_OWN = "joined nets' tile parts to tile nets, the tile's own"
TILE_TILE = 'tile nets to nets of another tile'
# Paths that stay inside one level time alike in the flat run and in that
# level's run without coupling, but for the loads and clock arrivals that the
# other level brings. A tighter clock moves every end by its change.
AGREE_MEDIAN_PS = 3.0
AGREE_SHARE = 0.95
AGREE_PS = 15.0
# A tile's own nets gain capacitance from the top's wires above them and
# lose none: below this share of the tile's own extraction, wires are missing
TILE_CAP_LOW = 0.99


def owner(name):
    match = TILE.match(name)
    return match.group(1) if match else 'top'


def inside(name):
    match = TILE.match(name)
    return match.group(2) if match else name


# Sessions ---------------------------------------------------------------------

def run_session(args, env_extra, out, log_name):
    """Runs one router session; returns its log text, wall seconds and peak memory in MB."""
    out.mkdir(parents=True, exist_ok=True)
    log = out / log_name
    env = dict(os.environ)
    env.update(env_extra)
    env.update({'XF_OUT': str(out), 'XF_OPTIONS': args.options, 'XF_DEF': args.def_file,
                'FLOW_THREADS': str(args.threads)})
    command = shlex.split(args.pnr) + ['-no_init', '-exit', '-threads', str(args.threads), args.script]
    start = time.monotonic()
    with open(log, 'w') as channel:
        process = subprocess.Popen(command, env=env, stdout=channel, stderr=subprocess.STDOUT)
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
        process.returncode = os.waitstatus_to_exitcode(status)
    seconds = time.monotonic() - start
    text = log.read_text(errors='replace')
    if process.returncode != 0 or 'xtalk_flat: done' not in text:
        tail = '\n'.join(text.splitlines()[-15:])
        ending = 'time-out' if seconds >= args.timeout else process.returncode
        raise Fault(f'session {out.name} ended with {ending} after {seconds:.0f} s:\n{tail}')
    return text, seconds, usage.ru_maxrss / 1024.0


def said(text):
    return [m.group(1).split() for m in map(SAY.match, text.splitlines()) if m]


def read_paths(path, with_nets):
    """End -> (slack, start, tile pins entered, tile pins left, nets) of one setting's paths file."""
    if not path.is_file():
        raise Fault(f'paths file {path} is missing')
    paths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise Fault(f'{path}:{number}: unparsed line: {line.strip()[:100]}')
            try:
                slack = float(fields[1])
            except ValueError:
                raise Fault(f'{path}:{number}: unparsed slack {fields[1]}')
            end = norm(fields[0])
            entered = [norm(x) for x in fields[3].split(',') if x]
            left = [norm(x) for x in fields[4].split(',') if x]
            nets = [norm(x) for x in fields[5].split(',') if x] if with_nets else []
            if end not in paths or slack < paths[end][0]:
                paths[end] = (slack, norm(fields[2]), entered, left, nets)
    if not paths:
        raise Fault(f'no paths in {path}')
    return paths


def parse_session(text, out, side):
    figures = {}
    for words in said(text):
        if words[0] == 'unannotated':
            figures['unannotated_loaded'] = int(words[3])
        elif words[0] == 'sums':
            figures['wire_ff'] = float(words[2])
            figures['coupled_ff'] = float(words[4])
        elif words[0] == 'tiles':
            figures['tiles'] = int(words[1])
        elif words[0] == 'joins':
            figures['joins'] = int(words[1])
        elif words[0] == 'paths':
            figures[('paths', words[1])] = int(words[3])
    for key in ('unannotated_loaded', 'wire_ff', 'tiles', 'joins'):
        if key not in figures:
            raise Fault(f'session {out.name}: no {key} line')
    paths = {}
    for setting in ('plain', 'without', 'with'):
        if ('paths', setting) not in figures:
            raise Fault(f'session {out.name}: no path count for {setting}')
        paths[setting] = read_paths(out / f'paths_{setting}_{side}.tsv', setting == 'with')
        if len(paths[setting]) != figures[('paths', setting)]:
            raise Fault(f'session {out.name}: {len(paths[setting])} ends read for {setting}, '
                        f'{figures[("paths", setting)]} written')
    figures['paths'] = paths
    return figures


# SPEF of the flat extraction: couplings across the levels ------------------------

def spef_names(path):
    """Name map, nets and the net of every instance pin and port of a SPEF (first pass)."""
    names = {}
    nets = {}
    pin_net = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                if line.startswith('*') and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = norm(name.strip())
                    continue
                if line.strip():
                    section = None
            if line.startswith('*D_NET'):
                _, key, total = line.split()[:3]
                net = key
                nets[key] = float(total)
                section = 'dnet'
            elif line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*CAP') or line.startswith('*RES') or line.startswith('*END'):
                section = None if line.startswith('*END') else 'other'
            elif section == 'conn':
                fields = line.split()
                if len(fields) >= 3 and fields[0] in ('*I', '*P'):
                    pin_net[fields[1]] = net
    if not names or not nets:
        raise Fault(f'SPEF {path} has no name map or no nets')
    return names, nets, pin_net


def spef_couplings(path, kind_of):
    """Couplings by ordered pair of nets between nets of different kinds, with every net's coupled sum.

    kind_of(name) gives 'top', 'joined' or a tile instance. Each coupling is
    listed under both of its nets; a pair's value is the larger of its two
    listings (they are equal where both are written)."""
    if not Path(path).is_file():
        raise Fault(f'SPEF {path} is missing')
    names, nets, pin_net = spef_names(path)
    unit = None
    kinds = {key: kind_of(names.get(key, key)) for key in nets}
    pairs = collections.Counter()
    coupled = collections.Counter()
    unresolved = 0
    total = 0
    net = None
    in_cap = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                value, scale = line.split()[1:3]
                unit = float(value) * {'FF': 1.0, 'PF': 1000.0}[scale.upper()]
                continue
            if line.startswith('*D_NET'):
                net = line.split()[1]
                in_cap = False
                continue
            if line.startswith('*CAP'):
                in_cap = True
                continue
            if line.startswith('*'):
                in_cap = False
                continue
            if not in_cap:
                continue
            fields = line.split()
            if len(fields) != 4:
                continue
            other = fields[2]
            head = other.rsplit(':', 1)[0]
            key = head if head in nets else pin_net.get(other)
            total += 1
            if key is None:
                unresolved += 1
                continue
            value = float(fields[3]) * unit
            coupled[net] += value
            if kinds[net] != kinds[key]:
                pairs[(net, key)] += value
    if unit is None:
        raise Fault(f'SPEF {path} has no unit')
    if total == 0:
        raise Fault(f'SPEF {path} holds no couplings')
    merged = {}
    for (a, b), value in pairs.items():
        first, second = (a, b) if a < b else (b, a)
        merged[(first, second)] = max(merged.get((first, second), 0.0), value)
    named = {(names.get(a, a), names.get(b, b)): value for (a, b), value in merged.items()}
    totals = {names.get(key, key): value * unit for key, value in nets.items()}
    coupled_named = {names.get(key, key): value for key, value in coupled.items()}
    return named, totals, coupled_named, unresolved, total, unit


# Wires of a few nets, for the layers of the largest pairs ------------------------

def net_wires(path, wanted):
    """{net: [(layer, x1, y1, x2, y2)]} in um for the nets named, from the flat DEF."""
    wires = {}
    inside_nets = False
    name = None
    buffer = []
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('NETS '):
                inside_nets = True
                continue
            elif line.startswith('END NETS'):
                break
            if not inside_nets:
                continue
            stripped = line.strip()
            if stripped.startswith('- '):
                name = norm(stripped.split()[1])
                buffer = []
            if name in wanted:
                buffer.append(line)
                if stripped.endswith(';'):
                    wires[name] = segments_of(''.join(buffer), units)
    missing = sorted(set(wanted) - set(wires))
    if missing:
        raise Fault(f'nets {missing[:3]} are not in {path}')
    return wires


def segments_of(text, units):
    segments = []
    for option in re.split(r'\s\+\s', text):
        words = option.split(None, 1)
        if not words or words[0] not in ('ROUTED', 'FIXED', 'COVER'):
            continue
        for part in re.split(r'\sNEW\s', ' ' + words[1]):
            tokens = re.findall(r'\([^()]*\)|[^\s()]+', part)
            if not tokens:
                continue
            layer = tokens[0]
            last = None
            for token in tokens[1:]:
                if not token.startswith('('):
                    continue
                numbers = token[1:-1].split()
                if len(numbers) == 4:
                    continue
                x = last[0] if numbers[0] == '*' else int(numbers[0]) / units
                y = last[1] if numbers[1] == '*' else int(numbers[1]) / units
                if last is not None and (x, y) != last:
                    segments.append((layer, last[0], last[1], x, y))
                last = (x, y)
    return segments


def facing(first, second, reach=0.15):
    """Where two nets' wires face each other, on layers at most two apart:
    {(layer, layer): (crossings, um side by side within reach across the run)}."""
    found = collections.defaultdict(lambda: [0, 0.0])

    def number(layer):
        return int(layer[1:]) if re.match(r'^M\d+$', layer) else None

    for la, ax1, ay1, ax2, ay2 in first:
        for lb, bx1, by1, bx2, by2 in second:
            na, nb = number(la), number(lb)
            if na is None or nb is None or abs(na - nb) > 2:
                continue
            a_flat = ay1 == ay2
            b_flat = by1 == by2
            if a_flat == b_flat:
                if a_flat:
                    gap = abs(ay1 - by1)
                    lo, hi = max(min(ax1, ax2), min(bx1, bx2)), min(max(ax1, ax2), max(bx1, bx2))
                else:
                    gap = abs(ax1 - bx1)
                    lo, hi = max(min(ay1, ay2), min(by1, by2)), min(max(ay1, ay2), max(by1, by2))
                if hi > lo and gap <= reach:
                    found[(la, lb)][1] += hi - lo
            elif na != nb:
                h = (ax1, ay1, ax2, ay2) if a_flat else (bx1, by1, bx2, by2)
                v = (bx1, by1, bx2, by2) if a_flat else (ax1, ay1, ax2, ay2)
                if min(h[0], h[2]) <= v[0] <= max(h[0], h[2]) and min(v[1], v[3]) <= h[1] <= max(v[1], v[3]):
                    found[(la, lb)][0] += 1
    return {key: tuple(value) for key, value in found.items()}


def describe_facing(found):
    if not found:
        return 'no wires within 0.15 um across or two layers apart'
    parts = []
    for (la, lb), (crossings, side) in sorted(found.items(), key=lambda item: -(item[1][1] + 0.05 * item[1][0])):
        text = f'{la} with {lb}:'
        if crossings:
            text += f' {crossings} crossings'
        if side:
            text += f' {side:.2f} um side by side'
        parts.append(text)
    return '; '.join(parts[:3])


# Per-level figures ---------------------------------------------------------------

def level_table(folder, signoff, mode, corner, side):
    """Level end -> without, with, delta, sign-off slack and judged figure, from the per-level analysis."""
    session = Path(folder) / f'{mode}_{corner}'
    without = read_ends(session / f'ends_without_{side}.txt')
    with_ = read_ends(session / f'ends_with_{side}.txt')
    baseline = read_signoff(signoff, mode, corner)[side]
    table = {}
    for end, slack in without.items():
        if end not in with_:
            continue
        delta = with_[end] - slack
        entry = {'without': slack, 'with': with_[end], 'delta': delta}
        if end in baseline:
            entry['signoff'] = baseline[end][0]
            entry['start'] = baseline[end][1]
            entry['judged'] = min(slack, baseline[end][0]) + delta
        table[end] = entry
    return table


def path_class(start_owner, end_owner):
    if start_owner == 'top' and end_owner == 'top':
        return 'top only'
    if start_owner == end_owner:
        return 'inside a tile'
    if start_owner == 'top':
        return 'top into a tile'
    if end_owner == 'top':
        return 'tile out to the top'
    return 'tile to tile through the top'


CLASSES = ['inside a tile', 'top into a tile', 'tile out to the top', 'tile to tile through the top', 'top only']


def segments_of_path(end, start, entered, left):
    """Level ends on the path, as (level, tile instance or '', level end name), from start to end."""
    start_owner, end_owner = owner(start), owner(end)
    segments = []
    through_top = start_owner == 'top'
    if start_owner != 'top' and left:
        tile, pin = left[0].split('/', 1)
        segments.append(('tile', tile, pin))
        through_top = True
    if through_top:
        if end_owner != 'top':
            if not entered:
                return None
            segments.append(('top', '', entered[-1]))
        else:
            segments.append(('top', '', end))
    if end_owner != 'top':
        if start_owner != end_owner and not entered:
            return None
        segments.append(('tile', end_owner, inside(end)))
    return segments


def judge_session(mode, side, result, levels, faults):
    """Every flat end with its deltas, and the judged figure of every level end that a flat path passes."""
    paths = result['paths']
    plain, without, with_ = paths['plain'], paths['without'], paths['with']
    key = f'{mode} {SIDES[side]}'
    if set(plain) != set(without) or set(without) != set(with_):
        faults.append(f'{key}: the settings time different ends ({len(plain)}, {len(without)}, {len(with_)})')
    unequal = [e for e in plain if e in without and abs(plain[e][0] - without[e][0]) > EQUAL_PS]
    if unequal:
        faults.append(f'{key}: {len(unequal)} ends differ between the plain run and the run without coupling, '
                      f'first {unequal[:3]}')
    ends = []
    judged = {'tile': {}, 'top': {}}
    unresolved = []
    missing = collections.Counter()
    agree = {'inside a tile': [], 'top only': []}
    for end, (slack, start, entered, left, nets) in with_.items():
        if end not in without:
            continue
        base = without[end][0]
        flat_delta = slack - base
        start_owner, end_owner = owner(start), owner(end)
        kind = path_class(start_owner, end_owner)
        segments = segments_of_path(end, start, entered, left)
        if segments is None:
            # The path with coupling crosses no joined pin: take the path without
            _, start_w, entered_w, left_w, _ = without[end]
            segments = segments_of_path(end, start_w, entered_w, left_w)
        if segments is None:
            unresolved.append(end)
            continue
        level_deltas = []
        entries = []
        for level, tile, name in segments:
            entry = levels[level].get(name)
            if entry is None or 'judged' not in entry:
                missing[(level, name)] += 1
                entries = None
                break
            entries.append((level, tile, name, entry))
            level_deltas.append(entry['delta'])
        if entries is None:
            continue
        extra = flat_delta - sum(level_deltas)
        record = {'end': end, 'start': start, 'class': kind, 'without': base, 'with': slack,
                  'flat_delta': flat_delta, 'level_deltas': level_deltas, 'extra': extra, 'nets': nets,
                  'segments': [(level, tile, name) for level, tile, name, _ in entries], 'judged': []}
        for level, tile, name, entry in entries:
            figure = entry['judged'] + extra
            record['judged'].append(figure)
            where = (tile, name) if level == 'tile' else name
            held = judged[level].get(where)
            if held is None or figure < held['judged']:
                judged[level][where] = {'judged': figure, 'level_judged': entry['judged'], 'extra': extra,
                                        'flat_end': end, 'class': kind}
        ends.append(record)

        # Paths that stay in one level, from a register, time as that level's
        if kind in agree and len(entries) == 1:
            entry = entries[0][3]
            level_start = entry.get('start', '')
            if kind == 'inside a tile' and '/' in level_start:
                agree[kind].append(base - entry['without'])
            elif kind == 'top only' and '/' in level_start and '/' in start and not level_start.startswith('u_bank_'):
                agree[kind].append(base - entry['without'])
    if unresolved:
        faults.append(f'{key}: {len(unresolved)} paths cross the levels at no joined tile pin, first {unresolved[:3]}')
    if missing:
        first = sorted(missing)[:3]
        faults.append(f'{key}: {len(missing)} level ends of flat paths are not in the per-level analysis or its '
                      f'sign-off timing, first {first}')
    checks = {}
    for kind, differences in agree.items():
        if not differences:
            faults.append(f'{key}: no {kind} path from a register to compare with its level')
            continue
        median = statistics.median(differences)
        close = sum(1 for d in differences if abs(d) <= AGREE_PS) / len(differences)
        checks[kind] = {'ends': len(differences), 'median': median, 'within': close,
                        'worst': min(differences), 'best': max(differences)}
        if abs(median) > AGREE_MEDIAN_PS or close < AGREE_SHARE:
            faults.append(f'{key}: {kind} paths without coupling stray from their level\'s: median {median:+.2f} ps, '
                          f'{100 * close:.1f}% within {AGREE_PS:.0f} ps over {len(differences)} ends')
    return ends, judged, checks


# Report ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--config', required=True, help='sign-off configuration of the top (signoff/NAME.toml)')
    parser.add_argument('--def', dest='def_file', required=True, help='flat DEF from scripts/merge_def.py')
    parser.add_argument('--joins', required=True, help='its list of joined tile pins')
    parser.add_argument('--top-level', required=True, help="the top's per-level analysis folder")
    parser.add_argument('--tile-level', required=True, help="the tile's per-level analysis folder")
    parser.add_argument('--top-signoff', required=True, help="sign-off's output folder of the top's layout")
    parser.add_argument('--tile-signoff', required=True, help="sign-off's output folder of the tile's layout")
    parser.add_argument('--tile-spef', default='', help="the tile's SPEF with every coupling (default: the tile "
                                                        "analysis's)")
    parser.add_argument('--sdc-dir', default='constraints')
    parser.add_argument('--out', required=True)
    parser.add_argument('--pnr', required=True, help='the router\'s command (make gives it)')
    parser.add_argument('--script', default='flow/xtalk_flat.tcl')
    parser.add_argument('--options', default='tools/xtalk.tcl')
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--sides', nargs='+', default=['max', 'min'], choices=['max', 'min'])
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--timeout', type=int, default=3600)
    parser.add_argument('--judge', action='store_true', help='fail when a level end misses the target')
    args = parser.parse_args()
    try:
        return analyse(args)
    except Fault as fault:
        print(f'FAIL  xtalk-flat: could not be analyzed: {fault}')
        print('XTALK-FLAT FAIL: the analysis did not run to its end')
        return 1


def analyse(args):
    started = time.monotonic()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not (ROOT / 'signoff' / f'{args.config}.toml').is_file():
        raise Fault(f'signoff/{args.config}.toml is missing, so {args.config} names no sign-off configuration')
    for path in (args.def_file, args.joins, args.options, args.script):
        if not Path(path).is_file():
            raise Fault(f'{path} is missing')
    faults = []

    # Joined tile pins: tile instance, pin, direction and the top's net
    joins = []
    for number, line in enumerate(Path(args.joins).read_text().splitlines(), 1):
        if not line or line.startswith('#'):
            continue
        fields = line.split('\t')
        if len(fields) != 4:
            raise Fault(f'{args.joins}:{number}: unparsed line: {line[:80]}')
        joins.append(fields)
    joined_nets = {net for _, _, _, net in joins}
    # The tile's port nets carry their ports' names
    port_names = {pin for _, pin, _, _ in joins}
    tile_spef = Path(args.tile_spef) if args.tile_spef else Path(args.tile_level) / 'ucm_bank_couplings.spef'

    # Level figures: every mode and side, read before any session runs
    levels = {}
    for mode in args.modes:
        for side in args.sides:
            corner = CORNER_OF[side]
            levels[(mode, side)] = {
                'top': level_table(args.top_level, args.top_signoff, mode, corner, side),
                'tile': level_table(args.tile_level, args.tile_signoff, mode, corner, side)}

    # Sessions: the extraction with every coupling, then one for each mode and side
    sessions = [(mode, side) for mode in args.modes for side in args.sides]
    spef = out / 'tevel_ucm_flat_couplings.spef'
    runs = {}

    def extract():
        text, seconds, memory = run_session(args, {'XF_PHASE': 'extract', 'XF_CORNER': 'SS', 'XF_SPEF': str(spef)},
                                            out / 'extract', 'extract.log')
        runs['extract'] = (seconds, memory)
        return text

    def one(item):
        mode, side = item
        sdc = Path(args.sdc_dir) / f'tevel_ucm_{mode}.sdc'
        if not sdc.is_file():
            raise Fault(f'{sdc} is missing')
        corner = CORNER_OF[side]
        env = {'XF_PHASE': 'time', 'XF_MODE': mode, 'XF_CORNER': corner, 'XF_SDC': str(sdc), 'XF_SIDE': side,
               'XF_JOINS': args.joins}
        folder = out / f'{mode}_{corner}'
        text, seconds, memory = run_session(args, env, folder, 'xtalk.log')
        runs[f'{mode} {corner}'] = (seconds, memory)
        return item, parse_session(text, folder, side)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        extraction = pool.submit(extract)
        results = dict(pool.map(one, sessions))
        extraction.result()

    lines = [f'Crosstalk across the levels of {args.config}, on the flat layout {args.def_file}', '']
    lines.append('Slacks and deltas in ps, estimates of the router\'s coupling model (its sign-off aim with the')
    lines.append('fitted terms off). The flat run times both levels\' wires together with the top\'s constraints;')
    lines.append('"extra" is its delta less the per-level analysis\'s deltas on the same path, and each level end')
    lines.append('is judged by its per-level figure plus that extra.')
    lines.append('')

    # Extraction sums: equal in every session
    sums = {key: (r['wire_ff'], r['coupled_ff']) for key, r in results.items()}
    wire_ff, coupled_ff = next(iter(sums.values()))
    if any(abs(w - wire_ff) > 1e-6 * wire_ff or abs(c - coupled_ff) > 1e-6 * max(coupled_ff, 1.0)
           for w, c in sums.values()):
        faults.append(f'the sessions extracted different couplings: {sums}')
    for key, r in results.items():
        if r['unannotated_loaded']:
            faults.append(f'{key}: {r["unannotated_loaded"]} drivers with loads have no parasitics')
        if r['tiles'] != 20 or r['joins'] != len({(i, n) for i, _, _, n in joins}):
            faults.append(f'{key}: {r["tiles"]} tiles and {r["joins"]} joins read, expected 20 and the joins file\'s')
    lines.append(f'Flat extraction: {wire_ff:.1f} fF of wire, {coupled_ff:.1f} fF of it coupled to other nets '
                 f'({100 * coupled_ff / wire_ff:.1f}%), the same in every session.')

    # (a) Couplings between the levels
    def kind_of(name):
        match = TILE.match(name)
        if match:
            return match.group(1)
        return 'joined' if name in joined_nets else 'top'

    pairs, totals, coupled, unresolved, listed, _ = spef_couplings(spef, kind_of)
    if unresolved > 0.001 * listed:
        faults.append(f'the flat SPEF has {unresolved} of {listed} couplings whose other net is not found')
    spef_coupled = sum(coupled.values())
    if abs(spef_coupled - coupled_ff) > 0.10 * coupled_ff:
        faults.append(f'the flat SPEF\'s couplings ({spef_coupled:.1f} fF) differ from the timed extraction\'s '
                      f'({coupled_ff:.1f} fF) by over 10%')
    tile_pairs, tile_totals, _, tile_unresolved, tile_listed, _ = spef_couplings(
        tile_spef, lambda name: 'port' if name in port_names else 'tile')
    if tile_unresolved > 0.001 * tile_listed:
        faults.append(f'the tile\'s SPEF has {tile_unresolved} of {tile_listed} couplings whose other net is not found')
    # The tile's own view of its port nets' couplings to its inner nets, once per instance
    own = collections.Counter()
    for (a, b), value in tile_pairs.items():
        port, other = (a, b) if a in port_names else (b, a)
        own[(port, other)] += value
    net_of_pin = {}
    for instance, pin, _, net in joins:
        net_of_pin[(instance, net)] = pin

    sums = collections.Counter()
    cross = []
    per_net = collections.defaultdict(collections.Counter)
    for (a, b), value in pairs.items():
        ka, kb = kind_of(a), kind_of(b)
        if ka in ('top', 'joined') and kb in ('top', 'joined'):
            continue
        if ka not in ('top', 'joined') and kb not in ('top', 'joined'):
            sums[TILE_TILE] += value
            per_net[a][b] += value
            per_net[b][a] += value
            continue
        top_net, tile_net = (a, b) if ka in ('top', 'joined') else (b, a)
        if kind_of(top_net) == 'joined':
            instance = owner(tile_net)
            pin = net_of_pin.get((instance, top_net))
            level = own.get((pin, inside(tile_net)), 0.0) if pin else 0.0
            value -= level
            sums[JOINED_EXTRA] += value
            sums[JOINED_OWN] += level
        else:
            sums[TOP_TILE] += value
        cross.append((value, top_net, tile_net))
        per_net[top_net][tile_net] += value
        per_net[tile_net][top_net] += value
    top_nets = {top_net for _, top_net, tile_net in cross if kind_of(top_net) == 'top'}
    across = sums[TOP_TILE] + sums[JOINED_EXTRA] + \
        sums[TILE_TILE]
    lines.append('')
    lines.append('(a) Coupling between the levels, from the flat SPEF with every coupling:')
    for name in (TOP_TILE, JOINED_EXTRA, TILE_TILE):
        lines.append(f'  {name:58s} {sums[name]:9.1f} fF')
    lines.append(f'  ({len(top_nets)} top nets couple to tile nets, over {len(cross)} pairs)')
    lines.append(f'  {"across the levels in all":58s} {across:9.1f} fF ({100 * across / coupled_ff:.1f}% of the '
                 f'flat coupling)')
    lines.append(f'  (the joined nets\' couplings to their own tile that the tile\'s extraction also has: '
                 f'{sums[JOINED_OWN]:.1f} fF; a joined net\'s couplings to top nets count as the top\'s own)')

    # A tile's own nets in the flat extraction against the tile's own
    tile_caps = collections.defaultdict(float)
    tile_nets_seen = collections.Counter()
    for name, value in totals.items():
        match = TILE.match(name)
        if match and match.group(2) in tile_totals:
            tile_caps[match.group(1)] += value
            tile_nets_seen[match.group(1)] += 1
    inner = {n: v for n, v in tile_totals.items() if n not in port_names}
    level_cap = sum(inner.values())
    ratios = {}
    for instance in sorted({i for i, _, _, _ in joins}):
        ratios[instance] = tile_caps.get(instance, 0.0) / level_cap if level_cap else 0.0
    low = {i: r for i, r in ratios.items() if r < TILE_CAP_LOW}
    lines.append(f'  each tile\'s own nets carry {min(ratios.values()):.3f} to {max(ratios.values()):.3f} times '
                 f'their capacitance in the tile\'s extraction ({level_cap:.1f} fF)')
    if low:
        faults.append(f'tiles whose own nets carry less capacitance than in the tile\'s extraction (wires missing?): '
                      + ', '.join(f'{i} {r:.3f}' for i, r in sorted(low.items())))

    cross.sort(reverse=True)
    largest = cross[:MOST]
    wires = net_wires(args.def_file, {n for _, a, b in largest for n in (a, b)})
    lines.append('')
    lines.append(f'  the {MOST} largest top-net to tile-net couplings, with where their wires face each other:')
    lines.append(f'    {"fF":>6s}  {"top net":28s} {"tile net":36s} layers (top with tile)')
    table_pairs = []
    for value, top_net, tile_net in largest:
        layers = describe_facing(facing(wires[top_net], wires[tile_net]))
        if kind_of(top_net) == 'joined':
            layers += ' (a net joined at a tile pin, less the tile\'s own coupling)'
        table_pairs.append({'fF': value, 'top': top_net, 'tile': tile_net, 'layers': layers})
        lines.append(f'    {value:6.3f}  {top_net:28s} {tile_net:36s} {layers}')

    # (b) to (e) for each mode and side
    report = {'config': args.config, 'def': args.def_file, 'sums': dict(sums), 'across_ff': across,
              'flat_wire_ff': wire_ff, 'flat_coupled_ff': coupled_ff, 'pairs': table_pairs, 'tile_cap_ratio': ratios,
              'sessions': {}, 'verdict': {}}
    margins = {}
    for (mode, side), result in sorted(results.items()):
        key = f'{mode} {SIDES[side]}'
        corner = CORNER_OF[side]
        ends, judged, checks = judge_session(mode, side, result, levels[(mode, side)], faults)
        entry = {'ends': len(ends), 'agree': checks}
        report['sessions'][key] = entry

        # Every flat end, and every level end that a flat path passes
        with open(out / f'ends_{mode}_{SIDES[side]}.tsv', 'w') as channel:
            channel.write('# flat end\tclass\tstart\twithout\twith\tflat delta\tlevel ends\tlevel deltas\textra\t'
                          'judged at the level ends\n')
            for e in ends:
                names = ','.join(f'{level}:{tile + "." if tile else ""}{name}' for level, tile, name in e['segments'])
                channel.write(f'{e["end"]}\t{e["class"]}\t{e["start"]}\t{e["without"]:.3f}\t{e["with"]:.3f}\t'
                              f'{e["flat_delta"]:.3f}\t{names}\t{",".join(f"{d:.3f}" for d in e["level_deltas"])}\t'
                              f'{e["extra"]:.3f}\t{",".join(f"{j:.3f}" for j in e["judged"])}\n')
        for level in ('tile', 'top'):
            with open(out / f'judged_{level}_{mode}_{SIDES[side]}.tsv', 'w') as channel:
                channel.write('# level end\tjudged\tlevel judged\textra\tflat end\tclass\n')
                for where, v in sorted(judged[level].items(), key=lambda item: item[1]['judged']):
                    label = f'{where[0]}.{where[1]}' if level == 'tile' else where
                    channel.write(f'{label}\t{v["judged"]:.3f}\t{v["level_judged"]:.3f}\t{v["extra"]:.3f}\t'
                                  f'{v["flat_end"]}\t{v["class"]}\n')
        lines.append('')
        lines.append(f'== {mode}, {SIDES[side]} at {corner}: {len(ends)} flat ends')
        for kind, check in checks.items():
            lines.append(f'  {kind} paths from a register, flat without coupling less the level\'s: median '
                         f'{check["median"]:+.2f} ps, {100 * check["within"]:.1f}% within {AGREE_PS:.0f} ps '
                         f'({check["worst"]:+.1f} to {check["best"]:+.1f}, {check["ends"]} ends)')

        # (d) classes
        lines.append('')
        lines.append(f'  {"class (by start and end instance)":32s} {"ends":>6s} {"w/o":>8s} {"with":>8s} '
                     f'{"delta":>8s} {"extra":>8s}')
        classes = {}
        for kind in CLASSES:
            members = [e for e in ends if e['class'] == kind]
            if not members:
                continue
            row = {'ends': len(members), 'without': min(e['without'] for e in members),
                   'with': min(e['with'] for e in members), 'delta': min(e['flat_delta'] for e in members),
                   'extra': min(e['extra'] for e in members)}
            classes[kind] = row
            lines.append(f'  {kind:32s} {row["ends"]:6d} {row["without"]:8.2f} {row["with"]:8.2f} '
                         f'{row["delta"]:8.2f} {row["extra"]:8.2f}')
        entry['classes'] = classes

        # (b) judged figures at each level's ends
        for level in ('tile', 'top'):
            figures = judged[level]
            misses = sorted((v['judged'], k) for k, v in figures.items() if v['judged'] < 0)
            # The same with only the extra deltas that take slack away
            cautious = sum(1 for v in figures.values() if v['level_judged'] + min(v['extra'], 0.0) < 0)
            worst_key = min(figures, key=lambda k: figures[k]['judged'])
            worst = figures[worst_key]
            name = f'{worst_key[0]}.{worst_key[1]}' if level == 'tile' else worst_key
            lines.append('')
            lines.append(f'  {level} ends judged: {len(figures)}, {len(misses)} miss; worst {worst["judged"]:.2f} at '
                         f'{name} (level {worst["level_judged"]:.2f}, extra {worst["extra"]:+.2f}, '
                         f'flat end {worst["flat_end"]})')
            lines.append(f'    {cautious} would miss if only the extra deltas below 0 counted')
            for figure, where in misses[:10]:
                label = f'{where[0]}.{where[1]}' if level == 'tile' else where
                lines.append(f'    {label:56s} {figure:8.2f}  extra {figures[where]["extra"]:+.2f}')
            if len(misses) > 10:
                lines.append(f'    ... {len(misses) - 10} more in report.json')
            entry[f'{level} judged'] = {'ends': len(figures), 'misses': len(misses), 'worst': worst['judged'],
                                        'misses with negative extras only': cautious,
                                        'worst_end': name,
                                        'list': [[f'{w[0]}.{w[1]}' if level == 'tile' else w, f] for f, w in misses]}
            report['verdict'][f'{level}/{SIDES[side]}_{mode}'] = {
                'corner': corner, 'misses': len(misses), 'worst': worst['judged'], 'worst_end': name}

        # (c) the ends that the cross-level coupling moves most
        moved = sorted(ends, key=lambda e: e['extra'])[:MOST]
        lines.append('')
        lines.append(f'  the {MOST} ends that coupling across the levels moves most')
        lines.append(f'    {"end":52s} {"class":22s} {"flat":>8s} {"levels":>8s} {"extra":>8s}  '
                     f'largest couplings across the levels on its path (fF)')
        entry['moved'] = []
        for e in moved:
            partners = collections.Counter()
            for net in e['nets']:
                for other, value in per_net.get(net, {}).items():
                    partners[(net, other)] += value
            text = ', '.join(f'{a} to {b} {v:.2f}' for (a, b), v in partners.most_common(2)) or '-'
            # The level's worst path to the same end may start elsewhere
            level, tile, name = e['segments'][-1]
            level_start = levels[(mode, side)][level][name].get('start', '')
            own_start = inside(e['start']) if level == 'tile' else e['start']
            if level_start and level_start != own_start and len(e['segments']) == 1:
                text += f' (the level\'s path starts at {level_start})'
            lines.append(f'    {e["end"]:52s} {e["class"]:22s} {e["flat_delta"]:8.2f} '
                         f'{sum(e["level_deltas"]):8.2f} {e["extra"]:8.2f}  {text}')
            entry['moved'].append({k: e[k] for k in ('end', 'start', 'class', 'flat_delta', 'level_deltas', 'extra',
                                                     'segments')})

        # (e) the margin a tile end needs for the top's wires
        tile_extra = [(v['extra'], k, v) for k, v in judged['tile'].items()]
        tile_extra.sort()
        margins[key] = tile_extra[:5]
        values = [x for x, _, _ in tile_extra]
        entry['tile extra'] = {'worst': values[0], 'percentile 1': values[len(values) // 100],
                               'median': statistics.median(values), 'below -5 ps': sum(1 for x in values if x < -5.0),
                               'ends': len(values)}
        entry['tile margin'] = [[f'{k[0]}.{k[1]}', x, v['flat_end']] for x, k, v in tile_extra[:20]]

    lines.append('')
    lines.append('(e) The margin that a tile end needs for the top\'s wires (the worst extra delta on tile ends):')
    for key, worst in sorted(margins.items()):
        if not worst:
            continue
        spread = report['sessions'][key]['tile extra']
        text = ', '.join(f'{k[0]}.{k[1]} {x:+.2f}' for x, k, _ in worst[:3])
        lines.append(f'  {key:14s} {worst[0][0]:+7.2f} ps  ({text})')
        lines.append(f'  {"":14s} of {spread["ends"]} tile ends: 1% below {spread["percentile 1"]:+.2f} ps, median '
                     f'{spread["median"]:+.2f} ps, {spread["below -5 ps"]} below -5 ps')
    report['margin'] = {key: worst[0][0] for key, worst in margins.items() if worst}

    lines.append('')
    lines.append('Runs (wall seconds, peak memory):')
    for name, (seconds, memory) in sorted(runs.items()):
        lines.append(f'  {name:10s} {seconds:6.0f} s {memory / 1024:6.1f} GB')
    lines.append(f'  in all {time.monotonic() - started:.0f} s with {args.jobs} sessions at a time on {args.threads} '
                 'threads each')
    report['runs'] = {k: {'seconds': s, 'peak_mb': m} for k, (s, m) in runs.items()}
    report['faults'] = faults
    (out / 'report.txt').write_text('\n'.join(lines) + '\n')
    (out / 'report.json').write_text(json.dumps(report, indent=1, default=str))
    print('\n'.join(lines))
    print()

    result = Report('xtalk-flat')
    result.item(f'{args.config}/analysis', not faults, 'every session, extraction, path list and cross-check as '
                'required' if not faults else '; '.join(faults))
    for name, verdict in sorted(report['verdict'].items()):
        text = f'{verdict["misses"]} ends miss at {verdict["corner"]}, worst {verdict["worst"]:.2f} ps at ' \
               f'{verdict["worst_end"]}'
        if args.judge:
            item = f'{args.config}/{name}'
            result.item(item, verdict['misses'] == 0, text)
            # An open row's figure bounds the miss, as in the per-level analysis
            row = result._open_row(item) if verdict['misses'] else None
            if row is not None:
                bound = re.search(r'worst (-?[0-9.]+) ps, ([0-9]+) ends', row)
                if not bound:
                    result.item(item + '/bound', False, 'the pending row gives no "worst N ps, N ends" figure')
                else:
                    worst, count = float(bound.group(1)), int(bound.group(2))
                    result.item(item + '/bound', verdict['worst'] >= worst - 0.5 and verdict['misses'] <= count,
                                f'{verdict["misses"]} ends and worst {verdict["worst"]:.2f} ps against the '
                                f'pending row\'s {count} ends and {worst:.2f} ps')
        else:
            print(f'NOTE  {args.config}/{name}: {text} (not judged)')
    return result.finish()


if __name__ == '__main__':
    sys.exit(main())
