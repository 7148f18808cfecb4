#!/usr/bin/env python3
"""Writes one flat DEF of the block from the top's final DEF and the tile's.

Each tile instance takes the tile's components, nets and wiring at its own
place and orientation, and a tile net that reaches a tile pin joins the
top's net there, with the pin's shape added so that the two wires touch.
Names inside a tile get the instance name and a dot in front
(u_bank_d0.u_sram.u_memory), the divider that synthesis already uses in
flat names and that the timer takes as part of a name. The script stops when the
written DEF and the two netlists disagree on any cell or net terminal,
when a tile pin stays unjoined, or when a layer's wire length differs from
the parts' sum.

    python3 scripts/merge_def.py --top TOP.def --tile TILE.def --top-netlist TOP.v --tile-netlist TILE.v --out FLAT.def
"""
import argparse
import collections
import json
import re
import sys
import time
from pathlib import Path

from layout_files import KIT, CannotCheck, kit_lefs, read_lef

PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
SECTIONS = ('VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS', 'BLOCKAGES', 'REGIONS',
            'GROUPS', 'PROPERTYDEFINITIONS', 'FILLS', 'SCANCHAINS', 'PINPROPERTIES', 'STYLES')
PAREN = re.compile(r'\([^()]*\)')
TOKEN = re.compile(r'\([^()]*\)|[^\s()]+')
# Orientation of a cell in a tile placed FS, by its orientation in the tile
MIRRORED = {'N': 'FS', 'FS': 'N', 'S': 'FN', 'FN': 'S'}


