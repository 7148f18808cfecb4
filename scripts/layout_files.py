"""Readers for the layout files that the project's own checks use: DEF, LEF, Verilog netlists and the flow's Tcl."""

import ast
import glob
import operator
import os
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7"))
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_OF_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
LAYER_NUMBER = re.compile(r"^M(\d+)$")

# DEF orientations, with the names used in the floorplan documents
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MX90", "FW": "MY90"}


class CannotCheck(Exception):
    """A file that is missing or can't be read, which fails the check that needs it."""


def unescape(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = LAYER_NUMBER.match(layer or "")
    return int(match[1]) if match else None


# LEF

@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)  # name: {"direction", "use", "shapes": [(layer, x1, y1, x2, y2)]}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


def kit_lefs():
    names = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]
    paths = [KIT / "lef" / name for name in names]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise CannotCheck(f"kit LEF missing: {', '.join(missing)} (is FLOW_HOME set?)")
    return paths


def read_lef(paths):
    """{macro name: Master} and {site name: (width, height)} from the LEF files."""
    masters, sites = {}, {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CannotCheck(f"no LEF file {path}")
        master = pin = layer = None
        site = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            head = words[0]
            if head == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif head == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif site and head == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif head == "END" and site and words[1:] == [site]:
                site = None
            elif master is None:
                continue
            elif head == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif head == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif head == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                master.pins[words[1]] = pin
            elif pin is not None and head == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and head == "USE":
                pin["use"] = words[1]
            elif pin is not None and head == "LAYER":
                layer = words[1]
            elif pin is not None and head == "RECT":
                numbers = [float(word) for word in words[1:5]]
                pin["shapes"].append((layer, *numbers))
            elif head == "END" and len(words) == 2 and pin is not None and words[1] in master.pins:
                pin = None
            elif head == "END" and len(words) == 2 and words[1] == master.name:
                master = pin = None
    return masters, sites


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Port:
    name: str
    net: str
    direction: str
    use: str
    layer: str
    layers: set
    x: float
    y: float
    rect: tuple  # (x1, y1, x2, y2) relative to the placed point, in um


@dataclass
class Design:
    name: str
    units: float
    die: tuple
    rows: list  # (x, y, width, height)
    components: dict
    ports: dict
    blockages: list  # (kind, soft, x1, y1, x2, y2)
    nets: dict  # net: [(instance or "PIN", pin)]
    routed_layers: dict  # net: set of layers its wires use
    special_layers: dict  # supply net: set of layers

    @property
    def core(self):
        if not self.rows:
            return self.die
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[0] + row[2] for row in self.rows), max(row[1] + row[3] for row in self.rows))


def _statements(text):
    """(section, words) of each statement of a DEF, sections by name."""
    section = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == section:
            section = None
            words = words[2:]
            if not words:
                continue
        if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES",
                                            "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS", "PINPROPERTIES"):
            section = words[0]
            words = words[2:] if len(words) > 1 and words[1].isdigit() else words[1:]
            if not words:
                continue
        yield section, words


def _after(words, key, count=1):
    index = words.index(key)
    return words[index + 1:index + 1 + count]


