"""Pictures of the routed tevel_ucm from its DEF: floorplan, crossbar routes and power grid."""

import argparse
import collections
import hashlib
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SCRIPT = "flow/top/pictures.py"
TILE_MASTER = "ucm_bank"
BUFFER = re.compile(r"^BUF")
# Inverters that repair added as repeaters, in pairs; synthesis names its
# cells _N_ and logic rebuilt by repair is named remapN
REPEATER_INVERTER = re.compile(r"^INV")
SYNTHESIZED_NAME = re.compile(r"^(_\d+_|remap\d+)$")

LAYER_COLOURS = {
    "M1": 0x909090, "M2": 0xa07840, "M3": 0x2ca02c, "M4": 0x1f5fd0,
    "M5": 0xd62728, "M6": 0xc040c0, "M7": 0x00a0a0, "M8": 0x3050ff, "M9": 0xff8c00,
}
TILE_FILL = 0xd8e4f8
TILE_FRAME = 0x4060a0
WEST_FILL = 0xe0f0d8
CHANNEL_FILL = 0xfbf0c8
INK = 0x202020
GREY = 0xb4b4b4

# Pin groups of the block's edges, as the floorplan constrains them
PIN_GROUPS = [
    ("west", re.compile(r"^req_t"), "req_t*", 0x1f5fd0),
    ("east", re.compile(r"^res_t"), "res_t*", 0xd62728),
    ("north", re.compile(r"^(s_axil_|axil_clk$|axil_rst_n$)"), "s_axil_*, axil_clk, axil_rst_n", 0x2ca02c),
    ("south", re.compile(r"^(clk$|rst_n$|scan_)"), "clk, rst_n, scan_*", 0xc040c0),
]


# Text alignment: the given point is at the text's left, centre or right, and
# at its top, middle or bottom
LEFT, CENTRE, RIGHT = 0, 1, 2
TOP, MIDDLE, BOTTOM = 0, 1, 2


def fail(message):
    sys.exit(f"pictures: {message}")


def open_input(path, mode="r"):
    try:
        return open(path, mode)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LEF

