#!/usr/bin/env python3
"""Power of a level by cell class and unit, from its sign-off power run, and each tile copy's SRAM accesses."""

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

from cell_classes import read_directions, read_netlist

# Sum of the classes against the report's power_mw
SUM_TOLERANCE_MW = 0.001
# Clock pin power from Liberty against the SRAM's own internal power
CLOCK_PIN_TOLERANCE_MW = 0.0005
# Cycles with a request are whole cycles in a run without cell delays
WHOLE_CYCLE_TOLERANCE = 0.05
BRANCH_FANOUT = 16

TILE_MASTER = "ucm_bank"
KIT_CELL = re.compile(r"^([A-Z][A-Za-z0-9]*?)(x\w+)?_ASAP7_75t_(L|R|SL)$")
KIT_FAMILIES = {
    "registers": r"(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*",
    "clock gates": r"ICG",
    "buffers": r"(BUF|HB\d*|INV|CKINVDC)",
    "ties": r"TIE(HI|LO)",
    "physical": r"(TAPCELL|FILLER|DECAP)\w*",
    "logic": r"(AND|NAND|OR|NOR|XOR|XNOR|AO|AOI|OA|OAI|MAJ|MAJI|FA|HA|A2O1A1I?|O2A1O1I?)\d*",
}

CLASSES = [
    "SRAM clock pin",
    "SRAM other pins and leakage",
    "SRAM allowance",
    "bank tiles",
    "registers",
    "clock tree and clock gates",
    "hold cells",
    "repeaters and buffers",
    "port buffers",
    "other logic",
    "taps and fill",
]

# Names that the layout gives the buffers it adds
CLOCK_NAMES = re.compile(r"^(clkbuf_\S+|clkload\d+|delaybuf\d+|axil_clk_delay\d+|sram_clock_buffer\w*)$")
HOLD_NAMES = re.compile(r"^hold\d+$")
REPAIR_NAMES = re.compile(r"^(rebuffer|repeater|split|load_slew|max_cap|max_length|fanout|max_fanout|wire|xtalk_buf)\d+$"
                          r"|^scan_(out|enable)_buffer_?\d*$")
PORT_NAMES = re.compile(r"^(input|output)\d+$")
# Synthesis names its cells _N_, and logic that repair rebuilds is remapN
SYNTHESIZED = re.compile(r"^(_\d+_|remap\d+)$")

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_APPLY = "foreach {objects setter}"


def fail(message):
    sys.exit(f"power_classes: {message}")


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


# Figures of the run's power check, which must have passed
def read_report(run):
    report = read_json(os.path.join(run, "report.json"))
    check = report.get("checks", {}).get("power")
    if check is None:
        fail(f"{run}/report.json has no power check")
    if check.get("status") != "pass":
        fail(f"{run}/report.json: the power check did not pass ({check.get('status')})")
    figures = {}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw", "workload_ns"):
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)) or math.isnan(value):
            fail(f"{run}/report.json has no figure {name}")
        figures[name] = float(value)
    if figures["workload_ns"] <= 0:
        fail(f"{run}/report.json: workload_ns is {figures['workload_ns']}")
    return report["name"], report["top"], figures


# instances.tsv: instance, cell, internal, switching, leakage and total power in W
def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: the header is not that of sign-off's instance table")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
        name, master = fields[0], fields[1]
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
        if any(math.isnan(value) or value < 0 for value in values):
            fail(f"{path}:{number}: negative or undefined power in {name}")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * total:
            fail(f"{path}:{number}: the parts of {name} do not add up to its total")
        if name in rows:
            fail(f"{path}:{number}: {name} appears twice")
        rows[name] = (master, internal * 1e3, switching * 1e3, leakage * 1e3)
    if not rows:
        fail(f"{path}: no instances")
    return rows


