#!/usr/bin/env python3
"""Track budget of the top's west-east trunks, from a routed DEF.

    python3 scripts/track_budget.py --def D.def --tile-lef ucm_bank.lef --out DIR
"""
import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

from layout_files import CannotCheck, KIT, kit_lefs, layer_number, read_lef, unescape

TECH_LEF = KIT / "lef" / "asap7_tech_1x_201209.lef"
CUTS_UM = (150.0, 200.0, 250.0, 300.0)
DERATE = 0.25
CLASSES = ("request into the domain tiles", "path probe keys", "write data", "response of the tiles", "read-back",
           "register file", "u_resolve", "u_probe_xbar", "u_path_probe", "scan", "clock", "other")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


class Fault(Exception):
    pass


def read_tech(path):
    """Direction, pitch, width and spacing of each routing layer (um)."""
    if not path.is_file():
        raise Fault(f"technology LEF {path} is missing")
    layers = {}
    layer = None
    for line in path.read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and re.match(r"^M\d$", words[1]):
            layer = layers.setdefault(words[1], {})
        elif words[0] == "END" and len(words) == 2 and layer is not None:
            layer = None
        elif layer is not None and words[0] in ("DIRECTION", "PITCH", "WIDTH", "SPACING") and words[0].lower() not in layer:
            layer[words[0].lower()] = words[1] if words[0] == "DIRECTION" else float(words[1])
    for name in ("M4", "M6"):
        if any(key not in layers.get(name, {}) for key in ("direction", "pitch", "width", "spacing")):
            raise Fault(f"no direction, pitch, width or spacing of {name} in {path}")
    return layers


# DEF --------------------------------------------------------------------------

def statements(path, sections):
    """(section, text) of each statement in the named sections."""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if head in sections:
                    section = head
                elif head in ("TRACKS", "UNITS"):
                    yield head, line
                continue
            if head == "END" and line.split()[1:2] == [section]:
                section = None
                continue
            buffer.append(line)
            if line.rstrip().endswith(";"):
                yield section, "".join(buffer)
                buffer = []


def via_shapes(text):
    """Shapes of one via definition by layer, relative to its origin (DEF units)."""
    shapes = collections.defaultdict(list)
    for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \(\s*(-?\d+) (-?\d+)\s*\) \(\s*(-?\d+) (-?\d+)\s*\)", text):
        shapes[layer].append((int(x0), int(y0), int(x1), int(y1)))
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) (\S+) (\S+).*?\+ CUTSPACING (\d+) (\d+)"
                     r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+).*?\+ ROWCOL (\d+) (\d+)", text, re.S)
    if rule:
        cut_x, cut_y, bottom, _, top, space_x, space_y, bx, by, tx, ty, rows, cols = rule.groups()
        width = int(cols) * int(cut_x) + (int(cols) - 1) * int(space_x)
        height = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
        for layer, ex, ey in ((bottom, int(bx), int(by)), (top, int(tx), int(ty))):
            shapes[layer].append((-width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey))
    return shapes


def read_def(path, wanted_layers):
    if not Path(path).is_file():
        raise Fault(f"DEF {path} is missing")
    units = 1000.0
    tracks = {}
    vias = {}
    cells = {}
    supply = collections.defaultdict(list)
    nets = {}
    for section, text in statements(path, ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS")):
        if section == "UNITS":
            units = float(text.split()[3])
        elif section == "TRACKS":
            words = text.split()
            if words[1] == "Y":
                tracks.setdefault(words[-2], (int(words[2]), int(words[4]), int(words[6])))
        elif section == "VIAS":
            name = text.split()[1]
            vias[name] = via_shapes(text)
        elif section == "COMPONENTS":
            words = text.split()
            cells[unescape(words[1])] = words[2]
        elif section == "SPECIALNETS":
            for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                words = part.replace(";", " ").split()
                if not words:
                    continue
                points = [(int(x), int(y)) for x, y in POINT.findall(part) if x != "*" and y != "*"]
                via = next((word for word in words[1:] if word in vias), None)
                if via and points:
                    x, y = points[0]
                    for layer, boxes in vias[via].items():
                        if layer in wanted_layers:
                            supply[layer] += [(x + a, y + b, x + c, y + d) for a, b, c, d in boxes]
                elif words[0] in wanted_layers and len(points) >= 2 and words[1].isdigit():
                    half = int(words[1]) // 2
                    (xa, ya), (xb, yb) = points[0], points[1]
                    if ya == yb:
                        supply[words[0]].append((min(xa, xb), ya - half, max(xa, xb), ya + half))
                    else:
                        supply[words[0]].append((xa - half, min(ya, yb), xa + half, max(ya, yb)))
        elif section == "NETS":
            nets.update([read_net(text)])
    if not cells or not nets:
        raise Fault(f"DEF {path} has no components or no nets")
    return units, tracks, cells, supply, nets


def read_net(text):
    head, _, routing = text.partition("+ ROUTED")
    name = unescape(head.split()[1])
    pins = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0])]
    segments = []
    for part in re.split(r"\bNEW\b", routing):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = POINT.findall(part.split("RECT")[0])
        last = None
        for x, y in points:
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            if last is not None and (px, py) != last:
                segments.append((layer, last[0], last[1], px, py))
            last = (px, py)
    return name, {"pins": pins, "segments": segments}


