#!/usr/bin/env python3
"""Crosstalk analysis of one level's routed layout, and its judgement.

Runs flow/xtalk.tcl through the router: once to extract the layout with the
couplings kept and write them as SPEF, then one session for each mode and
corner that times the same extraction with and without coupling (the
router's coupling model, its sign-off aim with its fitted terms off) and
without the aim. It then judges every end against the block's crosstalk
target (specification, section Crosstalk):

  an end meets the target when the lower of its slack without coupling in
  the router and its slack in sign-off's own timing of the same layout
  (timing/MODE/CORNER/sta.tsv of the sign-off run given), plus the
  router's coupling delta at that end, is at least 0; setup at SS, hold at
  FF, in every mode.

It fails when a session, file, report section or figure is missing, when
the run without coupling differs from the run without the aim at any end,
when no end on the most coupled nets moves with coupling (as when the
couplings are timed as ground), and, with --judge, when an end misses the
target. Figures are estimates of the router's coupling model.

Items are named by the layout's sign-off configuration (--config), so each
release's open rows in signoff/pending stay apart from another's. --report
judges a saved report.json again, under the name given, without the sessions.

    python3 scripts/xtalk.py --level tile --config ucm_bank_eco2 --db D.odb --def D.def --signoff DIR --out OUT
"""
import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from layout_files import ROOT, Report

SETTINGS = ['plain', 'without', 'with', 'aim']
SIDES = {'max': 'setup', 'min': 'hold'}
TARGET = {'max': 'SS', 'min': 'FF'}   # setup judged at SS, hold at FF
END_LINE = re.compile(r'^(\S+)(?: \([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$')
SAY = re.compile(r'^xtalk: (.*)$')
EQUAL_PS = 0.0015      # two slacks printed to 1 fs in ps are equal within rounding
MOVED_PS = 0.05        # an end moved by coupling
PROBES = 20            # nets with the largest couplings whose paths must move
NEAR_HOLD_PS = 10.0    # hold ends within this of the margin without coupling
NEAR_TARGET_PS = 10.0
NOISE_MIN_FF = 1.0     # the noise screen ranks nets with at least this coupling to one neighbour  # ends that meet the target by less than this are listed too


class Fault(Exception):
    pass


def norm(name):
    """One spelling for a pin or port name in the router's and sign-off's reports."""
    return name.replace('\\', '')


# SPEF with couplings ---------------------------------------------------------

def read_spef(path):
    """Per net: total capacitance, pin directions, and coupling per neighbour (fF)."""
    names = {}
    nets = {}
    unit = None
    section = None
    net = None
    if not Path(path).is_file():
        raise Fault(f'SPEF {path} is missing')
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                value, scale = line.split()[1:3]
                unit = float(value) * {'FF': 1.0, 'PF': 1000.0}[scale.upper()]
                continue
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                if line.startswith('*') and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if line.strip():
                    section = None
            if line.startswith('*D_NET'):
                _, key, total = line.split()[:3]
                name = names.get(key, key)
                net = {'total': float(total) * unit, 'cc': collections.Counter(), 'pins': []}
                nets[name] = net
                section = 'dnet'
                continue
            if net is None:
                continue
            if line.startswith('*CONN'):
                section = 'conn'
                continue
            if line.startswith('*CAP'):
                section = 'cap'
                continue
            if line.startswith('*RES'):
                section = 'res'
                continue
            if line.startswith('*END'):
                net = None
                section = None
                continue
            fields = line.split()
            if section == 'conn' and len(fields) >= 3 and fields[0] in ('*I', '*P'):
                pin = fields[1]
                for key in re.findall(r'\*\d+', pin):
                    pin = pin.replace(key, names.get(key, key), 1)
                net['pins'].append((pin, fields[2]))
            elif section == 'cap' and len(fields) == 4:
                other = fields[2].rsplit(':', 1)[0]
                net['cc'][names.get(other, other)] += float(fields[3]) * unit
    if unit is None or not nets:
        raise Fault(f'SPEF {path} has no unit or no nets')
    if not any(net['cc'] for net in nets.values()):
        raise Fault(f'SPEF {path} holds no couplings')
    return nets


# DEF: placement of blocks and each net's wire by layer -------------------------