# Toggle rate (per second) and duty of every net of the run's activity
def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    activity = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    applied = False
    for number, line in enumerate(lines, start=1):
        if line.startswith(ACTIVITY_APPLY):
            applied = True
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
        activity[match.group(1).replace("\\", "")] = (rate, duty)
    if not applied:
        fail(f"{path}: the activity is never applied, the file may be cut short")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_allowance(limits):
    try:
        with open(limits, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {limits}: {error}")
    allowance = table.get("power", {}).get("macro_mw")
    if not isinstance(allowance, dict) or not allowance:
        fail(f"{limits} has no [power] macro_mw")
    return {name: float(value) for name, value in allowance.items()}


# Energy (pJ) of each edge at the SRAM's clock pin, from its Liberty view
def read_clock_energy(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        fail(f"{path}: no cell")
    voltage = re.search(r"voltage_unit\s*:\s*\"1V\"", text)
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text)
    if not voltage or not load:
        fail(f"{path}: energy units other than 1 V and 1 pF are not handled")
    clocks = []
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth, index = 1, pin.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[pin.end():index]
        if re.search(r"\bclock\s*:\s*true\b", body):
            clocks.append((pin.group(1), body))
    if len(clocks) != 1:
        fail(f"{path}: {len(clocks)} clock pins, one expected")
    name, body = clocks[0]
    energy = {}
    for edge in ("rise_power", "fall_power"):
        found = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(([^)]*)\)", body)
        if not found:
            fail(f"{path}: the clock pin {name} has no {edge}")
        values = {float(value) for value in re.findall(r"[-+0-9.eE]+", found.group(1))}
        if len(values) != 1:
            fail(f"{path}: {edge} of {name} depends on the slew, which is not handled")
        energy[edge] = values.pop()
    return cell.group(1), name, energy


def kit_family(master):
    match = KIT_CELL.match(master)
    if not match:
        return None, None
    for family, pattern in KIT_FAMILIES.items():
        if re.fullmatch(pattern, match.group(1)):
            return family, match.group(3)
    return None, match.group(3)


def cell_class(name, master, macros):
    if master in macros:
        return "SRAM"
    if master == TILE_MASTER:
        return "bank tiles"
    family, _ = kit_family(master)
    if family is None:
        fail(f"{name}: unknown master {master}")
    if family == "physical":
        return "taps and fill"
    if family == "registers":
        return "registers"
    if family == "clock gates":
        return "clock tree and clock gates"
    if family == "buffers":
        local = name.rsplit(".", 1)[-1]
        if CLOCK_NAMES.match(local):
            return "clock tree and clock gates"
        if HOLD_NAMES.match(local):
            return "hold cells"
        if REPAIR_NAMES.match(local):
            return "repeaters and buffers"
        if PORT_NAMES.match(local):
            return "port buffers"
        if SYNTHESIZED.match(local):
            return "other logic"
        fail(f"{name}: buffer or inverter {master} whose name has no known origin")
    local = name.rsplit(".", 1)[-1]
    if CLOCK_NAMES.match(local) or HOLD_NAMES.match(local) or PORT_NAMES.match(local):
        fail(f"{name}: {master} is not a buffer, but its name is that of one")
    return "other logic"


class Netlist:
    def __init__(self, path, directions):
        self.instances, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                fail(f"{path}: no LEF view of {master} ({name})")
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                for net in nets:
                    if direction == "OUTPUT":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    # Buffers, inverters and clock gates from every clock pin back to its root
    def clock_tree(self, classes):
        tree = set()
        stack = []
        for name, (master, pins) in sorted(self.instances.items()):
            kind = classes[name]
            if kind == "registers":
                stack.extend(pins.get("CLK", []))
            elif kind in ("SRAM", "bank tiles"):
                stack.extend(pins.get("clk", []))
        while stack:
            driver = self.driver.get(stack.pop())
            if driver is None or driver[0] in tree:
                continue
            name = driver[0]
            master, pins = self.instances[name]
            family, _ = kit_family(master)
            if family not in ("buffers", "clock gates"):
                continue
            tree.add(name)
            stack.extend(pins.get("CLK" if family == "clock gates" else "A", []))
        return tree

    # Whether a clock net comes through a clock gate
    def gated(self, net, tree, memo):
        path = []
        gated = False
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] not in tree:
                break
            name = driver[0]
            if name in memo:
                gated = memo[name]
                break
            path.append(name)
            master, pins = self.instances[name]
            if kit_family(master)[0] == "clock gates":
                gated = True
                break
            net = pins["A"][0]
        for name in path:
            memo[name] = memo.get(name, False) or gated
        return gated

    def fanout(self, name):
        master, pins = self.instances[name]
        return [load for pin in ("Y", "GCLK") for net in pins.get(pin, []) for load, _ in self.loads.get(net, [])]