def read_lef(path, macros):
    """Adds each macro of a LEF file: its size and its pins' directions and shapes."""
    macro = None
    pin = None
    layer = None
    with open_input(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "shapes": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif pin is None and macros.get(words[1]) is macro:
                    macro = None


# DEF

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Design:
    """What the pictures need of a DEF: placement, pins, supply wires and connections.
    Signal routes are read later, only for the nets that a picture draws."""

    def __init__(self, path):
        self.path = path
        self.digest = hashlib.sha256()
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.special_wires = []
        self.special_vias = []
        self.net_pins = {}
        self.net_offsets = {}
        self.instance_nets = {}
        self.read()
        self.name = f"{os.path.basename(path)} (sha256 {self.digest.hexdigest()[:12]})"

    def read(self):
        section = None
        net = None
        in_header = True
        statement = ""
        offset = 0
        with open_input(self.path, "rb") as handle:
            for raw in handle:
                start = offset
                offset += len(raw)
                self.digest.update(raw)
                line = raw.decode()
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                    elif words[0] == "ROW":
                        self.rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                    elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue

                if section == "COMPONENTS":
                    if words[0] != "-" or words[2].startswith(("FILLER", "TAPCELL")):
                        continue
                    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if placed:
                        self.components[words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)),
                                                     placed.group(3))
                elif section == "PINS":
                    statement += line
                    if ";" in line:
                        self.read_pin(statement)
                        statement = ""
                elif section == "SPECIALNETS":
                    if words[0] == "-":
                        net = words[1]
                    self.read_special(net, line)
                elif section == "NETS":
                    if words[0] == "-":
                        net = words[1]
                        in_header = True
                        self.net_offsets[net] = start
                        self.net_pins[net] = []
                        line = line.split(None, 2)[2] if len(words) > 2 else ""
                    if in_header:
                        head = re.split(r"(?:^|\s)\+\s|\bNEW\b|;", line)[0]
                        self.net_pins[net] += CONNECTION.findall(head)
                        in_header = head == line
        if self.units is None or self.die is None:
            fail(f"{self.path} has no UNITS or DIEAREA")
        if not self.net_pins:
            fail(f"{self.path} has no NETS")
        for net, pins in self.net_pins.items():
            for instance, pin in pins:
                self.instance_nets.setdefault(instance, {})[pin] = net

    def read_pin(self, statement):
        if "+ SPECIAL" in statement:
            return
        name = statement.split()[1]
        direction = re.search(r"DIRECTION (\w+)", statement)
        shape = re.search(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not (direction and shape and placed):
            fail(f"pin {name} has no direction, shape or placement")
        x, y = int(placed.group(1)), int(placed.group(2))
        box = [int(shape.group(index)) for index in range(2, 6)]
        self.pins[name] = (direction.group(1), shape.group(1), (x + box[0], y + box[1], x + box[2], y + box[3]))

    def read_special(self, net, line):
        """One statement of a supply net: a wire with its width, or a via at a point."""
        found = re.search(r"(?:ROUTED|NEW) (M\d) (\d+)(.*)$", line)
        if not found or "DRCFILL" in line:
            return
        layer, width, rest = found.group(1), int(found.group(2)), found.group(3)
        points = POINT.findall(rest)
        via = re.search(r"\)\s+(\w+)\s*;?\s*$", rest)
        if width > 0 and len(points) == 2:
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            self.special_wires.append((net, layer, width, int(x0), int(y0), int(x1), int(y1)))
        elif via and len(points) == 1:
            self.special_vias.append((net, layer, via.group(1), int(points[0][0]), int(points[0][1])))

    def routes(self, nets):
        """Wire segments of the named nets: name -> [(layer, x0, y0, x1, y1)], in microns."""
        routes = {}
        with open_input(self.path, "rb") as handle:
            for net in sorted(set(nets)):
                handle.seek(self.net_offsets[net])
                text = ""
                for raw in handle:
                    text += raw.decode()
                    if raw.rstrip().endswith(b";"):
                        break
                routes[net] = self.parse_route(net, text)
        return routes

    def parse_route(self, net, text):
        segments = []
        for statement in re.split(r"\+\s+ROUTED\s|\bNEW\s", text)[1:]:
            statement = re.split(r"\s\+\s|;", statement)[0]
            layer = statement.split()[0]
            previous = None
            for x, y in POINT.findall(statement.split("RECT")[0]):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None and (x, y) != previous:
                    segments.append((layer, *(value / self.units for value in (*previous, x, y))))
                previous = (x, y)
        if not segments:
            fail(f"net {net} has no routed wires")
        return segments

    def location(self, instance):
        """Origin of a placed cell, in microns."""
        _, x, y, _ = self.components[instance]
        return x / self.units, y / self.units

    def macro_point(self, instance, macro, x, y):
        """A point of a placed macro, in microns, for the orientations N and FS."""
        origin_x, origin_y = self.location(instance)
        orient = self.components[instance][3]
        if orient == "N":
            return origin_x + x, origin_y + y
        if orient == "FS":
            return origin_x + x, origin_y + macro["size"][1] - y
        fail(f"{instance} is placed {orient}, which the pictures do not draw")


class Netlist:
    """Connectivity of the DEF, with the pin directions of the LEF macros."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros

    def master(self, instance):
        return self.macros[self.design.components[instance][0]]

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.design.pins[pin][0] == "INPUT" else "INPUT"
        master = self.design.components[instance][0]
        if master not in self.macros or pin not in self.macros[master]["pins"]:
            fail(f"no LEF pin {master}/{pin}")
        return self.macros[master]["pins"][pin]["direction"]

    def is_buffer(self, instance):
        if instance == "PIN":
            return False
        master = self.design.components[instance][0]
        return BUFFER.match(master) is not None or (
            REPEATER_INVERTER.match(master) is not None and SYNTHESIZED_NAME.match(instance) is None)

    def buffer_nets(self, instance):
        pins = self.master(instance)["pins"]
        nets = self.design.instance_nets[instance]
        net_in = [nets[name] for name, pin in pins.items() if pin["direction"] == "INPUT" and name in nets]
        net_out = [nets[name] for name, pin in pins.items() if pin["direction"] == "OUTPUT" and name in nets]
        return net_in[0], net_out[0]

    def driver(self, net):
        drivers = [instance for instance, pin in self.design.net_pins[net]
                   if self.direction(instance, pin) == "OUTPUT"]
        if len(drivers) != 1:
            fail(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def loads(self, net):
        return [instance for instance, pin in self.design.net_pins[net] if self.direction(instance, pin) != "OUTPUT"]

    def trace_back(self, net):
        """Nets and buffers from an input pin back to the cell that drives it."""
        nets, buffers = [net], []
        instance = self.driver(net)
        while self.is_buffer(instance):
            buffers.append(instance)
            net = self.buffer_nets(instance)[0]
            nets.append(net)
            instance = self.driver(net)
        return nets, buffers, [instance]

    def trace_forward(self, net):
        """Nets and buffers from an output pin forward to the cells that it reaches."""
        nets, buffers, ends = [], [], []
        queue = [net]
        while queue:
            net = queue.pop()
            nets.append(net)
            for instance in self.loads(net):
                if self.is_buffer(instance):
                    buffers.append(instance)
                    queue.append(self.buffer_nets(instance)[1])
                else:
                    ends.append(instance)
        return nets, buffers, ends


# Floorplan

class Floorplan:
    """The outline as the DEF has it: die, core, tiles, west region and channel, in microns."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        units = design.units
        self.tiles = {}
        tile_width, tile_height = macros[TILE_MASTER]["size"]
        for name, (master, x, y, _) in sorted(design.components.items(), key=lambda item: tile_order(item[0])):
            if master == TILE_MASTER:
                self.tiles[name] = (x / units, y / units, x / units + tile_width, y / units + tile_height)
        if not self.tiles:
            fail(f"no {TILE_MASTER} tile in {design.path}")
        if not design.rows:
            fail(f"no rows in {design.path}")
        boxes = list(self.tiles.values())
        self.die = tuple(value / units for value in design.die)
        self.core = (min(row[0] for row in design.rows) / units, min(box[1] for box in boxes),
                     max(box[2] for box in boxes), max(box[3] for box in boxes))
        south = [box for box in boxes if box[1] == self.core[1]]
        north = [box for box in boxes if box[3] == self.core[3]]
        if not south or not north or len(south) + len(north) != len(boxes):
            fail("the tiles do not stand in two rows along the core's edges")
        self.west_x1 = min(box[0] for box in boxes)
        self.channel = (self.west_x1, max(box[3] for box in south), self.core[2], min(box[1] for box in north))
        self.domain = [name for name in self.tiles if name.startswith("u_bank_d")]
        if not self.domain:
            fail("no domain tile (u_bank_d*)")

    def port_band(self, tile):
        """Box around a tile's signal pins."""
        macro = self.macros[TILE_MASTER]
        points = [self.design.macro_point(tile, macro, x, y)
                  for name, pin in macro["pins"].items() if name not in ("VDD", "VSS")
                  for _, x0, y0, x1, y1 in pin["shapes"] for x, y in ((x0, y0), (x1, y1))]
        return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points),
                max(p[1] for p in points))