def read_def(path, block_size=None):
    """Nets' wire length by layer (um), blocks' boxes, and wire over the blocks."""
    text_nets = {}
    blocks = []
    units = 1000.0
    if not Path(path).is_file():
        raise Fault(f'DEF {path} is missing')
    section = None
    buffer = ''
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('COMPONENTS '):
                section = 'comp'
                continue
            elif line.startswith('END COMPONENTS'):
                section = None
            elif line.startswith('NETS '):
                section = 'nets'
                continue
            elif line.startswith('END NETS'):
                section = None
            if section is None:
                continue
            buffer += line
            if not line.rstrip().endswith(';'):
                continue
            statement, buffer = buffer, ''
            if section == 'comp':
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)',
                                 statement, re.S)
                if match and block_size and match.group(2) in block_size:
                    w, h = block_size[match.group(2)]
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    if match.group(5) in ('E', 'W', 'FE', 'FW'):
                        w, h = h, w
                    blocks.append((match.group(1), x, y, x + w, y + h))
            else:
                match = re.match(r'\s*-\s+(\S+)', statement)
                if match:
                    text_nets[match.group(1)] = statement
    nets = {}
    for name, statement in text_nets.items():
        nets[name] = wire_of(statement, units, blocks)
    return nets, blocks


def wire_of(statement, units, blocks):
    """Length by layer and length over blocks by layer of one net's routing."""
    length = collections.Counter()
    over = collections.Counter()
    start = statement.find('+ ROUTED')
    if start < 0:
        return {'length': length, 'over': over}
    body = statement[start + len('+ ROUTED'):]
    for part in re.split(r'\bNEW\b', body):
        tokens = re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)', part)
        layer = None
        last = None
        for x, y, word in tokens:
            if word:
                if layer is None and re.match(r'^M\d+$', word):
                    layer = word
                if word == 'RECT':
                    break
                continue
            if layer is None:
                continue
            px = last[0] if x == '*' else int(x) / units
            py = last[1] if y == '*' else int(y) / units
            if last is not None:
                length[layer] += abs(px - last[0]) + abs(py - last[1])
                for _, bx0, by0, bx1, by1 in blocks:
                    if px == last[0] and bx0 <= px <= bx1:
                        lo, hi = sorted((py, last[1]))
                        over[layer] += max(0.0, min(hi, by1) - max(lo, by0))
                    elif py == last[1] and by0 <= py <= by1:
                        lo, hi = sorted((px, last[0]))
                        over[layer] += max(0.0, min(hi, bx1) - max(lo, bx0))
            last = (px, py)
    return {'length': length, 'over': over}


def lef_size(path, macro):
    text = Path(path).read_text()
    match = re.search(r'MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)' % re.escape(macro), text, re.S)
    if not match:
        raise Fault(f'no SIZE of {macro} in {path}')
    return float(match.group(1)), float(match.group(2))


# Sign-off's own timing of the layout --------------------------------------------

def read_signoff(folder, mode, corner):
    """Each end's worst setup-side (max) and hold-side (min) slack in ps, with its start."""
    path = Path(folder) / 'timing' / mode / corner / 'sta.tsv'
    if not path.is_file():
        raise Fault(f"sign-off's timing {path} is missing")
    ends = {'max': {}, 'min': {}}
    rows = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack':
                continue
            if len(fields) < 7 or fields[1] not in ends:
                raise Fault(f'unparsed slack row in {path}: {line.strip()[:100]}')
            side, end, start = fields[1], norm(fields[5]), norm(fields[6])
            slack = float(fields[4]) * 1000.0
            rows += 1
            if end not in ends[side] or slack < ends[side][end][0]:
                ends[side][end] = (slack, start)
    if not rows:
        raise Fault(f'no slack rows in {path}')
    return ends


# Sessions -----------------------------------------------------------------------