# Unit of each instance: the first level of its name, or else that of the
# nearest named register across nets of at most BRANCH_FANOUT loads
def units_of(netlist, classes, tree):
    units = {}
    frontier = collections.deque()
    for name in sorted(netlist.instances):
        if classes[name] == "bank tiles":
            units[name] = "bank tiles"
        elif "." in name:
            units[name] = name.split(".", 1)[0]
            frontier.append(name)
        elif classes[name] == "registers":
            units[name] = "top level"
            frontier.append(name)
    neighbours = collections.defaultdict(list)
    for net, (driver, _) in sorted(netlist.driver.items()):
        loads = netlist.loads.get(net, [])
        if len(loads) > BRANCH_FANOUT or driver in tree:
            continue
        for load, _ in loads:
            if load not in tree:
                neighbours[driver].append(load)
                neighbours[load].append(driver)
    while frontier:
        name = frontier.popleft()
        for other in neighbours[name]:
            if other not in units:
                units[other] = units[name]
                frontier.append(other)

    # A clock cell goes with the unit of every register below it, if they share one
    reached = {}
    for root in sorted(tree):
        stack = [(root, False)]
        while stack:
            name, done = stack.pop()
            if name in reached:
                continue
            below = [load for load in netlist.fanout(name) if load in tree]
            if not done:
                stack.append((name, True))
                stack.extend((load, False) for load in below if load not in reached)
                continue
            found = {"clock of the tiles" if classes[load] == "bank tiles" else units.get(load, "buffer trees of wide nets")
                     for load in netlist.fanout(name) if load not in tree}
            for load in below:
                found |= reached.get(load, set())
            reached[name] = found
    for name in tree:
        units[name] = next(iter(reached[name])) if len(reached[name]) == 1 else "clock tree of several units"
    for name in netlist.instances:
        units.setdefault(name, "buffer trees of wide nets")
    return units


