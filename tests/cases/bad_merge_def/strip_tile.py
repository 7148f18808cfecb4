#!/usr/bin/env python3
"""Copies a flat DEF, and its list of joined pins, without the wiring of one tile instance's own nets."""
import shutil
import sys
from pathlib import Path

source, instance, target = sys.argv[1:4]
Path(target).parent.mkdir(parents=True, exist_ok=True)
stripped_nets = 0
inside = False
keep = True
with open(source) as handle, open(target, 'w') as out:
    for line in handle:
        text = line.strip()
        if line.startswith('NETS '):
            inside = True
        elif line.startswith('END NETS'):
            inside = False
        if inside and text.startswith('- '):
            keep = True
            if text.split()[1].startswith(instance + '.'):
                stripped_nets += 1
                head = line.split(' + ')[0].rstrip()
                if not text.endswith(';'):
                    out.write(head + ' ;\n')
                    keep = False
                    continue
                out.write(head + ' ;\n')
                continue
        if not keep:
            if text.endswith(';'):
                keep = True
            continue
        out.write(line)
shutil.copy(Path(source).with_suffix('.joins.tsv'), Path(target).with_suffix('.joins.tsv'))
print(f'strip_tile: {target} keeps no wiring on the {stripped_nets} nets of {instance}')
