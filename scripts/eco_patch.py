#!/usr/bin/env python3
"""Functional ECO patch for a routed database."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
import time

MASTER_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"x(p\d+|\d+(p\d+)?)f?$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SYMMETRIC = re.compile(r"^((AND|OR|NAND|NOR|XOR|XNOR)\d+|MAJI?)$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_PINS = ("SE", "SI")


class PatchError(Exception):
    pass


def progress(text):
    print(text, flush=True)


# Cell views

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pins = {}
        self.buses = {}

    def direction(self, pin):
        return self.pins[pin][0]

    def inputs(self):
        return [pin for pin, (direction, _, _) in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, (direction, _, _) in self.pins.items() if direction == "OUTPUT"]


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        skip = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif keyword == "OBS":
                    skip = True
                elif keyword == "END" and len(words) == 1:
                    skip = False
                elif keyword == "END" and words[1] == master.name:
                    master = None
                elif keyword == "END" and pin is not None and words[1] == pin[0]:
                    name, direction, use, centre = pin
                    master.pins[name] = (direction, use, centre)
                    bus = re.match(r"^(.*)\[(\d+)\]$", name)
                    if bus:
                        master.buses.setdefault(bus.group(1), []).append(int(bus.group(2)))
                    pin = None
                elif skip:
                    continue
                elif keyword == "CLASS" and pin is None:
                    master.block = words[1] == "BLOCK"
                elif keyword == "SIZE" and pin is None:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif keyword == "PIN":
                    pin = [words[1], "INPUT", "SIGNAL", None]
                elif pin is not None and keyword == "DIRECTION":
                    pin[1] = words[1]
                elif pin is not None and keyword == "USE":
                    pin[2] = words[1]
                elif pin is not None and keyword == "RECT" and pin[3] is None:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    pin[3] = ((x1 + x2) / 2, (y1 + y2) / 2)
    for master in masters.values():
        for bus in master.buses.values():
            bus.sort(reverse=True)
    return masters


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    cell = MASTER_SUFFIX.sub("", match.group(1))
                    pin = None
                    continue
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and cell is not None and pin is not None:
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_term():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    def xor_term():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = sum_term()
            if take() != ")":
                raise PatchError(f"unbalanced Liberty function: {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = sum_term()
    if position != len(tokens):
        raise PatchError(f"unparsed Liberty function: {text}")
    return tree


def family(master):
    base = MASTER_SUFFIX.sub("", master)
    name = DRIVE.sub("", base)
    return "INV" if name == "CKINVDC" else name


def register_family(master):
    name = family(master)
    return "DFFHQN" if name == "SDFH" else name


def kind_of(masters, master):
    view = masters.get(master)
    if view is None:
        raise PatchError(f"no LEF view of {master}")
    if view.block:
        return "macro"
    name = family(master)
    if name == "BUF" or re.match(r"^HB\d$", name):
        return "buffer"
    if name == "INV":
        return "inverter"
    if name in ("TIEHI", "TIELO"):
        return "tie"
    if name.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    if name.startswith("ICG"):
        return "icg"
    return "logic"


# Netlists

class Instance:
    __slots__ = ("name", "odb", "master", "kind", "pins")

    def __init__(self, name, odb, master, kind):
        self.name = name
        self.odb = odb
        self.master = master
        self.kind = kind
        self.pins = {}


def odb_name(text):
    if "\\" in text or "/" in text:
        raise PatchError(f"cannot map the name {text} to the database")
    return text.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        self.read(path)
        self.connect()

    def read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        ranges = {}
        index = 0
        modules = 0

        def expect(token):
            nonlocal index
            if tokens[index] != token:
                raise PatchError(f"{path}: expected '{token}' near '{' '.join(tokens[index - 3:index + 3])}'")
            index += 1

        def reference():
            nonlocal index
            token = tokens[index]
            index += 1
            if token == "{":
                bits = []
                while True:
                    bits.extend(reference())
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect("}")
                    return bits
            if "'" in token:
                width, value = token.split("'")
                base = value[0].lower() if value[0] not in "sS" else value[1].lower()
                digits = value.lstrip("sS")[1:].replace("_", "")
                if re.search(r"[xXzZ]", digits):
                    raise PatchError(f"{path}: unknown constant {token}")
                number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
                count = int(width)
                return ["<%d>" % ((number >> bit) & 1) for bit in range(count - 1, -1, -1)]
            if token.startswith("\\"):
                base = token[1:]
                name = odb_name(base)
            else:
                base = token
                name = token
            if tokens[index] == "[":
                high = int(tokens[index + 1])
                index += 2
                low = high
                if tokens[index] == ":":
                    low = int(tokens[index + 1])
                    index += 2
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            if token in ranges and ranges[token] is not None:
                high, low = ranges[token]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while index < len(tokens):
            token = tokens[index]
            if token == "module":
                modules += 1
                if modules > 1:
                    raise PatchError(f"{path}: more than one module; the netlist must be flat")
                while tokens[index] != ";":
                    index += 1
                index += 1
            elif token == "endmodule":
                index += 1
            elif token in ("input", "output", "inout", "wire"):
                index += 1
                span = None
                if tokens[index] == "[":
                    span = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while True:
                    name = tokens[index]
                    index += 1
                    if span is not None or name not in ranges:
                        ranges[name] = span
                    if token != "wire":
                        if span is None:
                            self.ports[name] = token
                        else:
                            high, low = span
                            step = -1 if high >= low else 1
                            for bit in range(high, low + step, step):
                                self.ports[f"{name}[{bit}]"] = token
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif token == "assign":
                raise PatchError(f"{path}: assign statements are not supported")
            else:
                master_name = token
                raw = tokens[index + 1]
                index += 2
                plain = raw[1:] if raw.startswith("\\") else raw
                odb = odb_name(plain) if raw.startswith("\\") else raw
                kind = kind_of(self.masters, master_name)
                instance = Instance(plain, odb, master_name, kind)
                master = self.masters[master_name]
                expect("(")
                while tokens[index] != ")":
                    expect(".")
                    pin = tokens[index]
                    index += 1
                    expect("(")
                    bits = [] if tokens[index] == ")" else reference()
                    expect(")")
                    if pin in master.pins:
                        if len(bits) > 1:
                            raise PatchError(f"{path}: {plain}/{pin} takes {len(bits)} bits")
                        if bits:
                            instance.pins[pin] = bits[0]
                    elif pin in master.buses:
                        indices = master.buses[pin]
                        if bits and len(bits) != len(indices):
                            raise PatchError(f"{path}: {plain}/{pin} takes {len(bits)} bits, not {len(indices)}")
                        for bit, net in zip(indices, bits):
                            instance.pins[f"{pin}[{bit}]"] = net
                    else:
                        raise PatchError(f"{path}: {master_name} has no pin {pin}")
                    if tokens[index] == ",":
                        index += 1
                expect(")")
                expect(";")
                if plain in self.instances:
                    raise PatchError(f"{path}: instance {plain} appears twice")
                self.instances[plain] = instance
        if modules != 1:
            raise PatchError(f"{path}: no module")

    def connect(self):
        for bit, direction in self.ports.items():
            if direction == "input":
                self.drivers[bit] = ("p", bit)
            else:
                self.loads.setdefault(bit, []).append(("p", bit))
        self.drivers["<0>"] = ("c", 0)
        self.drivers["<1>"] = ("c", 1)
        for instance in self.instances.values():
            master = self.masters[instance.master]
            for pin, net in instance.pins.items():
                if master.direction(pin) == "OUTPUT":
                    if net in self.drivers:
                        raise PatchError(f"{self.path}: net {net} has several drivers")
                    self.drivers[net] = ("i", instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append(("i", instance.name, pin))
            if instance.kind == "register":
                stripped = REGISTER_SUFFIX.sub("", instance.name)
                if stripped in self.registers:
                    raise PatchError(f"{self.path}: two registers named {stripped}")
                self.registers[stripped] = instance

    def is_clock_pin(self, instance, pin):
        use = self.masters[instance.master].pins[pin][1]
        return use == "CLOCK" or pin.lower() == "clk"

    def evaluate(self, algebra, overrides=None):
        """Value of every driven net, leaves first, with some nets' values given."""
        values = dict(overrides or {})
        gate_values = {}
        for start in self.drivers:
            if start in values:
                continue
            stack = [start]
            visiting = set()
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                driver = self.drivers.get(net)
                if driver is None:
                    values[net] = algebra.const(0)
                    stack.pop()
                    continue
                if driver[0] == "c":
                    values[net] = algebra.const(driver[1])
                    stack.pop()
                    continue
                if driver[0] == "p":
                    values[net] = algebra.leaf(("port", driver[1]))
                    stack.pop()
                    continue
                instance = self.instances[driver[1]]
                pin = driver[2]
                if instance.kind == "register":
                    values[net] = algebra.leaf(("reg", REGISTER_SUFFIX.sub("", instance.name), pin))
                elif instance.kind == "macro":
                    values[net] = algebra.leaf(("macro", instance.name, pin))
                elif instance.kind == "icg":
                    values[net] = algebra.leaf(("gclk", instance.name))
                elif instance.kind == "tie":
                    values[net] = algebra.const(1 if family(instance.master) == "TIEHI" else 0)
                else:
                    master = self.masters[instance.master]
                    inputs = master.inputs()
                    pending = [instance.pins[name] for name in inputs
                               if name in instance.pins and instance.pins[name] not in values]
                    if pending:
                        if net in visiting:
                            raise PatchError(f"{self.path}: combinational loop through {instance.name}")
                        visiting.add(net)
                        stack.extend(pending)
                        continue
                    if instance.kind == "buffer":
                        source = instance.pins.get("A")
                        values[net] = values[source] if source is not None else algebra.const(0)
                    else:
                        if instance.name not in gate_values:
                            arguments = {name: values[instance.pins[name]] if name in instance.pins else None
                                         for name in inputs}
                            gate_values[instance.name] = algebra.gate(instance, arguments)
                        values[net] = gate_values[instance.name][pin]
                visiting.discard(net)
                stack.pop()
        return values

    def clock_identity(self, net):
        """The port or clock gate behind a clock net, through buffers and inverters."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "p":
                return "port " + driver[1]
            if driver[0] != "i":
                return None
            instance = self.instances[driver[1]]
            if instance.kind == "icg":
                return "gate " + instance.name
            if instance.kind in ("buffer", "inverter"):
                net = instance.pins.get("A")
                continue
            return None
        return None

    def clock_root(self, identity):
        while identity is not None and identity.startswith("gate "):
            gate = self.instances[identity[5:]]
            identity = self.clock_identity(gate.pins.get("CLK"))
        return identity


# Structural and functional values

class Structure:
    """Cell-level structure, shared between netlists so that equal cones get equal numbers."""

    def __init__(self, masters):
        self.masters = masters
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def const(self, value):
        return self.intern(("const", value))

    def leaf(self, key):
        return self.intern(key)

    def gate(self, instance, arguments):
        name = family(instance.master)
        if SYMMETRIC.match(name):
            inputs = tuple(sorted(value if value is not None else -1 for value in arguments.values()))
        elif GROUPED.match(name):
            groups = {}
            for pin, value in arguments.items():
                groups.setdefault(re.sub(r"\d+$", "", pin), []).append(value if value is not None else -1)
            inputs = tuple(sorted(tuple(sorted(group)) for group in groups.values()))
        else:
            inputs = tuple(sorted((pin, value if value is not None else -1) for pin, value in arguments.items()))
        master = self.masters[instance.master]
        return {pin: self.intern((name, pin, inputs)) for pin in master.outputs()}


class Renamed:
    """Another algebra, with renamed registers read as their database names."""

    def __init__(self, algebra, renames):
        self.algebra = algebra
        self.renames = renames

    def const(self, value):
        return self.algebra.const(value)

    def leaf(self, key):
        if key[0] == "reg" and key[1] in self.renames:
            key = ("reg", self.renames[key[1]], key[2])
        return self.algebra.leaf(key)

    def gate(self, instance, arguments):
        return self.algebra.gate(instance, arguments)


class Aig:
    """And-inverter graph with structural hashing, literals as in AIGER."""

    def __init__(self, functions):
        self.functions = functions
        self.inputs = {}
        self.ands = []
        self.table = {}
        self.variables = 1

    def const(self, value):
        return value

    def leaf(self, key):
        literal = self.inputs.get(key)
        if literal is None:
            literal = 2 * self.variables
            self.variables += 1
            self.inputs[key] = literal
        return literal

    def conjunction(self, left, right):
        if left == 0 or right == 0 or left == right ^ 1:
            return 0
        if left == 1:
            return right
        if right == 1 or left == right:
            return left
        if left < right:
            left, right = right, left
        literal = self.table.get((left, right))
        if literal is None:
            literal = 2 * self.variables
            self.variables += 1
            self.ands.append((literal, left, right))
            self.table[(left, right)] = literal
        return literal

    def build(self, tree, arguments):
        operator = tree[0]
        if operator == "pin":
            value = arguments.get(tree[1])
            return 0 if value is None else value
        if operator == "const":
            return tree[1]
        if operator == "not":
            return self.build(tree[1], arguments) ^ 1
        left = self.build(tree[1], arguments)
        right = self.build(tree[2], arguments)
        if operator == "and":
            return self.conjunction(left, right)
        if operator == "or":
            return self.conjunction(left ^ 1, right ^ 1) ^ 1
        return self.conjunction(self.conjunction(left, right ^ 1) ^ 1, self.conjunction(left ^ 1, right) ^ 1) ^ 1

    def gate(self, instance, arguments):
        functions = self.functions.get(MASTER_SUFFIX.sub("", instance.master))
        if functions is None:
            raise PatchError(f"no Liberty function for {instance.master}")
        return {pin: self.build(tree, arguments) for pin, tree in functions.items()}

    def write(self, path, outputs):
        """Binary AIGER with the inputs renumbered ahead of the AND nodes."""
        order = {0: 0}
        count = 0
        for key in self.inputs:
            count += 1
            order[self.inputs[key] >> 1] = count
        for literal, _, _ in self.ands:
            count += 1
            order[literal >> 1] = count

        def mapped(literal):
            return 2 * order[literal >> 1] + (literal & 1)

        def number(value):
            data = bytearray()
            while value >= 0x80:
                data.append((value & 0x7F) | 0x80)
                value >>= 7
            data.append(value)
            return data

        with open(path, "wb") as aiger:
            aiger.write(f"aig {count} {len(self.inputs)} 0 {len(outputs)} {len(self.ands)}\n".encode())
            for literal in outputs:
                aiger.write(f"{mapped(literal)}\n".encode())
            for literal, left, right in self.ands:
                left, right = sorted((mapped(left), mapped(right)), reverse=True)
                node = mapped(literal)
                aiger.write(number(node - left) + number(left - right))


def simulate(aig, width, seed):
    """Random simulation of every AIG variable, one bit a pattern."""
    generator = random.Random(seed)
    mask = (1 << width) - 1
    values = [0] * aig.variables
    for key in sorted(aig.inputs):
        values[aig.inputs[key] >> 1] = generator.getrandbits(width)
    for literal, left, right in aig.ands:
        first = values[left >> 1] ^ (mask if left & 1 else 0)
        second = values[right >> 1] ^ (mask if right & 1 else 0)
        values[literal >> 1] = first & second
    return values, mask


def read_aiger_outputs(path):
    with open(path, "rb") as aiger:
        header = aiger.readline().split()
        if header[0] != b"aig":
            raise PatchError(f"{path} is not a binary AIGER file")
        latches = int(header[3])
        outputs = int(header[4])
        for _ in range(latches):
            aiger.readline()
        return [int(aiger.readline().split()[0]) for _ in range(outputs)]


def fraig(aig, literals, folder, abc):
    """Merge equivalent nets by SAT sweeping in ABC; unproven pairs stay apart."""
    unique = sorted(set(literals))
    source = os.path.join(folder, "cones.aig")
    result = os.path.join(folder, "cones_fraig.aig")
    aig.write(source, unique)
    command = [abc, "-c", f"&r {source}; &fraig; &w {result}"]
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(result):
        raise PatchError(f"ABC failed on {source}:\n{run.stdout}{run.stderr}")
    reduced = read_aiger_outputs(result)
    if len(reduced) != len(unique):
        raise PatchError(f"ABC returned {len(reduced)} outputs for {len(unique)}")
    merged = dict(zip(unique, reduced))
    return {literal: merged[literal] for literal in literals}


# Placement

class Layout:
    def __init__(self, path, masters):
        self.masters = masters
        self.units = 1000
        self.components = {}
        self.pins = {}
        self.die = (0, 0, 0, 0)
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        with open(path) as layout:
            for line in layout:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        words = text.split()
                        self.die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                    elif text.startswith("COMPONENTS"):
                        section = "components"
                    elif text.startswith("PINS"):
                        section = "pins"
                    elif text.startswith(("NETS", "SPECIALNETS")) and self.components and self.pins:
                        break
                    continue
                if text.startswith("END "):
                    section = None
                    continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if section == "components":
                    self.component(words)
                else:
                    self.pin(words)

    def component(self, words):
        name, master = words[1], words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                self.components[name] = (master, x, y, orient)
                return
        self.components[name] = (master, None, None, "N")

    def pin(self, words):
        name = words[1]
        offset = (0, 0)
        for index, word in enumerate(words):
            if word == "LAYER" and offset == (0, 0):
                x1, y1 = int(words[index + 3]), int(words[index + 4])
                x2, y2 = int(words[index + 7]), int(words[index + 8])
                offset = ((x1 + x2) / 2, (y1 + y2) / 2)
            if word in ("PLACED", "FIXED", "COVER"):
                self.pins[name] = (int(words[index + 2]) + offset[0], int(words[index + 3]) + offset[1])
                return

    def centre(self, odb):
        master, x, y, orient = self.components[odb]
        if x is None:
            return None
        view = self.masters[master]
        width, height = view.width * self.units, view.height * self.units
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x + width / 2, y + height / 2)

    def pin_place(self, odb, pin):
        """A macro pin's place; the cell's centre for standard cells."""
        master, x, y, orient = self.components[odb]
        view = self.masters[master]
        if not view.block or x is None or view.pins[pin][2] is None:
            return self.centre(odb)
        px, py = view.pins[pin][2]
        width, height = view.width, view.height
        if orient in ("FN", "S"):
            px = width - px
        if orient in ("FS", "S"):
            py = height - py
        return (x + px * self.units, y + py * self.units)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# The patch

class NewNet:
    def __init__(self, name):
        self.name = name


class NewCell:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.place = None
        self.spare = None
        self.register = None


class Patch:
    def __init__(self, arguments, masters, base, revision, database, layout):
        self.revision_name = arguments.revision
        self.radius = arguments.spare_radius * layout.units
        self.masters = masters
        self.base = base
        self.revision = revision
        self.database = database
        self.layout = layout
        self.cells = []
        self.nets = []
        self.sites = []
        self.points = []
        self.chains = []
        self.frees = []
        self.removed = []
        self.removed_nets = []
        self.removed_names = set()
        self.built = {}
        self.forbidden = set()
        self.substitutions = {}
        self.inverted = {}
        self.flops = {}
        prefix = f"eco_{self.revision_name}_"
        used = [int(match.group(1)) for name in list(database.instances) + list(database.drivers)
                for match in [re.match(re.escape(prefix) + r"(?:net_)?(\d+)$", name)] if match]
        self.serial = max(used, default=0)

    def fresh(self, kind):
        self.serial += 1
        if kind == "net":
            return f"eco_{self.revision_name}_net_{self.serial}"
        return f"eco_{self.revision_name}_{self.serial}"

    def new_net(self):
        net = NewNet(self.fresh("net"))
        self.nets.append(net)
        return net

    def new_cell(self, master, name=None):
        cell = NewCell(master, name or self.fresh("cell"))
        self.cells.append(cell)
        return cell

    # database views

    def index_database(self, classes):
        database = self.database
        self.clock_nets = set()
        for instance in database.instances.values():
            for pin, net in instance.pins.items():
                if database.masters[instance.master].direction(pin) == "INPUT" and database.is_clock_pin(instance, pin):
                    self.clock_nets.add(net)
            if instance.kind == "icg":
                self.clock_nets.update(net for pin, net in instance.pins.items() if pin == "GCLK")
        self.spare_nets = set()
        for instance in database.instances.values():
            if instance.name.startswith("spare_") and instance.kind == "tie":
                self.spare_nets.update(instance.pins.values())

        # Roots: nets driven by a gate, register, macro, tie or input port, never
        # by a buffer, so that new loads never hang on a repair or hold buffer.
        self.roots = {}
        for net, driver in database.drivers.items():
            if driver[0] == "c" or net in self.clock_nets or net in self.spare_nets or net in self.substitutions:
                continue
            if driver[0] == "i":
                instance = database.instances[driver[1]]
                if instance.kind in ("buffer", "icg") or instance.name.startswith("spare_"):
                    continue
            if driver[0] == "p":
                loads = database.loads.get(net, [])
                if len(loads) == 1 and loads[0][0] == "i" and database.instances[loads[0][1]].kind == "buffer":
                    net = database.instances[loads[0][1]].pins.get("Y", net)
            if net not in classes:
                continue
            self.roots.setdefault(classes[net], []).append(net)
        for candidates in self.roots.values():
            candidates.sort()
        self.ties = {0: [], 1: []}
        for instance in database.instances.values():
            if instance.kind == "tie" and not instance.name.startswith("spare_"):
                for net in instance.pins.values():
                    self.ties[1 if family(instance.master) == "TIEHI" else 0].append(net)
        self.alternatives = {}
        for candidates in list(self.roots.values()) + list(self.ties.values()):
            for net in candidates:
                if len(candidates) > 1:
                    self.alternatives[net] = sorted(candidates)

        # free spare cells: inputs on spare ties and no output net
        self.spares = {}
        for instance in database.instances.values():
            if not instance.name.startswith("spare_") or instance.kind in ("tie",):
                continue
            master = database.masters[instance.master]
            tied = [pin for pin in master.inputs()
                    if instance.pins.get(pin) in self.spare_nets]
            outputs = [pin for pin in master.outputs() if pin in instance.pins]
            clocked = [pin for pin in master.inputs() if database.is_clock_pin(instance, pin)]
            if outputs or len(tied) + len(clocked) != len(master.inputs()):
                continue
            place = self.layout.centre(instance.odb)
            if place is not None:
                self.spares.setdefault(instance.master, []).append((instance.name, place, tied))

        # clock leaves by clock, with the place of their driver
        self.leaves = {}
        for instance in database.instances.values():
            if instance.kind != "register":
                continue
            net = instance.pins.get("CLK")
            if net is None:
                continue
            identity = database.clock_identity(net)
            if identity is None:
                continue
            self.leaves.setdefault(identity, {})[net] = self.driver_place(database, net)
        self.links = self.scan_links()

    def driver_place(self, netlist, net):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "c":
            return None
        if driver[0] == "p":
            return self.layout.pins.get(driver[1])
        instance = netlist.instances[driver[1]]
        return self.layout.pin_place(instance.odb, driver[2])

    def load_place(self, load):
        if load[0] == "p":
            return self.layout.pins.get(load[1])
        instance = self.database.instances[load[1]]
        return self.layout.pin_place(instance.odb, load[2])

    def scan_links(self):
        """Links between neighbouring scan flops, each with its chain."""
        database = self.database
        flops = [instance for instance in database.instances.values()
                 if "SI" in instance.pins and not instance.name.startswith("spare_")]
        source = {}
        for flop in flops:
            net = flop.pins["SI"]
            while True:
                driver = database.drivers.get(net)
                if driver is None or driver[0] != "i":
                    source[flop.name] = driver
                    break
                instance = database.instances[driver[1]]
                if instance.kind == "buffer":
                    net = instance.pins.get("A")
                    continue
                source[flop.name] = driver
                break
        chain = {}
        for flop in flops:
            path = []
            name = flop.name
            while name not in chain:
                path.append(name)
                driver = source.get(name)
                if driver is None:
                    break
                if driver[0] == "p":
                    match = re.match(r"^scan_in\[(\d+)\]$", driver[1])
                    chain[name] = int(match.group(1)) if match else None
                    break
                if driver[1] not in source or driver[1] in path:
                    chain[name] = None
                    break
                name = driver[1]
            value = chain.get(name)
            for step in path:
                chain[step] = value
        links = []
        for flop in flops:
            driver = source.get(flop.name)
            if driver is None or driver[0] != "i" or driver[1] not in source:
                continue
            previous = database.instances[driver[1]]
            links.append((previous.name, flop.name, chain.get(flop.name)))
        links.sort(key=lambda link: link[1])
        return links

    # building cones

    def site_net(self, site):
        if site[0] == "p":
            return site[1]
        return self.database.instances[site[1]].pins.get(site[2])

    def exclusive_site(self, site):
        """Step back from a pin through buffers that feed nothing else."""
        database = self.database
        while True:
            net = self.site_net(site)
            if net is None:
                return site
            loads = database.loads.get(net, [])
            driver = database.drivers.get(net)
            if len(loads) != 1 or driver is None or driver[0] != "i":
                return site
            instance = database.instances[driver[1]]
            if instance.kind != "buffer" or instance.name.startswith("spare_") or net in self.clock_nets:
                return site
            site = ("i", instance.name, "A")

    def build(self, net):
        """A database net, or a new one, that carries the revision's net."""
        literal = self.revision_classes[net]
        if literal in self.built:
            return self.built[literal]
        candidates = [net for net in self.roots.get(literal, []) if net not in self.forbidden]
        if literal == self.database_const[0] or literal == self.database_const[1]:
            result = self.tie(0 if literal == self.database_const[0] else 1)
        elif candidates:
            result = candidates[0]
        elif self.const_is_literal and [net for net in self.roots.get(literal ^ 1, []) if net not in self.forbidden]:
            result = self.invert([net for net in self.roots[literal ^ 1] if net not in self.forbidden][0])
        else:
            result = self.copy(net)
        self.built[literal] = result
        return result

    def tie(self, value):
        if self.ties[value]:
            return sorted(self.ties[value])[0]
        cell = self.new_cell("TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_R")
        output = self.new_net()
        cell.pins["H" if value else "L"] = output
        return output

    def invert(self, net):
        if net not in self.inverted:
            cell = self.new_cell("INVx1_ASAP7_75t_R")
            output = self.new_net()
            cell.pins["A"] = net
            cell.pins["Y"] = output
            self.inverted[net] = output
        return self.inverted[net]

    def copy(self, net):
        revision = self.revision
        driver = revision.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "c":
            return self.tie(driver[1])
        if driver[0] == "p":
            raise PatchError(f"cone input port {driver[1]} is missing from the database")
        instance = revision.instances[driver[1]]
        if instance.kind == "buffer":
            source = instance.pins.get("A")
            return self.build(source) if source is not None else None
        if instance.kind == "register":
            stripped = REGISTER_SUFFIX.sub("", instance.name)
            stripped = self.renames.get(stripped, stripped)
            target = self.database.registers.get(stripped)
            if target is None:
                if stripped in self.base.registers:
                    raise PatchError(f"cone input register {instance.name} is missing from the database")
                return self.flop(stripped).pins[driver[2]]
            raise PatchError(f"register {instance.name} drives no net in the database on {driver[2]}")
        if instance.kind == "macro":
            raise PatchError(f"cone input {instance.name}/{driver[2]} is missing from the database")
        if instance.kind == "icg":
            raise PatchError(f"clock gate {instance.name} is used as data")
        if instance.kind == "tie":
            return self.tie(1 if family(instance.master) == "TIEHI" else 0)
        cell = self.new_cell(instance.master)
        for pin in self.masters[instance.master].outputs():
            if pin in instance.pins:
                output = self.new_net()
                cell.pins[pin] = output
                self.built[self.revision_classes[instance.pins[pin]]] = output
        for pin in self.masters[instance.master].inputs():
            source = instance.pins.get(pin)
            if source is not None:
                cell.pins[pin] = self.build(source)
        return cell.pins[driver[2]]

    def flop(self, stripped):
        """The new register, created once, as a scan flop where the kit has one."""
        if stripped in self.flops:
            return self.flops[stripped]
        instance = self.revision.registers[stripped]
        master = instance.master
        scan = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if scan:
            master = f"SDFHx{scan.group(1)}_ASAP7_75t_{scan.group(2)}"
            if master not in self.masters:
                raise PatchError(f"no scan flop for {instance.master}")
        cell = self.new_cell(master, odb_name(instance.name))
        cell.register = instance
        for pin in self.masters[instance.master].outputs():
            if pin in instance.pins:
                output = self.new_net()
                cell.pins[pin] = output
        self.flops[stripped] = cell
        return cell

    # points

    def compare(self, arguments):
        base, revision, database = self.base, self.revision, self.database
        structure = Structure(self.masters)
        progress("comparing cones by structure")
        base_values = base.evaluate(structure)
        revision_values = revision.evaluate(structure)
        base_points = functional_points(base)
        revision_points = functional_points(revision)

        self.new_registers = sorted(set(revision.registers) - set(base.registers))
        self.gone_registers = sorted(set(base.registers) - set(revision.registers))
        for stripped in self.new_registers:
            if stripped in database.registers:
                raise PatchError(f"new register {stripped} is already in the database")
        for name, instance in revision.instances.items():
            if instance.kind in ("macro", "icg") and name not in base.instances:
                raise PatchError(f"new {instance.kind} {name}: the clock tree and macros are frozen")
        for name, instance in base.instances.items():
            if instance.kind in ("macro", "icg") and name not in revision.instances:
                raise PatchError(f"{instance.kind} {name} is gone from the revision")
        for stripped, instance in revision.registers.items():
            old = base.registers.get(stripped)
            if old is not None and family(old.master) != family(instance.master):
                raise PatchError(f"register {stripped} changes from {old.master} to {instance.master}")

        candidates = []
        for point, net in revision_points.items():
            old = base_points.get(point)
            if old is None or base_values.get(old) != revision_values.get(net):
                candidates.append(point)
        self.structural_changes = len(candidates)
        progress(f"{len(revision_points)} functional points, {len(candidates)} differ in structure, "
                 f"{len(self.new_registers)} new registers, {len(self.gone_registers)} registers gone")

        # Synthesis may keep another name for a register, for example one of two
        # that it merged, and the database keeps the name of its own synthesis.
        # Pair such registers by clock and inputs, assume the rename, and keep
        # it only where the next states then prove equal.
        unmatched_revision = [name for name in sorted(revision.registers) if name not in database.registers]
        unmatched_database = [name for name, instance in sorted(database.registers.items())
                              if name not in revision.registers and not instance.name.startswith("spare_")]
        self.renames = self.pair_renames(unmatched_revision, unmatched_database)
        functions = None if arguments.structural else read_liberty(arguments.liberty)
        while True:
            self.classify(arguments, structure, functions)
            rejected = [new for new, old in self.renames.items() if not self.rename_holds(new, old, revision_points)]
            if not rejected:
                break
            for new in rejected:
                progress(f"register {new} is not a rename of {self.renames[new]}")
                del self.renames[new]
        for new, old in sorted(self.renames.items()):
            progress(f"register {new} is database register {old}, renamed in synthesis")
        self.new_registers = [name for name in self.new_registers if name not in self.renames]
        self.gone_registers = [name for name in unmatched_database if name not in self.renames.values()]

        changed = self.changed_points(candidates, revision_points)
        if changed and not arguments.structural:
            changed = self.rectify(arguments, structure, functions, changed, candidates, revision_points)
        for net in revision.drivers:
            self.revision_classes.setdefault(net, None)
        self.index_database(self.database_classes)
        self.clock_changes = []
        for stripped, instance in sorted(revision.registers.items()):
            old = base.registers.get(stripped)
            if old is None:
                continue
            new_identity = revision.clock_identity(instance.pins.get("CLK"))
            if base.clock_identity(old.pins.get("CLK")) != new_identity:
                self.clock_changes.append((stripped, new_identity))
        basis = "structure" if arguments.structural else "function"
        progress(f"{len(changed)} points differ from the database in {basis}, "
                 f"{len(self.clock_changes)} registers change clock")
        return changed

    def changed_points(self, points, revision_points):
        changed = []
        for point in sorted(points):
            net = revision_points[point]
            site = self.database_site(point)
            if site is None:
                changed.append((point, net, None))
                continue
            current = self.site_net(site)
            if current is not None and self.database_classes.get(current) == self.revision_classes.get(net):
                continue
            changed.append((point, net, site))
        return changed

    # Where one changed signal feeds many points (the shift of a window by a
    # new count, say), copying each point's cone copies every gate after it.
    # Replace the first database nets whose function has gone instead, each
    # by the revision net that agrees with it on nearly every simulated
    # pattern, and keep the replacements only if every point then proves
    # equal or the number of changed points falls.
    def rectify(self, arguments, structure, functions, changed, candidates, revision_points):
        site_nets = {}
        for point in revision_points:
            try:
                site = self.database_site(point)
            except PatchError:
                continue
            if site is not None:
                site_nets.setdefault(self.site_net(site), []).append(point)
        for round_number in range(1, 9):
            pairs = self.substitution_candidates(changed)
            pairs = {net: source for net, source in pairs.items() if net not in self.substitutions}
            if not pairs:
                break
            trial = dict(self.substitutions)
            trial.update(pairs)
            kept = (self.database_classes, self.revision_classes, self.database_literals, self.revision_literals,
                    self.aig)
            # Points outside the candidates and the replaced nets' fan-out keep
            # their proof; scan outputs, for one, differ from the netlist.
            affected = set(candidates)
            for net in self.fanout_nets(trial):
                affected.update(site_nets.get(net, []))
            self.classify(arguments, structure, functions, trial)
            trial_changed = self.changed_points(affected, revision_points)
            progress(f"rectification round {round_number}: {len(pairs)} nets replaced, "
                     f"{len(changed)} changed points before, {len(trial_changed)} after")
            # Each replacement costs at least a cell, as each copied point does.
            if len(changed) - len(trial_changed) < len(pairs):
                (self.database_classes, self.revision_classes, self.database_literals, self.revision_literals,
                 self.aig) = kept
                break
            self.substitutions = trial
            changed = trial_changed
        return changed

    def cone_nets(self, netlist, nets):
        """Nets in the fan-in of the given nets, up to registers, ports and macros."""
        seen = set()
        stack = [net for net in nets if net is not None]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] != "i":
                continue
            instance = netlist.instances[driver[1]]
            if instance.kind in ("logic", "buffer", "inverter"):
                master = netlist.masters[instance.master]
                stack.extend(instance.pins[pin] for pin in master.inputs() if pin in instance.pins)
        return seen

    def substitution_candidates(self, changed):
        database, revision = self.database, self.revision
        database_region = self.cone_nets(database, [self.site_net(site) for _, _, site in changed if site])
        revision_region = self.cone_nets(revision, [net for _, net, _ in changed])
        revision_classes = set(self.revision_classes.values())
        database_classes = set(self.database_classes.values())
        gone = set()
        for net in database_region:
            driver = database.drivers.get(net)
            if driver is None or driver[0] != "i" or net in self.substitutions:
                continue
            instance = database.instances[driver[1]]
            if instance.kind in ("logic", "inverter") and self.database_classes.get(net) not in revision_classes:
                gone.add(net)
        fresh = sorted(net for net in revision_region
                       if self.revision_classes.get(net) is not None
                       and self.revision_classes[net] not in database_classes
                       and revision.drivers.get(net, ("c",))[0] == "i")
        if not gone or not fresh:
            return {}

        # Index the revision's signatures by 64-bit bands, so that a pair that
        # differs in a few patterns shares most bands.
        width = 4096
        band = 64
        limit = width // 100
        values, mask = simulate(self.aig, width, seed=1)

        def signature(literal):
            value = values[literal >> 1]
            return value ^ mask if literal & 1 else value

        # A nearly constant net agrees with every other one, so it takes no partner.
        def telling(value):
            return limit < value.bit_count() < width - limit

        bands = {}
        fresh_signatures = {}
        for net in fresh:
            value = signature(self.revision_literals[net])
            if not telling(value):
                continue
            fresh_signatures[net] = value
            for index in range(0, width, band):
                bands.setdefault((index, (value >> index) & ((1 << band) - 1)), []).append(net)
        partner = {}
        for net in sorted(gone):
            value = signature(self.database_literals[net])
            if not telling(value):
                continue
            counts = {}
            for index in range(0, width, band):
                for source in bands.get((index, (value >> index) & ((1 << band) - 1)), []):
                    counts[source] = counts.get(source, 0) + 1
            best = None
            for source, shared in counts.items():
                if shared * band < width - limit * band:
                    continue
                gap = (value ^ fresh_signatures[source]).bit_count()
                if gap <= limit and (best is None or (gap, source) < best):
                    best = (gap, source)
            if best is not None:
                partner[net] = best[1]

        # Replace the lowest partnered net on each path through the gone
        # functions; a gone net without a partner passes the search upwards.
        below = {}
        chosen = {}

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in below:
                    stack.pop()
                    continue
                inputs = self.gone_inputs(current, gone)
                pending = [item for item in inputs if item not in below]
                if pending:
                    stack.extend(pending)
                    continue
                reached = any(below[item] for item in inputs)
                if current in partner and not reached:
                    chosen[current] = partner[current]
                    reached = True
                below[current] = reached
                stack.pop()

        for net in sorted(gone):
            visit(net)
        return chosen

    def gone_inputs(self, net, gone):
        """The gone nets that feed a net's driver, through buffers."""
        instance = self.database.instances[self.database.drivers[net][1]]
        master = self.database.masters[instance.master]
        found = []
        for pin in master.inputs():
            source = instance.pins.get(pin)
            while source is not None and source not in gone:
                driver = self.database.drivers.get(source)
                if driver is None or driver[0] != "i" or self.database.instances[driver[1]].kind != "buffer":
                    source = None
                    break
                source = self.database.instances[driver[1]].pins.get("A")
            if source is not None:
                found.append(source)
        return found

    def classify(self, arguments, structure, functions, substitutions=None):
        """Equivalence classes of the database's and the revision's nets."""
        revision = Renamed(structure if arguments.structural else None, self.renames)
        if arguments.structural:
            self.database_classes = self.database.evaluate(structure)
            self.revision_classes = self.revision.evaluate(revision)
            self.const_is_literal = False
            self.database_const = {0: structure.const(0), 1: structure.const(1)}
            return

        # Confirm each candidate against the database: a cone that ABC remapped
        # but that still computes the same function needs no edit.
        progress("comparing cones by function (ABC SAT sweeping)")
        aig = Aig(functions)
        revision.algebra = aig
        revision_values = self.revision.evaluate(revision)
        overrides = {net: revision_values[source] for net, source in (substitutions or {}).items()}
        database_values = self.database.evaluate(aig, overrides)
        self.aig = aig
        self.database_literals = database_values
        self.revision_literals = revision_values
        names = sorted(database_values) + sorted(revision_values)
        literals = [database_values[name] for name in sorted(database_values)] + \
                   [revision_values[name] for name in sorted(revision_values)]
        progress(f"cone graph: {len(aig.inputs)} inputs, {len(aig.ands)} and nodes, {len(set(literals))} nets")
        with tempfile.TemporaryDirectory(dir=arguments.work) as folder:
            merged = fraig(aig, literals, folder, arguments.abc)
        split = len(database_values)
        self.database_classes = {name: merged[literal] for name, literal in zip(names[:split], literals[:split])}
        self.revision_classes = {name: merged[literal] for name, literal in zip(names[split:], literals[split:])}
        self.const_is_literal = True
        self.database_const = {0: 0, 1: 1}

    def support(self, netlist, register, renames):
        """Registers, ports and macro pins that a register's inputs read."""
        leaves = set()
        seen = set()
        stack = [net for pin, net in register.pins.items()
                 if netlist.masters[register.master].direction(pin) == "INPUT"
                 and not netlist.is_clock_pin(register, pin) and pin not in SCAN_PINS]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] == "c":
                continue
            if driver[0] == "p":
                leaves.add(("port", driver[1]))
                continue
            instance = netlist.instances[driver[1]]
            if instance.kind == "register":
                stripped = REGISTER_SUFFIX.sub("", instance.name)
                leaves.add(("reg", renames.get(stripped, stripped), driver[2]))
            elif instance.kind in ("macro", "icg"):
                leaves.add((instance.kind, instance.name, driver[2]))
            elif instance.kind != "tie":
                master = netlist.masters[instance.master]
                stack.extend(instance.pins[pin] for pin in master.inputs() if pin in instance.pins)
        return leaves

    def pair_renames(self, revision_names, database_names):
        database, revision = self.database, self.revision
        pairs = {}
        for new in revision_names:
            register = revision.registers[new]
            for old in database_names:
                if old in pairs.values():
                    continue
                before = database.registers[old]
                if register_family(before.master) != register_family(register.master):
                    continue
                if database.clock_identity(before.pins.get("CLK")) != revision.clock_identity(register.pins.get("CLK")):
                    continue
                if self.support(database, before, {}) != self.support(revision, register, {new: old}):
                    continue
                pairs[new] = old
                break
        return pairs

    def rename_holds(self, new, old, revision_points):
        target = self.database.registers.get(old)
        if target is None:
            return False
        for point, net in revision_points.items():
            if point[0] != "reg" or point[1] != new:
                continue
            current = target.pins.get(point[2])
            if current is None or self.database_classes.get(current) != self.revision_classes.get(net):
                return False
        return True

    def database_site(self, point):
        database = self.database
        if point[0] == "port":
            return ("p", point[1])
        if point[0] == "reg":
            instance = database.registers.get(self.renames.get(point[1], point[1]))
            if instance is None:
                if point[1] in self.new_registers:
                    return None
                raise PatchError(f"register {point[1]} is missing from the database")
            return ("i", instance.name, point[2])
        instance = database.instances.get(point[1])
        if instance is None:
            raise PatchError(f"{point[0]} {point[1]} is missing from the database")
        return ("i", instance.name, point[2])

    def make(self, changed):
        # The replacement sources must not read anything downstream of the
        # nets that they replace, or the patch would close a loop.
        self.forbidden = self.fanout_nets(self.substitutions)
        for net, source in sorted(self.substitutions.items()):
            target = self.build(source)
            for load in sorted(self.database.loads.get(net, [])):
                self.sites.append((load, target))
            self.points.append(("net", net))
        self.forbidden = set()
        for point, net, site in changed:
            target = self.build(net) if net is not None else None
            if site is None:
                cell = self.flop(point[1])
                cell.pins[point[2]] = target
            else:
                self.sites.append((self.exclusive_site(site), target))
                self.points.append(point)
        for stripped in self.new_registers:
            cell = self.flop(stripped)
            if "D" in cell.register.pins and "D" not in cell.pins:
                raise PatchError(f"new register {stripped} has no data input")
            self.points.append(("new", stripped))
        for stripped, identity in self.clock_changes:
            instance = self.database.registers[stripped]
            place = self.layout.centre(instance.odb)
            self.sites.append((("i", instance.name, "CLK"), self.nearest_leaf(identity, place)))
            self.points.append(("clock", stripped))
        self.unique_sites()

    def unique_sites(self):
        """One target for each site, the last one given."""
        targets = {}
        for site, net in self.sites:
            targets[site] = net
        self.sites = list(targets.items())

    def fanout_nets(self, nets):
        database = self.database
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in database.loads.get(net, []):
                if load[0] != "i":
                    continue
                instance = database.instances[load[1]]
                if instance.kind in ("logic", "buffer", "inverter"):
                    master = database.masters[instance.master]
                    stack.extend(instance.pins[pin] for pin in master.outputs() if pin in instance.pins)
        return seen

    def nearest_leaf(self, identity, place):
        leaves = self.leaves.get(identity)
        if not leaves:
            raise PatchError(f"no clock leaf of {identity} in the database")
        return min(sorted(leaves), key=lambda net: distance(leaves[net], place) if leaves[net] else 0)

    # placement

    def place(self):
        database = self.database
        loads = {}
        for cell in self.cells:
            for pin, net in cell.pins.items():
                if self.masters[cell.master].direction(pin) == "INPUT" and isinstance(net, NewNet):
                    loads.setdefault(net, []).append(cell)
        drivers = {}
        for cell in self.cells:
            for pin, net in cell.pins.items():
                if self.masters[cell.master].direction(pin) == "OUTPUT":
                    drivers[net] = cell
        site_loads = {}
        for site, net in self.sites:
            if isinstance(net, NewNet):
                site_loads.setdefault(net, []).append(self.load_place(site))
        neighbours = []
        for cell in self.cells:
            points, movable = [], []
            for pin, net in cell.pins.items():
                if pin in SCAN_PINS or pin == "CLK" or net is None:
                    continue
                if self.masters[cell.master].direction(pin) == "INPUT":
                    if isinstance(net, NewNet):
                        if net in drivers:
                            movable.append(drivers[net])
                    else:
                        place = self.driver_place(database, net)
                        if place is not None:
                            points.append(place)
                else:
                    movable.extend(loads.get(net, []))
                    points.extend(place for place in site_loads.get(net, []) if place is not None)
            neighbours.append((cell, points, movable))

        everything = [place for _, points, _ in neighbours for place in points]
        die = self.layout.die
        middle = mean(everything) if everything else ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)

        def settle():
            for cell, points, _ in neighbours:
                if cell.place is None and points:
                    cell.place = mean(points)
            for cell, _, _ in neighbours:
                if cell.place is None:
                    cell.place = middle
            for _ in range(40):
                for cell, points, movable in neighbours:
                    if cell.spare is not None:
                        continue
                    around = points + [other.place for other in movable]
                    if around:
                        cell.place = mean(around)

        settle()

        # Take the nearest free spare of the same master within the radius.
        taken = set()
        for cell in self.cells:
            spares = self.spares.get(cell.master, [])
            best = None
            for name, place, tied in spares:
                if name in taken:
                    continue
                gap = distance(place, cell.place)
                if gap <= self.radius and (best is None or gap < best[0]):
                    best = (gap, name, place, tied)
            if best is not None:
                taken.add(best[1])
                cell.spare = best[1]
                cell.place = best[2]
                self.frees.append((best[1], best[3]))
        settle()

    def refine(self):
        """Of equal database nets, take the one whose driver is nearest."""
        database = self.database

        def nearest(net, place):
            options = self.alternatives.get(net) if isinstance(net, str) else None
            if not options or place is None:
                return net
            return min(options, key=lambda option: (distance(self.driver_place(database, option) or place, place),
                                                    option))

        for cell in self.cells:
            for pin, net in list(cell.pins.items()):
                if pin != "CLK" and pin not in SCAN_PINS and self.masters[cell.master].direction(pin) == "INPUT":
                    cell.pins[pin] = nearest(net, cell.place)
        self.sites = [(site, nearest(net, self.load_place(site))) for site, net in self.sites]

    # scan and clock of new flops

    def stitch(self):
        database = self.database
        used = set()
        for cell in self.cells:
            if cell.register is None:
                continue
            identity = self.revision.clock_identity(cell.register.pins.get("CLK"))
            if identity is None:
                raise PatchError(f"new register {cell.register.name} has no clock")
            keep = None
            if cell.spare is not None:
                spare = database.instances[cell.spare]
                if database.clock_identity(spare.pins.get("CLK")) == identity:
                    keep = spare.pins.get("CLK")
            cell.pins["CLK"] = keep or self.nearest_leaf(identity, cell.place)
            if "SI" not in self.masters[cell.master].pins:
                print(f"warning: new register {cell.register.name} has no scan twin and joins no chain")
                continue
            root = self.revision.clock_root(identity)
            best = None
            for previous, following, chain in self.links:
                if following in used or previous in used:
                    continue
                following_flop = database.instances[following]
                if database.clock_root(database.clock_identity(following_flop.pins.get("CLK"))) != root:
                    continue
                before = self.layout.centre(database.instances[previous].odb)
                after = self.layout.centre(following_flop.odb)
                cost = distance(before, cell.place) + distance(cell.place, after) - distance(before, after)
                if best is None or cost < best[0]:
                    best = (cost, previous, following, chain)
            if best is None:
                raise PatchError(f"no scan link on {root} for {cell.register.name}")
            _, previous, following, chain = best
            used.update((previous, following))
            following_flop = database.instances[following]
            cell.pins["SI"] = following_flop.pins["SI"]
            cell.pins["SE"] = following_flop.pins["SE"]
            shift = cell.pins.get("QN")
            if shift is None:
                shift = self.new_net()
                cell.pins["QN"] = shift
            self.sites.append((("i", following, "SI"), shift))
            self.chains.append((cell.register.name, chain, previous, following))

    # removal of dead logic

    def sweep(self):
        database = self.database
        loads = {net: list(entries) for net, entries in database.loads.items()}
        touched = []

        def drop(net, load):
            if net is None or isinstance(net, NewNet):
                return
            loads[net].remove(load)
            touched.append(net)

        def add(net, load):
            if net is not None and not isinstance(net, NewNet):
                loads.setdefault(net, []).append(load)

        for name, pins in self.frees:
            spare = database.instances[name]
            for pin in pins:
                drop(spare.pins[pin], ("i", name, pin))
        self.connections = {}
        for site, net in self.sites:
            drop(self.site_net(site), site)
            add(net, site)
            self.connections[site] = net
        for cell in self.cells:
            for pin, net in cell.pins.items():
                if self.masters[cell.master].direction(pin) == "INPUT":
                    add(net, ("new", cell.name, pin))

        def sweep_dead():
            while touched:
                net = touched.pop()
                if loads.get(net) or net in self.clock_nets or net in self.spare_nets:
                    continue
                driver = database.drivers.get(net)
                if driver is None or driver[0] != "i":
                    continue
                instance = database.instances[driver[1]]
                if instance.name in self.removed_names or instance.name.startswith("spare_"):
                    continue
                if instance.kind not in ("logic", "buffer", "inverter", "tie"):
                    continue
                outputs = [instance.pins[pin] for pin in self.masters[instance.master].outputs() if pin in instance.pins]
                if any(loads.get(output) for output in outputs):
                    continue
                self.remove(instance, loads, drop)

        sweep_dead()

        # Take registers that the revision no longer has out of their chains.
        for stripped in self.gone_registers:
            instance = database.registers.get(stripped)
            if instance is None:
                continue
            output = instance.pins.get("QN") or instance.pins.get("Q")
            reached = []
            frontier = [output] if output else []
            while frontier:
                net = frontier.pop()
                for load in loads.get(net, []):
                    if load[0] == "i" and database.instances[load[1]].kind == "buffer":
                        frontier.append(database.instances[load[1]].pins.get("Y"))
                    elif load[0] == "i" and load[2] == "SI":
                        reached.append(load)
                    else:
                        raise PatchError(f"register {instance.name} is gone from the revision but still drives {load[1]}")
            for load in reached:
                drop(database.instances[load[1]].pins["SI"], load)
                add(instance.pins.get("SI"), load)
                self.sites.append((load, instance.pins.get("SI")))
            self.remove(instance, loads, drop)
            self.points.append(("gone", stripped))

        sweep_dead()
        while self.prune(drop):
            sweep_dead()

        # Nets left with no pins at all go too.
        removed = set(self.removed)
        candidates = set()
        for name in removed:
            candidates.update(database.instances[name].pins.values())
        for site, _ in self.sites:
            candidates.add(self.site_net(site))
        for name, pins in self.frees:
            candidates.update(database.instances[name].pins[pin] for pin in pins)
        for net in sorted(candidate for candidate in candidates if candidate is not None):
            driver = database.drivers.get(net)
            if driver is not None and not (driver[0] == "i" and driver[1] in removed):
                continue
            if loads.get(net) or net in database.ports:
                continue
            self.removed_nets.append(net)

    def remove(self, instance, loads, drop):
        self.removed.append(instance.name)
        self.removed_names.add(instance.name)
        for pin in self.masters[instance.master].inputs():
            site = ("i", instance.name, pin)
            net = self.connections.get(site, instance.pins.get(pin))
            drop(net, site)

    def prune(self, drop):
        """Drop new gates that feed only cells the sweep removed."""
        self.sites = [(site, net) for site, net in self.sites
                      if not (site[0] == "i" and site[1] in self.removed_names)]
        used = {net for _, net in self.sites if isinstance(net, NewNet)}
        for cell in self.cells:
            for pin, net in cell.pins.items():
                if isinstance(net, NewNet) and self.masters[cell.master].direction(pin) == "INPUT":
                    used.add(net)
        dead = [cell for cell in self.cells if cell.register is None and not any(
            net in used for pin, net in cell.pins.items() if self.masters[cell.master].direction(pin) == "OUTPUT")]
        for cell in dead:
            self.cells.remove(cell)
            for pin, net in cell.pins.items():
                if self.masters[cell.master].direction(pin) == "OUTPUT":
                    self.nets.remove(net)
                else:
                    drop(net, ("new", cell.name, pin))
            if cell.spare is not None:
                self.frees = [entry for entry in self.frees if entry[0] != cell.spare]
        return bool(dead)

    # output

    def tcl(self, arguments):
        database = self.database
        existing = {instance.odb for instance in database.instances.values()}
        for cell in self.cells:
            if cell.spare is None and cell.name in existing:
                raise PatchError(f"instance {cell.name} is already in the database")
        lines = [
            f"# ECO edits for {self.revision_name}",
            f"# Generated by scripts/eco_patch.py from {arguments.base_synth}, {arguments.revision_synth}",
            f"# and {arguments.netlist}. Do not edit.",
            "",
            "namespace eval eco_edit {}",
            "",
            "proc eco_edit::inst {name} {",
            "    set inst [[ord::get_db_block] findInst $name]",
            "    if {$inst eq \"NULL\"} { error \"ECO edit: no instance $name\" }",
            "    return $inst",
            "}",
            "",
            "proc eco_edit::net {name} {",
            "    set net [[ord::get_db_block] findNet $name]",
            "    if {$net eq \"NULL\"} { error \"ECO edit: no net $name\" }",
            "    return $net",
            "}",
            "",
            "proc eco_edit::add_cell {master name x y} {",
            "    set block [ord::get_db_block]",
            "    set view [[ord::get_db] findMaster $master]",
            "    if {$view eq \"NULL\"} { error \"ECO edit: no master $master\" }",
            "    if {[$block findInst $name] ne \"NULL\"} { error \"ECO edit: instance $name exists\" }",
            "    set inst [odb::dbInst_create $block $view $name]",
            "    $inst setLocation $x $y",
            "    $inst setPlacementStatus PLACED",
            "}",
            "",
            "proc eco_edit::add_net {name} {",
            "    set block [ord::get_db_block]",
            "    if {[$block findNet $name] ne \"NULL\"} { error \"ECO edit: net $name exists\" }",
            "    odb::dbNet_create $block $name",
            "}",
            "",
            "# Connect a pin, moving it off its old net. Spare ties and clock",
            "# leaves may be dont_touch, so the flag is lifted for the change only.",
            "proc eco_edit::connect {name pin net_name} {",
            "    set inst [inst $name]",
            "    set iterm [$inst findITerm $pin]",
            "    if {$iterm eq \"NULL\"} { error \"ECO edit: no pin $name/$pin\" }",
            "    set held [$inst isDoNotTouch]",
            "    $inst setDoNotTouch 0",
            "    set old [$iterm getNet]",
            "    if {$old ne \"NULL\"} {",
            "        set old_held [$old isDoNotTouch]",
            "        $old setDoNotTouch 0",
            "        $iterm disconnect",
            "        $old setDoNotTouch $old_held",
            "    }",
            "    if {$net_name ne \"\"} {",
            "        set net [net $net_name]",
            "        set net_held [$net isDoNotTouch]",
            "        $net setDoNotTouch 0",
            "        $iterm connect $net",
            "        $net setDoNotTouch $net_held",
            "    }",
            "    $inst setDoNotTouch $held",
            "}",
            "",
            "proc eco_edit::connect_port {port net_name} {",
            "    set bterm [[ord::get_db_block] findBTerm $port]",
            "    if {$bterm eq \"NULL\"} { error \"ECO edit: no port $port\" }",
            "    $bterm disconnect",
            "    $bterm connect [net $net_name]",
            "}",
            "",
            "proc eco_edit::free_spare {name} {",
            "    [inst $name] setDoNotTouch 0",
            "}",
            "",
            "proc eco_edit::remove_cell {name} {",
            "    set inst [inst $name]",
            "    $inst setDoNotTouch 0",
            "    odb::dbInst_destroy $inst",
            "}",
            "",
            "proc eco_edit::remove_net {name} {",
            "    set net [net $name]",
            "    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {",
            "        error \"ECO edit: net $name is still connected\"",
            "    }",
            "    odb::dbNet_destroy $net",
            "}",
            "",
        ]

        def net_name(net):
            if net is None:
                return "{}"
            return brace(net.name if isinstance(net, NewNet) else net)

        lines.append("# free the spare cells that the patch reuses")
        for name, pins in self.frees:
            lines.append(f"eco_edit::free_spare {brace(database.instances[name].odb)}")
            for pin in pins:
                lines.append(f"eco_edit::connect {brace(database.instances[name].odb)} {pin} {{}}")
        lines.append("")
        lines.append("# add cells near the centre of their pins")
        for cell in self.cells:
            view = self.masters[cell.master]
            x = round(cell.place[0] - view.width * self.layout.units / 2)
            y = round(cell.place[1] - view.height * self.layout.units / 2)
            if cell.spare is None:
                lines.append(f"eco_edit::add_cell {cell.master} {brace(cell.name)} {x} {y}")
            elif cell.register is not None:
                lines.append(f"[eco_edit::inst {brace(database.instances[cell.spare].odb)}] rename {brace(cell.name)}")
        lines.append("")
        lines.append("# add nets")
        for net in self.nets:
            lines.append(f"eco_edit::add_net {brace(net.name)}")
        lines.append("")
        lines.append("# connect the new cells")
        for cell in self.cells:
            name = cell.name if cell.register is not None or cell.spare is None else database.instances[cell.spare].odb
            for pin in sorted(cell.pins):
                if cell.spare is not None and database.instances[cell.spare].pins.get(pin) == cell.pins[pin]:
                    continue
                lines.append(f"eco_edit::connect {brace(name)} {pin} {net_name(cell.pins[pin])}")
        lines.append("")
        lines.append("# move the changed points and scan links to their new nets")
        for site, net in self.sites:
            if site[0] == "p":
                lines.append(f"eco_edit::connect_port {brace(site[1])} {net_name(net)}")
            elif site[0] == "i":
                lines.append(f"eco_edit::connect {brace(database.instances[site[1]].odb)} {site[2]} {net_name(net)}")
        lines.append("")
        lines.append("# remove cells that drive nothing")
        for name in self.removed:
            lines.append(f"eco_edit::remove_cell {brace(database.instances[name].odb)}")
        for net in self.removed_nets:
            lines.append(f"eco_edit::remove_net {brace(net)}")
        lines.append("")
        added = sum(1 for cell in self.cells if cell.spare is None)
        lines.append(f"puts \"ECO edits {self.revision_name}: {len(self.points)} points, {added} cells added, "
                     f"{len(self.frees)} spares reused, {len(self.removed)} cells removed, "
                     f"{len(self.flops)} new flops\"")
        return "\n".join(lines) + "\n"