class Level:
    def __init__(self, arguments, run, netlist_path, directions):
        self.run = run
        self.name, self.top, self.figures = read_report(run)
        self.instances = read_instances(run)
        self.activity = read_activity(run)
        allowance = read_allowance(arguments.limits)
        macro, clock_pin, energy = read_clock_energy(arguments.liberty)
        self.macros = {macro}
        self.netlist = Netlist(netlist_path, directions)

        # Every cell of the netlist in the table, and every table row but fill in the netlist
        classes = {}
        for name, (master, *_) in self.instances.items():
            classes[name] = cell_class(name, master, self.macros)
            if classes[name] == "taps and fill":
                if name in self.netlist.instances:
                    fail(f"{name}: a physical cell in the netlist")
                continue
            if name not in self.netlist.instances:
                fail(f"{name} ({master}) of instances.tsv is not in {netlist_path}")
            if self.netlist.instances[name][0] != master:
                fail(f"{name}: {master} in instances.tsv, {self.netlist.instances[name][0]} in {netlist_path}")
        for name, (master, _) in self.netlist.instances.items():
            if name not in self.instances:
                fail(f"{name} ({master}) of {netlist_path} has no power in instances.tsv")
        self.classes = classes

        # Clock tree: the cells that the names give must be those on the traced tree
        self.tree = self.netlist.clock_tree(classes)
        named = {name for name, kind in classes.items() if kind == "clock tree and clock gates"}
        for name in sorted(named ^ self.tree):
            where = "is on no clock path" if name in named else f"is on a clock path but is in class {classes[name]}"
            fail(f"{name} ({self.instances[name][0]}) {where}")

        # Sums by class (internal, switching, leakage, total in mW, and cells)
        self.sums = {kind: [0.0, 0.0, 0.0, 0.0, 0] for kind in CLASSES}
        self.leakage = collections.Counter()
        self.sram_count = 0
        for name, (master, internal, switching, leakage) in self.instances.items():
            kind = classes[name]
            if kind == "taps and fill" and internal + switching + leakage > 0:
                fail(f"{name} ({master}): a physical cell with power")
            if kind == "SRAM":
                self.sram_count += 1
                rate, _ = self.activity_of(f"{name}.{clock_pin}")
                pin_mw = rate / 2 * (energy["rise_power"] + energy["fall_power"]) * 1e-9
                if pin_mw > internal + CLOCK_PIN_TOLERANCE_MW:
                    fail(f"{name}: clock pin {pin_mw:.4f} mW from Liberty, more than the instance's internal {internal:.4f} mW")
                self.add("SRAM clock pin", pin_mw, 0.0, 0.0)
                self.add("SRAM other pins and leakage", internal - pin_mw, switching, leakage)
                self.add("SRAM allowance", 0.0, 0.0, 0.0, cells=0)
                self.sums["SRAM allowance"][3] += allowance.get(master, 0.0)
                self.leakage["SRAM"] += leakage
                continue
            self.add(kind, internal, switching, leakage)
            if kind != "bank tiles":
                _, vt = kit_family(master)
                if vt is None:
                    fail(f"{name}: no threshold voltage in {master}")
                self.leakage[vt] += leakage

        # Tiles count with the power that sign-off gives their copies
        self.tiles = sorted(name for name, kind in classes.items() if kind == "bank tiles")
        self.tile_power = self.figures["macro_power_mw"] - sum(
            self.sums[kind][3] for kind in ("SRAM clock pin", "SRAM other pins and leakage", "SRAM allowance"))
        if self.tiles:
            self.sums["bank tiles"][3] = self.tile_power
        elif abs(self.tile_power) > SUM_TOLERANCE_MW:
            fail(f"{run}: macro_power_mw {self.figures['macro_power_mw']:.4f} is not the SRAMs' "
                 f"{self.figures['macro_power_mw'] - self.tile_power:.4f} mW with their allowance")
        for part, figure in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
            measured = sum(values[part] for values in self.sums.values())
            if abs(measured - self.figures[figure]) > SUM_TOLERANCE_MW:
                fail(f"{run}: the instances give {measured:.4f} mW, the report's {figure} is {self.figures[figure]:.4f}")
        self.total = sum(values[3] for values in self.sums.values())
        if abs(self.total - self.figures["power_mw"]) > SUM_TOLERANCE_MW:
            fail(f"{run}: the classes add up to {self.total:.4f} mW, the report gives {self.figures['power_mw']:.4f} mW")
        for kind, values in self.sums.items():
            if kind not in ("SRAM allowance", "bank tiles") and abs(sum(values[:3]) - values[3]) > 1e-9:
                fail(f"class {kind}: its parts do not add up")

        self.units = units_of(self.netlist, classes, self.tree) if self.tiles else None

        # Registers and clock buffers behind a clock gate or on the free-running clock
        memo = {}
        self.gating = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
        self.sinks = collections.defaultdict(collections.Counter)
        for name, (master, pins) in self.netlist.instances.items():
            kind = classes[name]
            if kind == "registers":
                if self.netlist.gated(pins["CLK"][0], self.tree, memo):
                    group = "registers behind a gate"
                elif "$_DFFE_" in name:
                    group = "free clock, enable in synthesis"
                else:
                    group = "free clock, no enable"
            elif name in self.tree and kit_family(master)[0] == "clock gates":
                group = "clock gates"
            elif name in self.tree:
                side = "behind a gate" if self.netlist.gated(pins["Y"][0], self.tree, memo) else "on the free clock"
                loads = self.netlist.fanout(name)
                sinks = [load for load in loads if load not in self.tree or kit_family(self.netlist.instances[load][0])[0] != "buffers"]
                level = "leaf" if len(sinks) == len(loads) else "upper"
                group = f"{level} clock buffers {side}"
                if level == "leaf":
                    self.gating[group][3] += len(sinks)
                    self.sinks[group].update("clock gates" if load in self.tree else classes[load] for load in sinks)
            else:
                continue
            _, internal, switching, leakage = self.instances[name]
            values = self.gating[group]
            values[0] += 1
            values[1] += internal
            values[2] += internal + switching + leakage

    def activity_of(self, net):
        if net not in self.activity:
            fail(f"{self.run}: no activity for {net}")
        return self.activity[net]

    def add(self, kind, internal, switching, leakage, cells=1):
        values = self.sums[kind]
        values[0] += internal
        values[1] += switching
        values[2] += leakage
        values[3] += internal + switching + leakage
        values[4] += cells

    # Period of the clock with the highest toggle rate among the ports
    def cycles(self):
        rate = max(self.activity_of(port)[0] for port in self.netlist.ports if port in self.activity)
        if rate <= 0:
            fail(f"{self.run}: no clock toggles")
        period_ns = 2e9 / rate
        return period_ns, self.figures["workload_ns"] / period_ns