def read_def(path, sites=None):
    path = Path(path)
    if not path.is_file():
        raise CannotCheck(f"no DEF file {path}")
    text = path.read_text(errors="replace")
    units, die, name = 1000.0, None, None
    rows, components, ports, blockages, nets, routed, special = [], {}, {}, [], {}, {}, {}
    sites = sites or {}
    for section, words in _statements(text):
        if section is None:
            if words[0] == "DESIGN":
                name = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                x, y = float(words[3]) / units, float(words[4]) / units
                count_x, count_y = int(words[7]), int(words[9])
                step_x = float(words[11]) / units if len(words) > 11 else 0.0
                width, height = sites.get(words[2], (step_x, 0.27))
                rows.append((x, y, max(step_x, width) * count_x, height * count_y))
        elif section == "COMPONENTS" and words[0] == "-":
            status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    index = words.index(key)
                    status = key
                    x, y, orient = float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5]
            components[unescape(words[1])] = Component(unescape(words[1]), words[2], status, x, y, orient)
        elif section == "PINS" and words[0] == "-":
            port_name = unescape(words[1])
            direction = _after(words, "DIRECTION")[0] if "DIRECTION" in words else ""
            use = _after(words, "USE")[0] if "USE" in words else "SIGNAL"
            layer, rect, x, y = None, (0.0, 0.0, 0.0, 0.0), None, None
            if "LAYER" in words:
                index = words.index("LAYER")
                layer = words[index + 1]
                numbers = [float(word) / units for word in words[index + 2:index + 10] if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                rect = tuple(numbers[:4])
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    index = words.index(key)
                    x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
            net = unescape(_after(words, "NET")[0]) if "NET" in words else port_name
            layers = {words[index + 1] for index, word in enumerate(words[:-1]) if word == "LAYER"}
            ports[port_name] = Port(port_name, net, direction, use, layer, layers, x, y, rect)
        elif section == "BLOCKAGES" and words[0] == "-":
            kind = "PLACEMENT" if words[1] == "PLACEMENT" else f"LAYER {words[2]}" if words[1] == "LAYER" else words[1]
            soft = "SOFT" in words or "PARTIAL" in words
            numbers = [float(word) / units for word in words[words.index("RECT") + 1:] if re.fullmatch(r"-?\d+(\.\d+)?", word)] \
                if "RECT" in words else []
            for index in range(0, len(numbers) - 3, 4):
                x1, y1, x2, y2 = numbers[index:index + 4]
                blockages.append((kind, soft, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif section in ("NETS", "SPECIALNETS") and words[0] == "-":
            net = unescape(words[1])
            text_of = " ".join(words[2:])
            head = text_of.split(" + ", 1)[0]
            layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW|SHIELD)\s+(M\d+|Pad)\b", text_of))
            if section == "NETS":
                nets[net] = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                if layers:
                    routed[net] = layers
            else:
                special.setdefault(net, set()).update(layers)
    if die is None:
        raise CannotCheck(f"{path}: no DIEAREA")
    return Design(name, units, die, rows, components, ports, blockages, nets, routed, special)


def placed_box(component, master):
    """The instance's box in um, from its origin, orientation and the master's size."""
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def placed_point(component, master, x, y):
    """A point of the master (x, y from its origin) in the die's frame."""
    width, height = master.width, master.height
    local = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x),
    }[component.orient]
    return component.x + local[0], component.y + local[1]


# Verilog netlists

def _instances(body):
    """{instance: cell} of one module's body."""
    cells = {}
    for statement in body.split(";"):
        match = re.match(r"\s*(\\?[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\(", statement, flags=re.S)
        if match and match[1] not in ("module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"):
            cells[unescape(match[2])] = match[1]
    return cells