def tile_order(name):
    found = re.match(r"u_bank_([dp])(\d+)$", name)
    return (found.group(1), int(found.group(2))) if found else ("z", 0)


def tile_label(name):
    return name.replace("u_bank_", "").upper()


# Crossbar

class Crossbar:
    """The request and response nets at each tile's pins, traced through their
    buffers, and for each pin the register at the far end of its path."""

    def __init__(self, design, netlist, floorplan, macros):
        self.design = design
        self.netlist = netlist
        self.floorplan = floorplan
        self.macro = macros[TILE_MASTER]
        self.macros = macros
        self.tiles = {tile: self.trace(tile) for tile in floorplan.domain}

    def pin_point(self, tile, pin):
        _, x0, y0, x1, y1 = self.macro["pins"][pin]["shapes"][0]
        return self.design.macro_point(tile, self.macro, (x0 + x1) / 2, (y0 + y1) / 2)

    def is_register(self, instance):
        master = self.design.components[instance][0]
        return master == TILE_MASTER or "CLK" in self.macros[master]["pins"]

    def trace(self, tile):
        paths = {}
        for direction, prefix in (("request", "req_"), ("response", "resp_")):
            path = {"nets": [], "buffers": [], "ends": [], "unconnected": [], "registers": set(), "worst": None}
            for pin, net in sorted(self.design.instance_nets.get(tile, {}).items()):
                if not pin.startswith(prefix):
                    continue
                if len(self.design.net_pins[net]) < 2:
                    path["unconnected"].append(pin)
                    continue
                trace = self.netlist.trace_back if direction == "request" else self.netlist.trace_forward
                nets, buffers, ends = trace(net)
                path["nets"] += nets
                path["buffers"] += buffers
                path["ends"] += [end for end in ends if end != "PIN"]
                worst = self.farthest_register(tile, pin, net, direction, path["registers"])
                if worst and (path["worst"] is None or worst["distance"] > path["worst"]["distance"]):
                    path["worst"] = worst
            if not path["nets"] or path["worst"] is None:
                fail(f"{tile} has no traced {direction} nets")
            paths[direction] = path
        return paths

    def farthest_register(self, tile, pin, net, direction, registers):
        """The register whose path to or from the pin is longest, with that path's
        nets; every register that the pin's paths reach is added to registers."""
        point = self.pin_point(tile, pin)
        towards = {net: None}
        stack = [net]
        worst = None
        while stack:
            net = stack.pop()
            if direction == "request":
                cells = [self.netlist.driver(net)]
            else:
                cells = self.netlist.loads(net)
            for instance in cells:
                if instance == "PIN" or instance == tile:
                    continue
                if self.is_register(instance):
                    registers.add(instance)
                    reach = distance(self.design.location(instance), point)
                    if worst is None or reach > worst["distance"]:
                        worst = {"distance": reach, "register": instance, "pin": pin, "last": net}
                    continue
                pins = self.netlist.master(instance)["pins"]
                side = "INPUT" if direction == "request" else "OUTPUT"
                for name, other in self.design.instance_nets[instance].items():
                    if name in pins and pins[name]["direction"] == side and other not in towards:
                        towards[other] = net
                        stack.append(other)
        if worst is None:
            return None
        nets = []
        net = worst["last"]
        while net is not None:
            nets.append(net)
            net = towards[net]
        worst["nets"] = nets
        driven = [self.netlist.driver(net) for net in nets]
        worst["cells"] = [cell for cell in driven if cell not in ("PIN", tile, worst["register"])]
        return worst

    def reach(self, tile):
        return max(self.tiles[tile][direction]["worst"]["distance"] for direction in ("request", "response"))

    def report(self, chosen, routes):
        """Prints each domain tile's longest paths, and how the chosen tiles' nets run."""
        print("tile  request: register to pin (um)  response: pin to register (um)  repeaters at the pins")
        for tile in self.floorplan.domain:
            request = self.tiles[tile]["request"]
            response = self.tiles[tile]["response"]
            print(f"{tile_label(tile):5} {request['worst']['distance']:6.0f} {request['worst']['pin']:16}"
                  f"{response['worst']['distance']:8.0f} {response['worst']['pin']:22}"
                  f"{len(set(request['buffers'])):5} {len(set(response['buffers'])):5}")
        unconnected = sorted({pin for tile in self.floorplan.domain for direction in ("request", "response")
                              for pin in self.tiles[tile][direction]["unconnected"]})
        print(f"domain tile pins that drive nothing at the top: {', '.join(unconnected) or 'none'}")
        for direction in ("request", "response"):
            found = set().union(*(self.tiles[tile][direction]["registers"] for tile in self.floorplan.domain))
            xs = sorted(self.design.location(register)[0] for register in found)
            print(f"{direction} registers of the domain tiles' paths: {len(xs)}, x from {xs[len(xs) // 10]:.0f} to "
                  f"{xs[9 * len(xs) // 10]:.0f} um (10th to 90th percentile), median {xs[len(xs) // 2]:.0f} um")
        channel = self.floorplan.channel
        for role, tile in chosen:
            for direction in ("request", "response"):
                path = self.tiles[tile][direction]
                worst = path["worst"]
                print(f"{role} {tile_label(tile)} {direction}, longest path: {worst['register']} "
                      f"{'to' if direction == 'request' else 'from'} {worst['pin']}, {worst['distance']:.0f} um apart, "
                      f"{len(worst['nets'])} nets, "
                      f"{sum(1 for cell in worst['cells'] if self.netlist.is_buffer(cell))} repeaters")
                for label, nets, cells in (("at the pins", path["nets"], path["buffers"]),
                                           ("longest path", worst["nets"], worst["cells"])):
                    lengths = {}
                    over_rows = 0.0
                    for net in set(nets):
                        for layer, x0, y0, x1, y1 in routes[net]:
                            length = abs(x1 - x0) + abs(y1 - y0)
                            lengths[layer] = lengths.get(layer, 0.0) + length
                            if min(x0, x1) >= self.floorplan.west_x1 and (
                                    max(y0, y1) <= channel[1] or min(y0, y1) >= channel[3]):
                                over_rows += length
                    total = sum(lengths.values())
                    shares = ", ".join(f"{layer} {100 * length / total:.0f}%"
                                       for layer, length in sorted(lengths.items()))
                    buffers = [self.design.location(cell) for cell in set(cells) if self.netlist.is_buffer(cell)]
                    in_channel = sum(1 for x, y in buffers if x >= self.floorplan.west_x1)
                    print(f"  {label}: {len(set(nets))} nets, {total:.0f} um of wire ({shares}), "
                          f"{100 * over_rows / total:.0f}% over the tile rows; {len(buffers)} repeaters, "
                          f"{in_channel} in the channel and {len(buffers) - in_channel} in the west region")