def mw(value):
    return f"{value:10.4f}"


def class_table(level, title):
    lines = [title, f"{'class':30}{'cells':>8}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}{'share':>8}"]
    for kind in CLASSES:
        internal, switching, leakage, total, cells = level.sums[kind]
        if not cells and not total and (kind != "SRAM allowance" or not level.sram_count):
            continue
        if kind in ("SRAM allowance", "bank tiles"):
            count = level.sram_count if kind == "SRAM allowance" else len(level.tiles)
            lines.append(f"{kind:30}{count:>8}{'':>30}{mw(total)}{100 * total / level.total:7.1f}%")
        else:
            lines.append(f"{kind:30}{cells:>8}{mw(internal)}{mw(switching)}{mw(leakage)}{mw(total)}{100 * total / level.total:7.1f}%")
    lines.append(f"{'classes':30}{'':>38}{mw(level.total)}")
    lines.append(f"{'report power_mw':30}{'':>38}{mw(level.figures['power_mw'])}")
    return lines


def leakage_table(level):
    total = sum(level.leakage.values())
    lines = [f"leakage of {level.top} by threshold voltage (mW)"]
    for vt in ("L", "R", "SL", "SRAM"):
        if vt in level.leakage:
            label = {"L": "LVT (_L)", "R": "RVT (_R)", "SL": "SLVT (_SL)", "SRAM": "SRAM"}[vt]
            lines.append(f"  {label:28}{mw(level.leakage[vt])}{100 * level.leakage[vt] / total:7.1f}%")
    lines.append(f"  {'leakage':28}{mw(total)}")
    lines.append(f"  {'report leakage_power_mw':28}{mw(level.figures['leakage_power_mw'])}")
    return lines


def gating_table(level):
    lines = [f"clock gating of {level.top} (mW; sinks are the registers, gates and blocks that leaf buffers drive)",
             f"  {'group':38}{'cells':>8}{'internal':>10}{'total':>10}{'sinks':>8}"]
    for group in ("registers behind a gate", "free clock, enable in synthesis", "free clock, no enable", "clock gates",
                  "upper clock buffers on the free clock", "leaf clock buffers on the free clock",
                  "upper clock buffers behind a gate", "leaf clock buffers behind a gate"):
        cells, internal, total, sinks = level.gating[group]
        lines.append(f"  {group:38}{cells:>8}{mw(internal)}{mw(total)}{sinks if 'leaf' in group else '':>8}")
    for group, counts in sorted(level.sinks.items()):
        lines.append(f"  sinks of {group}: " + ", ".join(f"{kind} {count}" for kind, count in counts.most_common()))
    return lines