# Classes ----------------------------------------------------------------------

def pin_direction(masters, cell, pin):
    master = masters.get(cell)
    if master is None or pin not in master.pins:
        return None
    return master.pins[pin]["direction"]


def module_of(instance):
    parts = instance.split(".")
    return ".".join(parts[:2]) if parts[0] == "u_control" and len(parts) > 2 else parts[0]


class Classes:
    """Class of each signal net: the cones of the tiles' ports through combinational cells first, then the
    module of the registers that start the net's cone."""

    def __init__(self, nets, cells, masters):
        self.nets = nets
        self.cells = cells
        self.masters = masters
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.outputs_of = collections.defaultdict(list)
        self.inputs_of = collections.defaultdict(list)
        for name, net in nets.items():
            for instance, pin in net["pins"]:
                if instance == "PIN":
                    continue
                direction = pin_direction(masters, cells.get(instance), pin)
                if direction == "OUTPUT":
                    self.drivers[name] = (instance, pin)
                    self.outputs_of[instance].append(name)
                elif direction in ("INPUT", "INOUT"):
                    self.loads[name].append((instance, pin))
                    self.inputs_of[instance].append(name)
        tile_pins = collections.defaultdict(set)
        for name, net in nets.items():
            for instance, pin in net["pins"]:
                master = masters.get(cells.get(instance))
                if master is not None and master.is_block:
                    kind = "path" if re.search(r"_p\d+$", instance) else "domain"
                    tile_pins[(kind, pin.split("[")[0])].add(name)

        def seeds(test):
            return {net for (kind, pin), members in tile_pins.items() if test(kind, pin) for net in members}

        self.groups = {
            "request into the domain tiles": self.cone(seeds(lambda k, p: k == "domain" and p.startswith("req_")), False),
            "path probe keys": self.cone(seeds(lambda k, p: k == "path" and p.startswith("req_")), False),
            "write data": self.cone(seeds(lambda k, p: p == "wr_entry"), False),
            "response of the tiles": self.cone(seeds(lambda k, p: p.startswith("resp_")), True),
            "read-back": self.cone(seeds(lambda k, p: p.startswith("rb_")), True),
        }
        empty = [group for group, members in self.groups.items() if not members]
        if empty:
            raise Fault("no nets at the tiles' ports of " + ", ".join(empty))
        self.known = {}

    def combinational(self, instance):
        master = self.masters.get(self.cells.get(instance))
        return master is not None and not master.is_block and not SEQUENTIAL.match(master.name)

    def cone(self, seeds, forward, limit=None):
        seen = set(seeds)
        stack = list(seeds)
        while stack and (limit is None or len(seen) < limit):
            net = stack.pop()
            if forward:
                nexts = [n for instance, _ in self.loads.get(net, []) if self.combinational(instance)
                         for n in self.outputs_of[instance]]
            else:
                driver = self.drivers.get(net)
                nexts = self.inputs_of[driver[0]] if driver and self.combinational(driver[0]) else []
            for other in nexts:
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        return seen

    def starts(self, net):
        """Modules of the registers and ports that start a net's cone."""
        found = collections.Counter()
        for member in self.cone({net}, False, limit=3000):
            driver = self.drivers.get(member)
            if driver is None:
                found.update("port " + pin.split("[")[0] for instance, pin in self.nets[member]["pins"] if instance == "PIN")
            elif not self.combinational(driver[0]):
                found[module_of(driver[0])] += 1
        return found

    def __getitem__(self, name):
        if name not in self.known:
            self.known[name] = self.label(name)
        return self.known[name]

    def label(self, name):
        for group, members in self.groups.items():
            if name in members:
                return group
        net = self.nets[name]
        pins = [pin for _, pin in net["pins"]]
        if name.startswith("clknet") or any(pin in ("CLK", "GCLK") for pin in pins):
            return "clock"
        if any(pin in ("SI", "SE") for pin in pins) or any(i == "PIN" and p.startswith("scan_") for i, p in net["pins"]):
            return "scan"
        starts = self.starts(name)
        ends = collections.Counter(module_of(i) for member in self.cone({name}, True, limit=3000)
                                   for i, _ in self.loads.get(member, []) if not self.combinational(i))
        if any(m == "u_control.u_regs" or m == "port s_axil_wdata" or m.startswith("port s_axil") for m in starts) \
                or "u_control.u_regs" in ends:
            return "register file"
        first = starts.most_common(1)[0][0] if starts else ""
        if first in ("u_resolve", "u_probe_xbar", "u_path_probe"):
            return first
        return "other"