def brace(text):
    if any(character in text for character in "{}\n"):
        raise PatchError(f"cannot quote {text} for Tcl")
    return "{" + text + "}"


def mean(places):
    return (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))


def functional_points(netlist):
    """Register, clock gate and macro inputs and output ports, each with its net."""
    points = {}
    for instance in netlist.instances.values():
        master = netlist.masters[instance.master]
        if instance.kind == "register":
            owner = ("reg", REGISTER_SUFFIX.sub("", instance.name))
        elif instance.kind in ("icg", "macro"):
            owner = (instance.kind, instance.name)
        else:
            continue
        for pin in master.inputs():
            if pin in SCAN_PINS and instance.kind == "register" and family(instance.master).startswith("SDF"):
                continue
            if netlist.is_clock_pin(instance, pin):
                continue
            points[owner + (pin,)] = instance.pins.get(pin, "<0>")
    for bit, direction in netlist.ports.items():
        if direction == "output":
            points[("port", bit)] = bit
    return points


def describe(point):
    if point[0] == "reg":
        return f"register {point[1]} {point[2]}"
    if point[0] == "port":
        return f"port {point[1]}"
    if point[0] == "clock":
        return f"register {point[1]} clock"
    if point[0] == "new":
        return f"register {point[1]} new"
    if point[0] == "net":
        return f"net {point[1]} replaced"
    if point[0] == "gone":
        return f"register {point[1]} removed"
    return f"{point[0]} {point[1]} {point[2]}"


