#!/usr/bin/env python3
"""Functional ECO patch: which registers the new netlist changes, and the
gates of their fan-in cones that the routed design lacks.

Signals of both synthesized netlists get a signature from a bit-parallel
simulation of 4,096 random patterns, from ports, register and block outputs
inwards, and a structural hash. A register, clock gate or block input of
the new netlist changes when its signature differs from its namesake's, or,
inside the patched modules, when the SMT solver finds an input on which the
two differ. Its cone is copied gate by gate down to signals that the old
netlist has, each proved equal by the solver, and those are taken from the
routed netlist at the driver (or, for an input port, behind the port's
buffer) that the old netlist gives them. The edits are written as a table
for the layout's ECO script."""

import argparse
import gzip
import hashlib
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE = {"TIEHI": "1", "TIELO": "0"}
DRIVE = re.compile(r"^(.*?)(x\d*p?\d*[A-Za-z]*)_ASAP7_75t_(L|R|SL)$")
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-F_xz]+|[{},]")


def fail(message):
    print(f"eco-cones: FAIL: {message}")
    sys.exit(1)


def base_name(master):
    """Cell function without drive and threshold (NAND2xp5_ASAP7_75t_R: NAND2)."""
    match = DRIVE.match(master)
    return match.group(1) if match else master


def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files, buses kept as bits."""
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].rstrip(";").upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def read_functions(paths):
    """Output functions of the kit's cells: {cell: {pin: expression tree}}."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = parse_function(match.group(1))
    return functions


def parse_function(text):
    """Liberty function to a tree of ('var', name), ('not', x), ('and' | 'or'
    | 'xor', x, y) and ('const', 0 | 1)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            tree = either()
            if take() != ")":
                fail(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        else:
            tree = ("var", token)
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def product():
        tree = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, primary())
        return tree

    def exclusive():
        tree = product()
        while peek() == "^":
            take()
            tree = ("xor", tree, product())
        return tree

    def either():
        tree = exclusive()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, exclusive())
        return tree

    tree = either()
    if peek() is not None:
        fail(f"unread function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {smt(tree[1], names)} {smt(tree[2], names)})"


class Netlist:
    """One flat structural Verilog module: ports, bus widths and instances
    with each pin's bits."""

    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.parse(statement)
        if not self.instances:
            fail(f"{path} holds no instances")

    @staticmethod
    def statements(body):
        """Splits on semicolons outside escaped names."""
        current = []
        index = 0
        while index < len(body):
            character = body[index]
            if character == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end] + " ")
                index = end
                continue
            if character == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(character)
            index += 1
        if "".join(current).strip():
            fail("netlist ends inside a statement")

    def parse(self, statement):
        if not statement:
            return
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "wire", "inout"):
            rest = words[1]
            width = 1
            low = 0
            range_match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            if range_match:
                high, low = int(range_match.group(1)), int(range_match.group(2))
                width = high - low + 1
                rest = range_match.group(3)
            for name in [name.strip() for name in rest.split(",")]:
                self.widths[name] = (width, low) if range_match else None
                if keyword == "input":
                    self.inputs.add(name)
                elif keyword == "output":
                    self.outputs.add(name)
            return
        if keyword == "assign":
            fail(f"{self.path} has an assign statement, which this script does not read")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{self.path}: unread statement {statement[:80]!r}")
        master, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, expression in self.connections(connections):
            pins[pin] = self.bits(expression)
        self.instances[name] = (master, pins)

    @staticmethod
    def connections(text):
        """(pin, expression) of each .PIN(expression)."""
        index = 0
        while True:
            start = text.find(".", index)
            if start < 0:
                return
            open_at = text.index("(", start)
            pin = text[start + 1:open_at].strip()
            depth = 0
            end = open_at
            while True:
                character = text[end]
                if character == "\\":
                    while not text[end].isspace():
                        end += 1
                    continue
                if character == "(":
                    depth += 1
                elif character == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            yield pin, text[open_at + 1:end].strip()
            index = end + 1

    def bits(self, expression):
        """Bits of an expression, most significant first."""
        bits = []
        for token in TOKEN.findall(expression):
            if token in "{},":
                continue
            if "'" in token:
                width_text, value = token.split("'")
                radix = {"b": 2, "h": 16, "d": 10}[value[0]]
                number = int(value[1:].replace("_", ""), radix)
                width = int(width_text)
                bits.extend(f"const{(number >> bit) & 1}" for bit in reversed(range(width)))
                continue
            name = token.lstrip("\\").strip()
            part = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
            if part and not token.startswith("\\"):
                base, high, low = part.group(1), int(part.group(2)), int(part.group(3))
                step = -1 if high >= low else 1
                bits.extend(f"{base}[{bit}]" for bit in range(high, low + step, step))
                continue
            shape = self.widths.get(name)
            if shape:
                width, low = shape
                bits.extend(f"{name}[{bit}]" for bit in reversed(range(low, low + width)))
            else:
                bits.append(name)
        return bits