def register_placement(design, macros):
    """Prints where each module's registers lie; the names of registers carry their module."""
    modules = {}
    for name, (master, x, y, _) in design.components.items():
        found = re.match(r"\\?(u_[a-z_]+)\.", name)
        if found and master in macros and "CLK" in macros[master]["pins"]:
            modules.setdefault(found.group(1), []).append((x / design.units, y / design.units))
    if not modules:
        fail("no register of a module found by name")
    print("module            registers  x 10th, median, 90th percentile (um)  y 10th to 90th (um)")
    for module, points in sorted(modules.items()):
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        tenth, ninetieth = len(points) // 10, 9 * len(points) // 10
        print(f"{module:18} {len(points):8}  {xs[tenth]:6.0f} {xs[len(xs) // 2]:6.0f} {xs[ninetieth]:6.0f}"
              f"                    {ys[tenth]:6.0f} {ys[ninetieth]:6.0f}")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Drawing

class Picture:
    """Boxes, paths and texts on layers of our own, drawn by KLayout's layout view."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.layers = {}

    def layer(self, name, fill, frame=None, hollow=False, width=1, z=0):
        """A layer of one style; layers of a higher z are drawn over those of a lower one."""
        if name not in self.layers:
            number = len(self.styles) + 1
            self.styles.append((z, number, fill, fill if frame is None else frame, hollow, width))
            self.layers[name] = self.layout.layer(number, 0)
        return self.layers[name]

    def box(self, layer, x0, y0, x1, y1):
        self.cell.shapes(layer).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def line(self, layer, x0, y0, x1, y1, width):
        self.cell.shapes(layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width, width / 2,
                                                width / 2))

    def text(self, layer, string, x, y, size=None, halign=LEFT, valign=MIDDLE):
        """Text in the view's small fixed font, or, given a height in microns, in a vector font."""
        text = db.DText(string, db.DTrans(db.DVector(x, y)), size or 0, -1 if size is None else 2)
        text.halign = halign
        text.valign = valign
        self.cell.shapes(layer).insert(text)

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.show_layout(self.layout, True)
        view.clear_layers()
        for _, number, fill, frame, hollow, line_width in sorted(self.styles):
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "0")
        view.set_config("text-point-mode", "false")
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 1, 0, box, False)
        print(f"pictures: {path}, {width} x {height} px, {os.path.getsize(path) // 1024} kB")


