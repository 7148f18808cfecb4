#!/usr/bin/env python3
"""Nets whose routed wiring differs between two DEFs of one block.

Compares each regular net's wiring (the text from ROUTED to the net's end)
and its pins, and counts the changed nets by the top-level module of the
registers that they reach (gates have flat names and count apart). Used to say how far an ECO's rerouting reached,
beside sign-off's nets_rerouted figure, which counts in its own way.

    python3 scripts/def_net_diff.py OLD.def NEW.def [--module u_probe_xbar] [--clocks-held] [--list FILE]

With --clocks-held it fails when the wiring of a clock net changed: a net
that reaches a clock pin (CLK, GCLK, or a tile's clk) in either DEF. --list
writes the changed nets, one a line, with the clock nets marked.
"""
import argparse
import collections
import re
import sys


def read_nets(path):
    """Map net name -> (wiring text, sorted pin list) for the NETS section."""
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith('- '):
                name = stripped.split()[1]
                lines = []
            if name is None:
                raise SystemExit(f'def_net_diff: unparsed line in {path}: {stripped[:80]}')
            lines.append(line)
            if stripped.endswith(' ;') or stripped == ';':
                text = ''.join(lines)
                head_end = text.find('+')
                head = text if head_end < 0 else text[:head_end]
                pins = sorted(re.findall(r'\( (\S+) (\S+) \)', head))
                start = text.find('ROUTED')
                nets[name] = (text[start:] if start >= 0 else '', pins)
                name = None
    if not inside:
        raise SystemExit(f'def_net_diff: no NETS section in {path}')
    if name is not None:
        raise SystemExit(f'def_net_diff: net {name} not ended in {path}')
    return nets


CLOCK_PINS = {'CLK', 'GCLK', 'clk'}


def module_of(instance):
    # Registers keep their module's path; synthesis names gates flat
    return instance.split('.')[0] if '.' in instance else '(gates, flat names)'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--module', action='append', default=[],
                        help='also count the nets that reach this module')
    parser.add_argument('--clocks-held', action='store_true', help='fail when a clock net changed')
    parser.add_argument('--list', help='write the changed nets to this file')
    args = parser.parse_args()
    old = read_nets(args.old)
    new = read_nets(args.new)
    common = set(old) & set(new)
    changed = sorted(n for n in common if old[n] != new[n])
    pins_changed = [n for n in changed if old[n][1] != new[n][1]]
    print(f'nets: {len(old)} old, {len(new)} new, {len(set(new) - set(old))} added, '
          f'{len(set(old) - set(new))} removed')
    print(f'changed: {len(changed)} nets in both, {len(pins_changed)} of them with new pins')
    by_module = collections.Counter()
    for name in changed:
        for module in {module_of(inst) for inst, _ in new[name][1] if inst != 'PIN'}:
            by_module[module] += 1
    for module, count in by_module.most_common():
        print(f'  {module:24s} {count}')
    clocks = {n for n in set(old) | set(new)
              if any(pin in CLOCK_PINS for _, pin in (old.get(n) or new.get(n))[1])}
    changed_clocks = [n for n in changed if n in clocks]
    print(f'clock nets: {len(clocks)}, {len(changed_clocks)} of them changed'
          + (f': {changed_clocks[:10]}' if changed_clocks else ''))
    if args.list:
        with open(args.list, 'w') as handle:
            for name in changed:
                handle.write(name + (' clock' if name in clocks else '') + '\n')
    for module in args.module:
        reach = [n for n in new if any(i.startswith(module + '.') for i, _ in new[n][1])]
        moved = [n for n in reach if n in common and old[n] != new[n]]
        print(f'{module}: {len(moved)} of the {len(reach)} nets that reach its registers changed')
    if args.clocks_held and changed_clocks:
        print(f'def_net_diff: FAIL: {len(changed_clocks)} clock nets changed their wiring')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