class Design:
    """A netlist with its drivers, loads and structural hashes."""

    def __init__(self, netlist, lef_pins):
        self.netlist = netlist
        self.lef_pins = lef_pins
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            directions = lef_pins.get(master)
            if directions is None:
                fail(f"{netlist.path}: no LEF for {master}")
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    direction = directions.get(pin_bit, directions.get(pin))
                    if direction is None:
                        fail(f"{netlist.path}: {master} has no pin {pin_bit}")
                    if direction == "OUTPUT":
                        if bit in self.driver:
                            fail(f"{netlist.path}: {bit} has two drivers")
                        self.driver[bit] = (name, pin_bit)
                    else:
                        self.loads[bit].append((name, pin_bit))
        self.port_bits = set()
        for port in netlist.inputs:
            for bit in netlist.bits(port):
                self.port_bits.add(bit)
        self.memo = {}
        self.values = {}

    def leaf(self, bit):
        """Name of a signal that hashing starts from, or None for a gate output."""
        if bit.startswith("const"):
            return bit
        if bit in self.port_bits:
            return "port:" + bit
        driver = self.driver.get(bit)
        if driver is None:
            return "undriven:" + bit
        name, pin = driver
        master = self.netlist.instances[name][0]
        base = base_name(master)
        if base in TIE:
            return "const" + TIE[base]
        if SEQUENTIAL.match(base) or not DRIVE.match(master):
            return f"out:{name}/{pin}"
        return None

    def gate_inputs(self, bit):
        """Driver of a gate output, its output pin and its input (pin, bit)s."""
        name, pin = self.driver[bit]
        master, pins = self.netlist.instances[name]
        directions = self.lef_pins[master]
        inputs = [(input_pin, bits[0]) for input_pin, bits in sorted(pins.items())
                  if directions.get(input_pin) != "OUTPUT" and len(bits) == 1]
        return name, master, pin, inputs

    def cone_order(self, bit):
        """Gate outputs of a signal's cone, inputs first, and its leaves."""
        order = []
        leaves = set()
        seen = set()
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                leaves.add(current)
                continue
            stack.append((current, True))
            for _, input_bit in self.gate_inputs(current)[3]:
                if input_bit not in seen:
                    stack.append((input_bit, False))
        return order, leaves

    def signature(self, bit, functions):
        """Values of a signal over the random patterns."""
        if bit in self.values:
            return self.values[bit]
        order, leaves = self.cone_order(bit)
        for leaf_bit in leaves:
            if leaf_bit not in self.values:
                name = self.leaf(leaf_bit)
                if name == "const0":
                    self.values[leaf_bit] = 0
                elif name == "const1":
                    self.values[leaf_bit] = MASK
                else:
                    self.values[leaf_bit] = random.Random(name).getrandbits(PATTERNS)
        for gate_bit in order:
            if gate_bit in self.values:
                continue
            name, master, pin, inputs = self.gate_inputs(gate_bit)
            tree = functions.get(master, {}).get(pin)
            if tree is None:
                fail(f"no function for {master}/{pin}")
            self.values[gate_bit] = evaluate(tree, {input_pin: self.values[input_bit]
                                                    for input_pin, input_bit in inputs})
        return self.values[bit]

    def smt_cone(self, bit, tag, functions, lines, declared):
        """SMT definitions of a signal's cone; returns its term."""
        order, leaves = self.cone_order(bit)

        def term(net):
            leaf = self.leaf(net)
            if leaf == "const0":
                return "false"
            if leaf == "const1":
                return "true"
            if leaf is not None:
                symbol = "|" + leaf.replace("|", "_") + "|"
                if symbol not in declared:
                    declared.add(symbol)
                    lines.append(f"(declare-const {symbol} Bool)")
                return symbol
            return f"|{tag}:{net}|"

        for leaf_bit in leaves:
            term(leaf_bit)
        for gate_bit in order:
            symbol = term(gate_bit)
            if symbol in declared:
                continue
            declared.add(symbol)
            name, master, pin, inputs = self.gate_inputs(gate_bit)
            names = {input_pin: term(input_bit) for input_pin, input_bit in inputs}
            lines.append(f"(define-fun {symbol} () Bool {smt(functions[master][pin], names)})")
        return term(bit)

    def hash(self, bit):
        """Structural hash of a signal."""
        if bit in self.memo:
            return self.memo[bit]
        stack = [(bit, False)]
        open_bits = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(leaf.encode()).hexdigest()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            directions = self.lef_pins[master]
            inputs = [(input_pin, bits[0]) for input_pin, bits in sorted(pins.items())
                      if directions.get(input_pin) != "OUTPUT" and len(bits) == 1]
            if not expanded:
                if current in open_bits:
                    fail(f"{self.netlist.path}: a loop through {current}")
                open_bits.add(current)
                stack.append((current, True))
                for _, input_bit in inputs:
                    if input_bit not in self.memo:
                        if input_bit in open_bits:
                            fail(f"{self.netlist.path}: a loop through {input_bit}")
                        stack.append((input_bit, False))
                continue
            open_bits.discard(current)
            text = base_name(master) + "/" + pin + ":" + ",".join(
                f"{input_pin}={self.memo[input_bit]}" for input_pin, input_bit in inputs)
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
        return self.memo[bit]

    def endpoints(self):
        """Inputs of registers, clock gates and blocks, and output ports:
        {(name, pin): bit}."""
        points = {}
        for name, (master, pins) in self.netlist.instances.items():
            base = base_name(master)
            if not (SEQUENTIAL.match(base) or not DRIVE.match(master)) or base in TIE:
                continue
            # A clock gate goes by its structure, in the hash of its registers' clocks
            if base.startswith("ICG"):
                continue
            directions = self.lef_pins[master]
            for pin, bits in pins.items():
                if pin == "CLK":
                    continue
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if directions.get(pin_bit, directions.get(pin)) != "OUTPUT":
                        points[(name, pin_bit)] = bit
        for port in self.netlist.outputs:
            for bit in self.netlist.bits(port):
                points[("port", bit)] = bit
        return points


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the frozen release's routed design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files, for cell functions")
    parser.add_argument("--scope", nargs="+", required=True,
                        help="instance paths of the patched modules, whose registers are proved")
    parser.add_argument("--prefix", required=True, help="name prefix of new gates and nets")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--solver-seconds", type=int, default=60)
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    parser.add_argument("--edits", required=True, help="edit table for the layout's ECO script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if shutil.which(args.solver) is None:
        fail(f"the SMT solver {args.solver} is not installed; the cones cannot be proved without it")

    lef_pins = read_lef_pins(args.lef)
    functions = read_functions(args.liberty)
    if not functions:
        fail("no cell functions in the Liberty files")
    old = Design(Netlist(args.old), lef_pins)
    new = Design(Netlist(args.new), lef_pins)
    routed = Design(Netlist(args.routed), lef_pins)
    proofs = {"equal": 0, "different": 0, "undecided": 0}
    mapping = {"taken": 0, "refused": 0}

    def in_scope(name):
        return any(name.startswith(prefix) for prefix in args.scope)

    def prove_equal(new_bit, old_bit, first=None, second=None):
        """True only when the solver proves both signals equal (of the new
        and the old netlist, or of the two designs given)."""
        first = first or new
        second = second or old
        lines = ["(set-logic QF_UF)"]
        declared = set()
        new_term = first.smt_cone(new_bit, "first", functions, lines, declared)
        old_term = second.smt_cone(old_bit, "second", functions, lines, declared)
        return solve(lines, [new_term, old_term])

    def solve(lines, terms):
        lines.append(f"(assert (distinct {terms[0]} {terms[1]}))")
        lines.append("(check-sat)")
        path = f"{args.work}/proof.smt2"
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        try:
            answer = subprocess.run([args.solver, f"-T:{args.solver_seconds}", path], capture_output=True,
                                    text=True, timeout=args.solver_seconds + 30).stdout.strip()
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"the solver did not answer: {error}")
        if answer == "unsat":
            proofs["equal"] += 1
            return True
        if answer == "sat":
            proofs["different"] += 1
        else:
            proofs["undecided"] += 1
        return False

    def same(new_bit, old_bit, prove):
        if new.hash(new_bit) == old.hash(old_bit):
            return True
        if new.signature(new_bit, functions) != old.signature(old_bit, functions):
            return False
        return prove_equal(new_bit, old_bit) if prove else True

    def gated(design, name):
        """(D, clock gate enable, QN) of a register behind a clock gate."""
        pins = design.netlist.instances[name][1]
        gate = design.driver.get(pins["CLK"][0])
        if gate is None or not base_name(design.netlist.instances[gate[0]][0]).startswith("ICG"):
            return None
        return pins["D"][0], design.netlist.instances[gate[0]][1]["ENA"][0], pins["QN"][0]

    def next_signature(design, parts):
        data, enable, output = (design.signature(bit, functions) for bit in parts)
        return (enable & data) | (~enable & ~output & MASK)

    def same_register(name):
        """A gated register's next state, its gate's enable included: synthesis
        may fold some of the enable into D."""
        new_parts, old_parts = gated(new, name), gated(old, name)
        if new.hash(new_parts[0]) == old.hash(old_parts[0]):
            return True
        if next_signature(new, new_parts) != next_signature(old, old_parts):
            return False
        if not in_scope(name):
            return True
        lines = ["(set-logic QF_UF)"]
        declared = set()
        terms = []
        for design, parts, tag in ((new, new_parts, "new"), (old, old_parts, "old")):
            data, enable, output = (design.smt_cone(bit, tag, functions, lines, declared) for bit in parts)
            terms.append(f"(ite {enable} {data} (not {output}))")
        return solve(lines, terms)

    # Old signals by hash and by signature
    old_by_hash = {}
    old_by_signature = defaultdict(list)
    for bit in list(old.driver) + sorted(old.port_bits):
        old_by_hash.setdefault(old.hash(bit), bit)
        old_by_signature[old.signature(bit, functions)].append(bit)

    # Changed, new and removed registers and block inputs
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    added = []
    for key, bit in sorted(new_points.items()):
        if key not in old_points:
            added.append(key)
        elif key[1] == "D" and gated(new, key[0]) and gated(old, key[0]):
            if not same_register(key[0]):
                changed.append(key)
        elif not same(bit, old_points[key], in_scope(key[0])):
            changed.append(key)
    removed = sorted(key for key in old_points if key not in new_points)
    new_registers = sorted({name for name, _ in added if name != "port"})
    for name in new_registers:
        if name in routed.netlist.instances:
            fail(f"new register {name} is already in the routed design")
    for name, _ in removed:
        fail(f"{name} is gone from the new netlist; this script adds and changes registers only")

    # Clock gates, paired through the registers that they clock
    gate_pairs = {}
    gate_scope = defaultdict(bool)
    for name, (master, pins) in new.netlist.instances.items():
        if "CLK" not in pins or name not in old.netlist.instances or base_name(master).startswith("ICG"):
            continue
        new_clock = pins["CLK"][0]
        old_clock = old.netlist.instances[name][1]["CLK"][0]
        new_gate = new.driver.get(new_clock)
        old_gate = old.driver.get(old_clock)
        if new_gate is None and old_gate is None:
            if new_clock != old_clock:
                fail(f"{name} moves from clock {old_clock} to {new_clock}")
            continue
        if new_gate is None or old_gate is None \
                or not base_name(new.netlist.instances[new_gate[0]][0]).startswith("ICG") \
                or not base_name(old.netlist.instances[old_gate[0]][0]).startswith("ICG"):
            fail(f"the clock of {name} changes, and not between clock gates")
        if gate_pairs.setdefault(new_gate[0], old_gate[0]) != old_gate[0]:
            fail(f"clock gate {new_gate[0]} clocks registers of two old gates")
        gate_scope[new_gate[0]] |= in_scope(name)
    for name in new_registers:
        clock = new.netlist.instances[name][1]["CLK"][0]
        if clock not in new.port_bits:
            fail(f"new register {name} is clocked by {clock}, not by a clock port")

    # Where an old signal is in the routed design: at its driver's pin, or
    # for an input port behind the port's buffer
    routed_pins = {}
    for name, (master, pins) in routed.netlist.instances.items():
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                routed_pins[(name, pin_bit)] = bit

    def routed_pin_bit(name, pin):
        bit = routed_pins.get((name, pin))
        if bit is None or bit.startswith("const"):
            return None
        return bit

    # Repair may have rebuilt an old gate under its name, so a routed net
    # stands for the old signal only where the solver proves the two equal.
    def routed_bit(old_bit):
        target = routed_place(old_bit)
        if target is None:
            return None
        if routed.hash(target) != old.hash(old_bit):
            if routed.signature(target, functions) != old.signature(old_bit, functions):
                mapping["refused"] += 1
                return None
            if not prove_equal(target, old_bit, routed, old):
                mapping["refused"] += 1
                return None
        mapping["taken"] += 1
        return target

    def routed_place(old_bit):
        if old_bit.startswith("const"):
            return None
        driver = old.driver.get(old_bit)
        if driver and driver[0] in routed.netlist.instances:
            return routed_pin_bit(*driver)
        if old_bit in old.port_bits:
            loads = routed.loads.get(old_bit, [])
            if len(loads) == 1 and base_name(routed.netlist.instances[loads[0][0]][0]).startswith("BUF"):
                name = loads[0][0]
                outputs = [pin for pin, direction in lef_pins[routed.netlist.instances[name][0]].items()
                           if direction == "OUTPUT"]
                return routed_pin_bit(name, outputs[0])
            if old_bit in routed.port_bits:
                return old_bit
        return None

    # Copy the cones
    edits = []
    created_nets = {}
    created_gates = []
    reused = {}

    def new_net_name(bit):
        return args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", bit)

    def copy_gate(name):
        """Adds a gate of the new netlist, with a net on each output."""
        master, pins = new.netlist.instances[name]
        directions = lef_pins[master]
        gate = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)
        created_gates.append((gate, master))
        outputs = [(pin, bits[0]) for pin, bits in sorted(pins.items()) if directions.get(pin) == "OUTPUT"]
        for _, bit in outputs:
            created_nets[bit] = new_net_name(bit)
            edits.append(("net", created_nets[bit]))
        edits.append(("inst", gate, master))
        for pin, bit in outputs:
            edits.append(("connect", gate, pin, created_nets[bit]))
        for pin, bits in sorted(pins.items()):
            if directions.get(pin) != "OUTPUT":
                edits.append(("connect", gate, pin, materialize(bits[0])))

    def materialize(bit):
        """Routed net that carries the new netlist's signal, copying gates
        as needed."""
        if bit in created_nets:
            return created_nets[bit]
        if bit.startswith("const"):
            fail(f"a constant {bit} feeds a changed cone; tie cells are not copied")
        candidates = []
        if new.hash(bit) in old_by_hash:
            candidates.append((old_by_hash[new.hash(bit)], False))
        candidates += [(old_bit, True) for old_bit in old_by_signature.get(new.signature(bit, functions), [])[:4]]
        for old_bit, prove in candidates:
            target = routed_bit(old_bit)
            if target is None:
                continue
            if not prove or prove_equal(bit, old_bit):
                created_nets[bit] = target
                reused[bit] = (old_bit, target)
                return target
        if bit in new.port_bits:
            fail(f"input port {bit} has no place in the routed design")
        name = new.driver[bit][0]
        master = new.netlist.instances[name][0]
        if SEQUENTIAL.match(base_name(master)) or not DRIVE.match(master):
            fail(f"{bit} comes from {name}, a register or block whose output the routed design lacks")
        copy_gate(name)
        return created_nets[bit]

    # New registers first, so that cones that read them find their nets
    for name in new_registers:
        master, pins = new.netlist.instances[name]
        edits.append(("register", name, master))
        for pin, bits in sorted(pins.items()):
            if lef_pins[master].get(pin) == "OUTPUT":
                created_nets[bits[0]] = new_net_name(bits[0])
                edits.append(("net", created_nets[bits[0]]))
                edits.append(("connect", name, pin, created_nets[bits[0]]))
    for name in new_registers:
        master, pins = new.netlist.instances[name]
        for pin, bits in sorted(pins.items()):
            if lef_pins[master].get(pin) == "OUTPUT":
                continue
            if pin == "CLK":
                edits.append(("clock", name, pin, bits[0]))
            else:
                edits.append(("connect", name, pin, materialize(bits[0])))
    for name, pin in changed:
        bit = new_points[(name, pin)]
        if name == "port":
            fail(f"output port {bit} changes; this script changes registers only")
        edits.append(("rewire", name, pin, materialize(bit)))
    changed_gates = []
    for new_gate, old_gate in sorted(gate_pairs.items()):
        if old_gate not in routed.netlist.instances:
            fail(f"clock gate {old_gate} is not in the routed design")
        new_pins = new.netlist.instances[new_gate][1]
        old_pins = old.netlist.instances[old_gate][1]
        if new_pins["CLK"][0] != old_pins["CLK"][0]:
            fail(f"clock gate {old_gate} takes another clock")
        for pin in ("ENA", "SE"):
            if not same(new_pins[pin][0], old_pins[pin][0], gate_scope[new_gate]):
                changed_gates.append((old_gate, pin))
                edits.append(("rewire", old_gate, pin, materialize(new_pins[pin][0])))

    with open(args.edits, "w") as out:
        out.write("# generated by scripts/eco_cones.py; kind and fields, one edit a line\n")
        for edit in edits:
            out.write("\t".join(edit) + "\n")

    with open(args.report, "w") as out:
        out.write("eco cones\n")
        out.write(f"  old netlist: {args.old}\n  new netlist: {args.new}\n  routed netlist: {args.routed}\n")
        out.write(f"  patched modules: {' '.join(args.scope)}\n")
        out.write(f"  new registers: {len(new_registers)}\n")
        for name in new_registers:
            out.write(f"    {name} {new.netlist.instances[name][0]}\n")
        out.write(f"  changed register and block inputs: {len(changed)}\n")
        for name, pin in changed:
            out.write(f"    {name}/{pin}\n")
        out.write(f"  clock gate inputs rebuilt: {len(changed_gates)}\n")
        for name, pin in changed_gates:
            out.write(f"    {name}/{pin}\n")
        out.write(f"  gates copied: {len(created_gates)}\n")
        counts = defaultdict(int)
        for _, master in created_gates:
            counts[master] += 1
        for master, count in sorted(counts.items()):
            out.write(f"    {master} {count}\n")
        out.write(f"  signals taken from the routed design: {len(reused)} "
                  f"({mapping['refused']} places refused, where the routed net differs)\n")
        out.write(f"  solver: {proofs['equal']} proved equal, {proofs['different']} different, "
                  f"{proofs['undecided']} undecided (copied)\n")
    print(open(args.report).read(), end="")

if __name__ == "__main__":
    main()