def draw_outline(picture, floorplan, dy=0.0, regions=True, fill=True, ports=True, bold=()):
    """Die, west region, channel, and the tiles with their port bands."""
    die = picture.layer("die", 0xffffff, INK, hollow=True)
    x0, y0, x1, y1 = floorplan.die
    picture.box(die, x0, y0 + dy, x1, y1 + dy)
    if regions:
        west = picture.layer("west region", WEST_FILL)
        channel = picture.layer("channel", CHANNEL_FILL)
        core = floorplan.core
        picture.box(west, core[0], core[1] + dy, floorplan.west_x1, core[3] + dy)
        cx0, cy0, cx1, cy1 = floorplan.channel
        picture.box(channel, cx0, cy0 + dy, cx1, cy1 + dy)
    tiles = picture.layer("tiles" if fill else "tile outlines", TILE_FILL, TILE_FRAME, hollow=not fill,
                          z=0 if fill else 8)
    chosen = picture.layer("chosen tiles", TILE_FILL, INK, hollow=True, width=3, z=8)
    for tile, (bx0, by0, bx1, by1) in floorplan.tiles.items():
        picture.box(tiles, bx0, by0 + dy, bx1, by1 + dy)
        if tile in bold:
            picture.box(chosen, bx0, by0 + dy, bx1, by1 + dy)
        if ports:
            px0, py0, px1, py1 = floorplan.port_band(tile)
            picture.box(picture.layer("tile ports", 0xd62728), px0, py0 + dy - 0.4, px1, py1 + dy + 0.4)


def draw_names(picture, floorplan, dy, size, backing=False):
    """Tile names, drawn over everything else, on a white box where the picture is busy."""
    labels = picture.layer("tile names", TILE_FRAME, z=10)
    for tile, (bx0, by0, bx1, by1) in floorplan.tiles.items():
        x, y = (bx0 + bx1) / 2, (by0 + by1) / 2 + dy
        if backing:
            half = 0.35 * size * len(tile_label(tile)) + 1.0
            backing_layer = picture.layer("name backing", 0xffffff, z=9)
            picture.box(backing_layer, x - half, y - 0.7 * size, x + half, y + 0.7 * size)
        picture.text(labels, tile_label(tile), x, y, size, CENTRE, MIDDLE)


def draw_floorplan(design, floorplan, path, width):
    picture = Picture()
    draw_outline(picture, floorplan)
    draw_names(picture, floorplan, 0.0, 7.0)
    note = picture.layer("notes", INK, z=10)
    core = floorplan.core
    cx0, cy0, cx1, cy1 = floorplan.channel
    middle = (core[1] + core[3]) / 2
    picture.text(note, "west region", (core[0] + floorplan.west_x1) / 2, middle + 14, None, CENTRE, MIDDLE)
    picture.text(note, f"{floorplan.west_x1 - core[0]:.3f} um wide", (core[0] + floorplan.west_x1) / 2, middle + 8,
                 None, CENTRE, MIDDLE)
    picture.text(note, f"central channel, {cy1 - cy0:.2f} um high", (cx0 + cx1) / 2, (cy0 + cy1) / 2, None,
                 CENTRE, MIDDLE)
    picture.text(note, "red: the tiles' ports", (cx0 + cx1) / 2, (cy0 + cy1) / 2 - 7, None, CENTRE, MIDDLE)

    # Pins by group, each group labelled beside its edge
    x0, y0, x1, y1 = floorplan.die
    placed = {side: [] for side, _, _, _ in PIN_GROUPS}
    for name, (_, layer, box) in sorted(design.pins.items()):
        group = next((group for group in PIN_GROUPS if group[1].match(name)), None)
        if group is None:
            fail(f"pin {name} is in no pin group")
        side, _, _, colour = group
        x = (box[0] + box[2]) / 2 / design.units
        y = (box[1] + box[3]) / 2 / design.units
        picture.box(picture.layer(f"pins {side}", colour, z=5), x - 1.0, y - 1.0, x + 1.0, y + 1.0)
        placed[side].append((x, y, layer))
    for side, _, label, colour in PIN_GROUPS:
        if not placed[side]:
            fail(f"no pin on the {side} edge")
        layers = "/".join(sorted({layer for _, _, layer in placed[side]}))
        text = f"{label} ({len(placed[side])} pins, {layers})"
        xs = [x for x, _, _ in placed[side]]
        ys = [y for _, y, _ in placed[side]]
        layer = picture.layer(f"pin label {side}", colour, z=10)
        if side == "west":
            picture.text(layer, text, x0 + 4, middle, None, LEFT, MIDDLE)
        elif side == "east":
            picture.text(layer, text, x1 - 4, (min(ys) + max(ys)) / 2 + 7, None, RIGHT, MIDDLE)
        elif side == "north":
            picture.text(layer, text, min(xs), y1 + 2, None, LEFT, BOTTOM)
        else:
            picture.text(layer, text, min(xs), y0 - 2, None, LEFT, TOP)

    sizes = f"die {x1 - x0:.3f} x {y1 - y0:.2f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.2f} um"
    picture.text(note, sizes, x1, y0 - 2, None, RIGHT, TOP)
    picture.text(note, f"tevel_ucm floorplan from {design.name}, drawn by {SCRIPT}", x0, y0 - 11, None, LEFT, TOP)
    picture.save(path, db.DBox(x0 - 6, y0 - 19, x1 + 6, y1 + 10), width)


def draw_routes(picture, routes, nets, dy, width):
    for net in set(nets):
        for layer, x0, y0, x1, y1 in routes[net]:
            picture.line(picture.layer(f"route {layer}", LAYER_COLOURS[layer], z=2), x0, y0 + dy, x1, y1 + dy, width)


