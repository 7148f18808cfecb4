#!/usr/bin/env python3
"""Copies a tile DEF without its first net that joins two cells and no pin."""
import re
import sys

source, target = sys.argv[1:3]
lines = open(source).readlines()
out = []
dropped = None
skipping = False
inside = False
for line in lines:
    stripped = line.strip()
    if line.startswith('NETS '):
        inside = True
        count = int(line.split()[1])
        out.append(f'NETS {count - 1} ;\n')
        continue
    if line.startswith('END NETS'):
        inside = False
    if inside and dropped is None and stripped.startswith('- ') and '( PIN ' not in line \
            and len(re.findall(r'\( \S+ \S+ \)', line.split(' + ')[0])) >= 2:
        dropped = stripped.split()[1]
        skipping = True
    if skipping:
        if stripped.endswith(';'):
            skipping = False
        continue
    out.append(line)
if dropped is None:
    sys.exit(f'drop_net: no net to drop in {source}')
open(target, 'w').writelines(out)
print(f'drop_net: {target} lacks net {dropped}')
