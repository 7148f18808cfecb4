#!/usr/bin/env python3
"""Puts the routed wiring of some nets from one DEF into another of the same block.

The crosstalk ECO routes its changed nets in a scratch session where every
other net is held as special wiring; this takes those nets' statements
from the scratch DEF into the repaired DEF, whose other nets keep their
wires, and adds the scratch DEF's non-default rules. It stops when a net is
missing from either DEF, is left unrouted, or has other pins in the two.

    python3 scripts/splice_nets.py --into REPAIRED.def --from ROUTED.def --nets changed_nets.txt --out OUT.def
"""
import argparse
import re
import sys


def statements(lines, start, end):
    """Map net name -> (first line index, last line index) of each statement in NETS."""
    found = {}
    name = None
    first = None
    for index in range(start, end):
        stripped = lines[index].strip()
        if name is None:
            if stripped.startswith('- '):
                name = stripped.split()[1]
                first = index
            elif stripped:
                raise SystemExit(f'splice_nets: unparsed line {index + 1}: {stripped[:80]}')
        if name is not None and (stripped.endswith(' ;') or stripped == ';'):
            found[name] = (first, index)
            name = None
    if name is not None:
        raise SystemExit(f'splice_nets: net {name} not ended')
    return found


def section(lines, head):
    start = next((i for i, line in enumerate(lines) if line.startswith(head + ' ')), None)
    if start is None:
        return None, None
    end = next(i for i in range(start, len(lines)) if lines[i].startswith('END ' + head))
    return start, end


def pins(text):
    head = text.split('+', 1)[0]
    return sorted(re.findall(r'\( (\S+) (\S+) \)', head))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--into', required=True)
    parser.add_argument('--from', dest='source', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    into = open(args.into).read().splitlines(keepends=True)
    source = open(args.source).read().splitlines(keepends=True)
    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    into_start, into_end = section(into, 'NETS')
    source_start, source_end = section(source, 'NETS')
    if into_start is None or source_start is None:
        raise SystemExit('splice_nets: a DEF has no NETS section')
    into_nets = statements(into, into_start + 1, into_end)
    source_nets = statements(source, source_start + 1, source_end)
    replace = {}
    for name in wanted:
        if name not in into_nets or name not in source_nets:
            raise SystemExit(f'splice_nets: net {name} is missing from {"--into" if name not in into_nets else "--from"}')
        first, last = source_nets[name]
        text = ''.join(source[first:last + 1])
        if '+ ROUTED' not in text:
            raise SystemExit(f'splice_nets: net {name} is not routed in {args.source}')
        old_first, old_last = into_nets[name]
        if pins(text) != pins(''.join(into[old_first:old_last + 1])):
            raise SystemExit(f'splice_nets: net {name} has other pins in the two DEFs')
        replace[old_first] = (old_last, text)
    out = []
    index = 0
    while index < len(into):
        if index in replace:
            last, text = replace[index]
            out.append(text)
            index = last + 1
            continue
        out.append(into[index])
        index += 1
    # Non-default rules: the routed DEF was read from the repaired one and
    # may add rules, so its section replaces the repaired DEF's, which must
    # hold no rule that it lacks
    rule_start, rule_end = section(source, 'NONDEFAULTRULES')
    if rule_start is not None:
        rules = source[rule_start:rule_end + 1]
        names = set(re.findall(r'^\s*- (\S+)', ''.join(rules), re.M))
        old_start, old_end = section(out, 'NONDEFAULTRULES')
        if old_start is not None:
            old_names = set(re.findall(r'^\s*- (\S+)', ''.join(out[old_start:old_end + 1]), re.M))
            if not old_names <= names:
                raise SystemExit(f'splice_nets: the routed DEF lacks the rules {sorted(old_names - names)}')
            out[old_start:old_end + 1] = rules
        else:
            at = next(i for i, line in enumerate(out) if re.match(r'(REGIONS|COMPONENTS) ', line))
            out[at:at] = rules
    with open(args.out, 'w') as handle:
        handle.writelines(out)
    print(f'splice_nets: {len(replace)} nets spliced into {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