def register_table(level, most):
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage) in level.instances.items():
        if level.classes[name] != "registers":
            continue
        group = re.sub(r"\$.*$", "", name)
        group = re.sub(r"\[\d+\]", "", group)
        values = groups[group]
        values[0] += 1
        values[1] += internal
        values[2] += switching
        values[3] += leakage
    ordered = sorted(groups.items(), key=lambda item: -sum(item[1][1:]))
    lines = [f"registers of {level.top} by name (the {min(most, len(ordered))} largest of {len(ordered)}, mW)",
             f"  {'register':52}{'bits':>6}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}"]
    for group, (bits, internal, switching, leakage) in ordered[:most]:
        lines.append(f"  {group:52}{bits:>6}{mw(internal)}{mw(switching)}{mw(leakage)}{mw(internal + switching + leakage)}")
    return lines


def unit_table(level):
    columns = ["registers", "clock tree and clock gates", "hold cells", "repeaters and buffers", "port buffers", "other logic"]
    short = ["registers", "clock", "hold", "repeaters", "ports", "logic"]
    sums = collections.defaultdict(lambda: collections.Counter())
    for name, (master, internal, switching, leakage) in level.instances.items():
        kind = level.classes[name]
        if kind in ("taps and fill", "bank tiles"):
            continue
        sums[level.units[name]][kind] += internal + switching + leakage
    lines = [f"power of {level.top} by unit (mW); cells without a unit in their name take that of the nearest named register",
             f"  {'unit':30}" + "".join(f"{label:>11}" for label in short) + f"{'total':>11}{'share':>8}"]
    ordered = sorted(sums.items(), key=lambda item: -sum(item[1].values()))
    for unit, values in ordered:
        total = sum(values.values())
        lines.append(f"  {unit:30}" + "".join(f"{values[kind]:11.4f}" for kind in columns) +
                     f"{total:11.4f}{100 * total / level.total:7.1f}%")
    tile_each = level.tile_power / len(level.tiles)
    lines.append(f"  {f'bank tiles ({len(level.tiles)})':30}{'':>66}{level.tile_power:11.4f}"
                 f"{100 * level.tile_power / level.total:7.1f}%   ({tile_each:.4f} mW a copy)")
    own = sum(sum(values.values()) for values in sums.values())
    lines.append(f"  {'top level own':30}{'':>66}{own:11.4f}")
    return lines


def block_table(top, tile):
    copies = len(top.tiles)
    own = top.total - top.tile_power
    block = own + copies * tile.total
    lines = [f"block power on the tile run's bench: {top.top} own {own:.4f} + {copies} x {tile.top} {tile.total:.4f}"
             f" = {block:.4f} mW",
             f"  {'class':30}{'top':>10}{'tiles':>10}{'block':>10}{'share':>8}"]
    for kind in CLASSES:
        if kind in ("bank tiles", "taps and fill"):
            continue
        top_part = top.sums[kind][3]
        tile_part = copies * tile.sums[kind][3]
        lines.append(f"  {kind:30}{mw(top_part)}{mw(tile_part)}{mw(top_part + tile_part)}"
                     f"{100 * (top_part + tile_part) / block:7.1f}%")
    lines.append(f"  {'block':30}{mw(own)}{mw(copies * tile.total)}{mw(block)}")
    return lines, block


