#!/usr/bin/env python3
"""Cells of one level by class at each layout stage, and its buffers by origin, unit and net class."""

import argparse
import collections
import os
import re
import sys

STAGES = ["synth", "floorplan", "gplace", "place", "cts", "groute", "final"]

# Instance names that the layout gives new buffers, by the step that adds them
ORIGINS = [
    ("ports", r"(input|output)\d+$"),
    ("repair: slew", r"load_slew\d+$"),
    ("repair: capacitance", r"max_cap\d+$"),
    ("repair: fanout", r"(fanout|max_fanout)\d+$"),
    ("repair: wire length", r"(max_length|wire)\d+$"),
    ("setup repair", r"(rebuffer|split)\d+$"),
    ("hold repair", r"hold\d+$"),
    ("clock tree", r"(clkbuf_.*|clkload\d+|delaybuf\d+|axil_clk_delay.*|sram_clock_buffer.*)$"),
    ("scan", r"scan_(out_buffer|enable_buffer)_?\d*$"),
]
ORIGIN_ORDER = ["synthesis"] + [name for name, _ in ORIGINS]
NET_CLASSES = ["crossbar request", "crossbar response", "broadcast", "scan hop", "ports", "clock", "reset", "local"]
BROADCAST_FANOUT = 16


def fail(message):
    sys.exit(f"cell_classes: {message}")