def run_session(args, env_extra, out, log_name):
    out.mkdir(parents=True, exist_ok=True)
    log = out / log_name
    env = dict(os.environ)
    env.update(env_extra)
    env['XT_OUT'] = str(out)
    env['XT_OPTIONS'] = args.options
    env['XT_LEVEL'] = args.level
    env['XT_DB'] = args.db
    if args.level == 'top':
        env['XT_TILE_LEF'] = args.tile_lef
    command = shlex.split(args.pnr) + ['-no_init', '-exit', '-threads', str(args.threads), 'flow/xtalk.tcl']
    start = time.monotonic()
    with open(log, 'w') as channel:
        try:
            status = subprocess.run(command, env=env, stdout=channel, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = 'time-out'
    text = log.read_text(errors='replace')
    if status != 0 or 'xtalk: done' not in text:
        tail = '\n'.join(text.splitlines()[-15:])
        raise Fault(f'session {out.name} ended with {status} after {time.monotonic() - start:.0f} s:\n{tail}')
    return text


def read_ends(path):
    ends = {}
    if not path.is_file():
        raise Fault(f'end report {path} is missing')
    for line in path.read_text().splitlines():
        match = END_LINE.match(line)
        if match:
            name = norm(match.group(1))
            slack = float(match.group(4))
            if name not in ends or slack < ends[name]:
                ends[name] = slack
    if not ends:
        raise Fault(f'no ends in {path}')
    return ends


def parse_session(text, out):
    said = [m.group(1) for m in map(SAY.match, text.splitlines()) if m]
    figures = {'classes': collections.defaultdict(dict), 'probes': collections.defaultdict(dict),
               'worst': {}, 'tns': {}, 'ends': {}}
    for line in said:
        words = line.split()
        if words[0] == 'unannotated':
            figures['unannotated'] = int(words[1])
            figures['unannotated_loaded'] = int(words[3])
        elif words[0] == 'sums':
            figures['wire_ff'] = float(words[2])
            figures['coupled_ff'] = float(words[4])
        elif words[0] in ('worst', 'tns'):
            figures[words[0]][(words[1], words[2])] = float(words[3])
        elif words[0] == 'ends':
            figures['ends'][(words[1], words[2])] = int(words[3])
        elif words[0] in ('class', 'probe'):
            value = None if words[3] == 'none' else float(words[3])
            figures[words[0] + 'es' if words[0] == 'class' else 'probes'][' '.join(words[4:])][(words[1], words[2])] = value
    for key in ('unannotated_loaded', 'coupled_ff'):
        if key not in figures:
            raise Fault(f'session {out.name}: no {key} line')
    slacks = {}
    for setting in SETTINGS:
        for side in SIDES:
            slacks[(setting, side)] = read_ends(out / f'ends_{setting}_{side}.txt')
            if figures['ends'].get((setting, side)) is None:
                raise Fault(f'session {out.name}: no end count for {setting} {side}')
    figures['slacks'] = slacks
    figures['victims'], figures['no_couplings'] = read_victims(out / 'victims.txt')
    return figures


def read_victims(path):
    """End -> (side, nets on its path, couplings of each net)."""
    if not path.is_file():
        raise Fault(f'{path} is missing')
    ends = {}
    current = None
    net = None
    for line in path.read_text().splitlines():
        match = re.match(r'^=== end (max|min) (\S+) delta', line)
        if match:
            current = {'side': match.group(1), 'nets': {}}
            ends[(match.group(1), norm(match.group(2)))] = current
            net = None
            continue
        match = re.match(r'^=== couplings (\S+)', line)
        if match:
            net = {'total': None, 'coupled': None, 'pairs': {}}
            current['nets'][match.group(1)] = net
            continue
        if net is None:
            continue
        match = re.match(r'^Net (\S+): ([0-9.]+) fF, coupled ([0-9.]+)', line)
        if match:
            net['total'] = float(match.group(2))
            net['coupled'] = float(match.group(3))
            continue
        match = re.match(r'^  (\S+) ([0-9.]+)$', line)
        if match:
            net['pairs'][match.group(1)] = float(match.group(2))
    missing = sorted({name for item in ends.values() for name, net in item['nets'].items() if net['total'] is None})
    return ends, missing


# Judgement ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--config', required=True, help='sign-off configuration of the layout (signoff/NAME.toml)')
    parser.add_argument('--level', choices=['top', 'tile'])
    parser.add_argument('--db')
    parser.add_argument('--def', dest='def_file')
    parser.add_argument('--signoff', help="sign-off's output folder of the same layout")
    parser.add_argument('--sdc-dir', default='constraints')
    parser.add_argument('--tile-lef', default='')
    parser.add_argument('--tile-lib-dir', default='')
    parser.add_argument('--out')
    parser.add_argument('--pnr', help='the router\'s command (make gives it)')
    parser.add_argument('--options', default='tools/xtalk.tcl')
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--corners', nargs='+', default=['SS', 'FF'])
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--timeout', type=int, default=3600)
    parser.add_argument('--read-back', action='store_true', help='time a SPEF read back (a bad case)')
    parser.add_argument('--judge', action='store_true', help='fail when an end misses the target')
    parser.add_argument('--report', help='report.json of an earlier analysis, judged again instead of running one')
    parser.add_argument('--pending', help='list of open rows to read instead of the project\'s')
    args = parser.parse_args()
    if not args.report:
        missing = [option for option in ('level', 'db', 'def_file', 'signoff', 'out', 'pnr') if not getattr(args, option)]
        if missing:
            parser.error('an analysis needs ' + ', '.join('--' + name.replace('_file', '') for name in missing))
    try:
        if args.report:
            path = Path(args.report)
            if not path.is_file():
                raise Fault(f'{path} is missing')
            try:
                report = json.loads(path.read_text())
            except json.JSONDecodeError as error:
                raise Fault(f'{path} is not JSON: {error}')
            if not isinstance(report, dict) or any(key not in report for key in ('design', 'faults', 'target')):
                raise Fault(f'{path} lacks the design, faults or target of an analysis')
            return verdict(report, check_config(args.config, report['design']), args.judge, args.pending)
        return analyse(args)
    except Fault as fault:
        print(f'FAIL  xtalk: could not be analyzed: {fault}')
        print('XTALK FAIL: the analysis did not run to its end')
        return 1


def analyse(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = 'tevel_ucm' if args.level == 'top' else 'ucm_bank'
    config = check_config(args.config, design)
    for path in [args.db, args.def_file, args.options] + ([args.tile_lef] if args.level == 'top' else []):
        if not Path(path).is_file():
            raise Fault(f'{path} is missing')
    faults = []

    # Extraction with couplings, for the probe nets and the noise screen
    spef = out / f'{design}_couplings.spef'
    text = run_session(args, {'XT_PHASE': 'extract', 'XT_CORNER': 'SS', 'XT_SPEF': str(spef),
                              'XT_TILE_LIB': tile_lib(args, 'SS')}, out / 'extract', 'extract.log')
    spef_nets = read_spef(spef)
    block_size = {'ucm_bank': lef_size(args.tile_lef, 'ucm_bank')} if args.level == 'top' else None
    wires, blocks = read_def(args.def_file, block_size)
    clock_nets = clock_nets_of(spef_nets)
    ranked = sorted(((sum(n['cc'].values()), name) for name, n in spef_nets.items()
                     if name not in clock_nets), reverse=True)
    probes = [name for _, name in ranked[:PROBES]]
    (out / 'probes.txt').write_text(''.join(p + '\n' for p in probes))

    # One session for each mode and corner
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]

    def one(item):
        mode, corner = item
        sdc = Path(args.sdc_dir) / f'{design}_{mode}.sdc'
        if not sdc.is_file():
            raise Fault(f'{sdc} is missing')
        env = {'XT_PHASE': 'time', 'XT_MODE': mode, 'XT_CORNER': corner, 'XT_SDC': str(sdc),
               'XT_PROBES': str(out / 'probes.txt'), 'XT_TILE_LIB': tile_lib(args, corner)}
        if args.read_back:
            env['XT_READ_BACK'] = '1'
        folder = out / f'{mode}_{corner}'
        return item, parse_session(run_session(args, env, folder, 'xtalk.log'), folder)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(pool.map(one, sessions))

    report = {'level': args.level, 'design': design, 'config': config, 'sessions': {}, 'target': {}}
    lines = [f'Crosstalk analysis of {design} ({args.def_file})', '']
    lines.append('Every figure is an estimate of the router\'s coupling model (its sign-off aim with the fitted')
    lines.append('terms off); slacks in ps. "without" and "with" differ by coupling alone; "aim" is the aim')
    lines.append('with all its defaults; "sign-off" is sign-off\'s own timing of the same layout.')
    lines.append('')

    sums = {(m, c): (r['wire_ff'], r['coupled_ff']) for (m, c), r in results.items()}
    wire_ff, coupled_ff = next(iter(sums.values()))
    # Equal but for the rounding of a sum over the nets (1 ppm)
    if any(abs(w - wire_ff) > 1e-6 * wire_ff or abs(c - coupled_ff) > 1e-6 * max(coupled_ff, 1.0)
           for w, c in sums.values()):
        faults.append(f'the sessions extracted different couplings: {sums}')
    lines.append(f'Extraction: {wire_ff:.1f} fF of wire, {coupled_ff:.1f} fF of it coupled to other nets '
                 f'({100 * coupled_ff / wire_ff:.1f}%), the same in every session.')
    if coupled_ff <= 0:
        faults.append('the extraction kept no couplings')
    spef_coupled = sum(sum(n['cc'].values()) for n in spef_nets.values())
    lines.append(f'The SPEF with every coupling sums {spef_coupled:.1f} fF of couplings over the nets.')
    if abs(spef_coupled - coupled_ff) > 0.10 * coupled_ff:
        faults.append(f'the SPEF\'s couplings ({spef_coupled:.1f} fF) differ from the timed extraction\'s '
                      f'({coupled_ff:.1f} fF) by over 10%')

    for (mode, corner), r in sorted(results.items()):
        key = f'{mode} {corner}'
        entry = {}
        report['sessions'][key] = entry
        if r['no_couplings']:
            faults.append(f'{key}: the coupling report has no line for {len(r["no_couplings"])} nets on the paths '
                          f'of the most moved ends, first {r["no_couplings"][:3]}')
        if r['unannotated_loaded']:
            faults.append(f'{key}: {r["unannotated_loaded"]} drivers with loads have no parasitics')
        signoff = read_signoff(args.signoff, mode, corner)
        lines.append('')
        lines.append(f'== {mode}, {corner}')
        lines.append(f'{"side":6s} {"setting":9s} {"WNS":>9s} {"TNS":>11s} {"failing":>8s} {"ends":>7s}')
        for side in SIDES:
            for setting in SETTINGS + ['sign-off']:
                if setting == 'sign-off':
                    values = {e: s for e, (s, _) in signoff[side].items()}
                else:
                    values = r['slacks'][(setting, side)]
                wns = min(values.values())
                tns = sum(v for v in values.values() if v < 0)
                failing = sum(1 for v in values.values() if v < 0)
                entry[f'{SIDES[side]} {setting}'] = {'wns': wns, 'tns': tns, 'failing': failing, 'ends': len(values)}
                lines.append(f'{SIDES[side]:6s} {setting:9s} {wns:9.2f} {tns:11.2f} {failing:8d} {len(values):7d}')

            plain, without, with_ = (r['slacks'][(s, side)] for s in ('plain', 'without', 'with'))
            if set(plain) != set(without) or set(without) != set(with_):
                faults.append(f'{key} {SIDES[side]}: the settings report different ends')
            unequal = [e for e in plain if e in without and abs(plain[e] - without[e]) > EQUAL_PS]
            entry[f'{SIDES[side]} ends where without differs from plain'] = len(unequal)
            lines.append(f'{SIDES[side]}: ends where the run without coupling differs from the run without the aim: '
                         f'{len(unequal)} of {len(plain)}')
            if unequal:
                faults.append(f'{key} {SIDES[side]}: {len(unequal)} ends differ between no aim and the aim '
                              f'without coupling, first {unequal[:5]}')
            missing = sorted(set(without) - set(signoff[side]))
            extra = sorted(set(signoff[side]) - set(without))
            if missing or extra:
                faults.append(f'{key} {SIDES[side]}: {len(missing)} router ends not in sign-off\'s timing '
                              f'(first {missing[:3]}), {len(extra)} sign-off ends not in the router\'s (first {extra[:3]})')

            # X6: ends on the nets with the largest couplings move
            moved = 0
            timed = 0
            for net, values in r['probes'].items():
                a, b = values.get(('without', side)), values.get(('with', side))
                if a is None or b is None:
                    continue
                timed += 1
                if abs(a - b) >= MOVED_PS:
                    moved += 1
            entry[f'{SIDES[side]} probes moved'] = [moved, timed]
            lines.append(f'{SIDES[side]}: worst paths through the {PROBES} most coupled signal nets: '
                         f'{moved} of {timed} timed move with coupling')
            if timed == 0:
                faults.append(f'{key} {SIDES[side]}: no path through the most coupled nets is timed')
        unmoved = [net for net, v in r['probes'].items()
                   if all(v.get(('without', s)) is not None and v.get(('with', s)) is not None
                          and abs(v[('without', s)] - v[('with', s)]) < MOVED_PS for s in SIDES)]
        if unmoved:
            faults.append(f'{key}: paths through the most coupled nets do not move with coupling: {unmoved[:5]}')

        # Path classes
        lines.append('')
        lines.append(f'{"class":44s} {"setup w/o":>9s} {"with":>8s} {"delta":>7s} {"hold w/o":>9s} {"with":>8s} {"delta":>7s}')
        classes = {}
        for name, values in r['classes'].items():
            row = []
            for side in SIDES:
                a, b = values.get(('without', side)), values.get(('with', side))
                row += [a, b, None if a is None or b is None else b - a]
            classes[name] = row
            if name.startswith('request into u_bank') or name.startswith('response out of u_bank'):
                continue
            lines.append(f'{name:44s} ' + ' '.join(fmt(v, w) for v, w in zip(row, (9, 8, 7, 9, 8, 7))))
        entry['classes'] = classes
        tiles = sorted(n for n in classes if n.startswith('request into u_bank') or n.startswith('response out of u_bank'))
        if tiles:
            worst_tile = {}
            for n in tiles:
                row = classes[n]
                kind = 'request' if n.startswith('request') else 'response'
                for i, idx in ((0, 1), (1, 4)):
                    v = row[idx]
                    if v is not None and (worst_tile.get((kind, i)) is None or v < worst_tile[(kind, i)][0]):
                        worst_tile[(kind, i)] = (v, n)
            for (kind, i), (v, n) in sorted(worst_tile.items()):
                lines.append(f'worst tile, {kind} {"setup" if i == 0 else "hold"} with coupling: {v:.2f} ({n})')

        # Largest coupling deltas
        for side in SIDES:
            without, with_ = r['slacks'][('without', side)], r['slacks'][('with', side)]
            deltas = sorted(((without[e] - with_[e]), e) for e in without if e in with_)[::-1][:20]
            lines.append('')
            lines.append(f'{SIDES[side]}: the 20 ends with the largest coupling delta')
            lines.append(f'  {"end":52s} {"w/o":>8s} {"with":>8s} {"delta":>7s}  victim net, layer, length, largest aggressors (fF)')
            for delta, end in deltas:
                victim = r['victims'].get((side, end))
                text = describe_victim(victim, wires)
                lines.append(f'  {end:52s} {without[end]:8.2f} {with_[end]:8.2f} {delta:7.2f}  {text}')

        # Hold ends near the margin
        if corner in ('FF',):
            without, with_ = r['slacks'][('without', 'min')], r['slacks'][('with', 'min')]
            near = sorted((without[e], e) for e in without if without[e] < NEAR_HOLD_PS)
            lines.append('')
            lines.append(f'hold ends within {NEAR_HOLD_PS:.0f} ps of the margin without coupling: {len(near)}')
            for slack, end in near[:60]:
                lines.append(f'  {end:52s} {slack:8.2f} with coupling {with_[end]:8.2f}')
            if len(near) > 60:
                lines.append(f'  ... {len(near) - 60} more in report.json')
            entry['near hold'] = [[e, s, with_[e]] for s, e in near]

        # The target
        for side, target_corner in TARGET.items():
            if corner != target_corner:
                continue
            without, with_ = r['slacks'][('without', side)], r['slacks'][('with', side)]
            misses = []
            near_target = []
            worst = None
            for end, slack in without.items():
                if end not in signoff[side] or end not in with_:
                    continue
                base = min(slack, signoff[side][end][0])
                judged = base + (with_[end] - slack)
                if worst is None or judged < worst[0]:
                    worst = (judged, end, slack, signoff[side][end][0], with_[end] - slack)
                if judged < 0:
                    misses.append((judged, end, signoff[side][end][1]))
                elif judged < NEAR_TARGET_PS:
                    near_target.append((judged, end, signoff[side][end][1]))
            misses.sort()
            key_t = f'{SIDES[side]} {mode}'
            report['target'][key_t] = {'corner': corner, 'misses': len(misses), 'worst': worst[0],
                                       'worst_end': worst[1], 'list': misses, 'near': sorted(near_target)}
            lines.append('')
            lines.append(f'target, {SIDES[side]} at {corner}: {len(misses)} ends miss; worst {worst[0]:.2f} at {worst[1]} '
                         f'(router {worst[2]:.2f}, sign-off {worst[3]:.2f}, delta {worst[4]:.2f})')
            by_start = collections.Counter(module(e) for _, e, _ in misses)
            if misses:
                lines.append('  misses by the module of their end: ' +
                             ', '.join(f'{m} {n}' for m, n in by_start.most_common(12)))
            for judged, end, start in misses[:30]:
                lines.append(f'  {end:52s} {judged:8.2f}  from {start}')

    # Noise screen
    lines.append('')
    lines.append('Noise screen: of the signal nets with at least 1 fF on one neighbour, the 50 with the largest share')
    lines.append('of their capacitance on that neighbour')
    lines.append('(glitch height and its propagation into registers are not analyzed)')
    screen = []
    for name, net in spef_nets.items():
        if not net['cc'] or net['total'] <= 0 or name in clock_nets:
            continue
        other, value = net['cc'].most_common(1)[0]
        if value < NOISE_MIN_FF:
            continue
        screen.append((value / net['total'], name, other, value, net['total']))
    screen.sort(reverse=True)
    lines.append(f'  {"net":36s} {"share":>6s} {"total":>7s} {"length":>7s}  neighbour; driver -> receivers')
    noise = []
    for share, name, other, value, total in screen[:50]:
        wire = wires.get(name, {'length': {}})
        length = sum(wire['length'].values())
        drivers = [p for p, d in spef_nets[name]['pins'] if d in ('O', 'B')]
        receivers = [p for p, d in spef_nets[name]['pins'] if d == 'I']
        noise.append({'net': name, 'share': share, 'neighbour': other, 'coupling_ff': value, 'total_ff': total,
                      'length_um': length, 'drivers': drivers, 'receivers': receivers})
        rec = ', '.join(receivers[:3]) + (f' and {len(receivers) - 3} more' if len(receivers) > 3 else '')
        lines.append(f'  {name:36s} {share:6.2f} {total:7.2f} {length:7.1f}  {other} {value:.2f} fF; '
                     f'{",".join(drivers) or "-"} -> {rec}')
    report['noise'] = noise

    # Wire over the tiles (the top only)
    if args.level == 'top':
        over = collections.Counter()
        nets_over = []
        for name, wire in wires.items():
            total = sum(wire['over'].values())
            if total > 0:
                layers = {layer: value for layer, value in wire['over'].items() if value > 0}
                nets_over.append((total, name, layers))
                over.update(layers)
        nets_over.sort(reverse=True)
        lines.append('')
        lines.append(f'Top nets over the tile rows (not analyzed across the levels): {len(nets_over)} nets; '
                     'wire over the tiles by layer (um): ' +
                     ', '.join(f'{layer} {value:.0f}' for layer, value in sorted(over.items())))
        with open(out / 'nets_over_tiles.tsv', 'w') as channel:
            channel.write('# net\tum over the tiles\tby layer\n')
            for total, name, layers in nets_over:
                channel.write(f'{name}\t{total:.2f}\t' + ' '.join(f'{l}:{v:.2f}' for l, v in sorted(layers.items())) + '\n')
        lines.append(f'  the list, by net: {out / "nets_over_tiles.tsv"}; the 10 longest:')
        for total, name, layers in nets_over[:10]:
            lines.append(f'  {name:40s} {total:7.1f} um  ' + ' '.join(f'{l} {v:.1f}' for l, v in sorted(layers.items())))
        report['over_tiles'] = {'nets': len(nets_over), 'by_layer': dict(over)}

    # Every side and mode judged
    expected = {f'{SIDES[s]} {m}' for m in args.modes for s in SIDES if TARGET[s] in args.corners}
    if set(report['target']) != expected:
        faults.append(f'target judged for {sorted(report["target"])}, expected {sorted(expected)}')
    report['faults'] = faults
    report['misses'] = sum(t['misses'] for t in report['target'].values())
    (out / 'report.txt').write_text('\n'.join(lines) + '\n')
    (out / 'report.json').write_text(json.dumps(report, indent=1, default=str))
    print('\n'.join(lines))
    print()
    return verdict(report, config, args.judge)


def check_config(config, design):
    """The name that keys the items, which must be a sign-off configuration of the design."""
    if not (ROOT / 'signoff' / f'{config}.toml').is_file():
        raise Fault(f'signoff/{config}.toml is missing, so {config} names no sign-off configuration')
    if not config.startswith(design):
        raise Fault(f'the configuration {config} is not one of {design}')
    return config


def verdict(report, config, judge, pending=None):
    """One item for each kind of fault, and one for the target in each side and mode.

    An open row of the pending list holds a target's figure ("worst -9.55 ps,
    59 ends"), which also bounds it: an end count or worst slack beyond the
    row's fails the bound item, which no row covers.
    """
    result = Report('xtalk')
    if pending:
        if not Path(pending).is_file():
            raise Fault(f'{pending} is missing')
        result.rows = {}
        for line in Path(pending).read_text().splitlines():
            parts = line.split(None, 1)
            if parts and parts[0].startswith('xtalk/'):
                result.rows[parts[0][len('xtalk/'):]] = parts[1].strip() if len(parts) > 1 else ''
    faults = report['faults']
    result.item(f'{config}/analysis', not faults, 'every session, extraction, end list and probe as required'
                if not faults else '; '.join(faults))
    for key in sorted(report['target']):
        target = report['target'][key]
        name = f'{config}/target/{key.replace(" ", "_")}'
        text = (f'{target["misses"]} ends miss at {target["corner"]}, worst {target["worst"]:.2f} ps at '
                f'{target["worst_end"]}')
        if judge:
            result.item(name, target['misses'] == 0, text)
            row = result._open_row(name) if target['misses'] else None
            if row is not None:
                bound = re.search(r'worst (-?[0-9.]+) ps, ([0-9]+) ends', row)
                if not bound:
                    result.item(name + '/bound', False, 'the pending row gives no "worst N ps, N ends" figure')
                else:
                    worst, count = float(bound.group(1)), int(bound.group(2))
                    result.item(name + '/bound', target['worst'] >= worst - 0.5 and target['misses'] <= count,
                                f'{target["misses"]} ends and worst {target["worst"]:.2f} ps against the '
                                f'pending row\'s {count} ends and {worst:.2f} ps')
        else:
            print(f'NOTE  {name}: {text} (not judged)')
    return result.finish()


def tile_lib(args, corner):
    return str(Path(args.tile_lib_dir) / f'ucm_bank_{corner}.lib') if args.level == 'top' else ''


def clock_nets_of(nets):
    """Nets that reach a clock pin of a register or clock gate."""
    return {name for name, net in nets.items()
            if any(re.search(r'[:/](CLK|GCLK|clk)$', pin) and d == 'I' for pin, d in net['pins'])}


def module(end):
    end = end.split('/')[0]
    return end.split('.')[0] if '.' in end else ('port' if '/' not in end and '$' not in end else end.split('[')[0])


def fmt(value, width):
    return f'{"-":>{width}s}' if value is None else f'{value:{width}.2f}'


def describe_victim(victim, wires):
    if not victim or not victim['nets']:
        return '(path not listed)'
    listed = {n: v for n, v in victim['nets'].items() if v['total'] is not None}
    if not listed:
        return '(no coupling report)'
    name, net = max(listed.items(), key=lambda item: item[1]['coupled'] or 0)
    wire = wires.get(name) or wires.get(name.replace('\\', ''), {'length': {}})
    layers = wire['length']
    main = max(layers.items(), key=lambda item: item[1])[0] if layers else '-'
    length = sum(layers.values())
    aggressors = sorted(net['pairs'].items(), key=lambda item: -item[1])[:3]
    return (f'{name} ({main}, {length:.1f} um, {net["coupled"]:.2f} of {net["total"]:.2f} fF coupled): ' +
            ', '.join(f'{n} {v:.2f}' for n, v in aggressors))


if __name__ == '__main__':
    sys.exit(main())