def netlist_cells(path):
    """{instance: cell} of a flat structural netlist's top module. Modules with no instances count as black boxes."""
    path = Path(path)
    if not path.is_file():
        raise CannotCheck(f"no netlist {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(errors="replace"), flags=re.S)
    modules = {match[1]: _instances(match[2]) for match in re.finditer(r"\bmodule\s+(\\?[\w$]+)\s*(.*?)\bendmodule\b", text, flags=re.S)}
    if not modules:
        raise CannotCheck(f"{path}: no module")
    used = {cell for cells in modules.values() for cell in cells.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CannotCheck(f"{path}: {len(tops)} top modules ({', '.join(tops[:4])})")
    cells = modules[tops[0]]
    if not cells:
        raise CannotCheck(f"{path}: no cell instances found")
    hierarchy = sorted({cell for cell in cells.values() if modules.get(cell)})
    if hierarchy:
        raise CannotCheck(f"{path}: holds a hierarchy ({', '.join(hierarchy[:4])}); give a flat netlist")
    return cells


# The flow's Tcl settings

_OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv,
              ast.USub: operator.neg, ast.UAdd: operator.pos}


def _arithmetic(text):
    def value(node):
        if isinstance(node, ast.Expression):
            return value(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return node.value
        if isinstance(node, ast.BinOp) and type(node.op) in _OPERATORS:
            return _OPERATORS[type(node.op)](value(node.left), value(node.right))
        if isinstance(node, ast.UnaryOp) and type(node.op) in _OPERATORS:
            return _OPERATORS[type(node.op)](value(node.operand))
        raise ValueError(text)
    result = value(ast.parse(text, mode="eval"))
    return f"{result:g}" if isinstance(result, float) else str(result)


def _words(text):
    """Tcl words of one command, with braces, brackets and quotes kept together."""
    words, current, depth, quoted = [], "", 0, False
    for char in text:
        if char in "{[" and not quoted:
            depth += 1
        elif char in "}]" and not quoted:
            depth -= 1
        elif char == '"' and depth == 0:
            quoted = not quoted
        if char.isspace() and depth == 0 and not quoted:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def _commands(text):
    """Top-level commands of a Tcl file, each as a string; a proc body counts as one command."""
    text = re.sub(r"\\\n", " ", text)
    commands, current, depth = [], "", 0
    for line in text.split("\n"):
        if depth == 0 and line.lstrip().startswith("#"):
            continue
        current += line + "\n"
        depth += line.count("{") + line.count("[") - line.count("}") - line.count("]")
        if depth <= 0:
            if current.strip():
                commands.append(current.strip())
            current, depth = "", 0
    return commands


class Settings:
    """What the flow's Tcl files declare: variables set at top level, and every command with its words."""

    def __init__(self, paths):
        self.paths = [Path(path) for path in paths]
        self.variables = {}
        self.commands = []  # (file, words)
        for path in self.paths:
            if not path.is_file():
                raise CannotCheck(f"no flow settings file {path}")
            for command in _commands(path.read_text(errors="replace")):
                words = [self.substitute(word) for word in _words(command)]
                if not words:
                    continue
                if words[0] == "set" and len(words) == 3:
                    self.variables[words[1]] = words[2]
                self.commands.append((path, words))

    def substitute(self, word):
        if word.startswith("{") and word.endswith("}") and not word.startswith("{*}"):
            return word[1:-1].strip()
        word = re.sub(r"\$(?:\{(\w+)\}|(\w+))", lambda match: self.variables.get(match[1] or match[2], match[0]), word)
        for _ in range(4):
            changed = re.sub(r"\[expr\s+\{([^{}\[\]]*)\}\]", lambda match: self._expr(match), word)
            changed = re.sub(r"\[list\s+([^\[\]]*)\]", lambda match: match[1].strip(), changed)
            if changed == word:
                break
            word = changed
        return word

    def _expr(self, match):
        try:
            return _arithmetic(match[1].strip())
        except (ValueError, SyntaxError, ZeroDivisionError):
            return match[0]

    def calls(self, name):
        return [words for _, words in self.commands if words[0] == name]

    def option(self, words, option):
        if option in words:
            index = words.index(option)
            if index + 1 < len(words):
                return words[index + 1]
        return None


# Results and open items

class Report:
    """Prints each item as PASS or FAIL, and reads the project's list of open items for this script's rows."""

    def __init__(self, script):
        self.script = script
        self.failed, self.passed, self.opened = [], [], []
        self.rows = {}
        # The project keeps one list, in either place that sign-off reads
        lists = [path for path in (ROOT / "tb" / "pending", ROOT / "signoff" / "pending") if path.is_file()]
        if lists and os.environ.get("OWN_CHECKS_PENDING", "1") != "0":
            for line in lists[0].read_text().splitlines():
                parts = line.split(None, 1)
                if parts and not parts[0].startswith("#") and parts[0].startswith(f"{script}/"):
                    self.rows[parts[0][len(script) + 1:]] = parts[1].strip() if len(parts) > 1 else ""
        self.used = set()

    def _open_row(self, item):
        for pattern, reason in self.rows.items():
            if re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), item):
                self.used.add(pattern)
                return reason
        return None

    def item(self, name, passed, text):
        if passed:
            self.passed.append(name)
            print(f"PASS  {name}: {text}")
            return
        reason = self._open_row(name)
        if reason is not None:
            self.opened.append(name)
            print(f"FAIL  {name}: {text}\n      open in the pending list: {reason}")
        else:
            self.failed.append(name)
            print(f"FAIL  {name}: {text}")

    def cannot(self, name, error):
        self.item(name, False, f"could not be checked: {error}")

    def finish(self):
        # A row is stale when this run checked its items and none failed
        for pattern in sorted(set(self.rows) - self.used):
            if not any(re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), item) for item in self.passed):
                continue
            self.failed.append(f"pending/{pattern}")
            print(f"FAIL  pending/{pattern}: the row {self.script}/{pattern} of the pending list covers no failing item; remove it")
        if not self.passed and not self.failed and not self.opened:
            print(f"FAIL  {self.script}: nothing was checked")
            return 1
        verdict = "FAIL" if self.failed else "OPEN" if self.opened else "PASS"
        print(f"{self.script.upper()} {verdict}: {len(self.passed)} passed, {len(self.failed)} failed, {len(self.opened)} open")
        return 1 if self.failed else 0


def toml_files(level):
    """[files] of a level's sign-off configuration."""
    import tomllib
    path = ROOT / "signoff" / f"{level}.toml"
    with open(path, "rb") as stream:
        return tomllib.load(stream).get("files", {})


def first_existing(patterns):
    for pattern in patterns:
        found = sorted(glob.glob(str(ROOT / pattern)))
        if found:
            return Path(found[0])
    return None


if __name__ == "__main__":
    sys.exit("layout_files.py is a module of the project's checks")