# Directions of every pin of every cell and block, from the LEF files
def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            pins = directions.setdefault(macro.group(1), {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", macro.group(2), re.S | re.M):
                found = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[re.sub(r"\[\d+\]$", "", pin.group(1))] = found.group(1).upper() if found else "INPUT"
    if not directions:
        fail("no MACRO in the LEF files")
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[[^\]]*\]|[(){},;.=:]|\d+")


def tokens_of(text):
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            fail(f"cannot parse '{gap.strip()[:40]}'")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        fail(f"cannot parse '{text[position:].strip()[:40]}'")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


# Instances of the one module of a flat netlist: name -> (master, {pin: [nets]})
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, one flat module expected")
    if len(re.findall(r"^\s*endmodule\b", text, re.M)) != 1:
        fail(f"{path}: the module does not end")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    ports = {}
    for statement in body.split(";"):
        words = list(tokens_of(statement))
        if not words:
            continue
        head = words[0]
        if head in ("input", "output", "inout"):
            rest = [word for word in words[1:] if not word.startswith("[") and word != ","]
            for name in rest:
                ports[net_name(name)] = head
            continue
        if head in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if head == "assign":
            fail(f"{path}: assign statements are not handled")
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            fail(f"{path}: cannot parse statement '{' '.join(words[:6])}'")
        master, name = words[0], net_name(words[1])
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                fail(f"{path}: cannot parse the pins of {name}")
            pin = words[index + 1]
            depth = 1
            index += 3
            nets = []
            while depth:
                word = words[index]
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                elif word not in ("{", "}", ",") and not re.match(r"\d+'", word):
                    nets.append(net_name(word))
                index += 1
            pins[pin] = nets
        instances[name] = (master, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances, ports


def cell_class(master):
    kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if re.match(r"(TAPCELL|FILLER|DECAP)", kind):
        return "physical"
    if master in ("ucm_bank",) or master.startswith("fakeram"):
        return "blocks"
    if re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", kind):
        return "registers"
    if kind.startswith("ICG"):
        return "clock gates"
    if kind.startswith("INV"):
        return "inverters"
    if re.match(r"(BUF|HB)", kind):
        return "buffers"
    if kind.startswith("TIE"):
        return "ties"
    return "logic"


def is_repeater(name, master, synthesized):
    kind = cell_class(master)
    if kind == "buffers":
        return True
    return kind == "inverters" and name not in synthesized and origin_of(name, synthesized) is not None


def origin_of(name, synthesized):
    if name in synthesized:
        return "synthesis"
    for origin, pattern in ORIGINS:
        if re.match(pattern, name):
            return origin
    return None


class Netlist:
    def __init__(self, path, directions, synthesized=None):
        self.instances, self.ports = read_netlist(path)
        self.synthesized = set(self.instances) if synthesized is None else synthesized
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                fail(f"{path}: no LEF view of {master} ({name})")
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                for net in nets:
                    if direction == "OUTPUT":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def is_buffer(self, name):
        return name in self.instances and is_repeater(name, self.instances[name][0], self.synthesized)

    def output_nets(self, name, directions):
        master, pins = self.instances[name]
        return [net for pin, nets in pins.items() if directions[master].get(pin) == "OUTPUT" for net in nets]

    # The driver above a chain of buffers, and the net that it drives
    def root(self, buffer):
        name = buffer
        net = self.instances[name][1]["A"][0]
        seen = set()
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", None), net
            if driver[0] == "port" or not self.is_buffer(driver[0]) or driver[0] in seen:
                return driver, net
            seen.add(driver[0])
            net = self.instances[driver[0]][1]["A"][0]

    # End loads of a net, through buffers
    def end_loads(self, net, buffers=None):
        ends = []
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for load in self.loads.get(current, []):
                if load[0] != "port" and self.is_buffer(load[0]):
                    if buffers is not None:
                        buffers.append(load[0])
                    stack.extend(self.instances[load[0]][1].get("Y", []))
                else:
                    ends.append(load)
        return ends


# Unit of every instance: the named register nearest to it, across nets of low fanout
def units_of(netlist):
    units = {}
    frontier = collections.deque()
    for name, (master, _) in netlist.instances.items():
        found = re.match(r"(u_bank_\w+|u_\w+)\.(g_\w+\[\d+\]\.u_\w+)?", name)
        if found:
            unit = found.group(1)
            if found.group(2):
                unit += "." + re.sub(r"\[\d+\]", "[*]", found.group(2))
            units[name] = unit
            frontier.append(name)
        elif master == "ucm_bank":
            units[name] = "tiles"
    neighbours = collections.defaultdict(set)
    for net, driver in netlist.drivers.items():
        loads = netlist.loads.get(net, [])
        if driver[0] == "port" or len(loads) > BROADCAST_FANOUT:
            continue
        for load in loads:
            if load[0] != "port":
                neighbours[driver[0]].add(load[0])
                neighbours[load[0]].add(driver[0])
    while frontier:
        name = frontier.popleft()
        for other in neighbours[name]:
            if other not in units and netlist.instances[other][0] != "ucm_bank":
                units[other] = units[name]
                frontier.append(other)
    return units


def net_class(netlist, root, net, ends, directions):
    driver, pin = root
    pins = [(load, load_pin) for load, load_pin in ends]
    masters = [netlist.instances[load][0] if load != "port" else "port" for load, _ in pins]
    if driver == "port":
        name = pin
        if name in ("clk", "axil_clk"):
            return "clock"
        if name in ("rst_n", "axil_rst_n"):
            return "reset"
        return "ports"
    if any(load == "port" for load, _ in pins):
        return "ports"
    if driver != "undriven":
        driver_class = cell_class(netlist.instances[driver][0])
        if driver_class == "clock gates" or pin == "GCLK":
            return "clock"
    if any(pin_name == "clk" or re.match(r"CLK$", pin_name) for _, pin_name in pins) and \
            all(pin_name in ("clk", "CLK") for _, pin_name in pins):
        return "clock"
    if pins and all(pin_name in ("SI", "scan_in") for _, pin_name in pins):
        return "scan hop"
    if driver != "undriven" and netlist.instances[driver][0] == "ucm_bank":
        return "crossbar response" if pin != "scan_out" else "scan hop"
    if pins and all(pin_name in ("rst_n", "RESETN", "SETN") for _, pin_name in pins):
        return "reset"
    if any(master == "ucm_bank" and pin_name not in ("clk", "rst_n", "scan_en", "scan_in")
           for (load, pin_name), master in zip(pins, masters)):
        return "crossbar request"
    if len(pins) > BROADCAST_FANOUT:
        return "broadcast"
    return "local"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="the level's build folder (synth/, gplace/, ... below it)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stages", nargs="+", default=STAGES)
    parser.add_argument("--detail", default="final", help="stage whose buffers are broken down by unit and net")
    parser.add_argument("--out", help="write the tables here as well")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    lines = []
    netlists = {}
    synthesized = None
    for stage in arguments.stages:
        path = os.path.join(arguments.build, stage, f"{arguments.level}.v")
        netlists[stage] = Netlist(path, directions, synthesized)
        synthesized = netlists[arguments.stages[0]].synthesized

    # Classes at every stage
    classes = ["registers", "clock gates", "inverters", "logic", "ties", "buffers", "repeater inverters"]
    born = {}
    header = f"{'class':24}" + "".join(f"{stage:>10}" for stage in arguments.stages)
    lines += [f"cells of {arguments.level} by class", header]
    counts = {}
    origins = {}
    for stage in arguments.stages:
        netlist = netlists[stage]
        counts[stage] = collections.Counter(
            "repeater inverters" if cell_class(master) == "inverters" and netlist.is_buffer(name) else cell_class(master)
            for name, (master, _) in netlist.instances.items())
        origins[stage] = collections.Counter()
        for name, (master, _) in netlist.instances.items():
            if not netlist.is_buffer(name):
                continue
            born.setdefault(name, stage)
            origin = origin_of(name, synthesized)
            if origin is None:
                fail(f"{stage}: buffer {name} ({master}) has a name of no known origin")
            if origin == "setup repair" and born[name] == "gplace":
                origin = "setup repair (placement)"
            origins[stage][origin] += 1
    for cell in classes:
        lines.append(f"{cell:24}" + "".join(f"{counts[stage][cell]:>10}" for stage in arguments.stages))
    order = ORIGIN_ORDER[:]
    order.insert(order.index("setup repair"), "setup repair (placement)")
    for origin in order:
        if any(origins[stage][origin] for stage in arguments.stages):
            lines.append(f"{'  ' + origin:24}" + "".join(f"{origins[stage][origin]:>10}" for stage in arguments.stages))
    lines.append(f"{'cells':24}" + "".join(
        f"{sum(counts[stage][cell] for cell in classes):>10}" for stage in arguments.stages))
    lines.append(f"{'taps and fill':24}" + "".join(f"{counts[stage]['physical']:>10}" for stage in arguments.stages))
    lines.append(f"{'blocks':24}" + "".join(f"{counts[stage]['blocks']:>10}" for stage in arguments.stages))

    # Buffers of one stage by unit and by net class
    netlist = netlists[arguments.detail]
    units = units_of(netlist)
    by_unit = collections.Counter()
    by_class = collections.Counter()
    by_origin_class = collections.Counter()
    trees = {}
    for name, (master, _) in netlist.instances.items():
        if not netlist.is_buffer(name):
            continue
        root, net = netlist.root(name)
        if net not in trees:
            ends = netlist.end_loads(net)
            trees[net] = (net_class(netlist, root, net, ends, directions), root, ends)
        # A buffer takes the class of what it drives, so that one on the scan
        # branch of a register's output counts as a scan hop
        own_ends = netlist.end_loads(netlist.instances[name][1]["Y"][0])
        kind = net_class(netlist, root, net, own_ends, directions)
        ends = trees[net][2]
        unit = units.get(root[0]) if root[0] not in ("port", "undriven") else None
        if unit is None or unit == "tiles":
            end_units = collections.Counter(units.get(load) for load, _ in ends if load != "port")
            end_units.pop(None, None)
            if kind == "crossbar request" or (unit == "tiles" and kind == "crossbar response"):
                end_units.pop("tiles", None)
            unit = end_units.most_common(1)[0][0] if end_units else ("ports" if root[0] == "port" else "none")
        by_unit[unit] += 1
        by_class[kind] += 1
        by_origin_class[(origin_of(name, synthesized), kind)] += 1
    total = sum(by_unit.values())
    lines += ["", f"buffers and repeater inverters of {arguments.level} at {arguments.detail} by unit (of the register or tile nearest their driver)"]
    for unit, count in by_unit.most_common():
        lines.append(f"  {unit:44}{count:>8}{100.0 * count / total:>7.1f}%")
    lines += ["", f"buffers and repeater inverters of {arguments.level} at {arguments.detail} by net class and origin"]
    origins_seen = [origin for origin in ORIGIN_ORDER if any(by_origin_class[(origin, kind)] for kind in NET_CLASSES)]
    lines.append(f"  {'net class':20}{'all':>8}" + "".join(f"{origin.replace('repair: ', ''):>14}" for origin in origins_seen))
    for kind in NET_CLASSES:
        if by_class[kind]:
            lines.append(f"  {kind:20}{by_class[kind]:>8}" +
                         "".join(f"{by_origin_class[(origin, kind)]:>14}" for origin in origins_seen))
    nets = collections.Counter(tree[0] for tree in trees.values())
    lines.append(f"  buffered nets by the class of all their loads: " + ", ".join(f"{kind} {nets[kind]}" for kind in NET_CLASSES if nets[kind]))

    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as output:
            output.write(text + "\n")


if __name__ == "__main__":
    main()