def draw_marks(picture, design, instances, dy, name, size, hollow, fill=INK):
    layer = picture.layer(name, fill, INK, hollow=hollow, width=1, z=6)
    for instance in set(instances):
        x, y = design.location(instance)
        picture.box(layer, x - size / 2, y - size / 2 + dy, x + size / 2, y + size / 2 + dy)


def draw_legend(picture, x, y, layers, marks=()):
    """One line of layer names in their colours, then the markers with their meaning."""
    for layer in layers:
        picture.text(picture.layer(f"legend {layer}", LAYER_COLOURS[layer], z=10), layer, x, y, None, LEFT, MIDDLE)
        x += 9
    for name, label in marks:
        x += 3
        picture.box(picture.layers[name], x, y - 1.2, x + 2.4, y + 1.2)
        picture.text(picture.layer("notes", INK, z=10), label, x + 4, y, None, LEFT, MIDDLE)
        x += 8 + 3.4 * len(label)
    return x


def draw_crossbar(design, floorplan, crossbar, chosen, routes, path, width):
    picture = Picture()
    x0, y0, x1, y1 = floorplan.die
    step = (y1 - y0) + 22
    note = picture.layer("notes", INK, z=10)
    layers = sorted({segment[0] for segments in routes.values() for segment in segments})
    names = " and ".join(f"{tile_label(tile)} ({role})" for role, tile in chosen)
    for panel, direction in enumerate(("request", "response")):
        dy = -panel * step
        draw_outline(picture, floorplan, dy, regions=False, fill=False, bold=[tile for _, tile in chosen])
        draw_names(picture, floorplan, dy, 6.0)
        for _, tile in chosen:
            traced = crossbar.tiles[tile][direction]
            draw_routes(picture, routes, traced["nets"] + traced["worst"]["nets"], dy, 0.6)
        for _, tile in chosen:
            traced = crossbar.tiles[tile][direction]
            cells = traced["buffers"] + traced["ends"] + traced["worst"]["cells"]
            draw_marks(picture, design, [cell for cell in cells if not crossbar.netlist.is_buffer(cell)], dy,
                       "other gates", 1.8, True)
            draw_marks(picture, design, [cell for cell in cells if crossbar.netlist.is_buffer(cell)], dy,
                       "repeaters", 1.2, False)
            draw_marks(picture, design, [traced["worst"]["register"]], dy, "registers", 4.0, False, 0xffd000)
        pins, way = ("req_*", "from") if direction == "request" else ("resp_*", "to")
        picture.text(note, f"{direction}: {names}, nets at the {pins} pins and the longest path {way} a lane register",
                     x0, y1 + 2 + dy, None, LEFT, BOTTOM)
    bottom = y0 - step
    draw_legend(picture, x0, bottom - 5, layers, [("repeaters", "repeater"), ("other gates", "other gate"),
                                                  ("registers", "lane register")])
    picture.text(note, f"tevel_ucm crossbar routes from {design.name}, drawn by {SCRIPT}", x0, bottom - 11, None,
                 LEFT, TOP)
    picture.save(path, db.DBox(x0 - 6, bottom - 19, x1 + 6, y1 + 10), width)


def draw_power(design, floorplan, macros, path, width):
    picture = Picture()
    x0, y0, x1, y1 = floorplan.die
    step = (y1 - y0) + 22
    note = picture.layer("notes", INK, z=10)
    units = design.units
    thinnest = 0.45

    # M5 and M6: the tiles' straps from their abstract, the top's from the DEF
    macro = macros[TILE_MASTER]
    draw_outline(picture, floorplan, 0.0, regions=False, fill=False, ports=False)
    draw_names(picture, floorplan, 0.0, 6.0, backing=True)
    for tile in floorplan.tiles:
        for net in ("VDD", "VSS"):
            for layer, sx0, sy0, sx1, sy1 in macro["pins"][net]["shapes"]:
                if layer == "M5":
                    ax, ay = design.macro_point(tile, macro, sx0, sy0)
                    bx, by = design.macro_point(tile, macro, sx1, sy1)
                    draw_wire(picture, "M5", abs(bx - ax), (ax + bx) / 2, ay, (ax + bx) / 2, by, 0.0, thinnest)
    for net, layer, wire_width, wx0, wy0, wx1, wy1 in design.special_wires:
        if layer in ("M5", "M6"):
            draw_wire(picture, layer, wire_width / units, wx0 / units, wy0 / units, wx1 / units, wy1 / units,
                      0.0, thinnest)
    picture.text(note, "M5 straps of the tiles (from their abstract) and of the top, and the top's M6 straps",
                 x0, y1 + 2, None, LEFT, BOTTOM)

    # M8 and M9 mesh, with the via stacks that join M8 down to M5
    dy = -step
    draw_outline(picture, floorplan, dy, regions=False, fill=False, ports=False)
    draw_names(picture, floorplan, dy, 6.0, backing=True)
    for net, layer, wire_width, wx0, wy0, wx1, wy1 in design.special_wires:
        if layer in ("M8", "M9"):
            draw_wire(picture, layer, wire_width / units, wx0 / units, wy0 / units, wx1 / units, wy1 / units,
                      dy, thinnest)
    stacks = picture.layer("via stacks", INK, z=6)
    count = 0
    for net, layer, via, vx, vy in design.special_vias:
        if layer == "M7":
            count += 1
            picture.box(stacks, vx / units - 0.5, vy / units - 0.5 + dy, vx / units + 0.5, vy / units + 0.5 + dy)
    if not count:
        fail("no via stacks from M5 to M8 on the supply nets")
    picture.text(note, f"M8 and M9 mesh, and its {count} via stacks from M8 down to M5 (black)", x0, y1 + 2 + dy,
                 None, LEFT, BOTTOM)
    bottom = y0 - step
    x = draw_legend(picture, x0, bottom - 5, ("M5", "M6", "M8", "M9"))
    picture.text(note, f"supply nets VDD and VSS, straps narrower than {thinnest} um drawn {thinnest} um wide",
                 x + 4, bottom - 5, None, LEFT, MIDDLE)
    picture.text(note, f"tevel_ucm power grid from {design.name}, drawn by {SCRIPT}", x0, bottom - 11, None, LEFT, TOP)
    picture.save(path, db.DBox(x0 - 6, bottom - 19, x1 + 6, y1 + 10), width)