# Tracks -----------------------------------------------------------------------

def track_count(tracks, layer, low, high, layers, units):
    """Tracks of a horizontal layer whose wire lies inside [low, high] um."""
    start, count, step = tracks[layer]
    half = layers[layer]["width"] / 2
    return [start + k * step for k in range(count)
            if low * units <= start + k * step - half * units and start + k * step + half * units <= high * units]


def free_tracks(track_ys, boxes, layer, layers, units, x_low, x_high, edge):
    """Tracks never within spacing of a supply shape along [x_low, x_high], and the fewest free at any x."""
    reach = (layers[layer]["width"] / 2 + layers[layer]["spacing"]) * units
    blocked_any = set()
    columns = collections.defaultdict(set)
    for x0, y0, x1, y1 in boxes:
        if x1 <= x_low * units or x0 >= x_high * units:
            continue
        for y in track_ys:
            if y0 - reach < y < y1 + reach:
                blocked_any.add(y)
                columns[(x0 + x1) // 2].add(y)
    # Tracks next to a block's obstruction edge lose the spacing to it
    edge_lost = [y for y in track_ys if any(abs(y - e * units) < reach for e in edge)]
    usable = [y for y in track_ys if y not in edge_lost]
    worst = min((len([y for y in usable if y not in lost]) for lost in columns.values()), default=len(usable))
    return {"tracks": len(track_ys), "edge": len(edge_lost), "usable": len(usable),
            "free along": len([y for y in usable if y not in blocked_any]), "free at worst x": worst,
            "supply columns": len(columns)}


def crossings(nets, classes, regions, units):
    """Wires of each class and horizontal layer that cross each cut, by region."""
    counts = collections.defaultdict(collections.Counter)
    bands = [(name, low * units, high * units) for name, (low, high, _, _) in regions.items()]
    cuts = [x * units for x in CUTS_UM]
    for name, net in nets.items():
        for layer, xa, ya, xb, yb in net["segments"]:
            if ya != yb or xa == xb:
                continue
            low_x, high_x = min(xa, xb), max(xa, xb)
            for region, low, high in bands:
                if low < ya < high:
                    for x_cut, x in zip(CUTS_UM, cuts):
                        if low_x < x < high_x:
                            counts[(region, x_cut, layer)][classes[name]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return run(args)
    except (Fault, CannotCheck) as fault:
        print(f"track_budget: FAIL: {fault}")
        return 1


def run(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layers = read_tech(TECH_LEF)
    masters, _ = read_lef(list(kit_lefs()) + [args.tile_lef])
    tile = masters.get("ucm_bank")
    if tile is None:
        raise Fault(f"no ucm_bank in {args.tile_lef}")
    units, tracks, cells, supply, nets = read_def(args.def_file, ("M4", "M6"))
    for layer in ("M4", "M6"):
        if layer not in tracks:
            raise Fault(f"no Y tracks of {layer} in the DEF")
    if not supply["M6"] or not supply["M4"]:
        raise Fault("no supply shapes on M4 or M6 in the DEF's special nets")
    classes = Classes(nets, cells, masters)

    # Regions from the tiles' places
    tiles = []
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+(\S+)\s+ucm_bank\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)", line)
            if match:
                tiles.append((match[1], int(match[2]) / units, int(match[3]) / units))
            elif line.startswith("END COMPONENTS"):
                break
    if len(tiles) != 20:
        raise Fault(f"{len(tiles)} tiles placed, not 20")
    west = min(x for _, x, _ in tiles)
    east = max(x for _, x, _ in tiles) + tile.width
    south_low = min(y for _, _, y in tiles)
    south_high = south_low + tile.height
    north_low = max(y for _, _, y in tiles)
    north_high = north_low + tile.height
    regions = {
        "channel": (south_high, north_low, ("M4", "M6"), (south_high, north_low)),
        "north row": (north_low, north_high, ("M6",), ()),
        "south row": (south_low, south_high, ("M6",), ()),
    }

    report = {"def": str(args.def_file), "west": west, "east": east, "regions": {}, "cuts": {}}
    lines = [f"Track budget of {args.def_file}", f"tiles from x = {west:.3f} to {east:.3f} um; "
             f"channel y = {south_high:.3f} to {north_low:.3f} um ({north_low - south_high:.2f} um)", ""]
    lines.append(f"{'region':10s} {'layer':5s} {'pitch':>6s} {'tracks':>7s} {'edge':>5s} {'free along':>11s} "
                 f"{'free at worst x':>16s} {'supply columns':>15s}")
    capacity = {}
    for region, (low, high, trunk_layers, edge) in regions.items():
        for layer in trunk_layers:
            ys = track_count(tracks, layer, low, high, layers, units)
            # The tiles obstruct M1 to M5 only
            blocked_edge = edge if layer_number(layer) <= 5 else ()
            figures = free_tracks(ys, supply[layer], layer, layers, units, west, east, blocked_edge)
            figures["pitch"] = layers[layer]["pitch"]
            capacity[(region, layer)] = figures
            report["regions"][f"{region} {layer}"] = figures
            lines.append(f"{region:10s} {layer:5s} {layers[layer]['pitch']:6.3f} {figures['tracks']:7d} {figures['edge']:5d} "
                         f"{figures['free along']:11d} {figures['free at worst x']:16d} {figures['supply columns']:15d}")

    # Demand at each cut, by class and layer
    counted = crossings(nets, classes, regions, units)
    for region, (low, high, trunk_layers, _) in regions.items():
        shown = ("M2", "M4", "M6") if region == "channel" else ("M6",)
        for x_cut in CUTS_UM:
            report["cuts"][f"{region} {x_cut:g}"] = {layer: dict(counted[(region, x_cut, layer)]) for layer in shown}
        lines.append("")
        lines.append(f"{region}: wires crossing x (um) by class, " + ", ".join(shown) +
                     " (real capacity: free tracks at the worst x; derated by 25%)")
        lines.append(f"  {'class':32s} " + " ".join(f"{f'x={x:g}':>17s}" for x in CUTS_UM))
        for name in CLASSES:
            cells_text = []
            for x_cut in CUTS_UM:
                cut = report["cuts"][f"{region} {x_cut:g}"]
                cells_text.append(f"{' / '.join(str(cut[layer].get(name, 0)) for layer in shown):>17s}")
            lines.append(f"  {name:32s} " + " ".join(cells_text))
        totals = []
        for x_cut in CUTS_UM:
            cut = report["cuts"][f"{region} {x_cut:g}"]
            totals.append(f"{' / '.join(str(sum(cut[layer].values())) for layer in shown):>17s}")
        lines.append(f"  {'all':32s} " + " ".join(totals))

    # Room for a rule that keeps the next tracks free: each such wire takes two
    report["rule"] = {}
    lines.append("")
    lines.append("Share of each class that fits a double-spacing rule within the derated capacity of its trunk layers,")
    lines.append("if the spare tracks went to that class alone (trunk layers: M4 and M6 in the channel, M6 over a row)")
    for region, (low, high, trunk_layers, _) in regions.items():
        real = sum(capacity[(region, layer)]["free at worst x"] for layer in trunk_layers)
        derated = math.floor(real * (1 - DERATE))
        lines.append(f"  {region}: {real} free tracks, {derated} derated")
        lines.append(f"    {'x (um)':>8s} {'demand':>7s} {'spare':>6s}  " + "  ".join(f"{name[:14]:>14s}" for name in CLASSES[:9]))
        for x_cut in CUTS_UM:
            cut = report["cuts"][f"{region} {x_cut:g}"]
            by_class = collections.Counter()
            for layer in trunk_layers:
                by_class.update(cut[layer])
            demand = sum(by_class.values())
            spare = derated - demand
            shares = {}
            for name in CLASSES:
                wires = by_class.get(name, 0)
                shares[name] = None if wires == 0 else max(0.0, min(1.0, spare / wires))
            report["rule"][f"{region} {x_cut:g}"] = {"real": real, "derated": derated, "demand": demand,
                                                     "spare": spare, "shares": shares, "by class": dict(by_class)}
            lines.append(f"    {x_cut:8g} {demand:7d} {spare:6d}  " + "  ".join(
                f"{'-' if shares[name] is None else f'{100 * shares[name]:.0f}%':>14s}" for name in CLASSES[:9]))

    (out / "track_budget.txt").write_text("\n".join(lines) + "\n")
    (out / "track_budget.json").write_text(json.dumps(report, indent=1))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
