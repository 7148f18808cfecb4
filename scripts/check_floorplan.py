#!/usr/bin/env python3
"""A placed level and the flow's settings against the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import re
import sys
from dataclasses import dataclass, field

from layout_files import (ORIENT_NAMES, ROOT, CannotCheck, Report, Settings, kit_lefs, layer_number, placed_box, placed_point,
                          read_def, read_lef, PHYSICAL_CELLS)

TILE = "ucm_bank"
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
SIDE_NAMES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}
EDGE_SLACK_UM = 1.0


@dataclass
class Level:
    name: str
    placed_def: str
    settings: list
    lefs: list
    signal_top: int  # highest signal layer, M number
    supply_top: int
    chains: int
    pin_sides: list = field(default_factory=list)  # (port patterns, side)


LEVELS = {
    "tile": Level(
        name=TILE, placed_def="build/ucm_bank/place/ucm_bank.def",
        settings=["flow/common.tcl", "flow/bank/*.tcl"], lefs=[],
        signal_top=5, supply_top=5, chains=1,
        pin_sides=[(["*"], "south")]),
    "top": Level(
        name="tevel_ucm", placed_def="build/tevel_ucm/gplace/tevel_ucm.def",
        settings=["flow/common.tcl", "flow/top/*.tcl"], lefs=["build/ucm_bank/views/ucm_bank.lef"],
        signal_top=7, supply_top=9, chains=16,
        pin_sides=[(["req_*"], "west"), (["res_*"], "east"), (["s_axil_*", "axil_clk", "axil_rst_n"], "north"),
                   (["clk", "rst_n", "scan_*"], "south")]),
}


def side_rule(level, port):
    for patterns, side in level.pin_sides:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return side
    return None


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def layer_range(text):
    """The highest M number of a layer range such as M2-M5."""
    numbers = [layer_number(layer) for layer in re.split(r"[-\s]+", text or "") if layer]
    numbers = [number for number in numbers if number is not None]
    return max(numbers) if numbers else None


class Floorplan:
    def __init__(self, level, design, masters, settings, report):
        self.level, self.design, self.masters, self.settings, self.report = level, design, masters, settings, report
        self.macros = {name: one for name, one in design.components.items() if self.master(one).is_block}
        self.cells = {name: one for name, one in design.components.items() if not self.master(one).is_block}

    def master(self, component):
        master = self.masters.get(component.master)
        if master is None:
            raise CannotCheck(f"no LEF for {component.master} (instance {component.name})")
        return master

    def box(self, component):
        return placed_box(component, self.master(component))

    # Placement and utilization

    def check_placement(self):
        unplaced = [name for name, one in self.design.components.items() if one.status not in ("PLACED", "FIXED", "COVER")]
        self.report.item(f"{self.level.name}/placed", not unplaced,
                         f"{len(self.design.components) - len(unplaced)} of {len(self.design.components)} instances placed"
                         + (f"; unplaced: {', '.join(unplaced[:5])}" if unplaced else ""))

    def check_utilization(self, tile_area):
        x1, y1, x2, y2 = self.design.core
        core_area = (x2 - x1) * (y2 - y1)
        logic = sum(self.master(one).area for one in self.cells.values() if not PHYSICAL_CELLS.match(one.master))
        physical = sum(self.master(one).area for one in self.cells.values() if PHYSICAL_CELLS.match(one.master))
        blocked = 0.0
        for one in self.macros.values():
            box = self.keep_out_box(one)
            clipped = (max(box[0], x1), max(box[1], y1), min(box[2], x2), min(box[3], y2))
            blocked += max(0.0, clipped[2] - clipped[0]) * max(0.0, clipped[3] - clipped[1])
        free = core_area - blocked
        density = logic / free if free > 0 else 1.0
        macro_area = sum(self.master(one).area for one in self.macros.values())
        print(f"      core {x2 - x1:.2f} x {y2 - y1:.2f} um; cells {logic:.0f} um2, taps {physical:.0f} um2, "
              f"blocks {macro_area:.0f} um2, free area beside the blocks and keep-outs {free:.0f} um2")
        if tile_area is not None and self.level.name != TILE:
            tiles = sum(one.master == TILE for one in self.macros.values())
            whole = (logic + physical + tiles * tile_area) / core_area
            print(f"      cells of every level and SRAMs over the core: {100 * whole:.1f}% (48% at synthesis)")
        elif self.level.name == TILE:
            print(f"      cells, taps and SRAM over the core: {100 * (logic + physical + macro_area) / core_area:.1f}%")
        targets = [self.settings.option(words, "-density") for words in self.settings.calls("global_placement")]
        targets = [float(value) for value in targets if value and re.fullmatch(r"[\d.]+", value)]
        if not targets:
            self.report.item(f"{self.level.name}/utilization", False, "the flow declares no global_placement -density to hold the placement to")
            return
        self.report.item(f"{self.level.name}/utilization", density <= min(targets),
                         f"cells fill {100 * density:.1f}% of the free area, the flow's placement density is {100 * min(targets):.0f}%")

    # Keep-outs

    def halos(self):
        """(x, y) keep-out around every block, as the flow declares it."""
        found = []
        for words in self.settings.calls("cut_rows"):
            x, y = self.settings.option(words, "-halo_width_x"), self.settings.option(words, "-halo_width_y")
            if x or y:
                found.append((float(x or 0), float(y or 0)))
        for name in ("macro_placement", "rtl_macro_placer"):
            for words in self.settings.calls(name):
                halo = self.settings.option(words, "-halo") or " ".join(
                    filter(None, [self.settings.option(words, "-halo_width"), self.settings.option(words, "-halo_height")]))
                numbers = [float(value) for value in (halo or "").split() if re.fullmatch(r"[\d.]+", value)]
                if numbers:
                    found.append((numbers[0], numbers[-1]))
        return (max(x for x, _ in found), max(y for _, y in found)) if found else None

    def keep_out_box(self, component):
        x, y = self.halos() or (0.0, 0.0)
        box = self.box(component)
        return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)

    def legalized(self):
        """Whether the standard cells stand on rows and sites, as after detailed placement."""
        rows = {round(row[1], 3) for row in self.design.rows}
        cells = [one for one in self.cells.values() if not PHYSICAL_CELLS.match(one.master)]
        on_grid = sum(round(one.y, 3) in rows and abs(one.x / 0.054 - round(one.x / 0.054)) < 1e-3 for one in cells)
        return not cells or on_grid >= 0.99 * len(cells)

    def check_keep_outs(self):
        halo = self.halos()
        hard = [tuple(blockage[2:]) for blockage in self.design.blockages if blockage[0] == "PLACEMENT" and not blockage[1]]
        if not self.macros:
            self.report.item(f"{self.level.name}/keep_outs", False, "the level holds no block to keep cells away from")
            return
        if halo is None and not hard:
            self.report.item(f"{self.level.name}/keep_outs", False, "the flow declares no keep-out around its blocks and the DEF has no placement blockage")
            return
        zones = [(f"keep-out of {name}", self.keep_out_box(one)) for name, one in self.macros.items()]
        zones += [(f"blockage {box}", box) for box in hard]
        legal = self.legalized()
        inside, cells = [], 0
        for name, one in self.cells.items():
            if PHYSICAL_CELLS.match(one.master) or one.status not in ("PLACED", "FIXED", "COVER"):
                continue
            cells += 1
            box = self.box(one)
            if not legal:
                # A global placement gives centres, so a cell is in a zone when its centre is
                middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                box = (middle_x - 1e-3, middle_y - 1e-3, middle_x + 1e-3, middle_y + 1e-3)
            hit = next((zone for zone, zone_box in zones if overlaps(box, zone_box)), None)
            if hit:
                inside.append(f"{name} in the {hit}")
        text = f"halo {halo[0]:g} x {halo[1]:g} um" if halo else "no halo"
        text += f", {len(hard)} hard placement blockages; cells inside them: {len(inside)}" + (f" ({'; '.join(inside[:4])})" if inside else "")
        if legal:
            self.report.item(f"{self.level.name}/keep_outs", not inside, text)
            return

        # Before legalization the placer's own overflow bound is what the flow allows
        bounds = [self.settings.option(words, "-overflow") for words in self.settings.calls("global_placement")]
        bound = min([float(value) for value in bounds if value and re.fullmatch(r"[\d.]+", value)] or [0.1])
        share = len(inside) / cells if cells else 0.0
        self.report.item(f"{self.level.name}/keep_outs", share <= bound,
                         f"global placement, not legalized: {text}, {100 * share:.2f}% of the cells against the placer's "
                         f"overflow of {100 * bound:g}%")

    # Ports

    def edge_of(self, port):
        x1, y1, x2, y2 = self.design.die
        distances = {"west": port.x - x1, "east": x2 - port.x, "south": port.y - y1, "north": y2 - port.y}
        side = min(distances, key=distances.get)
        return side if distances[side] <= EDGE_SLACK_UM else None

    def signal_ports(self):
        return {name: port for name, port in self.design.ports.items() if port.use not in ("POWER", "GROUND")}

    def check_pin_sides(self, channel):
        ports = self.signal_ports()
        if not ports:
            self.report.item(f"{self.level.name}/pin_sides", False, "the DEF has no signal ports")
            return
        wrong, unruled = [], []
        for name, port in sorted(ports.items()):
            wanted = side_rule(self.level, name)
            if wanted is None:
                unruled.append(name)
                continue
            if port.x is None:
                wrong.append(f"{name} is not placed")
                continue
            found = self.edge_of(port)
            if found != wanted:
                wrong.append(f"{name} on {found or 'no edge'}, wanted {wanted}")
            elif name.startswith("res_") and channel and not channel[0] <= port.y <= channel[1]:
                wrong.append(f"{name} at y = {port.y:.2f}, outside the channel ({channel[0]:.2f} to {channel[1]:.2f})")
        self.report.item(f"{self.level.name}/pin_sides", not wrong and not unruled,
                         f"{len(ports) - len(wrong) - len(unruled)} of {len(ports)} signal ports on their edges"
                         + (f"; {'; '.join(wrong[:5])}" + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "") if wrong else "")
                         + (f"; no rule for {', '.join(unruled[:5])}" if unruled else ""))

        # The flow's own pin regions must say the same
        declared = []
        for words in self.settings.calls("set_io_pin_constraint"):
            region, names = self.settings.option(words, "-region"), self.settings.option(words, "-pin_names")
            if not region or not names:
                continue
            side = SIDE_NAMES.get(region.split(":")[0])
            patterns = re.findall(r"[\w*\[\]]+", re.sub(r"^\[get_ports\s*|\]$", "", names))
            for name in ports:
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) and side != side_rule(self.level, name):
                    declared.append(f"{name} declared {side}")
        self.report.item(f"{self.level.name}/pin_regions", not declared,
                         "the flow's pin regions agree with the edges" if not declared else "; ".join(sorted(set(declared))[:5]))

    # Blocks

    def rows_of_tiles(self):
        tiles = {name: one for name, one in self.macros.items() if one.master == TILE}
        if not tiles:
            return None, None, {}
        x1, y1, x2, y2 = self.design.core
        middle = (y1 + y2) / 2
        north = sorted((one for one in tiles.values() if self.box(one)[1] >= middle), key=lambda one: one.x)
        south = sorted((one for one in tiles.values() if self.box(one)[1] < middle), key=lambda one: one.x)
        return north, south, tiles

    def channel(self):
        north, south, _ = self.rows_of_tiles()
        if not north or not south:
            return None
        return max(self.box(one)[3] for one in south), min(self.box(one)[1] for one in north)

    def check_orientation(self):
        if self.level.name == TILE:
            self.check_sram_faces_strip()
            return
        north, south, tiles = self.rows_of_tiles()
        if not tiles:
            self.report.item(f"{self.level.name}/orientation", False, f"no {TILE} instance in the DEF")
            return
        wrong = [f"{one.name} {ORIENT_NAMES.get(one.orient, one.orient)}" for one in north if one.orient != "N"]
        wrong += [f"{one.name} {ORIENT_NAMES.get(one.orient, one.orient)}" for one in south if one.orient != "FS"]
        self.report.item(f"{self.level.name}/orientation", not wrong,
                         f"north row R0, south row mirrored about the x axis (MX); wrong: {', '.join(wrong[:6]) or 'none'}")

    def check_sram_faces_strip(self):
        srams = [one for one in self.macros.values() if one.master.startswith("fakeram")]
        if len(srams) != 1:
            self.report.item(f"{self.level.name}/orientation", False, f"{len(srams)} SRAMs in the tile, one expected")
            return
        sram, master = srams[0], self.master(srams[0])
        points = [placed_point(sram, master, (shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
                  for pin in master.pins.values() if pin["use"] == "SIGNAL" for shape in pin["shapes"][:1]]
        box = self.box(sram)
        x1, y1, x2, y2 = self.design.die
        faces = {"west": sum(abs(x - box[0]) < 0.1 for x, _ in points), "east": sum(abs(x - box[2]) < 0.1 for x, _ in points),
                 "south": sum(abs(y - box[1]) < 0.1 for _, y in points), "north": sum(abs(y - box[3]) < 0.1 for _, y in points)}
        pin_side = max(faces, key=faces.get)
        gaps = {"west": box[0] - x1, "east": x2 - box[2], "south": box[1] - y1, "north": y2 - box[3]}
        strip = max(gaps, key=gaps.get)
        self.report.item(f"{self.level.name}/orientation", pin_side == strip,
                         f"SRAM {ORIENT_NAMES.get(sram.orient, sram.orient)} with its pins on its {pin_side} edge; "
                         f"the logic strip ({gaps[strip]:.2f} um) lies {strip}")

    def check_tile_rows(self):
        if self.level.name == TILE:
            return
        north, south, tiles = self.rows_of_tiles()
        problems = []
        for row, names, label in ((north, [f"d{n}" for n in range(8)] + ["p0", "p1"], "north"),
                                  (south, [f"d{n}" for n in range(8, 16)] + ["p2", "p3"], "south")):
            order = [re.sub(r".*u_bank_", "", one.name) for one in row or []]
            if len(order) != 10:
                problems.append(f"{label} row holds {len(order)} tiles, ten expected")
            elif order != names:
                problems.append(f"{label} row west to east is {' '.join(order)}, expected {' '.join(names)}")
            if row and len({round(one.y, 3) for one in row}) != 1:
                problems.append(f"{label} row tiles stand at {len({round(one.y, 3) for one in row})} heights")
        channel = self.channel()
        text = f"{len(north or [])} north, {len(south or [])} south" + (f", channel {channel[1] - channel[0]:.2f} um high" if channel else "")
        self.report.item(f"{self.level.name}/tile_rows", not problems, text + (f"; {'; '.join(problems)}" if problems else ""))

    # Scan chains

    def connections(self):
        """{net: driver} and {net: loads}, each an (instance, pin), with ("PIN", port) for ports."""
        drivers, loads = {}, {}
        for net, pins in self.design.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    port = self.design.ports.get(pin)
                    output = port is not None and port.direction == "OUTPUT"
                    (loads.setdefault(net, []).append((instance, pin)) if output else drivers.setdefault(net, (instance, pin)))
                    continue
                component = self.design.components.get(instance)
                direction = self.master(component).pins.get(pin, {}).get("direction", "") if component else ""
                if direction == "OUTPUT":
                    drivers.setdefault(net, (instance, pin))
                else:
                    loads.setdefault(net, []).append((instance, pin))
        return drivers, loads

    def check_scan(self):
        drivers, loads = self.connections()
        net_of = {(instance, pin): net for net, pins in self.design.nets.items() for instance, pin in pins}
        flops = {name: one for name, one in self.cells.items() if SCAN_FLOP.match(one.master)}
        plain = sorted(name for name, one in self.cells.items() if PLAIN_FLOP.match(one.master))
        unscanned = [name for name in plain if "sync" not in name]
        self.report.item(f"{self.level.name}/scan_flops", bool(flops) and not unscanned,
                         f"{len(flops)} scan flops, {len(plain) - len(unscanned)} synchronizer flops left plain"
                         + (f"; plain flops outside synchronizers: {', '.join(unscanned[:5])}" if unscanned else ""))

        inputs = sorted((name for name in self.design.ports if re.fullmatch(r"scan_in(\[\d+\])?", name)),
                        key=lambda name: int(re.sub(r"\D", "", name) or 0))
        stitched = [name for name in flops if drivers.get(net_of.get((name, "SI")))]
        if not stitched:
            self.report.item(f"{self.level.name}/scan_chains", False,
                             f"UNSTITCHED: no SI pin of the {len(flops)} scan flops is driven, so no chain was traced")
            return

        def next_elements(net, seen):
            """Chain elements that a net reaches through buffers and inverters."""
            found, waiting = [], [(net, 0)]
            while waiting:
                current, depth = waiting.pop()
                for instance, pin in loads.get(current, []):
                    if instance == "PIN":
                        found.append(("PIN", pin))
                        continue
                    component = self.design.components[instance]
                    if pin == "SI" and instance in flops or component.master == TILE and pin == "scan_in":
                        found.append((instance, pin))
                    elif PASS_THROUGH.match(component.master) and depth < 32 and (instance, "Y") in net_of:
                        waiting.append((net_of[(instance, "Y")], depth + 1))
            return [one for one in found if one not in seen]

        chains, problems, on_chain = [], [], set()
        tiles_on_chains = set()
        for port in inputs:
            net = self.design.ports[port].net
            seen, count, tiles, clocks = set(), 0, 0, set()
            ending = None
            while True:
                following = [one for one in next_elements(net, seen) if one[0] != "PIN" or re.fullmatch(r"scan_out(\[\d+\])?", one[1])]
                if len(following) != 1:
                    ending = f"forks into {len(following)}" if following else "stops"
                    break
                instance, pin = following[0]
                if instance == "PIN":
                    ending = pin
                    break
                seen.add((instance, pin))
                if instance in on_chain or instance in tiles_on_chains:
                    ending = f"meets {instance} twice"
                    break
                if pin == "SI":
                    count += 1
                    on_chain.add(instance)
                    clocks.add(self.clock_root(instance, drivers, net_of))
                    net = net_of.get((instance, "QN")) or net_of.get((instance, "Q"))
                else:
                    tiles += 1
                    tiles_on_chains.add(instance)
                    clocks.add(self.clock_root(instance, drivers, net_of, pin="clk"))
                    net = net_of.get((instance, "scan_out"))
                if net is None:
                    ending = f"stops at {instance}"
                    break
            wanted = port.replace("scan_in", "scan_out")
            chains.append((port, count, tiles, clocks))
            if ending != wanted:
                problems.append(f"{port} {ending if not ending.startswith('scan_out') else 'ends at ' + ending}")
            if len(clocks) > 1:
                problems.append(f"{port} mixes clocks {', '.join(sorted(map(str, clocks)))}")
        missed = sorted(set(flops) - on_chain)
        all_tiles = {name for name, one in self.macros.items() if one.master == TILE}
        if missed:
            problems.append(f"{len(missed)} scan flops on no chain ({', '.join(missed[:3])})")
        if all_tiles - tiles_on_chains:
            problems.append(f"{len(all_tiles - tiles_on_chains)} tiles on no chain")
        if len(inputs) != self.level.chains:
            problems.append(f"{len(inputs)} scan inputs, {self.level.chains} chains expected")
        for port, count, tiles, clocks in chains:
            print(f"      chain {port}: {count} flops" + (f" and {tiles} tiles" if tiles else "") + f", clock {', '.join(sorted(map(str, clocks))) or 'none'}")
        lengths = [count for _, count, _, _ in chains]
        self.report.item(f"{self.level.name}/scan_chains", not problems,
                         f"{len(chains)} chains, {min(lengths, default=0)} to {max(lengths, default=0)} flops each"
                         + (f"; {'; '.join(problems[:5])}" if problems else ""))

    def clock_root(self, instance, drivers, net_of, pin="CLK"):
        net = net_of.get((instance, pin))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            name, driver_pin = driver
            if name == "PIN":
                return driver_pin
            master = self.design.components[name].master
            if CLOCK_GATE.match(master):
                net = net_of.get((name, "CLK"))
            elif PASS_THROUGH.match(master):
                net = net_of.get((name, "A"))
            else:
                return f"{name}/{driver_pin}"
        return None

    # Layers

    def check_layers(self):
        level, problems = self.level, []
        calls = self.settings.calls("set_routing_layers")
        if not calls:
            problems.append("the flow declares no set_routing_layers")
        for words in calls:
            for option in ("-signal", "-clock"):
                top = layer_range(self.settings.option(words, option))
                if top is not None and top > level.signal_top:
                    problems.append(f"set_routing_layers {option} reaches M{top}")
        for words in self.settings.calls("place_pins"):
            for option in ("-hor_layers", "-ver_layers"):
                top = layer_range(self.settings.option(words, option))
                if top is not None and top > level.signal_top:
                    problems.append(f"place_pins {option} M{top}")
        for words in self.settings.calls("add_pdn_stripe") + self.settings.calls("add_pdn_ring"):
            top = layer_range(self.settings.option(words, "-layer") or self.settings.option(words, "-layers"))
            if top is not None and top > level.supply_top:
                problems.append(f"a supply stripe on M{top}")
        high_ports = [name for name, port in self.signal_ports().items() if port.layers and max(layer_number(one) or 99 for one in port.layers) > level.signal_top]
        if high_ports:
            problems.append(f"ports above M{level.signal_top}: {', '.join(high_ports[:4])}")
        high_wires = [net for net, layers in self.design.routed_layers.items() if max(layer_number(one) or 99 for one in layers) > level.signal_top]
        if high_wires:
            problems.append(f"signal wires above M{level.signal_top}: {', '.join(high_wires[:4])}")
        high_supply = [f"{net} on {', '.join(sorted(layers))}" for net, layers in self.design.special_layers.items()
                       if max((layer_number(one) or 99 for one in layers), default=0) > level.supply_top]
        if high_supply:
            problems.append(f"supply above M{level.supply_top}: {'; '.join(high_supply[:2])}")
        self.report.item(f"{level.name}/layers", not problems,
                         f"signals to M{level.signal_top}, supplies to M{level.supply_top}" + (f"; {'; '.join(problems[:5])}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", help="the placed DEF (default: the flow's placement of the level)")
    parser.add_argument("--settings", nargs="+", help="the flow's Tcl files (default: the level's in flow/)")
    parser.add_argument("--lef", nargs="*", help="LEF of the project's own blocks (default: the tile's abstract, at the top)")
    parser.add_argument("--tile-def", help="the tile's placed DEF, for its area at the top (default: the flow's)")
    arguments = parser.parse_args()
    level = LEVELS[arguments.level]
    report = Report("check_floorplan")

    try:
        settings_files = arguments.settings or [path for pattern in level.settings for path in sorted(glob.glob(str(ROOT / pattern)))]
        lefs = kit_lefs() + [ROOT / path if not str(path).startswith("/") else path for path in (arguments.lef if arguments.lef is not None else level.lefs)]
        masters, sites = read_lef(lefs)
        design = read_def(arguments.def_file or ROOT / level.placed_def, sites)
        settings = Settings(settings_files)
        print(f"      {design.name}: {len(design.components)} instances, settings from {', '.join(map(str, settings.paths))}")
        floorplan = Floorplan(level, design, masters, settings, report)
        for component in design.components.values():
            floorplan.master(component)
    except CannotCheck as error:
        report.cannot(f"{level.name}/inputs", error)
        return report.finish()

    tile_area = None
    if arguments.level == "top":
        try:
            tile = read_def(arguments.tile_def or ROOT / LEVELS["tile"].placed_def, sites)
            tile_area = sum(masters[one.master].area for one in tile.components.values() if one.master in masters)
        except CannotCheck as error:
            print(f"      the tile's placed area is not known ({error})")

    steps = [floorplan.check_placement, lambda: floorplan.check_utilization(tile_area), floorplan.check_keep_outs,
             lambda: floorplan.check_pin_sides(floorplan.channel()), floorplan.check_orientation, floorplan.check_tile_rows,
             floorplan.check_scan, floorplan.check_layers]
    for step in steps:
        try:
            step()
        except CannotCheck as error:
            report.cannot(f"{level.name}/{getattr(step, '__name__', 'step')}", error)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