class Fault(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


# Reading ---------------------------------------------------------------------

class Def:
    """A DEF as its header lines, sections of statements, and the lines after."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise Fault(f'DEF {path} is missing')
        self.head = []
        self.sections = collections.OrderedDict()
        self.order = []
        self.units = None
        self.die = None
        self.design = None
        section = None
        statement = []
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                stripped = line.strip()
                if section is None:
                    words = stripped.split()
                    if words and words[0] in SECTIONS:
                        section = words[0]
                        self.sections[section] = []
                        self.order.append(section)
                        continue
                    if words[:1] == ['END'] and words[1:2] == ['DESIGN']:
                        break
                    self.head.append(line)
                    if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                        self.units = int(words[3])
                    elif words[:1] == ['DIEAREA']:
                        numbers = [int(n) for n in re.findall(r'-?\d+', stripped)]
                        self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif words[:1] == ['DESIGN']:
                        self.design = words[1]
                    continue
                if stripped == f'END {section}':
                    if statement:
                        raise Fault(f'{path}:{number}: statement not ended in {section}')
                    section = None
                    continue
                if not stripped:
                    continue
                if not statement and not stripped.startswith('- '):
                    raise Fault(f'{path}:{number}: unparsed line in {section}: {stripped[:80]}')
                statement.append(line)
                if stripped.endswith(';'):
                    self.sections[section].append(''.join(statement))
                    statement = []
        if section is not None:
            raise Fault(f'{path}: section {section} not ended')
        if self.units is None or self.die is None:
            raise Fault(f'{path}: no UNITS or DIEAREA')

    def statements(self, section):
        return self.sections.get(section, [])


def statement_name(text):
    return text.split(None, 2)[1]


def split_net(text):
    """(name, [(instance, pin)], options) of a NETS or SPECIALNETS statement; options keep their order."""
    body = text.strip()
    if not body.startswith('- ') or not body.endswith(';'):
        raise Fault(f'unparsed net statement: {body[:80]}')
    body = body[2:-1].strip()
    name, _, rest = body.partition(' ')
    plus = re.search(r'(^|\s)\+\s', rest)
    head = rest if plus is None else rest[:plus.start()]
    options = '' if plus is None else rest[plus.start():].strip()
    terms = []
    for group in PAREN.findall(head):
        words = group[1:-1].split()
        if len(words) != 2 and not (len(words) == 3 and words[2] == '+ SYNTHESIZED'):
            raise Fault(f'net {name}: unparsed connection {group}')
        terms.append((words[0], words[1]))
    if PAREN.sub('', head).strip():
        raise Fault(f'net {name}: unparsed text in its connections: {PAREN.sub("", head).strip()[:60]}')
    return name, terms, options


def net_options(options):
    """The options of a regular net split at each '+' word."""
    parts = re.split(r'(?:^|\s)\+\s', ' ' + options)
    return [part.strip() for part in parts if part.strip()]


WIRING = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')


def wiring_length(wiring, special=False):
    """Length in database units by layer of one wiring option (ROUTED ... [NEW ...])."""
    length = collections.Counter()
    status, _, body = wiring.partition(' ')
    for segment in re.split(r'\sNEW\s', ' ' + body + ' '):
        tokens = TOKEN.findall(segment)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        for token in tokens[1:]:
            if token == 'VIRTUAL':
                last = None
                continue
            if not token.startswith('('):
                continue
            numbers = token[1:-1].split()
            if len(numbers) == 4:
                continue
            if len(numbers) not in (2, 3):
                raise Fault(f'unparsed point {token} in wiring')
            x = last[0] if numbers[0] == '*' else int(numbers[0])
            y = last[1] if numbers[1] == '*' else int(numbers[1])
            if last is not None:
                length[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return length


# Moving a tile's shapes into the top -------------------------------------------

class Placement:
    """Where one tile instance sits: its origin and whether it is mirrored in y."""

    def __init__(self, name, x, y, orient, height):
        if orient not in ('N', 'FS'):
            raise Fault(f'tile instance {name} is placed {orient}; only N and FS are handled')
        self.name = name
        self.x = x
        self.y = y
        self.mirrored = orient == 'FS'
        self.height = height

    def point(self, x, y):
        return self.x + x, (self.y + self.height - y) if self.mirrored else self.y + y

    def rect(self, x1, y1, x2, y2):
        """A rectangle relative to a point: mirrored, its y values swap sides."""
        if self.mirrored:
            return x1, -y2, x2, -y1
        return x1, y1, x2, y2

    def box(self, x1, y1, x2, y2):
        a = self.point(x1, y1)
        b = self.point(x2, y2)
        return min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])


def move_wiring(text, place, vias, rules_map, source_rule, target_rule):
    """One wiring option of the tile, in the top's frame, with vias and rules renamed.

    Each segment keeps its own rule: the source net's rule unless it says
    TAPER (the default rule) or TAPERRULE; it is written against the rule of
    the net that it joins."""
    status, _, body = text.partition(' ')
    if status not in WIRING:
        raise Fault(f'unknown wiring status {status}')
    segments = re.split(r'\sNEW\s', ' ' + body + ' ')
    written = []
    for segment in segments:
        tokens = TOKEN.findall(segment)
        if not tokens:
            continue
        layer = tokens[0]
        rest = tokens[1:]
        rule = source_rule
        if rest[:1] == ['TAPER']:
            rule = None
            rest = rest[1:]
        elif rest[:1] == ['TAPERRULE']:
            rule = rest[1]
            rest = rest[2:]
        out = [layer]
        if rule != target_rule:
            out += ['TAPER'] if rule is None else ['TAPERRULE', rules_map.get(rule, rule)]
        last = None
        previous = None
        for token in rest:
            if token.startswith('('):
                numbers = token[1:-1].split()
                if previous == 'RECT' and len(numbers) == 4:
                    out.append('( %d %d %d %d )' % place.rect(*map(int, numbers)))
                elif len(numbers) in (2, 3):
                    x = last[0] if numbers[0] == '*' else int(numbers[0])
                    y = last[1] if numbers[1] == '*' else int(numbers[1])
                    last = (x, y)
                    px, py = place.point(x, y)
                    words = ['*' if numbers[0] == '*' else str(px), '*' if numbers[1] == '*' else str(py)]
                    out.append('( ' + ' '.join(words + numbers[2:]) + ' )')
                else:
                    raise Fault(f'unparsed point {token} in wiring')
            elif token in ('RECT', 'VIRTUAL', 'STYLE', 'MASK') or token.isdigit():
                out.append(token)
            elif token in vias:
                if place.mirrored and not vias[token]['symmetric']:
                    raise Fault(f'via {token} is not symmetric in y, and a mirrored tile would need its orientation')
                out.append(vias[token]['name'])
            else:
                raise Fault(f'unknown word {token} in the wiring of layer {layer}')
            previous = token
        written.append(' '.join(out))
    return status + ' ' + '\n      NEW '.join(written)


def move_special(text, place, vias):
    """One special wiring option (ROUTED layer width [+ SHAPE s] points ...) in the top's frame."""
    status, _, body = text.partition(' ')
    if status not in WIRING:
        raise Fault(f'unknown special wiring status {status}')
    segments = re.split(r'\sNEW\s', ' ' + body + ' ')
    written = []
    for segment in segments:
        tokens = TOKEN.findall(segment)
        if len(tokens) < 2:
            continue
        out = tokens[:2]
        last = None
        expect_shape = False
        for token in tokens[2:]:
            if expect_shape:
                out.append(token)
                expect_shape = False
            elif token == '+':
                out.append(token)
            elif token in ('SHAPE', 'STYLE', 'MASK'):
                out.append(token)
                expect_shape = True
            elif token.startswith('('):
                numbers = token[1:-1].split()
                if len(numbers) not in (2, 3):
                    raise Fault(f'unparsed special point {token}')
                x = last[0] if numbers[0] == '*' else int(numbers[0])
                y = last[1] if numbers[1] == '*' else int(numbers[1])
                last = (x, y)
                px, py = place.point(x, y)
                words = ['*' if numbers[0] == '*' else str(px), '*' if numbers[1] == '*' else str(py)]
                out.append('( ' + ' '.join(words + numbers[2:]) + ' )')
            elif token in vias:
                if place.mirrored and not vias[token]['symmetric']:
                    raise Fault(f'via {token} is not symmetric in y')
                out.append(vias[token]['name'])
            else:
                raise Fault(f'unknown word {token} in special wiring')
        written.append(' '.join(out))
    return status + ' ' + '\n      NEW '.join(written)


def special_length(text):
    """Length by layer of one special wiring option; width and shape words are skipped."""
    length = collections.Counter()
    status, _, body = text.partition(' ')
    for segment in re.split(r'\sNEW\s', ' ' + body + ' '):
        tokens = TOKEN.findall(segment)
        if len(tokens) < 2:
            continue
        layer = tokens[0]
        last = None
        for token in tokens[2:]:
            if not token.startswith('('):
                continue
            numbers = token[1:-1].split()
            x = last[0] if numbers[0] == '*' else int(numbers[0])
            y = last[1] if numbers[1] == '*' else int(numbers[1])
            if last is not None:
                length[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return length


def special_options(options):
    """Special net options split at '+' words that start an option, not at '+ SHAPE' inside wiring."""
    parts = []
    for part in re.split(r'(?:^|\s)\+\s(?!SHAPE\b|STYLE\b|MASK\b)', ' ' + options):
        if part.strip():
            parts.append(part.strip())
    return parts


# Vias and rules -------------------------------------------------------------------

def via_table(statements):
    """{name: (definition text, symmetric in y)} of a VIAS section."""
    table = {}
    for text in statements:
        name = statement_name(text)
        definition = ' '.join(text.split()[2:])
        if 'VIARULE' in definition:
            symmetric = 'OFFSET' not in definition and 'ORIGIN' not in definition and 'PATTERN' not in definition
        else:
            rects = set()
            for layer, x1, y1, x2, y2 in re.findall(r'RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', definition):
                rects.add((layer, int(x1), int(y1), int(x2), int(y2)))
            if 'POLYGON' in definition:
                symmetric = False
            else:
                mirrored = {(layer, x1, -y2, x2, -y1) for layer, x1, y1, x2, y2 in rects}
                symmetric = mirrored == rects
        table[name] = (definition, symmetric)
    return table


def rule_table(statements):
    return {statement_name(text): ' '.join(text.split()[2:]) for text in statements}


# Netlists --------------------------------------------------------------------------

def read_netlist(path):
    """(module name, ports {name: (direction, width)}, instances {name: (cell, {pin: net})}) of a flat netlist.

    Buses are expanded bit by bit; a concatenation lists its most significant bit first."""
    path = Path(path)
    if not path.is_file():
        raise Fault(f'netlist {path} is missing')
    text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', path.read_text(errors='replace'), flags=re.S)
    modules = re.findall(r'\bmodule\s+(\\?\S+?)\s*\((.*?)\);(.*?)\bendmodule\b', text, flags=re.S)
    if len(modules) != 1:
        raise Fault(f'{path}: {len(modules)} modules, expected one flat module')
    name, _, body = modules[0]
    ports = {}
    buses = {}
    instances = {}
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r'^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$', statement, flags=re.S)
        if match:
            kind, high, low, names = match.groups()
            for word in re.findall(r'\\\S+|[^\s,]+', names):
                word = word.lstrip('\\')
                if high is not None:
                    buses[word] = (int(high), int(low))
                if kind != 'wire':
                    width = abs(int(high) - int(low)) + 1 if high is not None else 1
                    ports[word] = (kind, width, (int(high), int(low)) if high is not None else None)
            continue
        if statement.startswith('assign'):
            raise Fault(f'{path}: assign statements are not handled: {statement[:60]}')
        match = re.match(r'^(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$', statement, flags=re.S)
        if not match:
            raise Fault(f'{path}: unparsed statement: {statement[:80]}')
        cell, instance, connections = match.groups()
        pins = {}
        for pin, value in re.findall(r'\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)', connections):
            if not value:
                continue
            if value.startswith('{'):
                parts = [p.strip() for p in value[1:-1].split(',')]
                for index, part in enumerate(parts):
                    pins[f'{pin}[{len(parts) - 1 - index}]'] = net_name(part, buses, path)
            else:
                pins[pin] = net_name(value, buses, path)
        instances[instance.lstrip('\\')] = (cell, pins)
    return name, ports, instances, buses


def net_name(value, buses, path):
    value = value.strip()
    if value.startswith('\\'):
        return value[1:].strip()
    if re.match(r"^\d+'[bh]", value):
        raise Fault(f'{path}: constant {value} on a pin is not handled')
    return value


# Merge ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--top', required=True, help="the top's final DEF")
    parser.add_argument('--tile', required=True, help="the tile's final DEF")
    parser.add_argument('--top-netlist', required=True)
    parser.add_argument('--tile-netlist', required=True)
    parser.add_argument('--tile-master', default='ucm_bank')
    parser.add_argument('--divider', default='.', help='between the instance name and a name inside the tile')
    parser.add_argument('--lef', nargs='*', help="cell and SRAM LEFs (default: the kit's)")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    start = time.monotonic()
    try:
        summary = merge(args)
    except (Fault, CannotCheck) as fault:
        print(f'merge_def: FAIL: {fault}')
        return 1
    summary['seconds'] = round(time.monotonic() - start, 1)
    Path(args.out).with_suffix('.json').write_text(json.dumps(summary, indent=1))
    for line in summary['lines']:
        print(line)
    if summary['faults']:
        for fault in summary['faults']:
            print(f'merge_def: FAIL: {fault}')
        return 1
    print(f'merge_def: PASS: {args.out} in {summary["seconds"]:.0f} s')
    return 0


def merge(args):
    top = Def(args.top)
    tile = Def(args.tile)
    if top.units != tile.units:
        raise Fault(f'units differ: top {top.units}, tile {tile.units}')
    masters, _ = read_lef(args.lef or kit_lefs())
    tile_height = tile.die[3] - tile.die[1]
    if tile.die[:2] != (0, 0):
        raise Fault(f'the tile\'s die starts at {tile.die[:2]}, not at the origin')

    # Tile instances of the top
    places = {}
    kept_components = []
    for text in top.statements('COMPONENTS'):
        words = text.split()
        if words[2] == args.tile_master:
            match = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', text)
            if not match:
                raise Fault(f'tile instance {words[1]} is not placed')
            places[words[1]] = Placement(words[1], int(match.group(1)), int(match.group(2)), match.group(3), tile_height)
        else:
            kept_components.append(text)
    if not places:
        raise Fault(f'no instance of {args.tile_master} in {args.top}')
    divider = args.divider

    # Vias: one table, the tile's renamed where the name is taken by another definition
    top_vias = via_table(top.statements('VIAS'))
    tile_vias = via_table(tile.statements('VIAS'))
    via_names = {}
    added_vias = []
    for name, (definition, symmetric) in tile_vias.items():
        new = name
        if name in top_vias and top_vias[name][0] != definition:
            new = f'{name}_{args.tile_master}'
            while new in top_vias or new in tile_vias:
                new += '_'
        if name not in top_vias or new != name:
            added_vias.append(f'    - {new} {definition}\n')
        via_names[name] = {'name': new, 'symmetric': symmetric}
    renamed_vias = sum(1 for name, entry in via_names.items() if entry['name'] != name)
    # Vias of the technology LEF keep their names and are symmetric in ASAP7; any
    # other word in the wiring that names no via fails in move_wiring
    for name in lef_vias():
        via_names.setdefault(name, {'name': name, 'symmetric': True})

    top_rules = rule_table(top.statements('NONDEFAULTRULES'))
    tile_rules = rule_table(tile.statements('NONDEFAULTRULES'))
    rules_map = {}
    added_rules = []
    for name, definition in tile_rules.items():
        new = name
        if name in top_rules and top_rules[name] != definition:
            new = f'{name}_{args.tile_master}'
        rules_map[name] = new
        if name not in top_rules or new != name:
            text = next(t for t in tile.statements('NONDEFAULTRULES') if statement_name(t) == name)
            added_rules.append(text.replace(f'- {name}', f'- {new}', 1))

    # The tile's pins: net and shape
    tile_pins = {}
    for text in tile.statements('PINS'):
        words = text.split()
        name = words[1]
        net = re.search(r'\+ NET (\S+)', text)
        if 'SPECIAL' in words:
            continue
        shape = re.search(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', text)
        if not net or not shape or not place:
            raise Fault(f'tile pin {name}: no net, shape or place')
        if place.group(3) != 'N':
            raise Fault(f'tile pin {name} is placed {place.group(3)}; only N is handled')
        direction = re.search(r'\+ DIRECTION (\S+)', text)
        tile_pins[plain(name)] = {'net': net.group(1), 'layer': shape.group(1),
                                  'direction': direction.group(1).lower() if direction else 'inout',
                                  'rect': tuple(int(shape.group(i)) for i in range(2, 6)),
                                  'at': (int(place.group(1)), int(place.group(2)))}

    # The tile's nets
    tile_nets = {}
    port_net = {}
    for text in tile.statements('NETS'):
        name, terms, options = split_net(text)
        parts = net_options(options)
        rule = next((p.split()[1] for p in parts if p.startswith('NONDEFAULTRULE ')), None)
        wiring = [p for p in parts if p.split()[0] in WIRING]
        other = [p for p in parts if p.split()[0] not in WIRING]
        pins = [pin for instance, pin in terms if instance == 'PIN']
        for pin in pins:
            port_net[plain(pin)] = name
        tile_nets[name] = {'terms': [(i, p) for i, p in terms if i != 'PIN'], 'rule': rule, 'wiring': wiring,
                           'other': other, 'pins': pins}

    # Top nets: those on tile pins are joined with the tile's nets there
    joined_at = collections.defaultdict(list)   # top net -> [(instance, tile net, tile pin)]
    joins = 0
    unjoined = []
    top_net_of_pin = {}
    top_statements = top.statements('NETS')
    for text in top_statements:
        if not any(f'( {instance} ' in text for instance in places):
            continue
        name, terms, _ = split_net(text)
        for instance, pin in terms:
            if instance in places:
                key = plain(pin)
                if key not in port_net:
                    unjoined.append(f'{instance}/{pin}')
                    continue
                joined_at[name].append((instance, port_net[key], key))
                top_net_of_pin[(instance, key)] = name
                joins += 1
    absorbed = len({(instance, net) for joined in joined_at.values() for instance, net, _ in joined})
    taken = collections.Counter((instance, net) for joined in joined_at.values() for instance, net, _ in joined)
    feedthrough = [key for key, count in taken.items() if count > 1 and
                   len({n for n, j in joined_at.items() for i, t, _ in j if (i, t) == key}) > 1]
    if feedthrough:
        raise Fault(f'tile nets reach more than one top net (a feedthrough), first {feedthrough[:3]}')

    # Write
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = []
    moved_components = []
    for instance, place in sorted(places.items()):
        for text in tile.statements('COMPONENTS'):
            moved_components.append(move_component(text, instance, place, masters, divider))
    rows = len(kept_components) + len(moved_components)

    with open(out, 'w') as channel:
        for line in top.head:
            channel.write(line)
        for section in top.order:
            if section == 'VIAS':
                statements = top.statements('VIAS') + added_vias
            elif section == 'NONDEFAULTRULES':
                statements = top.statements('NONDEFAULTRULES') + added_rules
            elif section == 'COMPONENTS':
                statements = None
            else:
                statements = top.statements(section)
            if section == 'COMPONENTS':
                channel.write(f'COMPONENTS {rows} ;\n')
                for text in kept_components:
                    channel.write(text)
                for text in moved_components:
                    channel.write(text)
                channel.write('END COMPONENTS\n')
                continue
            if section == 'SPECIALNETS':
                write_special(channel, top, tile, places, via_names)
                continue
            if section == 'NETS':
                write_nets(channel, top_statements, tile_nets, tile_pins, joined_at, places, via_names, rules_map,
                           divider)
                continue
            channel.write(f'{section} {len(statements)} ;\n')
            for text in statements:
                channel.write(text)
            channel.write(f'END {section}\n')
            if section == 'VIAS' and 'NONDEFAULTRULES' not in top.order and added_rules:
                channel.write(f'NONDEFAULTRULES {len(added_rules)} ;\n')
                for text in added_rules:
                    channel.write(text)
                channel.write('END NONDEFAULTRULES\n')
        channel.write('END DESIGN\n')

    # The joins, for timing across them: tile instance, tile pin, its direction, the joined net
    with open(out.with_suffix('.joins.tsv'), 'w') as channel:
        channel.write('# instance\tpin\tdirection\tnet\n')
        for name, joined in sorted(joined_at.items()):
            for instance, _, pin in joined:
                channel.write(f'{instance}\t{pin}\t{tile_pins[pin]["direction"]}\t{plain(name)}\n')

    # Checks of the written file against both netlists and both DEFs
    faults = []
    flat = Def(out)
    summary = {'top': str(args.top), 'tile': str(args.tile), 'out': str(out), 'divider': divider,
               'instances': sorted(places), 'renamed_vias': renamed_vias,
               'renamed_rules': sum(1 for n, m in rules_map.items() if n != m)}

    count_top = len(top.statements('COMPONENTS'))
    count_tile = len(tile.statements('COMPONENTS'))
    expected = count_top - len(places) + len(places) * count_tile
    found = len(flat.statements('COMPONENTS'))
    summary['components'] = {'top': count_top, 'tile': count_tile, 'flat': found, 'expected': expected}
    if found != expected:
        faults.append(f'components: {found} in the flat DEF, expected {expected}')

    flat_components = {}
    for text in flat.statements('COMPONENTS'):
        words = text.split()
        flat_components[plain(words[1])] = words[2]
    _, top_ports, top_instances, _ = read_netlist(args.top_netlist)
    _, tile_ports, tile_instances, _ = read_netlist(args.tile_netlist)
    expected_cells = {}
    for name, (cell, _) in top_instances.items():
        if cell == args.tile_master:
            continue
        expected_cells[name] = cell
    tile_in_netlist = sorted(name for name, (cell, _) in top_instances.items() if cell == args.tile_master)
    if tile_in_netlist != sorted(places):
        faults.append(f'tile instances: {len(tile_in_netlist)} in the top\'s netlist, {len(places)} in its DEF')
    for instance in places:
        for name, (cell, _) in tile_instances.items():
            expected_cells[instance + divider + name] = cell
    missing = sorted(n for n in expected_cells if n not in flat_components)
    wrong = sorted(n for n in expected_cells if n in flat_components and flat_components[n] != expected_cells[n])
    extra = collections.Counter(m for n, m in flat_components.items() if n not in expected_cells and not PHYSICAL.match(m))
    summary['components']['netlist cells'] = len(expected_cells)
    if missing:
        faults.append(f'components: {len(missing)} netlist cells are not in the flat DEF, first {missing[:3]}')
    if wrong:
        faults.append(f'components: {len(wrong)} have another master than in the netlist, first {wrong[:3]}')
    if extra:
        faults.append(f'components: cells beyond the netlists that are not physical: {dict(extra.most_common(5))}')

    # Nets: terminals of each net as the netlists give them
    expected_nets = netlist_nets(top_ports, top_instances, tile_ports, tile_instances, places, divider,
                                 args.tile_master)
    flat_nets = {}
    flat_length = collections.Counter()
    for text in flat.statements('NETS'):
        name, terms, options = split_net(text)
        flat_nets[plain(name)] = {(plain(i), p) for i, p in terms}
        for part in net_options(options):
            if part.split()[0] in WIRING:
                flat_length.update(wiring_length(part))
    with_terms = {n: t for n, t in flat_nets.items() if any(i != 'PIN' for i, _ in t)}
    summary['nets'] = {'top': len(top_statements), 'tile': len(tile_nets), 'flat': len(flat_nets),
                       'expected': len(top_statements) + len(places) * len(tile_nets) - absorbed,
                       'netlist nets': len(expected_nets)}
    if len(flat_nets) != summary['nets']['expected']:
        faults.append(f'nets: {len(flat_nets)} in the flat DEF, expected {summary["nets"]["expected"]}')
    differ = sorted(n for n in set(expected_nets) | set(with_terms) if expected_nets.get(n) != with_terms.get(n))
    summary['nets']['differ from the netlists'] = len(differ)
    if differ:
        first = differ[0]
        faults.append(f'nets: {len(differ)} differ from the netlists in their terminals, first {first} '
                      f'(netlists {sorted(expected_nets.get(first, []))[:4]}, flat DEF {sorted(with_terms.get(first, []))[:4]})')

    # Pins joined: each tile pin that the top's netlist connects
    expected_joins = sum(len(pins) for name, (cell, pins) in top_instances.items() if cell == args.tile_master)
    summary['pins joined'] = {'flat': joins, 'expected': expected_joins, 'unjoined': unjoined[:20]}
    if joins != expected_joins:
        faults.append(f'pins joined: {joins}, expected {expected_joins} from the netlists')
    if unjoined:
        faults.append(f'{len(unjoined)} tile pins that the top connects have no net in the tile\'s DEF, first {unjoined[:3]}')

    # Wire length by layer
    top_length = collections.Counter()
    for text in top_statements:
        for part in net_options(split_net(text)[2]):
            if part.split()[0] in WIRING:
                top_length.update(wiring_length(part))
    tile_length = collections.Counter()
    for net in tile_nets.values():
        for part in net['wiring']:
            tile_length.update(wiring_length(part))
    top_special = special_lengths(top)
    tile_special = special_lengths(tile)
    flat_special = special_lengths(flat)
    table = []
    for kind, flat_sum, top_sum, tile_sum in (('nets', flat_length, top_length, tile_length),
                                              ('special', flat_special, top_special, tile_special)):
        for layer in sorted(set(flat_sum) | set(top_sum) | set(tile_sum), key=layer_key):
            want = top_sum[layer] + len(places) * tile_sum[layer]
            table.append((kind, layer, top_sum[layer], tile_sum[layer], want, flat_sum[layer]))
            if want != flat_sum[layer]:
                faults.append(f'wire length of {kind} on {layer}: {flat_sum[layer] / top.units:.3f} um in the flat DEF, '
                              f'{want / top.units:.3f} um in the parts')
    summary['length_um'] = [{'kind': k, 'layer': l, 'top': a / top.units, 'tile': b / top.units,
                             'parts': c / top.units, 'flat': d / top.units} for k, l, a, b, c, d in table]

    lines = [f'merge_def: {len(places)} instances of {args.tile_master} placed flat in {out} (divider "{divider}")',
             f'  components: top {count_top} - {len(places)} + {len(places)} x {count_tile} = {expected}, flat {found}; '
             f'{len(expected_cells)} netlist cells all present',
             f'  nets: top {len(top_statements)} + {len(places)} x {len(tile_nets)} - {absorbed} joined = '
             f'{summary["nets"]["expected"]}, flat {len(flat_nets)}; {len(differ)} differ from the netlists',
             f'  pins joined: {joins} (netlists {expected_joins})',
             f'  vias added {len(added_vias)} (renamed {renamed_vias}), rules added {len(added_rules)}',
             '  wire length by layer (um): kind layer top tile parts flat']
    for kind, layer, a, b, c, d in table:
        lines.append(f'    {kind:8s} {layer:4s} {a / top.units:12.3f} {b / top.units:10.3f} {c / top.units:12.3f} '
                     f'{d / top.units:12.3f}{"" if c == d else "  DIFFERS"}')
    summary['lines'] = lines
    summary['faults'] = faults
    return summary


def layer_key(layer):
    match = re.match(r'M(\d+)$', layer)
    return (0, int(match.group(1))) if match else (1, layer)


def lef_vias():
    """Names of the vias that the technology LEF defines."""
    tech = KIT / 'lef' / 'asap7_tech_1x_201209.lef'
    if not tech.is_file():
        raise Fault(f'technology LEF {tech} is missing')
    return re.findall(r'^VIA (\S+)', tech.read_text(), flags=re.M)


def special_lengths(design):
    length = collections.Counter()
    for text in design.statements('SPECIALNETS'):
        _, _, options = split_net(text)
        for part in special_options(options):
            if part.split()[0] in WIRING:
                length.update(special_length(part))
    return length


def move_component(text, instance, place, masters, divider):
    words = text.split()
    name, master = words[1], words[2]
    match = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text)
    if not match:
        raise Fault(f'tile component {name} is not placed')
    if master not in masters:
        raise Fault(f'no LEF size for {master}')
    x, y, orient = int(match.group(2)), int(match.group(3)), match.group(4)
    width = round(masters[master].width * 1000)
    height = round(masters[master].height * 1000)
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    if place.mirrored:
        if orient not in MIRRORED:
            raise Fault(f'tile component {name} is placed {orient}; a mirrored tile handles N, S, FN and FS')
        new_x, new_y = place.x + x, place.y + place.height - y - height
        orient = MIRRORED[orient]
    else:
        new_x, new_y = place.x + x, place.y + y
    if '+ HALO' in text and place.mirrored:
        halo = re.search(r'\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)', text)
        if halo:
            left, bottom, right, top = halo.groups()
            text = text.replace(halo.group(0), halo.group(0).replace(f'{left} {bottom} {right} {top}',
                                                                        f'{left} {top} {right} {bottom}'))
    placed = f'+ {match.group(1)} ( {new_x} {new_y} ) {orient}'
    text = text.replace(match.group(0), placed, 1)
    return text.replace(f'- {name} ', f'- {instance}{divider}{name} ', 1)


def write_special(channel, top, tile, places, via_names):
    tile_wiring = {}
    for text in tile.statements('SPECIALNETS'):
        name, _, options = split_net(text)
        tile_wiring[name] = [p for p in special_options(options) if p.split()[0] in WIRING]
    top_names = [split_net(text)[0] for text in top.statements('SPECIALNETS')]
    missing = sorted(set(tile_wiring) - set(top_names))
    if missing:
        raise Fault(f'the tile\'s special nets {missing} are not in the top')
    channel.write(f'SPECIALNETS {len(top_names)} ;\n')
    for text in top.statements('SPECIALNETS'):
        name = split_net(text)[0]
        body = text.rstrip()
        if not body.endswith(';'):
            raise Fault(f'special net {name} not ended')
        body = body[:-1].rstrip()
        added = []
        for instance, place in sorted(places.items()):
            for part in tile_wiring.get(name, []):
                added.append('+ ' + move_special(part, place, via_names))
        channel.write(body + ('\n      ' + '\n      '.join(added) if added else '') + ' ;\n')
    channel.write('END SPECIALNETS\n')


def write_nets(channel, top_statements, tile_nets, tile_pins, joined_at, places, via_names, rules_map, divider):
    absorbed = {(instance, net) for joined in joined_at.values() for instance, net, _ in joined}
    count = len(top_statements) + len(places) * len(tile_nets) - len(absorbed)
    channel.write(f'NETS {count} ;\n')
    for text in top_statements:
        name, terms, options = split_net(text)
        if name not in joined_at:
            channel.write(text)
            continue
        parts = net_options(options)
        rule = next((p.split()[1] for p in parts if p.startswith('NONDEFAULTRULE ')), None)
        kept = [(i, p) for i, p in terms if i not in places]
        wiring = []
        added_terms = []
        seen = set()
        for instance, net, pin in joined_at[name]:
            place = places[instance]
            shape = tile_pins[pin]
            x, y = place.point(*shape['at'])
            rect = place.rect(*shape['rect'])
            target = rule
            wiring.append(f'ROUTED {shape["layer"]}{"" if rule is None else " TAPER"} ( {x} {y} ) '
                          f'RECT ( {rect[0]} {rect[1]} {rect[2]} {rect[3]} )')
            if (instance, net) in seen:
                continue
            seen.add((instance, net))
            source = tile_nets[net]
            added_terms += [(instance + divider + i, p) for i, p in source['terms']]
            for part in source['wiring']:
                wiring.append(move_wiring(part, place, via_names, rules_map, source['rule'], target))
        head = f'    - {name} ' + ' '.join(f'( {i} {p} )' for i, p in kept + added_terms)
        body = [p for p in parts]
        body += wiring
        channel.write(head + '\n      ' + '\n      '.join('+ ' + p for p in body) + ' ;\n')
    for instance, place in sorted(places.items()):
        for net, source in tile_nets.items():
            if (instance, net) in absorbed:
                continue
            terms = [(instance + divider + i, p) for i, p in source['terms']]
            parts = list(source['other'])
            if source['rule']:
                parts = [p if not p.startswith('NONDEFAULTRULE ') else f'NONDEFAULTRULE {rules_map[source["rule"]]}'
                         for p in parts]
            for part in source['wiring']:
                parts.append(move_wiring(part, place, via_names, rules_map, source['rule'], source['rule']))
            head = f'    - {instance}{divider}{net} ' + ' '.join(f'( {i} {p} )' for i, p in terms)
            channel.write(head + ('\n      ' + '\n      '.join('+ ' + p for p in parts) if parts else '') + ' ;\n')
    channel.write('END NETS\n')


def netlist_nets(top_ports, top_instances, tile_ports, tile_instances, places, divider, master):
    """{net: {(instance, pin)}} of the flat design from both netlists, each top port as ('PIN', port)."""
    nets = collections.defaultdict(set)
    for port, (direction, width, bounds) in top_ports.items():
        if bounds is None:
            nets[port].add(('PIN', port))
        else:
            high, low = bounds
            for bit in range(min(high, low), max(high, low) + 1):
                nets[f'{port}[{bit}]'].add(('PIN', f'{port}[{bit}]'))
    tile_nets = collections.defaultdict(set)
    for name, (cell, pins) in tile_instances.items():
        for pin, net in pins.items():
            tile_nets[net].add((name, pin))
    tile_port_bits = set()
    for port, (direction, width, bounds) in tile_ports.items():
        if bounds is None:
            tile_port_bits.add(port)
        else:
            high, low = bounds
            tile_port_bits.update(f'{port}[{bit}]' for bit in range(min(high, low), max(high, low) + 1))
    joined = set()
    for name, (cell, pins) in top_instances.items():
        if cell == master:
            for pin, net in pins.items():
                if pin not in tile_port_bits:
                    raise Fault(f'top netlist: {name} has no pin {pin} in the tile\'s netlist')
                if pin in tile_nets:
                    nets[net].update((name + divider + i, p) for i, p in tile_nets[pin])
                    joined.add((name, pin))
            continue
        for pin, net in pins.items():
            nets[net].add((name, pin))
    for instance in places:
        for net, terms in tile_nets.items():
            if (instance, net) in joined:
                continue
            nets[instance + divider + net].update((instance + divider + i, p) for i, p in terms)
    return {name: terms for name, terms in nets.items() if any(i != 'PIN' for i, _ in terms)}


if __name__ == '__main__':
    sys.exit(main())