def draw_wire(picture, layer, width, x0, y0, x1, y1, dy, thinnest):
    """A straight supply wire, at least thinnest microns wide."""
    half = max(width, thinnest) / 2
    layer_index = picture.layer(f"route {layer}", LAYER_COLOURS[layer], z=2)
    if x0 == x1:
        picture.box(layer_index, x0 - half, y0 + dy, x0 + half, y1 + dy)
    else:
        picture.box(layer_index, x0, y0 - half + dy, x1, y0 + half + dy)


def draw_small(design, floorplan, macros, path, width):
    """The README's picture: the top's cells in grey around the named tiles."""
    picture = Picture()
    draw_outline(picture, floorplan, regions=False)
    draw_names(picture, floorplan, 0.0, 7.0)
    cells = picture.layer("cells", GREY)
    for instance, (master, x, y, _) in design.components.items():
        if master != TILE_MASTER and master in macros and macros[master]["size"]:
            cell_width, cell_height = macros[master]["size"]
            picture.box(cells, x / design.units, y / design.units, x / design.units + cell_width,
                        y / design.units + cell_height)
    x0, y0, x1, y1 = floorplan.die
    note = picture.layer("notes", INK, z=10)
    picture.text(note, f"drawn by {SCRIPT}", x0, y0 - 3, None, LEFT, TOP)
    picture.text(note, f"from {design.name}", x0, y0 - 14, None, LEFT, TOP)
    picture.save(path, db.DBox(x0 - 3, y0 - 27, x1 + 3, y1 + 3), width)


def start_cells(path):
    """Instance names of a start DEF's components."""
    names = set()
    inside = False
    with open_input(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1])
    if not names:
        fail(f"{path} has no components")
    return names


def draw_eco(design, floorplan, macros, start, start_path, path, width):
    """The cells that an ECO added, over the start's cells in grey."""
    picture = Picture()
    draw_outline(picture, floorplan, regions=False)
    draw_names(picture, floorplan, 0.0, 7.0)
    cells = picture.layer("start cells", GREY)
    added = picture.layer("added cells", 0xd62728, z=6)
    registers = picture.layer("new registers", 0x1f5fd0, z=7)
    counts = {"added": 0, "registers": 0}
    for instance, (master, x, y, _) in design.components.items():
        if master == TILE_MASTER or master not in macros or not macros[master]["size"] \
                or master.startswith(("FILLER", "TAPCELL")):
            continue
        cell_width, cell_height = macros[master]["size"]
        x0, y0 = x / design.units, y / design.units
        if instance in start:
            picture.box(cells, x0, y0, x0 + cell_width, y0 + cell_height)
            continue
        counts["added"] += 1
        layer = added
        if master.startswith("SDF"):
            layer = registers
            counts["registers"] += 1
        # Drawn larger than life, so that single cells show at this scale
        picture.box(layer, x0 - 0.6, y0 - 0.6, x0 + cell_width + 0.6, y0 + cell_height + 0.6)
    if not counts["added"]:
        fail(f"{design.path} adds no cell to {start_path}")
    x0, y0, x1, y1 = floorplan.die
    note = picture.layer("notes", INK, z=10)
    picture.text(note, f"red: {counts['added'] - counts['registers']} cells added, blue: {counts['registers']} new "
                 f"registers, grey: the start's cells", x0, y0 - 3, None, LEFT, TOP)
    picture.text(note, f"{design.name} against its start, drawn by {SCRIPT}", x0, y0 - 14, None, LEFT, TOP)
    picture.save(path, db.DBox(x0 - 3, y0 - 27, x1 + 3, y1 + 3), width)


UNIT_COLOURS = [
    ("requesters' queues", r"^u_probe_xbar\.g_requester\[\d+\]\.u_requester\.(queue_|seen_head|read_ptr|write_ptr)", 0x9467bd),
    ("requesters' request registers", r"^u_probe_xbar\.g_requester\[\d+\]\.u_requester\.(req_|last_)", 0x1f5fd0),
    ("requesters' response registers", r"^u_probe_xbar\.g_requester\[\d+\]\.u_requester\.(probe_|return_|flight_)", 0xd62728),
    ("register file", r"^u_control\.(u_regs|u_sync_axil)\.", 0x2ca02c),
    ("path probe", r"^u_path_probe\.", 0xff7f0e),
    ("request port", r"^u_req_in\.", 0x17becf),
]