# Accesses of each tile copy: cycles with ce_in = request_valid & ~scan_en,
# where request_valid is req_valid registered, so as many as req_valid has
def access_table(top, tile, copy):
    period_ns, cycles = top.cycles()
    sram_pin_mw = tile.sums["SRAM clock pin"][3] if tile else None
    lines = [f"SRAM accesses of each tile copy on the workload ({cycles:.0f} cycles of {period_ns:g} ns)",
             f"  {'copy':12}{'accesses':>10}{'rate':>9}{'SRAM clock pin, gated (mW)':>30}"]
    accesses = {}
    for name in top.tiles:
        _, scan_duty = top.activity_of(f"{name}.scan_en")
        if scan_duty != 0:
            fail(f"{name}: scan_en is high in {scan_duty:.4g} of the workload")
        _, duty = top.activity_of(f"{name}.req_valid")
        count = duty * cycles
        if abs(count - round(count)) > WHOLE_CYCLE_TOLERANCE:
            fail(f"{name}: req_valid is high for {count:.3f} cycles, not whole cycles")
        accesses[name] = round(count)
    for name in sorted(accesses, key=lambda name: (-accesses[name], name)):
        rate = accesses[name] / cycles
        gated = f"{rate * sram_pin_mw:30.4f}" if tile else ""
        lines.append(f"  {name:12}{accesses[name]:>10}{100 * rate:8.2f}%{gated}")
    total = sum(accesses.values())
    lines.append(f"  {'all':12}{total:>10}{100 * total / cycles / len(accesses):8.2f}%  (mean of a copy)")
    busiest = max(sorted(accesses), key=lambda name: accesses[name])
    lines.append(f"busiest copy: {busiest}, {accesses[busiest]} accesses")
    if tile and copy:
        if copy not in accesses:
            fail(f"--tile-copy {copy} is no tile copy of {top.top}")
        _, tile_cycles = tile.cycles()
        macro = next(name for name, kind in tile.classes.items() if kind == "SRAM")
        _, duty = tile.activity_of(f"{macro}.ce_in")
        own = duty * tile_cycles
        if abs(own - accesses[copy]) > 1:
            fail(f"{copy}: {accesses[copy]} accesses from the top's req_valid, {own:.1f} from the tile run's ce_in")
        lines.append(f"cross-check: the tile run ({tile.run}) gives {macro}.ce_in high for {own:.1f} of "
                     f"{tile_cycles:.0f} cycles, {copy} from the top's req_valid {accesses[copy]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder of the level")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--tile-run", help="sign-off run of the tile on the same bench, for the block and the accesses")
    parser.add_argument("--tile-netlist", help="the tile's final netlist")
    parser.add_argument("--tile-copy", help="tile copy whose power the tile run measured, for the cross-check")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="the SRAM's Liberty view")
    parser.add_argument("--limits", required=True, help="locked limits with [power] macro_mw")
    parser.add_argument("--registers", type=int, default=12, help="register groups listed")
    parser.add_argument("--out", help="write the tables here as well")
    arguments = parser.parse_args()
    if bool(arguments.tile_run) != bool(arguments.tile_netlist):
        fail("--tile-run and --tile-netlist go together")

    directions = read_directions(arguments.lef)
    levels = []
    tile = None
    if arguments.tile_run:
        tile = Level(arguments, arguments.tile_run, arguments.tile_netlist, directions)
        levels.append(tile)
    level = Level(arguments, arguments.run, arguments.netlist, directions)
    levels.append(level)

    lines = [f"written by scripts/power_classes.py from {', '.join(item.run for item in levels)}", ""]
    for item in levels:
        title = (f"power of {item.top} by class (run {item.run}, {item.name}, "
                 f"workload {item.figures['workload_ns']:.0f} ns, mW)")
        lines += class_table(item, title) + [""] + leakage_table(item) + [""]
        lines += gating_table(item) + [""] + register_table(item, arguments.registers) + [""]
    if level.tiles:
        lines += unit_table(level) + [""]
        if tile:
            block, _ = block_table(level, tile)
            lines += block + [""]
        lines += access_table(level, tile, arguments.tile_copy)
        if arguments.tile_copy and not tile:
            fail("--tile-copy needs --tile-run")
    elif tile:
        fail(f"{level.run}: {level.top} has no tile copies")

    text = "\n".join(lines).rstrip()
    print(text)
    if arguments.out:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        with open(arguments.out, "w") as output:
            output.write(text + "\n")


if __name__ == "__main__":
    main()
