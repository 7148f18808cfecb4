#!/usr/bin/env python3
"""Writes the crosstalk ECO's list of treated nets from an analysis of scripts/xtalk.py.

For every end that misses the crosstalk target, the nets of its data path
(paths.txt of the session of the target's mode and corner) whose coupled
capacitance is at least --min-coupled fF and at least --min-share of their
capacitance are its victims. Each victim gets the rule given (cells: repair
with new cells; spacing: a wider spacing rule), and its reason: the ends
that it serves, with their judged slack, and its coupling. Nets that reach
a clock pin are never treated.

    python3 scripts/xtalk_nets.py --analysis build/xtalk/tile --rule cells --out eco/crosstalk/ucm_bank.nets
"""
import argparse
import collections
import json
import re
import sys
from pathlib import Path


# Nets that an ECO made; a list names only nets of the start
NEW_NETS = ('xtalk_',)


def read_paths(path):
    paths = {}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith('=== '):
            _, side, end, with_, without = line.split()
            current = []
            paths[(side, end.replace('\\', ''))] = current
            continue
        fields = line.split()
        if len(fields) != 4 or current is None:
            raise SystemExit(f'xtalk_nets: unparsed line in {path}: {line[:80]}')
        current.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--analysis', required=True, action='append',
                        help='an analysis folder; a later one adds the ends that an ECO trial left')
    parser.add_argument('--rule', required=True, help='rules, with commas: buffer, repeater, cells, spacing')
    parser.add_argument('--net-rule', action='append', default=[], metavar='NET=RULES',
                        help='other rules for one net, given with the reason in the list\'s header')
    parser.add_argument('--min-coupled', type=float, default=2.0)
    parser.add_argument('--min-share', type=float, default=0.5)
    parser.add_argument('--guard', type=float, default=0.0,
                        help='also treat ends that meet the target by less than this (ps); hold ends with --guard-rule')
    parser.add_argument('--guard-rule', default='cells')
    parser.add_argument('--note', action='append', default=[], help='a line of the list\'s header, for the reasons of --net-rule')
    parser.add_argument('--sides', nargs='+', choices=['setup', 'hold'], default=['setup', 'hold'],
                        help='treat the ends of these sides only')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    for rules in [args.rule] + [item.split('=', 1)[1] for item in args.net_rule]:
        if not set(rules.split(',')) <= {'buffer', 'repeater', 'cells', 'spacing', 'upper'}:
            raise SystemExit(f'xtalk_nets: unknown rule in {rules}')
    overrides = dict(item.split('=', 1) for item in args.net_rule)
    sides = {'setup': 'max', 'hold': 'min'}
    victims = collections.defaultdict(list)
    rules = {}
    coupling = {}
    unserved = []
    missed = 0
    for folder in map(Path, args.analysis):
        report = json.loads((folder / 'report.json').read_text())
        for key, target in sorted(report['target'].items()):
            kind, mode = key.split()
            if kind not in args.sides:
                continue
            paths = read_paths(folder / f'{mode}_{target["corner"]}' / 'paths.txt')
            missed += target['misses']
            ends = list(target['list']) + [item for item in target.get('near', []) if item[0] < args.guard]
            for judged, end, start in ends:
                # Ends near the target take the guard's rule for hold; near
                # setup ends take the rule of the misses
                rule = args.guard_rule if judged >= 0 and kind == 'hold' else args.rule
                path = paths.get((sides[kind], end))
                if path is None:
                    raise SystemExit(f'xtalk_nets: no path of {end} ({key}) in {folder}')
                chosen = []
                best = None
                for pin, net, total, coupled in path:
                    if re.search(r'/(CLK|GCLK|clk)$', pin) or net.startswith(NEW_NETS):
                        continue
                    if coupled >= args.min_coupled and coupled >= args.min_share * total:
                        chosen.append((net, coupled, total))
                    if best is None or coupled > best[1]:
                        best = (net, coupled, total)
                if not chosen and best is not None and best[1] > 0:
                    # No net passes the thresholds: the path's most coupled net
                    chosen = [best]
                if not chosen:
                    unserved.append(f'{end} ({key}, {folder})')
                for net, coupled, total in dict((c[0], c) for c in chosen).values():
                    victims[net].append(f'{kind} {mode} {end} {judged:.1f} ps')
                    coupling[net] = (coupled, total)
                    if net not in rules or judged < 0:
                        rules[net] = rule
    with open(args.out, 'w') as handle:
        handle.write('# Treated nets of the crosstalk ECO, written by scripts/xtalk_nets.py from the analyses '
                     + ', '.join(args.analysis) + f' (--sides {" ".join(args.sides)} --rule {args.rule}'
                     + (f', --guard {args.guard} --guard-rule {args.guard_rule}' if args.guard else '') + ')\n')
        for item in args.net_rule:
            handle.write(f'# --net-rule {item}\n')
        for note in args.note:
            handle.write(f'# {note}\n')
        handle.write('# net\trule\treason\n')
        for net in sorted(victims):
            ends = sorted(set(victims[net]))
            coupled, total = coupling[net]
            handle.write(f'{net}\t{overrides.get(net, rules[net])}\t{coupled:.2f} of {total:.2f} fF coupled; '
                         'victim on the path to ' + '; '.join(ends[:4])
                         + (f' and {len(ends) - 4} more' if len(ends) > 4 else '') + '\n')
    print(f'xtalk_nets: {len(victims)} nets for {missed} missed ends')
    if unserved:
        print(f'xtalk_nets: {len(unserved)} ends have no victim on their path: {unserved[:10]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