def draw_units(design, floorplan, macros, path, width):
    """Registers of the units that placement regions or the crossbar concern, over the other cells in grey."""
    picture = Picture()
    draw_outline(picture, floorplan, regions=False)
    draw_names(picture, floorplan, 0.0, 7.0)
    cells = picture.layer("cells", GREY)
    layers = [(name, re.compile(pattern), picture.layer(name, colour, z=6)) for name, pattern, colour in UNIT_COLOURS]
    counts = collections.Counter()
    for instance, (master, x, y, _) in design.components.items():
        if master == TILE_MASTER or master not in macros or not macros[master]["size"] \
                or master.startswith(("FILLER", "TAPCELL")):
            continue
        cell_width, cell_height = macros[master]["size"]
        x0, y0 = x / design.units, y / design.units
        name = instance.replace("\\", "")
        unit = next(((label, layer) for label, pattern, layer in layers
                     if master.startswith("SDF") and pattern.search(name)), None)
        if unit is None:
            picture.box(cells, x0, y0, x0 + cell_width, y0 + cell_height)
            continue
        counts[unit[0]] += 1
        picture.box(unit[1], x0 - 0.4, y0 - 0.4, x0 + cell_width + 0.4, y0 + cell_height + 0.4)
    for label, _, _ in UNIT_COLOURS:
        if not counts[label]:
            fail(f"{design.path} has no register of the unit {label}")
    x0, y0, x1, y1 = floorplan.die
    note = picture.layer("notes", INK, z=10)
    keys = [f"{label} {counts[label]}" for label, _, _ in UNIT_COLOURS]
    picture.text(note, "registers: " + ", ".join(keys[:3]), x0, y0 - 3, None, LEFT, TOP)
    picture.text(note, ", ".join(keys[3:]) + "; purple, blue, red, green, orange, cyan in that order",
                 x0, y0 - 14, None, LEFT, TOP)
    picture.text(note, f"{os.path.basename(design.path)} (sha256 {design.digest.hexdigest()[:12]}), the other "
                 f"cells grey, drawn by {SCRIPT}", x0, y0 - 25, None, LEFT, TOP)
    picture.save(path, db.DBox(x0 - 3, y0 - 38, x1 + 3, y1 + 3), width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/tevel_ucm/final/tevel_ucm.def")
    parser.add_argument("--tile-lef", default="build/ucm_bank/views/ucm_bank.lef")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", default="doc/images")
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--small-width", type=int, default=480)
    parser.add_argument("--eco-start", help="the start DEF of an ECO: draws only the cells that the ECO added")
    parser.add_argument("--eco-name", default="tevel_ucm_eco.png", help="file name of the ECO's picture")
    parser.add_argument("--units-name", help="also draws the registers of the crossbar and the regions' units")
    arguments = parser.parse_args()

    macros = {}
    for vt in ("L", "SL", "R"):
        read_lef(os.path.join(arguments.platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"), macros)
    read_lef(arguments.tile_lef, macros)
    if TILE_MASTER not in macros:
        fail(f"{arguments.tile_lef} has no macro {TILE_MASTER}")

    design = Design(arguments.def_file)
    floorplan = Floorplan(design, macros)
    if arguments.eco_start:
        os.makedirs(arguments.out, exist_ok=True)
        print(f"pictures: {design.path}, sha256 {design.digest.hexdigest()}")
        draw_eco(design, floorplan, macros, start_cells(arguments.eco_start), arguments.eco_start,
                 os.path.join(arguments.out, arguments.eco_name), arguments.width)
        return
    netlist = Netlist(design, macros)
    print(f"pictures: {design.path}, sha256 {design.digest.hexdigest()}, {len(design.components)} placed cells and "
          f"blocks, {len(floorplan.tiles)} tiles")
    register_placement(design, macros)

    # The farthest domain tile has the longest path between a lane register and
    # its pins; the nearest has the shortest longest path
    crossbar = Crossbar(design, netlist, floorplan, macros)
    ranked = sorted(floorplan.domain, key=crossbar.reach)
    chosen = [("farthest", ranked[-1]), ("nearest", ranked[0])]
    nets = [net for _, tile in chosen for direction in ("request", "response")
            for net in crossbar.tiles[tile][direction]["nets"] + crossbar.tiles[tile][direction]["worst"]["nets"]]
    routes = design.routes(nets)
    crossbar.report(chosen, routes)

    os.makedirs(arguments.out, exist_ok=True)
    draw_floorplan(design, floorplan, os.path.join(arguments.out, "tevel_ucm_floorplan.png"), arguments.width)
    draw_crossbar(design, floorplan, crossbar, chosen, routes,
                  os.path.join(arguments.out, "tevel_ucm_crossbar.png"), arguments.width)
    draw_power(design, floorplan, macros, os.path.join(arguments.out, "tevel_ucm_power.png"), arguments.width)
    draw_small(design, floorplan, macros, os.path.join(arguments.out, "tevel_ucm_tiles.png"), arguments.small_width)
    if arguments.units_name:
        draw_units(design, floorplan, macros, os.path.join(arguments.out, arguments.units_name), arguments.width)


if __name__ == "__main__":
    main()