def default_views():
    home = os.environ.get("FLOW_HOME")
    if not home:
        return [], []
    platform = os.path.join(home, "platforms", "asap7")
    lef = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lef += [os.path.join(platform, "lef", name) for name in ("fakeram7_256x34.lef", "fakeregfile_64x64.lef")]
    liberty = sorted(os.path.join(platform, "lib", "NLDM", name)
                     for name in os.listdir(os.path.join(platform, "lib", "NLDM"))
                     if re.match(r"asap7sc7p5t_(AO|OA|INVBUF|SIMPLE)_RVT_SS_nldm_\d+\.lib\.gz$", name))
    return lef, liberty


def main():
    lef, liberty = default_views()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True, help="revision name, used in new cell names")
    parser.add_argument("--base-synth", required=True, help="synthesized netlist of the database's design")
    parser.add_argument("--revision-synth", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--netlist", required=True, help="netlist written from the database")
    parser.add_argument("--def", dest="layout", required=True, help="DEF written from the database")
    parser.add_argument("--out", required=True, help="Tcl edits for the ECO stage")
    parser.add_argument("--points", required=True, help="list of the functional points changed")
    parser.add_argument("--lef", nargs="+", default=lef)
    parser.add_argument("--liberty", nargs="+", default=liberty)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--work", default=None, help="folder for ABC's files")
    parser.add_argument("--spare-radius", type=float, default=20.0, help="um")
    parser.add_argument("--structural", action="store_true",
                        help="match cones by structure alone, without ABC")
    arguments = parser.parse_args()
    if not arguments.lef or (not arguments.liberty and not arguments.structural):
        parser.error("give --lef and --liberty, or set FLOW_HOME")
    sys.setrecursionlimit(100000)
    started = time.time()

    try:
        masters = read_lef(arguments.lef)
        progress(f"reading {arguments.base_synth}")
        base = Netlist(arguments.base_synth, masters)
        progress(f"reading {arguments.revision_synth}")
        revision = Netlist(arguments.revision_synth, masters)
        progress(f"reading {arguments.netlist} and {arguments.layout}")
        database = Netlist(arguments.netlist, masters)
        layout = Layout(arguments.layout, masters)
        missing = [instance.odb for instance in database.instances.values() if instance.odb not in layout.components]
        if missing:
            raise PatchError(f"{len(missing)} netlist instances are not in the DEF, for example {missing[0]}")

        patch = Patch(arguments, masters, base, revision, database, layout)
        changed = patch.compare(arguments)
        patch.make(changed)
        if patch.cells or patch.sites:
            patch.place()
            patch.refine()
            patch.stitch()
        patch.sweep()
    except PatchError as error:
        print(f"FAIL  {error}")
        return 1

    with open(arguments.points, "w") as listing:
        for point in patch.points:
            listing.write(describe(point) + "\n")
    with open(arguments.out, "w") as edits:
        if patch.points:
            edits.write(patch.tcl(arguments))

    added = sum(1 for cell in patch.cells if cell.spare is None)
    share = 100.0 * (added + len(patch.frees)) / max(1, len(database.instances))
    progress(f"points changed: {len(patch.points)} (listed in {arguments.points})")
    progress(f"cells added: {added}, with the reused spares {share:.2f}% of {len(database.instances)} instances")
    progress(f"spares reused: {len(patch.frees)}")
    progress(f"cells removed: {len(patch.removed)}")
    progress(f"nets added: {len(patch.nets)}, nets removed: {len(patch.removed_nets)}")
    progress(f"new flops: {len(patch.flops)}")
    for register, chain, previous, following in patch.chains:
        progress(f"  {register} joins chain {chain} between {previous} and {following}")
    progress(f"wrote {arguments.out} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
