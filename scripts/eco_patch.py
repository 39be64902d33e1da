#!/usr/bin/env python3
# Functional ECO on spare cells

import argparse
import os
import random
import re
import resource
import shutil
import subprocess
import sys
import time
import heapq
from collections import Counter, defaultdict

HELD_LOW = ("scan_en", "scan_mode")
# The chains are stitched after synthesis, and the synthesized netlist ties these outputs low.
UNCOMPARED_OUTPUTS = ("scan_out",)
GROUP_VECTORS = 2048
ONE_PROBABILITIES = (0.5, 0.9, 0.1)
CONST0 = "1'b0"
CONST1 = "1'b1"
UNKNOWN = "1'bx"
COVER_VARIABLES = 14
COVER_CUBES = 12
PATCH_MODULE = "eco_patch"
BUFFER = "sky130_fd_sc_hd__buf_1"
INVERTER = "sky130_fd_sc_hd__inv_1"
DEFAULT_LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SELF_TEST_FOLDER = os.path.join("tests", "cases", "eco_patch")
SELF_TEST_CASES = (
    ("flag", "flag", "pass", ("# point\tlane.flag_q", "# point\tlane.sel_q", "connect\tlane.sel_q\tD\tlane.a_q_q",
                              "tie\t_6_\tA\tspare_a_lo", "tie\t_6_\tB\tspare_a_lo")),
    # The same change with the second cluster 160 um further east and the flag's register at 400 um: the patch goes to
    # the second cluster, and a spare AND in the first, with both inputs on the signal, repeats the NAND of the taps
    # near it on its way there.
    ("far", "flag", "pass", ("# point\tlane.flag_q", "use_spare\tspare_a_3\tsky130_fd_sc_hd__and2_1",
                             "connect\tspare_a_3\tA\teco_net_2", "connect\tspare_a_3\tB\teco_net_2",
                             "connect\tspare_b_2\tB\teco_net_3")),
    ("parity", "parity", "fail", ("no free spare left of sky130_fd_sc_hd__",)),
    # The far case with the second cluster 500 um further east and the register at 900 um: no repeater stands within
    # reach of the first cluster on the way, so the patch must not be made.
    ("gap", "flag", "fail", ("no chain of free repeaters within reach",)),
)


class EcoError(Exception):
    pass


class Log:
    def __init__(self):
        self.start = time.time()

    def __call__(self, message):
        print(f"[{time.time() - self.start:6.1f} s] {message}", flush=True)


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(\S))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        else:
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take(symbol):
        nonlocal position
        if peek() != ("op", symbol):
            raise EcoError(f"Liberty function '{text}': expected '{symbol}'")
        position += 1

    def parse_or():
        nonlocal position
        left = parse_and()
        while peek() in (("op", "|"), ("op", "+")):
            position += 1
            left = ("or", left, parse_and())
        return left

    def parse_and():
        nonlocal position
        left = parse_xor()
        while True:
            kind, value = peek()
            if kind == "op" and value in "&*":
                position += 1
            elif not (kind in ("name", "const") or (kind == "op" and value in "(!")):
                return left
            left = ("and", left, parse_xor())

    def parse_xor():
        nonlocal position
        left = parse_unary()
        while peek() == ("op", "^"):
            position += 1
            left = ("xor", left, parse_unary())
        return left

    def parse_unary():
        nonlocal position
        if peek() == ("op", "!"):
            position += 1
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == ("op", "'"):
            position += 1
            node = ("not", node)
        return node

    def parse_primary():
        nonlocal position
        kind, value = peek()
        position += 1
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = parse_or()
            take(")")
            return node
        raise EcoError(f"Liberty function '{text}': unexpected {value!r}")

    tree = parse_or()
    if position != len(tokens):
        raise EcoError(f"Liberty function '{text}': trailing text")
    return tree


def function_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    else:
        for child in tree[1:]:
            if isinstance(child, tuple):
                function_variables(child, found)
    return found


def python_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_text(tree[1], names)})"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1], names)} {symbol} {python_text(tree[2], names)})"


def verilog_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_text(tree[1], names)}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_text(tree[1], names)} {symbol} {verilog_text(tree[2], names)})"


COMPILED = {}


def compile_function(tree, variables):
    key = (tree, tuple(variables))
    if key not in COMPILED:
        names = {variable: f"v{index}" for index, variable in enumerate(variables)}
        arguments = ", ".join(["M"] + list(names.values()))
        COMPILED[key] = eval(f"lambda {arguments}: {python_text(tree, names)}")
    return COMPILED[key]


# Liberty reading

LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
LIBERTY_BUS_PIN = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")


class LibertyCell:
    def __init__(self, name, file_index, first_line):
        self.name = name
        self.file_index = file_index
        self.first_line = first_line
        self.last_line = None
        self.area = 0.0
        self.pin_attributes = defaultdict(dict)
        self.buses = {}
        self.flop = None
        self.latch = False
        self.gating = False
        self.directions = {}
        self.functions = {}
        self.kind = None

    def finish(self, types):
        for bus, (attributes, member) in self.buses.items():
            bus_type = attributes.get("bus_type")
            if bus_type in types:
                first, last = types[bus_type]
            elif member and LIBERTY_BUS_PIN.match(member):
                first, last = (int(value) for value in LIBERTY_BUS_PIN.match(member).groups()[1:])
            else:
                raise EcoError(f"Liberty cell {self.name}: no range for bus {bus}")
            step = -1 if first > last else 1
            self.buses[bus] = list(range(first, last + step, step))
            for bit in self.buses[bus]:
                self.directions[f"{bus}[{bit}]"] = attributes.get("direction")
        for pin, attributes in self.pin_attributes.items():
            self.directions[pin] = attributes.get("direction")
            if "function" in attributes:
                self.functions[pin] = parse_function(attributes["function"])
        outputs = self.outputs()
        gating_roles = [pin for pin, attributes in self.pin_attributes.items()
                        if any(key.startswith("clock_gate_") for key in attributes)]
        if not outputs:
            self.kind = "physical"
        elif self.gating:
            self.kind = "clock_gate"
            self.gate_roles = {role: [pin for pin in gating_roles
                                      if self.pin_attributes[pin].get(f"clock_gate_{role}_pin") == "true"]
                               for role in ("clock", "enable", "test", "out")}
            if len(self.gate_roles["clock"]) != 1 or not self.gate_roles["enable"] or len(self.gate_roles["out"]) != 1:
                raise EcoError(f"Liberty cell {self.name}: clock gate pins not understood")
        elif self.flop:
            self.kind = "flop"
        elif self.latch:
            self.kind = "latch"
        elif any("three_state" in self.pin_attributes.get(pin, {}) for pin in outputs):
            self.kind = "three_state"
        elif all(pin in self.functions for pin in outputs):
            self.kind = "comb"
        elif not any(pin in self.functions for pin in outputs):
            self.kind = "macro"
        else:
            self.kind = "partial"

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


class Library:
    def __init__(self):
        self.cells = {}
        self.lines = []
        self.headers = []

    def cell(self, name, where):
        if name not in self.cells:
            raise EcoError(f"unknown cell {name} ({where})")
        return self.cells[name]

    def write_subset(self, path, names):
        by_file = defaultdict(list)
        for name in names:
            by_file[self.cells[name].file_index].append(self.cells[name])
        if len(by_file) != 1:
            raise EcoError(f"cells of {path} come from {len(by_file)} Liberty files")
        file_index, cells = next(iter(by_file.items()))
        lines = self.lines[file_index]
        text = lines[:self.headers[file_index]]
        for cell in sorted(cells, key=lambda cell: cell.name):
            text.extend(lines[cell.first_line:cell.last_line + 1])
        text.append("}")
        with open(path, "w") as handle:
            handle.write("\n".join(text) + "\n")


def read_liberty(paths, log):
    library = Library()
    for file_index, path in enumerate(paths):
        if not os.path.isfile(path):
            raise EcoError(f"Liberty file {path} not found")
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        lines = text.split("\n")
        library.lines.append(lines)
        library.headers.append(None)
        types = {}
        stack = []
        cell = None
        for number, line in enumerate(lines):
            bare = re.sub(r'"[^"]*"', '""', line)
            match = LIBERTY_GROUP.match(line)
            if match:
                kind = match.group(1)
                arguments = [argument.strip().strip('"') for argument in match.group(2).split(",")]
                stack.append((kind, arguments[0]))
                kinds = [entry[0] for entry in stack]
                if kinds == ["library", "cell"]:
                    if library.headers[file_index] is None:
                        library.headers[file_index] = number
                    cell = LibertyCell(arguments[0], file_index, number)
                elif cell is not None and "test_cell" not in kinds:
                    if kinds == ["library", "cell", "ff"]:
                        cell.flop = {"states": arguments}
                    elif kinds == ["library", "cell", "latch"] or kinds == ["library", "cell", "statetable"]:
                        cell.latch = True
                    elif kinds == ["library", "cell", "bus"]:
                        cell.buses[arguments[0]] = ({}, None)
                    elif kinds == ["library", "cell", "bus", "pin"]:
                        bus = stack[-2][1]
                        cell.buses[bus] = (cell.buses[bus][0], arguments[0])
                if bare.count("{") != 1:
                    raise EcoError(f"{path}:{number + 1}: group not understood")
                closes = bare.count("}")
            else:
                if "{" in bare:
                    raise EcoError(f"{path}:{number + 1}: group not understood")
                closes = bare.count("}")
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if attribute and stack and cell is not None:
                    kinds = [entry[0] for entry in stack]
                    key, value = attribute.group(1), attribute.group(2).strip('"')
                    if "test_cell" in kinds:
                        pass
                    elif kinds == ["library", "cell"]:
                        if key == "area":
                            cell.area = float(value)
                        elif key == "clock_gating_integrated_cell":
                            cell.gating = True
                    elif kinds == ["library", "cell", "pin"]:
                        cell.pin_attributes[stack[-1][1]][key] = value
                    elif kinds == ["library", "cell", "bus"]:
                        cell.buses[stack[-1][1]][0][key] = value
                    elif kinds == ["library", "cell", "ff"]:
                        cell.flop[key] = value
                elif attribute and [entry[0] for entry in stack] == ["library", "type"]:
                    types.setdefault(stack[-1][1], [0, 0])
                    if attribute.group(1) == "bit_from":
                        types[stack[-1][1]][0] = int(attribute.group(2))
                    elif attribute.group(1) == "bit_to":
                        types[stack[-1][1]][1] = int(attribute.group(2))
            for _ in range(closes):
                if not stack:
                    raise EcoError(f"{path}:{number + 1}: unbalanced braces")
                kind, name = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell.last_line = number
                    cell.finish(types)
                    library.cells.setdefault(cell.name, cell)
                    cell = None
        if stack:
            raise EcoError(f"{path}: unbalanced braces at the end")
        log(f"read {path}")
    log(f"Liberty: {len(library.cells)} cells")
    return library


# Netlist reading

NETLIST_TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d*\s*'\s*[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)|(\S))")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = []
        self.port_directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.nets = set()

    def copy(self):
        other = Netlist(self.path)
        other.module = self.module
        other.ports = list(self.ports)
        other.port_directions = dict(self.port_directions)
        other.ranges = self.ranges
        other.instances = {name: (master, dict(pins)) for name, (master, pins) in self.instances.items()}
        other.assigns = list(self.assigns)
        other.nets = set(self.nets)
        return other


def constant_bits(text):
    text = re.sub(r"\s|_", "", text)
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].lower()
    if base == "d":
        if not digits.isdigit():
            raise EcoError(f"constant {text} not understood")
        bits = bin(int(digits))[2:]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += "x" * per_digit
            else:
                bits += bin(int(digit, 16 if base == "h" else 8 if base == "o" else 2))[2:].zfill(per_digit)
    width = int(width) if width else max(len(bits), 32)
    bits = bits[-width:].rjust(width, "0") if bits[:1] != "x" else bits[-width:].rjust(width, "x")
    return [{"0": CONST0, "1": CONST1}.get(bit, UNKNOWN) for bit in bits]


def read_netlist(path, library, log):
    if not os.path.isfile(path):
        raise EcoError(f"netlist {path} not found")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for escaped, name, constant, number, symbol in NETLIST_TOKEN.findall(text):
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("op", symbol))
    netlist = Netlist(path)
    position = 0

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else ("end", None)

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise EcoError(f"{path}: expected {value or kind}, found {token[1]!r} near token {position}")
        position += 1
        return token[1]

    def parse_range():
        take("op", "[")
        first = int(take("number"))
        take("op", ":")
        last = int(take("number"))
        take("op", "]")
        step = -1 if first > last else 1
        return list(range(first, last + step, step))

    def name_bits(name):
        if name in netlist.ranges:
            return [f"{name}[{bit}]" for bit in netlist.ranges[name]]
        return [name]

    def parse_expression():
        nonlocal position
        kind, value = peek()
        if (kind, value) == ("op", "{"):
            position += 1
            if peek()[0] == "number" and peek(1) == ("op", "{"):
                count = int(take("number"))
                take("op", "{")
                bits = parse_expression()
                take("op", "}")
                take("op", "}")
                return bits * count
            bits = parse_expression()
            while peek() == ("op", ","):
                position += 1
                bits += parse_expression()
            take("op", "}")
            return bits
        if kind == "const":
            position += 1
            return constant_bits(value)
        if kind == "name":
            position += 1
            if peek() == ("op", "["):
                if peek(2) == ("op", ":"):
                    return [f"{value}[{bit}]" for bit in parse_range()]
                take("op", "[")
                index = take("number")
                take("op", "]")
                return [f"{value}[{index}]"]
            return name_bits(value)
        raise EcoError(f"{path}: expression not understood at {value!r}")

    take("name", "module")
    netlist.module = take("name")
    header = []
    if peek() == ("op", "("):
        take("op", "(")
        while peek() != ("op", ")"):
            header.append(take("name"))
            if peek() == ("op", ","):
                take("op", ",")
        take("op", ")")
    take("op", ";")

    while peek() != ("name", "endmodule"):
        kind, value = peek()
        if kind == "end":
            raise EcoError(f"{path}: no endmodule")
        if kind == "name" and value in DECLARATIONS:
            position += 1
            if peek() == ("name", "wire") or peek() == ("name", "reg"):
                position += 1
            if peek() == ("name", "signed"):
                position += 1
            bits = parse_range() if peek() == ("op", "[") else None
            while True:
                name = take("name")
                if bits is not None:
                    netlist.ranges[name] = bits
                if value in ("input", "output", "inout"):
                    netlist.ports.append((name, value))
                    for bit in name_bits(name):
                        netlist.port_directions[bit] = value
                netlist.nets.update(name_bits(name))
                if peek() == ("op", ","):
                    take("op", ",")
                    continue
                take("op", ";")
                break
            continue
        if (kind, value) == ("name", "assign"):
            position += 1
            while True:
                left = parse_expression()
                take("op", "=")
                right = parse_expression()
                if len(left) != len(right):
                    raise EcoError(f"{path}: assign of {len(right)} bits to {len(left)} bits")
                netlist.assigns.extend(zip(left, right))
                if peek() == ("op", ","):
                    take("op", ",")
                    continue
                take("op", ";")
                break
            continue
        master = take("name")
        if peek() == ("op", "#"):
            raise EcoError(f"{path}: parameters on instance of {master} not supported")
        name = take("name")
        cell = library.cell(master, f"instance {name} in {path}")
        take("op", "(")
        pins = {}
        while peek() != ("op", ")"):
            take("op", ".")
            pin = take("name")
            take("op", "(")
            bits = [] if peek() == ("op", ")") else parse_expression()
            take("op", ")")
            if peek() == ("op", ","):
                take("op", ",")
            if not bits:
                continue
            if pin in cell.buses:
                members = cell.buses[pin]
                if len(bits) != len(members):
                    raise EcoError(f"{path}: {name} pin {pin} has {len(bits)} bits, {master} has {len(members)}")
                for member, bit in zip(members, bits):
                    pins[f"{pin}[{member}]"] = bit
            elif pin in cell.directions:
                if len(bits) != 1:
                    raise EcoError(f"{path}: {name} pin {pin} connects {len(bits)} bits")
                pins[pin] = bits[0]
            else:
                raise EcoError(f"{path}: {master} has no pin {pin} (instance {name})")
        take("op", ")")
        take("op", ";")
        if name in netlist.instances:
            raise EcoError(f"{path}: instance {name} appears twice")
        netlist.instances[name] = (master, pins)
        netlist.nets.update(pins.values())
    take("name", "endmodule")
    if peek()[0] != "end":
        raise EcoError(f"{path}: text after the first module, which must be the only one")
    for name in header:
        if not any(port == name for port, _ in netlist.ports):
            raise EcoError(f"{path}: port {name} has no direction")
    netlist.nets.difference_update((CONST0, CONST1, UNKNOWN))
    log(f"read {path}: {len(netlist.instances)} instances, {len(netlist.nets)} nets")
    return netlist


# Simulation model

def state_net(instance):
    return f"{instance} IQ"


class Point:
    def __init__(self, name, kind, instance, tree, operands):
        self.name = name
        self.kind = kind
        self.instance = instance
        self.tree = tree
        self.operands = operands
        variables = list(operands)
        self.nets = [operands[variable] for variable in variables]
        self.function = compile_function(tree, variables)


class Design:
    def __init__(self, netlist, library, spares):
        self.netlist = netlist
        self.library = library
        self.drivers = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.nodes = []
        self.points = {}
        self.node_of = {}
        self.trees = []

        def drive(net, driver):
            if net in (CONST0, CONST1, UNKNOWN):
                raise EcoError(f"{netlist.path}: {driver} drives a constant")
            if net in self.drivers:
                raise EcoError(f"{netlist.path}: net {net} has two drivers ({self.drivers[net]} and {driver})")
            self.drivers[net] = driver

        for bit, direction in netlist.port_directions.items():
            if direction == "inout":
                raise EcoError(f"{netlist.path}: inout port {bit} not supported")
            if direction == "input":
                drive(bit, ("port", bit))
                self.sources[bit] = None if bit.split("[")[0] in HELD_LOW else bit
        for index, (left, right) in enumerate(netlist.assigns):
            drive(left, ("assign", index))
            self.loads[right].append(("assign", index))
            self.add_node(left, ("var", "A"), ["A"], [right], ("assign", index))

        for name, (master, pins) in netlist.instances.items():
            cell = library.cells[master]
            if cell.kind in ("latch", "three_state", "partial"):
                raise EcoError(f"{netlist.path}: {name} is a {master}, which is not supported ({cell.kind})")
            for pin, net in pins.items():
                direction = cell.directions.get(pin)
                if direction == "output":
                    drive(net, (name, pin))
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise EcoError(f"{netlist.path}: {name} pin {pin} has direction {direction}")
            if cell.kind == "physical":
                continue
            if cell.kind == "macro":
                for pin in cell.outputs():
                    if pin in pins:
                        self.sources[pins[pin]] = f"{name}/{pin}"
                if name not in spares:
                    for pin in cell.inputs():
                        net = pins.get(pin)
                        self.add_point(f"{name}/{pin}", "macro", name, ("var", "P"), {"P": net} if net else {})
                continue
            # Model a clock gate as its clock ANDed with the enable, so a changed enable shows at its flops
            if cell.kind == "clock_gate":
                roles = cell.gate_roles
                out = pins.get(roles["out"][0])
                if out is not None:
                    inputs = [pins.get(pin) for pin in roles["clock"] + roles["enable"] + roles["test"]]
                    if None in inputs:
                        raise EcoError(f"{netlist.path}: clock gate {name} has an open input")
                    variables = [f"P{index}" for index in range(len(inputs))]
                    enable = ("var", variables[1])
                    for variable in variables[2:]:
                        enable = ("or", enable, ("var", variable))
                    self.add_node(out, ("and", ("var", variables[0]), enable), variables, inputs,
                                  (name, roles["out"][0]))
                continue
            # Give each flop a state net of its own, which its outputs and next state read
            if cell.kind == "flop":
                states = cell.flop["states"]
                self.sources[state_net(name)] = name
                mapping = {states[0]: state_net(name)}
                if len(states) > 1:
                    mapping[states[1]] = f"{name} IQN"
                    self.add_node(mapping[states[1]], ("not", ("var", "S")), ["S"], [state_net(name)],
                                  (name, states[1]))
                for pin in cell.outputs():
                    if pin in pins:
                        tree = cell.functions.get(pin)
                        if tree is None:
                            raise EcoError(f"Liberty cell {master}: output {pin} has no function")
                        variables = function_variables(tree)
                        self.add_node(pins[pin], tree, variables, [mapping[variable] for variable in variables],
                                      (name, pin))
                if name in spares:
                    continue
                tree = parse_function(cell.flop["next_state"])
                operands = {}
                for variable in function_variables(tree):
                    if variable in mapping:
                        operands[variable] = mapping[variable]
                    elif variable in pins:
                        operands[variable] = pins[variable]
                    else:
                        raise EcoError(f"{netlist.path}: flop {name} pin {variable} is open")
                self.add_point(name, "flop", name, tree, operands)
                for key, kind in (("clocked_on", "clock"), ("clear", "async"), ("preset", "async")):
                    if key in cell.flop:
                        for variable in function_variables(parse_function(cell.flop[key])):
                            net = pins.get(variable)
                            self.add_point(f"{name}/{variable}", kind, name, ("var", "P"), {"P": net} if net else {})
                continue
            for pin in cell.outputs():
                if pin in pins:
                    tree = cell.functions[pin]
                    variables = function_variables(tree)
                    for variable in variables:
                        if variable not in pins:
                            raise EcoError(f"{netlist.path}: {name} ({master}) input {variable} is open")
                    self.add_node(pins[pin], tree, variables, [pins[variable] for variable in variables], (name, pin))

        for bit, direction in netlist.port_directions.items():
            if direction == "output" and bit.split("[")[0] not in UNCOMPARED_OUTPUTS:
                self.add_point(bit, "port", None, ("var", "P"), {"P": bit})
        self.order_nodes()

    def add_node(self, out, tree, variables, inputs, owner):
        if UNKNOWN in inputs:
            raise EcoError(f"{self.netlist.path}: {owner[0]} reads an unknown constant")
        self.node_of[out] = len(self.nodes)
        self.nodes.append((out, compile_function(tree, variables), inputs, owner))
        self.trees.append((tree, variables))

    def add_point(self, name, kind, instance, tree, operands):
        if name in self.points:
            raise EcoError(f"{self.netlist.path}: compared point {name} appears twice")
        if UNKNOWN in operands.values():
            raise EcoError(f"{self.netlist.path}: point {name} reads an unknown constant")
        self.points[name] = Point(name, kind, instance, tree, operands)

    def order_nodes(self):
        known = set(self.sources) | {CONST0, CONST1}
        waiting = defaultdict(list)
        missing = [0] * len(self.nodes)
        ready = []
        for index, (out, function, inputs, owner) in enumerate(self.nodes):
            for net in set(inputs):
                if net not in known:
                    if net not in self.node_of:
                        raise EcoError(f"{self.netlist.path}: net {net} is read by {owner[0]} but has no driver")
                    waiting[net].append(index)
                    missing[index] += 1
            if missing[index] == 0:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for waiter in waiting.get(self.nodes[index][0], ()):
                missing[waiter] -= 1
                if missing[waiter] == 0:
                    ready.append(waiter)
        if len(order) != len(self.nodes):
            stuck = sorted(self.nodes[index][0] for index in range(len(self.nodes)) if missing[index])[:5]
            raise EcoError(f"{self.netlist.path}: combinational loop through {', '.join(stuck)}")
        self.order = order
        for point in self.points.values():
            for net in point.nets:
                if net not in known and net not in self.node_of:
                    raise EcoError(f"{self.netlist.path}: point {point.name} reads undriven net {net}")

    def simulate(self, inputs, mask):
        values = {CONST0: 0, CONST1: mask}
        for net, key in self.sources.items():
            values[net] = 0 if key is None else inputs[key]
        for index in self.order:
            out, function, nets, owner = self.nodes[index]
            values[out] = function(mask, *[values[net] for net in nets])
        return values

    def point_values(self, values, mask):
        result = {}
        for name, point in self.points.items():
            if not point.nets:
                result[name] = None
            else:
                result[name] = point.function(mask, *[values[net] for net in point.nets])
        return result

    def input_keys(self):
        return {key for key in self.sources.values() if key is not None}


def biased_word(generator, probability, width):
    # Fold eight random words, one bit of the probability each, from the least significant bit up
    level = round(probability * 256)
    word = 0
    for bit in range(8):
        random_word = generator.getrandbits(width)
        word = (word | random_word) if (level >> bit) & 1 else (word & random_word)
    return word


def input_values(keys, seed):
    generator = random.Random(seed)
    values = {}
    for key in sorted(keys):
        word = 0
        for group, probability in enumerate(ONE_PROBABILITIES):
            word |= biased_word(generator, probability, GROUP_VECTORS) << (group * GROUP_VECTORS)
        values[key] = word
    return values


# Spares and placement

class Spare:
    def __init__(self, name, master, x, y, tie):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.tie = tie


def read_table(path, header):
    if not os.path.isfile(path):
        raise EcoError(f"table {path} not found")
    rows = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or lines[0].split() != header:
        raise EcoError(f"{path}: header must be '{' '.join(header)}'")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != len(header):
            raise EcoError(f"{path}:{number}: expected {len(header)} fields")
        rows.append(fields)
    return rows


def read_spares(path):
    spares = {}
    for name, master, x, y, tie in read_table(path, ["instance", "master", "x_um", "y_um", "tie_net"]):
        if name in spares:
            raise EcoError(f"{path}: spare {name} listed twice")
        spares[name] = Spare(name, master, float(x), float(y), tie)
    if not spares:
        raise EcoError(f"{path}: no spares")
    return spares


def read_places(path):
    return {name: (float(x), float(y)) for name, x, y in read_table(path, ["instance", "x_um", "y_um"])}


def check_spares(netlist, design, library, spares):
    for spare in spares.values():
        if spare.name not in netlist.instances:
            raise EcoError(f"spare {spare.name} is not in {netlist.path}")
        master, pins = netlist.instances[spare.name]
        if master != spare.master:
            raise EcoError(f"spare {spare.name} is a {master} in the netlist, {spare.master} in the spare list")
        cell = library.cells[master]
        for pin in cell.inputs():
            if pins.get(pin) != spare.tie:
                raise EcoError(f"spare {spare.name} input {pin} is not on its tie net {spare.tie}")
        for pin in cell.outputs():
            if pin in pins and design.loads.get(pins[pin]):
                raise EcoError(f"spare {spare.name} output {pin} is connected")
        driver = design.drivers.get(spare.tie, ("port", None))
        if driver[0] not in netlist.instances or \
                library.cells[netlist.instances[driver[0]][0]].functions.get(driver[1]) != ("const", 0):
            raise EcoError(f"tie net {spare.tie} of spare {spare.name} is not driven low by a tie cell")


def clusters_of(spares):
    members = defaultdict(list)
    for spare in spares.values():
        members[spare.tie].append(spare)
    return {tie: (sum(spare.x for spare in group) / len(group), sum(spare.y for spare in group) / len(group))
            for tie, group in members.items()}


def nearest_tie(clusters, location):
    return min(clusters, key=lambda tie: (abs(clusters[tie][0] - location[0]) + abs(clusters[tie][1] - location[1]), tie))


# Comparison

def compare_points(base_points, revised_points, label):
    only_base = sorted(set(base_points) - set(revised_points))
    only_revised = sorted(set(revised_points) - set(base_points))
    if only_base or only_revised:
        lines = [f"{name} (only in {label})" for name in only_base] + \
                [f"{name} (only in the revised netlist)" for name in only_revised]
        raise EcoError("compared points missing from one netlist:\n  " + "\n  ".join(lines[:20]) +
                       (f"\n  ... {len(lines) - 20} more" if len(lines) > 20 else ""))
    return sorted(name for name in base_points if base_points[name] != revised_points[name])


# Patch search

class Walk:
    def __init__(self):
        self.gates = []
        self.cuts = {}
        self.constants = {}
        self.nets = []


class Patcher:
    def __init__(self, base, revised, base_values, revised_values, mask, skip_nets):
        self.base = base
        self.revised = revised
        self.base_values = base_values
        self.revised_values = revised_values
        self.mask = mask
        self.by_signature = defaultdict(list)
        for net, driver in base.drivers.items():
            if net in skip_nets or driver[0] == "assign":
                continue
            if driver[0] != "port":
                cell = base.library.cells[base.netlist.instances[driver[0]][0]]
                if cell.kind == "clock_gate":
                    continue
            value = base_values.get(net)
            if value is None or value == 0 or value == mask:
                continue
            self.by_signature[value].append(net)
        self.cut_choice = {}

    def base_cone(self, nets):
        cone = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in cone:
                continue
            cone.add(net)
            index = self.base.node_of.get(net)
            if index is not None and net not in self.base.sources:
                pending.extend(self.base.nodes[index][2])
        return cone

    def match(self, net, cone):
        if net in self.cut_choice:
            return self.cut_choice[net]
        # Skip nets that stayed constant over every vector, since they would match any tie net
        value = self.revised_values[net]
        if value == 0 or value == self.mask:
            return None
        candidates = [(name, False) for name in self.by_signature.get(value, ())] + \
                     [(name, True) for name in self.by_signature.get(value ^ self.mask, ())]
        if not candidates:
            return None
        choice = min(candidates, key=lambda candidate: (candidate[0] not in cone, candidate[1], candidate[0]))
        self.cut_choice[net] = choice
        return choice

    def walk(self, roots, cone):
        walk = Walk()
        seen = set()
        pending = list(roots)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            walk.nets.append(net)
            if net in (CONST0, CONST1):
                walk.constants[net] = 1 if net == CONST1 else 0
                continue
            if self.revised.drivers.get(net, ("",))[0] == "port":
                if net not in self.base.drivers:
                    raise EcoError(f"input {net} of the revised netlist is not in the base netlist")
                walk.cuts[net] = (net, False)
                continue
            index = self.revised.node_of.get(net)
            owner = self.revised.nodes[index][3] if index is not None else None
            if owner and owner[0] != "assign" and self.revised.library.cells[
                    self.revised.netlist.instances[owner[0]][0]].functions.get(owner[1]) in (("const", 0), ("const", 1)):
                walk.constants[net] = self.revised.library.cells[
                    self.revised.netlist.instances[owner[0]][0]].functions[owner[1]][1]
                continue
            choice = self.match(net, cone)
            if choice is not None:
                walk.cuts[net] = choice
                continue
            if net in self.revised.sources or index is None:
                raise EcoError(f"revised net {net} has no counterpart in the base netlist")
            if self.revised.nodes[index][3][0] != "assign":
                cell = self.revised.library.cells[self.revised.netlist.instances[owner[0]][0]]
                if cell.kind != "comb":
                    raise EcoError(f"revised net {net} comes from {cell.name}, which the patch cannot copy")
            if owner not in walk.gates:
                walk.gates.append(owner)
            pending.extend(self.revised.nodes[index][2])
        return walk

    def candidates(self, name, old_net):
        point = self.revised.points[name]
        cone = self.base_cone(self.base.points[name].nets)
        direct = self.walk(point.nets, cone)
        found = [("revised cone", point.tree, dict(point.operands), direct)]
        if old_net is None:
            return found
        target = point.function(self.mask, *[self.revised_values[net] for net in point.nets])
        combined = self.combine(target, old_net, direct, cone)
        if combined:
            found.append(combined)
        old_cone = self.base_cone([old_net])
        supports = (
            ("new cut nets", sorted({base for base, _ in direct.cuts.values() if base not in old_cone})),
            ("new inputs", self.new_inputs(point.nets, old_cone, cone)),
        )
        for label, support in supports:
            if support is not None and len(support) < COVER_VARIABLES:
                cover = self.cover(target, [old_net] + support)
                if cover:
                    found.append((f"cover of the old net and the {label}",) + cover)
        return found

    def new_inputs(self, nets, old_cone, cone):
        inputs = set()
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen or net in (CONST0, CONST1):
                continue
            seen.add(net)
            index = self.revised.node_of.get(net)
            if index is None or net in self.revised.sources:
                choice = self.match(net, cone) if self.revised.drivers.get(net, ("",))[0] != "port" else (net, False)
                if choice is None:
                    return None
                if choice[0] not in old_cone:
                    inputs.add(choice[0])
                if len(inputs) >= COVER_VARIABLES:
                    return None
                continue
            pending.extend(self.revised.nodes[index][2])
        return sorted(inputs)

    def combine(self, target, old_net, direct, cone):
        old = self.base_values[old_net]
        mask = self.mask
        best = None
        for net in direct.nets:
            if net in (CONST0, CONST1):
                continue
            value = self.revised_values[net]
            for old_inverted in (False, True):
                left = old ^ mask if old_inverted else old
                for net_inverted in (False, True):
                    right = value ^ mask if net_inverted else value
                    for kind, result in (("or", left | right), ("and", left & right), ("xor", left ^ right)):
                        if result != target or (kind == "xor" and old_inverted):
                            continue
                        walk = self.walk([net], cone)
                        if best is None or len(walk.gates) < len(best[3].gates):
                            tree_left = ("not", ("var", "O")) if old_inverted else ("var", "O")
                            tree_right = ("not", ("var", "R")) if net_inverted else ("var", "R")
                            best = ("old net with one revised net", (kind, tree_left, tree_right),
                                    {"O": ("base", old_net), "R": net}, walk)
        return best

    def cover(self, target, support):
        # Tabulate the target over the support on every vector
        values = [self.base_values[net] for net in support]
        on, off = set(), set()
        for bit in range(self.mask.bit_length()):
            key = 0
            for index, value in enumerate(values):
                key |= ((value >> bit) & 1) << index
            (on if (target >> bit) & 1 else off).add(key)
        if on & off:
            return None

        # Expand each minterm into a cube that misses the off-set
        # Combinations that no vector reached are left free here, so prove() must confirm the cover.
        full = (1 << len(support)) - 1
        cubes = []
        uncovered = set(on)
        while uncovered:
            minterm = min(uncovered)
            best = None
            for order in (range(len(support)), reversed(range(len(support)))):
                care = full
                for index in order:
                    trial = care & ~(1 << index)
                    if not any((other & trial) == (minterm & trial) for other in off):
                        care = trial
                covered = {other for other in on if (other & care) == (minterm & care)}
                if best is None or (len(covered), -bin(care).count("1")) > (len(best[2]), -bin(best[0]).count("1")):
                    best = (care, minterm & care, covered)
            cubes.append(best)
            uncovered -= best[2]
            if len(cubes) > COVER_CUBES:
                return None

        # Drop cubes that the others already cover
        for cube in sorted(cubes, key=lambda cube: len(cube[2])):
            others = set().union(*[other[2] for other in cubes if other is not cube])
            if cube[2] <= others:
                cubes.remove(cube)
        tree = ("const", 0)
        for care, value, _ in cubes:
            term = ("const", 1)
            for index in range(len(support)):
                if (care >> index) & 1:
                    literal = ("var", f"S{index}") if (value >> index) & 1 else ("not", ("var", f"S{index}"))
                    term = literal if term == ("const", 1) else ("and", term, literal)
            tree = term if tree == ("const", 0) else ("or", tree, term)
        operands = {f"S{index}": ("base", net) for index, net in enumerate(support)}
        return tree, operands, Walk()


# Patch module and mapping

def write_patch_module(path, plans, revised, library):
    names = {}
    inputs = {}
    body = []

    def wire(net):
        if net not in names:
            names[net] = f"w_{len(names)}"
        return names[net]

    def base_input(net):
        if net not in inputs:
            inputs[net] = f"cut_{len(inputs)}"
        return inputs[net]

    gates = []
    cuts = {}
    constants = {}
    for plan in plans:
        walk = plan["walk"]
        for owner in walk.gates:
            if owner not in gates:
                gates.append(owner)
        cuts.update(walk.cuts)
        constants.update(walk.constants)
    for net, (base_net, inverted) in sorted(cuts.items()):
        body.append(f"  assign {wire(net)} = {'~' if inverted else ''}{base_input(base_net)};")
    for net, value in sorted(constants.items()):
        body.append(f"  assign {wire(net)} = 1'b{value};")
    cell_types = set()
    for index, owner in enumerate(gates):
        if owner[0] == "assign":
            left, right = revised.netlist.assigns[owner[1]]
            body.append(f"  assign {wire(left)} = {wire(right)};")
            continue
        master, pins = revised.netlist.instances[owner[0]]
        cell_types.add(master)
        connections = [f".{pin}({wire(pins[pin])})" for pin in library.cells[master].inputs()]
        connections.append(f".{owner[1]}({wire(pins[owner[1]])})")
        body.append(f"  {master} g_{index} ({', '.join(connections)});")
    outputs = []
    for index, plan in enumerate(plans):
        operands = {}
        for variable, net in plan["operands"].items():
            operands[variable] = base_input(net[1]) if isinstance(net, tuple) else wire(net)
        outputs.append(f"point_{index}")
        body.append(f"  assign point_{index} = {verilog_text(plan['tree'], operands)};")
    ports = list(inputs.values()) + outputs
    text = [f"module {PATCH_MODULE} ({', '.join(ports)});"]
    text += [f"  input {name};" for name in inputs.values()]
    text += [f"  output {name};" for name in outputs]
    text += [f"  wire {name};" for name in names.values()]
    text += body + ["endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return {name: net for net, name in inputs.items()}, cell_types


ABC_SCRIPTS = (
    None,
    "+strash;dch,-f;map,-a;topo",
    "+strash;dch,-f;amap;topo",
    "+strash;&get,-n;&dch,-f;&nf,-a;&put;topo",
)


def map_patch(work, tag, plans, revised, library, spare_library, free):
    yosys = shutil.which("yosys")
    if yosys is None:
        raise EcoError("yosys is not on the path")
    patch_path = os.path.join(work, f"{tag}.v")
    cut_inputs, cell_types = write_patch_module(patch_path, plans, revised, library)
    read = f"read_verilog {patch_path}"
    if cell_types:
        patch_library = os.path.join(work, f"{tag}_cells.lib")
        library.write_subset(patch_library, sorted(cell_types))
        read = f"read_liberty {patch_library}; {read}"
    best = None
    for index, script in enumerate(ABC_SCRIPTS):
        mapped = os.path.join(work, f"{tag}_mapped_{index}.v")
        abc = f"abc -liberty {spare_library}" + (f" -script {script}" if script else "")
        commands = (f"{read}; hierarchy -top {PATCH_MODULE}; flatten; proc; opt; techmap; opt; {abc}; "
                    f"opt_clean -purge; write_verilog -noattr {mapped}")
        result = subprocess.run([yosys, "-q", "-l", os.path.join(work, f"{tag}_yosys_{index}.log"), "-p", commands],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise EcoError(f"yosys failed on the patch (see {work}/{tag}_yosys_{index}.log): "
                           f"{result.stderr.strip()[-400:]}")
        netlist = read_netlist(mapped, library, lambda message: None)
        used = Counter(master for master, _ in netlist.instances.values())
        shortage = sum(max(0, count - free[master]) for master, count in used.items())
        # Rounded, so that equal patches compare equal whatever the order of the sum
        area = round(sum(library.cells[master].area for master, _ in netlist.instances.values()), 3)
        if best is None or (shortage, len(netlist.instances), area) < best[0]:
            best = ((shortage, len(netlist.instances), area), netlist)
    return best[1], cut_inputs, best[0]


# Edit list

class Edits:
    def __init__(self):
        self.lines = []
        self.comments = []

    def add(self, *fields):
        self.lines.append(tuple(fields))

    def write(self, path):
        with open(path, "w") as handle:
            for comment in self.comments:
                handle.write(f"# {comment}\n")
            for fields in self.lines:
                handle.write("\t".join(fields) + "\n")


def apply_edits(netlist, library, spares, edits):
    patched = netlist.copy()
    taken = set()
    for fields in edits.lines:
        action = fields[0]
        if action == "net_create":
            if fields[1] in patched.nets:
                raise EcoError(f"edit creates existing net {fields[1]}")
            patched.nets.add(fields[1])
        elif action == "use_spare":
            name, master = fields[1], fields[2]
            if name not in spares or spares[name].master != master or name in taken:
                raise EcoError(f"edit takes {name} as {master}, which is not a free spare of that type")
            taken.add(name)
        elif action in ("connect", "tie"):
            name, pin, net = fields[1:]
            if name not in patched.instances:
                raise EcoError(f"edit names unknown instance {name}")
            if net not in patched.nets:
                raise EcoError(f"edit names unknown net {net}")
            master, pins = patched.instances[name]
            if pin not in library.cells[master].directions:
                raise EcoError(f"edit names unknown pin {name}/{pin}")
            if name in spares and name not in taken:
                raise EcoError(f"edit connects spare {name} before taking it")
            if action == "tie" and library.cells[master].directions[pin] != "input":
                raise EcoError(f"edit ties output {name}/{pin}")
            pins[pin] = net
        else:
            raise EcoError(f"unknown edit {action}")
    return patched


def live_instances(netlist, library):
    # Walk back from every flop, clock gate, macro and output port
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        cell = library.cells[master]
        for pin, net in pins.items():
            if cell.directions.get(pin) == "output":
                drivers[net] = name
    pending = [bit for bit, direction in netlist.port_directions.items() if direction == "output"]
    pending += [right for _, right in netlist.assigns]
    live = set()
    for name, (master, pins) in netlist.instances.items():
        if library.cells[master].kind != "comb":
            pending.extend(net for pin, net in pins.items() if library.cells[master].directions[pin] == "input")
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        name = drivers.get(net)
        if name is None or name in live:
            continue
        master, pins = netlist.instances[name]
        cell = library.cells[master]
        if cell.kind != "comb":
            continue
        live.add(name)
        pending.extend(net for pin, net in pins.items() if cell.directions[pin] == "input")
    return live


def never_tied(master):
    return re.search(r"__(clk|conb)", master) is not None


# Engine

def run(arguments, log):
    work = arguments.work or os.path.join(os.path.dirname(os.path.abspath(arguments.out)), "eco_patch_work")
    os.makedirs(work, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    mask = (1 << (GROUP_VECTORS * len(ONE_PROBABILITIES))) - 1

    # Read inputs
    library = read_liberty(arguments.liberty, log)
    spares = read_spares(arguments.spares)
    places = read_places(arguments.places)
    for spare in spares.values():
        library.cell(spare.master, f"spare {spare.name}")
    base_netlist = read_netlist(arguments.base, library, log)
    revised_netlist = read_netlist(arguments.revised, library, log)
    if sorted(base_netlist.port_directions.items()) != sorted(revised_netlist.port_directions.items()):
        difference = set(base_netlist.port_directions.items()) ^ set(revised_netlist.port_directions.items())
        raise EcoError(f"port lists differ: {', '.join(sorted(name for name, _ in difference)[:10])}")
    base = Design(base_netlist, library, set(spares))
    revised = Design(revised_netlist, library, set())
    check_spares(base_netlist, base, library, spares)
    log(f"spares: {len(spares)} free cells in {len(clusters_of(spares))} clusters")

    # Simulate both revisions
    keys = base.input_keys() | revised.input_keys()
    values = input_values(keys, arguments.seed)
    base_values = base.simulate(values, mask)
    revised_values = revised.simulate(values, mask)
    base_points = base.point_values(base_values, mask)
    revised_points = revised.point_values(revised_values, mask)
    log(f"simulated {mask.bit_length()} vectors on {len(keys)} inputs, {len(base_points)} compared points")
    changed = compare_points(base_points, revised_points, "the base netlist")
    log(f"changed points: {len(changed)}")
    for name in changed:
        log(f"  {name} ({base.points[name].kind})")
    edits = Edits()
    edits.comments.append(f"ECO from {os.path.basename(arguments.base)} to {os.path.basename(arguments.revised)}")
    if not changed:
        edits.comments.append("no changed points")
        edits.write(arguments.out)
        log("nothing to patch")
        return {"points": 0, "cuts": 0, "cells": {}, "spares": 0, "tied": 0, "worst": 0.0}

    # Find the cut points and the patch cone
    plans = []
    skip_nets = set()
    for name in changed:
        point = base.points[name]
        if point.kind == "clock":
            raise EcoError(f"clock of {point.instance} differs, which a metal ECO on spare cells does not patch")
        if point.kind == "port":
            skip_nets.add(name)
    patcher = Patcher(base, revised, base_values, revised_values, mask, skip_nets)
    for name in changed:
        point = base.points[name]
        master, pins = base_netlist.instances[point.instance] if point.instance else (None, {})
        sinks = []
        high_pins = []
        old_net = None
        if point.kind == "flop":
            sinks, high_pins = flop_sinks(point, master, pins, base_values, mask)
            old_net = pins.get("D")
        elif point.kind in ("macro", "async"):
            pin = name.split("/", 1)[1]
            sinks = [(point.instance, pin)]
            old_net = pins.get(pin)
        else:
            sinks = [("port", name)]
        plans.append({"name": name, "sinks": sinks, "high": high_pins,
                      "candidates": patcher.candidates(name, old_net)})

    # Map the patch, leaving out masters whose spares run out
    free = Counter(spare.master for spare in spares.values())
    candidates = [plan.pop("candidates") for plan in plans]
    masters = {spare.master for spare in spares.values() if library.cells[spare.master].kind == "comb"}
    shortage = None
    while True:
        try:
            gates = map_points(plans, candidates, revised, library, work, masters, free, log, base)
        except EcoError as error:
            if shortage is None:
                raise
            log(f"mapping without those masters failed: {error}")
            raise EcoError(f"{shortage}, and no mapping onto the remaining spare masters works")
        needed = Counter(gate["master"] for gate in gates)
        over = sorted(master for master, count in needed.items() if count > free[master])
        if not over:
            break
        message = f"no free spare left of {over[0]}: the patch needs {needed[over[0]]}, {free[over[0]]} are free"
        shortage = shortage or message
        room = sum(free[master] for master in masters)
        if len(gates) > room:
            raise EcoError(f"{shortage}, and {room} free spares cannot take a patch of {len(gates)} cells")
        if not set(over) & masters:
            raise EcoError(shortage)
        masters -= set(over)
        log(f"{message}, mapping again without {', '.join(master.split('__')[-1] for master in over)}")

    # Assign spares from the cut points toward the changed points
    clusters = clusters_of(spares)
    assign_spares(gates, plans, base, places, log, spares)
    copies = defaultdict(list)
    for nets in patcher.by_signature.values():
        for net in nets:
            copies[net] = nets
    gates, worst = place_patch(gates, plans, base, places, spares, library, log, copies)
    assignment = {gate["spare"].name: gate for gate in gates}
    needed = Counter(gate["master"] for gate in gates)

    # Write the connections
    build_edits(edits, gates, plans, base, base_netlist, clusters, places)
    patched = apply_edits(base_netlist, library, spares, edits)

    # Tie the logic that no longer reaches a load
    before = live_instances(base_netlist, library)
    after = live_instances(patched, library)
    tied = []
    for name, (master, pins) in base_netlist.instances.items():
        cell = library.cells[master]
        if name in spares or cell.kind != "comb" or name in after or name not in before:
            continue
        if never_tied(master):
            log(f"  {name} ({master}) lost its loads but is never tied")
            continue
        if name not in places:
            raise EcoError(f"no location for dead gate {name}")
        tie = nearest_tie(clusters, places[name])
        for pin in cell.inputs():
            if pin in patched.instances[name][1]:
                edits.add("tie", name, pin, tie)
        tied.append(name)
    if tied:
        log(f"dead gates tied: {len(tied)}")
        patched = apply_edits(base_netlist, library, spares, edits)

    # Verify the patched netlist on the same and on fresh vectors
    patched_design = verify(patched, revised, library, spares, keys, arguments.seed, mask, values,
                            revised_points, log)
    prove(work, changed, patched_design, revised, log)

    # Write the edit list
    cuts = sorted({source[1] for gate in gates for source in gate["inputs"].values() if source[0] == "base"} |
                  {plan["driver"][1] for plan in plans if plan["driver"][0] == "base"})
    for plan in plans:
        edits.comments.append(f"point\t{plan['name']}")
    for net in cuts:
        edits.comments.append(f"cut\t{net}")
    for master, count in sorted(needed.items()):
        edits.comments.append(f"cells\t{master}\t{count}")
    for name in tied:
        edits.comments.append(f"dead\t{name}")
    edits.write(arguments.out)
    log(f"wrote {arguments.out}: {len(edits.lines)} edits")
    return {"points": len(changed), "cuts": len(cuts), "cells": dict(needed), "spares": len(assignment),
            "tied": len(tied), "worst": worst}


def map_points(plans, candidates, revised, library, work, masters, free, log, base):
    spare_library = os.path.join(work, "spare_cells.lib")
    # Always offer a buffer, because ABC's mapper crashes on a library without one
    library.write_subset(spare_library, sorted(masters | {BUFFER}))

    # Map each way of computing a point and keep the smallest
    for index, (plan, found) in enumerate(zip(plans, candidates)):
        best = None
        for number, (method, tree, operands, walk) in enumerate(found):
            trial = {"tree": tree, "operands": operands, "walk": walk}
            mapped, cut_inputs, size = map_patch(work, f"point_{index}_{number}", [trial], revised, library,
                                                 spare_library, free)
            inputs = {net[1] for net in operands.values() if isinstance(net, tuple)} | \
                {base for base, _ in walk.cuts.values()}
            weak = sum(1 for net in inputs if weak_driver(base, net))
            log(f"  {plan['name']}: {method}, {len(walk.gates)} revised gates, {len(inputs)} base nets, "
                f"{size[1]} cells, {weak} taps on weak drivers")
            # Prefer a way that taps no weak driver, since no spare stands within its reach
            if best is None or (weak, size) < (best[5], best[0]):
                best = (size, method, trial, mapped, cut_inputs, weak)
        plan.update(best[2])
        plan["method"] = best[1]
        plan["mapped"] = best[3:5]
        plan["size"] = best[0]

    # Map the whole patch, and keep the points apart where that is smaller
    mapped, cut_inputs, size = map_patch(work, "patch", plans, revised, library, spare_library, free)
    apart = Counter()
    for plan in plans:
        apart.update(plan["mapped"][0].instances[name][0] for name in plan["mapped"][0].instances)
    apart = (sum(max(0, count - free[master]) for master, count in apart.items()),
             sum(plan["size"][1] for plan in plans), round(sum(plan["size"][2] for plan in plans), 3))
    # On a tie the points stay apart, so that each point's gates can be placed near its own taps
    if size < apart:
        gates = resolve_mapping(mapped, cut_inputs, plans, library)
    else:
        size = apart
        gates = []
        for plan in plans:
            gates += resolve_mapping(plan["mapped"][0], plan["mapped"][1], [plan], library)
    log(f"patch: {size[1]} cells, {size[2]:.1f} um2" + ("" if size < apart or len(plans) == 1 else
                                                       ", each point mapped alone"))
    return gates


def weak_driver(base, net):
    driver = base.drivers.get(net, ("port", None))[0]
    return driver in base.netlist.instances and bool(TALL.search(base.netlist.instances[driver][0]))


def flop_sinks(point, master, pins, base_values, mask):
    if "D" not in pins:
        raise EcoError(f"flop {point.instance} ({master}) has no D pin to reconnect")

    # Check that D alone, or D with DE high, sets the next state
    probe = base_values[pins["D"]] ^ mask
    operands = []
    for variable in point.operands:
        if variable == "D":
            operands.append(probe)
        else:
            operands.append(base_values[point.operands[variable]])
    if point.function(mask, *operands) == probe:
        return [(point.instance, "D")], []
    if "DE" in pins:
        operands = [mask if variable == "DE" else value for variable, value in zip(point.operands, operands)]
        if point.function(mask, *operands) == probe:
            return [(point.instance, "D")], ["DE"]
    raise EcoError(f"flop {point.instance} ({master}) does not load D alone in functional mode")


def resolve_mapping(mapped, cut_inputs, plans, library):
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in mapped.assigns:
        if right in (CONST0, CONST1):
            parent[find(left)] = right
        else:
            parent[find(left)] = find(right)
    drivers = {}
    gates = []
    for name, (master, pins) in mapped.instances.items():
        cell = library.cells[master]
        gate = {"master": master, "inputs": {}, "output": None}
        for pin in cell.inputs():
            gate["inputs"][pin] = find(pins[pin])
        for pin in cell.outputs():
            if pin in pins:
                gate["output"] = (pin, find(pins[pin]))
                drivers[find(pins[pin])] = gate
        gates.append(gate)
    for index, plan in enumerate(plans):
        net = find(f"point_{index}")
        if net in (CONST0, CONST1):
            plan["driver"] = ("const", net)
        elif net in cut_inputs:
            plan["driver"] = ("base", cut_inputs[net])
        elif net in drivers:
            plan["driver"] = ("gate", drivers[net])
        else:
            raise EcoError(f"mapped patch leaves point {plan['name']} undriven")
    for gate in gates:
        for pin, net in gate["inputs"].items():
            if net in (CONST0, CONST1):
                gate["inputs"][pin] = ("const", net)
            elif net in cut_inputs:
                gate["inputs"][pin] = ("base", cut_inputs[net])
            elif net in drivers:
                gate["inputs"][pin] = ("gate", drivers[net])
            else:
                raise EcoError(f"mapped patch net {net} has no driver")

    # Add an inverter from a tie net for each consumer of a logic one
    for consumer in list(gates) + plans:
        pins = consumer["inputs"].items() if "inputs" in consumer else [("driver", consumer["driver"])]
        for pin, source in list(pins):
            if source == ("const", CONST1):
                inverter = {"master": INVERTER,
                            "inputs": {"A": ("const", CONST0)}, "output": ("Y", None)}
                gates.insert(0, inverter)
                if "inputs" in consumer:
                    consumer["inputs"][pin] = ("gate", inverter)
                else:
                    consumer["driver"] = ("gate", inverter)
    port_gates = set()
    for plan in plans:
        if plan["high"]:
            plan["high_gate"] = {"master": INVERTER,
                                 "inputs": {"A": ("const", CONST0)}, "output": ("Y", None)}
            gates.insert(0, plan["high_gate"])
        if plan["sinks"][0][0] != "port":
            continue
        if plan["driver"][0] == "gate" and id(plan["driver"][1]) not in port_gates:
            port_gates.add(id(plan["driver"][1]))
            continue
        buffer = {"master": BUFFER,
                  "inputs": {"A": plan["driver"]}, "output": ("X", None)}
        gates.append(buffer)
        plan["driver"] = ("gate", buffer)

    return order_gates(gates)


def order_gates(gates):
    # Order gates from the cut points toward the points
    ordered = []
    placed = set()
    while len(ordered) < len(gates):
        progress = False
        for gate in gates:
            if id(gate) in placed:
                continue
            if all(source[0] != "gate" or id(source[1]) in placed for source in gate["inputs"].values()):
                ordered.append(gate)
                placed.add(id(gate))
                progress = True
        if not progress:
            raise EcoError("mapped patch has a loop")
    return ordered


def location_of(places, name):
    if name not in places:
        raise EcoError(f"no location for instance {name}")
    return places[name]


def assign_spares(gates, plans, base, places, log, spares):
    loads = defaultdict(list)
    for plan in plans:
        if plan["driver"][0] == "gate":
            for instance, pin in plan["sinks"]:
                if instance != "port":
                    loads[id(plan["driver"][1])].append(location_of(places, instance))
        if plan.get("high_gate"):
            loads[id(plan["high_gate"])].append(location_of(places, plan["sinks"][0][0]))
    point_locations = [location_of(places, instance)
                       for plan in plans for instance, pin in plan["sinks"] if instance != "port"]
    free = defaultdict(list)
    for spare in spares.values():
        free[spare.master].append(spare)
    assignment = {}
    for gate in gates:
        anchors = list(loads[id(gate)])
        for source in gate["inputs"].values():
            if source[0] == "gate":
                spare = source[1]["spare"]
                anchors.append((spare.x, spare.y))
            elif source[0] == "base":
                driver = base.drivers.get(source[1])
                if driver and driver[0] not in ("port", "assign"):
                    anchors.append(location_of(places, driver[0]))
        if not anchors:
            anchors = point_locations
        if not anchors:
            raise EcoError(f"no placed instance to anchor patch gate {gate['master']}")
        x = sum(anchor[0] for anchor in anchors) / len(anchors)
        y = sum(anchor[1] for anchor in anchors) / len(anchors)
        candidates = free[gate["master"]]
        if not candidates:
            raise EcoError(f"no free spare left of {gate['master']}")
        spare = min(candidates, key=lambda spare: (abs(spare.x - x) + abs(spare.y - y), spare.name))
        candidates.remove(spare)
        gate["spare"] = spare
        gate["distance"] = abs(spare.x - x) + abs(spare.y - y)
        assignment[spare.name] = gate
        log(f"  {gate['master'].split('__')[-1]:8} -> {spare.name} at ({spare.x:.1f}, {spare.y:.1f}),"
            f" {gate['distance']:.1f} um from ({x:.1f}, {y:.1f})")
    return assignment


# Placement of the patch on the spares
# No patch connection is left longer than its driver can reach at the slow corner within the 1 ns slew limit, with
# 30% to spare: the reach is the load at which the slow Liberty's output transition (input slew 0.22 ns) reaches 1 ns,
# times 0.7, less the pins, over 0.18 fF/um, which R16-B's routed patch nets extracted to (21 fF over 141 um, 80 fF
# over 415 um). A _1 gate with a series stack at its output (a21oi_1 reaches 1 ns at 30 fF) gets 100 um, a _1 gate or
# flip-flop with an output inverter about 250 um (and4_1 67 fF, dfxtp_1 65 fF), buf_1 (55 fF) 200 um, and stronger
# drives more. A new load on an old net may stand as far from the old driver as the driver's reach leaves beyond the old
# pins' spanning tree, and at least 100 um.
# Longer connections get a chain of spare repeaters.
STACKED = re.compile(r"__(a2|a3|a4|o2|o3|o4|nand|nor|xor|xnor)")
REACH_BY_DRIVE = {"1": (100.0, 250.0), "2": (200.0, 450.0), "4": (400.0, 800.0)}
UNKNOWN_REACH = 100.0

# Three or four transistors in series at the output reach far less
# An o41ai_1 reached 1.76 ns at 23 fF in R22's revision B, so such a _1 gate gets 40 um.
TALL = re.compile(r"__(a41oi|o41ai|a2111oi|o2111ai|nor4|nand4|a311oi|o311ai|a32oi|o32ai|nor3|nand3|a31oi|o31ai|"
                  r"a221oi|o221ai|a222oi|a211oi|o211ai)_")
TALL_REACH = {"1": 40.0, "2": 80.0, "4": 160.0}
TAP_FLOOR = 0.0
HOP = 20.0
REPEATER_HOPS = {f"sky130_fd_sc_hd__{name}": hop for name, hop in
                 (("buf_1", 20.0), ("and2_1", 25.0), ("or2_1", 25.0), ("and3_1", 30.0), ("or3_1", 30.0),
                  ("and4_1", 35.0), ("or4_1", 35.0))}
SEARCH_PASSES = 40

# About 2.3 fF of input pin over 0.18 fF/um
PIN_WIRE = 13.0


def manhattan(left, right):
    return abs(left[0] - right[0]) + abs(left[1] - right[1])


def tree_length(points):
    # Length of the rectilinear spanning tree, which stands in for the routed length
    if len(points) < 2:
        return 0.0
    reached = [points[0]]
    distance = [manhattan(points[0], point) for point in points[1:]]
    waiting = list(points[1:])
    total = 0.0
    while waiting:
        index = min(range(len(waiting)), key=lambda item: distance[item])
        total += distance[index]
        point = waiting.pop(index)
        distance.pop(index)
        distance = [min(old, manhattan(point, other)) for old, other in zip(distance, waiting)]
        reached.append(point)
    return total


def reach_of(master):
    if master.endswith("__buf_1"):
        return 200.0
    if TALL.search(master):
        match = re.search(r"_(\d+)$", master)
        return TALL_REACH.get(match.group(1) if match else "", UNKNOWN_REACH)
    match = re.search(r"_(\d+)$", master)
    if not match or match.group(1) not in REACH_BY_DRIVE:
        return UNKNOWN_REACH
    stacked, buffered = REACH_BY_DRIVE[match.group(1)]
    return stacked if STACKED.search(master) else buffered


def over_reach(length, reach):
    # Wire length, with each um beyond the reach counted twice and one buffer for each reach beyond it
    return length + max(0.0, length - reach) + HOP * max(0, -int(-(length - reach) // max(reach, 10.0)))


class PatchNets:
    # The nets that the patch drives or taps, each with a driver point and its loads
    # A patch gate's net is its spare and its loads; a tapped base net is its old pins, which are fixed, and the new loads,
    # each counted from the nearest old pin.
    def __init__(self, gates, plans, base, places):
        self.fixed = {}
        self.gate_loads = defaultdict(list)
        self.base_loads = defaultdict(list)
        self.touching = defaultdict(set)
        moved = set()
        for plan in plans:
            for instance, pin in plan["sinks"]:
                moved.add((instance, pin))
            for pin in plan["high"]:
                moved.add((plan["sinks"][0][0], pin))
        for gate in gates:
            for pin, source in gate["inputs"].items():
                self.add_load(source, ("gate", gate, pin))
        for plan in plans:
            for instance, pin in plan["sinks"]:
                if instance != "port":
                    self.add_load(plan["driver"], ("fixed", location_of(places, instance), plan, instance, pin))
            if plan.get("high_gate"):
                instance = plan["sinks"][0][0]
                self.add_load(("gate", plan["high_gate"]), ("fixed", location_of(places, instance), plan, instance,
                                                           "high"))
        self.tap_reach = {}
        self.full_reach = {}
        for net in self.base_loads:
            points = []
            for instance, pin in base.loads.get(net, []) + [base.drivers.get(net, ("port", None))]:
                if instance in ("port", "assign") or (instance, pin) in moved:
                    continue
                points.append(location_of(places, instance))
            driver = base.drivers.get(net, ("port", None))[0]
            if driver in base.netlist.instances:
                # A new load is counted from the driver, not from the nearest old pin: a branch from an old pin far
                # along the net joins a piece of wire that revision A's jumpers may have cut off from the driver
                # below the top layers, and the longer piece then breaks the antenna rule (R16-B, and trials on R16).
                self.fixed[net] = [location_of(places, driver)]
                reach = reach_of(base.netlist.instances[driver][0])
            else:
                self.fixed[net] = points
                reach = UNKNOWN_REACH
            self.tap_reach[net] = max(TAP_FLOOR, reach - tree_length(points))
            self.full_reach[net] = reach

    def add_load(self, source, load):
        kind, value = source
        if kind == "gate":
            key = ("gate", id(value))
            self.gate_loads[id(value)].append(load)
            self.touching[id(value)].add(key)
        elif kind == "base":
            key = ("base", value)
            self.base_loads[value].append(load)
        else:
            return
        if load[0] == "gate":
            self.touching[id(load[1])].add(key)

    @staticmethod
    def point(load):
        if load[0] == "gate":
            return (load[1]["spare"].x, load[1]["spare"].y)
        return load[1]

    def cost(self, key, gates_by_id):
        kind, value = key
        if kind == "gate":
            gate = gates_by_id[value]
            points = [(gate["spare"].x, gate["spare"].y)] + [self.point(load) for load in self.gate_loads[value]]
            return over_reach(tree_length(points), reach_of(gate["master"]))
        fixed = self.fixed[value]
        total = 0.0
        for load in self.base_loads[value]:
            point = self.point(load)
            total += over_reach(min((manhattan(point, other) for other in fixed), default=0.0), self.tap_reach[value])
        return total


def patch_centre(nets, by_id, gate, keys):
    # Mean of the points that the gate connects to, where its candidate spares are looked for
    points = []
    for kind, value in keys:
        loads = nets.gate_loads[value] if kind == "gate" else nets.base_loads[value]
        points += [nets.point(load) for load in loads if not (load[0] == "gate" and load[1] is gate)]
        if kind == "gate" and value != id(gate):
            points.append((by_id[value]["spare"].x, by_id[value]["spare"].y))
        if kind == "base":
            points += nets.fixed[value][:8]
    if not points:
        return (gate["spare"].x, gate["spare"].y)
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def place_patch(gates, plans, base, places, spares, library, log, copies):
    # Move each patch gate to the free spare of its master that shortens the patch's wiring most, then swap pairs,
    # until nothing improves; then give every connection beyond its driver's reach a chain of spare buffers.
    nets = PatchNets(gates, plans, base, places)
    by_id = {id(gate): gate for gate in gates}
    used = {gate["spare"].name for gate in gates}
    free = defaultdict(list)
    for spare in sorted(spares.values(), key=lambda spare: spare.name):
        if spare.name not in used:
            free[spare.master].append(spare)

    def local_cost(keys):
        return sum(nets.cost(key, by_id) for key in keys)

    before = local_cost({key for gate in gates for key in nets.touching[id(gate)]})
    for number in range(SEARCH_PASSES):
        improved = False
        for gate in gates:
            keys = nets.touching[id(gate)]
            if not keys:
                continue
            current = gate["spare"]
            old = local_cost(keys)
            centre = patch_centre(nets, by_id, gate, keys)
            options = sorted(free[gate["master"]], key=lambda spare: (manhattan((spare.x, spare.y), centre),
                                                                      spare.name))
            best = (-1e-6, None, None)
            for spare in options:
                gate["spare"] = spare
                gain = old - local_cost(keys)
                if gain > best[0]:
                    best = (gain, spare, None)
            gate["spare"] = current
            for other in gates:
                if other is gate or other["master"] != gate["master"]:
                    continue
                both = keys | nets.touching[id(other)]
                start = local_cost(both)
                gate["spare"], other["spare"] = other["spare"], gate["spare"]
                gain = start - local_cost(both)
                gate["spare"], other["spare"] = other["spare"], gate["spare"]
                if gain > best[0]:
                    best = (gain, None, other)
            if best[1] is not None:
                free[gate["master"]].remove(best[1])
                free[gate["master"]].append(current)
                gate["spare"] = best[1]
                improved = True
            elif best[2] is not None:
                other = best[2]
                gate["spare"], other["spare"] = other["spare"], gate["spare"]
                improved = True
        if not improved:
            break
    after = local_cost({key for gate in gates for key in nets.touching[id(gate)]})
    log(f"placed the patch: wiring cost {before:.1f} -> {after:.1f} um after {number + 1} passes")

    # Tap each old signal at the copy that reaches the patch gate best
    # Placement repair leaves buffered copies of a signal across the block, and one of them often stands nearer.
    retapped = 0
    for gate in gates:
        spot = (gate["spare"].x, gate["spare"].y)
        for pin, source in gate["inputs"].items():
            if source[0] != "base" or len(copies.get(source[1], ())) < 2:
                continue
            best = None
            for net in copies[source[1]]:
                driver = base.drivers.get(net, ("port", None))[0]
                if driver not in base.netlist.instances:
                    continue
                old = [location_of(places, instance) for instance, _ in base.loads.get(net, [])
                       if instance not in ("port", "assign")]
                home = location_of(places, driver)
                reach = max(TAP_FLOOR, reach_of(base.netlist.instances[driver][0]) - tree_length([home] + old))
                cost = over_reach(manhattan(spot, home), reach)
                if best is None or (cost, net != source[1], net) < best[:3]:
                    best = (cost, net != source[1], net)
            if best is not None and best[2] != source[1]:
                gate["inputs"][pin] = ("base", best[2])
                retapped += 1
    if retapped:
        log(f"retapped {retapped} inputs onto nearer copies of their signals")
        nets = PatchNets(gates, plans, base, places)

    # Chain spare buffers along each connection longer than the reach
    # A free AND or OR with every input on the signal serves as a buffer too, at a little more input load.
    repeaters = sorted((spare for master in REPEATER_HOPS for spare in free[master]),
                       key=lambda spare: spare.name)
    added = []

    def chain(starts, end, first):
        # Shortest path from any start over free repeaters, with no hop longer than its driver's reach
        # Each input pin of a repeater beyond the first loads its driver like PIN_WIRE um of wire. Repeaters are
        # bucketed by place, so that each step looks only at those within the longest reach.
        nodes = list(starts) + [(spare.x, spare.y) for spare in repeaters] + [end]
        extra = [0.0] * len(starts) + [PIN_WIRE * (len(library.cells[spare.master].inputs()) - 1)
                                       for spare in repeaters] + [0.0]
        origin = len(starts)
        goal = len(nodes) - 1
        span = max([first] + [reach_of(spare.master) for spare in repeaters])
        buckets = defaultdict(list)
        for index in range(origin, len(nodes)):
            buckets[(int(nodes[index][0] // span), int(nodes[index][1] // span))].append(index)
        cost = [0.0] * origin + [float("inf")] * (len(nodes) - origin)
        back = [None] * len(nodes)
        done = [False] * len(nodes)
        heap = [(0.0, index) for index in range(origin)]
        while heap:
            value, index = heapq.heappop(heap)
            if done[index] or value > cost[index]:
                continue
            if index == goal:
                break
            done[index] = True
            reach = first if index < origin else reach_of(repeaters[index - origin].master)
            column, row = int(nodes[index][0] // span), int(nodes[index][1] // span)
            for near_column in (column - 1, column, column + 1):
                for near_row in (row - 1, row, row + 1):
                    for other in buckets.get((near_column, near_row), ()):
                        if done[other]:
                            continue
                        step = manhattan(nodes[index], nodes[other])
                        hop = 0.0 if other == goal else REPEATER_HOPS[repeaters[other - origin].master]
                        if step + extra[other] <= reach and cost[index] + step + hop < cost[other]:
                            cost[other] = cost[index] + step + hop
                            back[other] = index
                            heapq.heappush(heap, (cost[other], other))
        if cost[goal] == float("inf"):
            return None
        path = []
        index = back[goal]
        while index is not None and index >= origin:
            path.append(repeaters[index - origin])
            index = back[index]
        return list(reversed(path))

    def repeat(source, starts, load, length, first, full):
        # A tapped driver whose old wire leaves it no reach takes the nearest repeater, within its reach without that wire
        path = chain(starts, nets.point(load), first)
        if path is None and source[0] == "base" and repeaters:
            nearest = min(manhattan(start, (spare.x, spare.y)) +
                          PIN_WIRE * (len(library.cells[spare.master].inputs()) - 1)
                          for start in starts for spare in repeaters)
            if nearest <= full:
                path = chain(starts, nets.point(load), nearest + 0.001)
                if path == []:
                    log(f"  a connection of {length:.1f} um from {source[1]} stays without repeaters: it is beyond the "
                        f"{first:.1f} um that its old wire leaves, within its {full:.1f} um reach, and no repeater "
                        f"stands nearer")
                    return
                if path:
                    log(f"  the first hop of a connection of {length:.1f} um from {source[1]} runs {nearest:.1f} um, "
                        f"beyond the {first:.1f} um that its old wire leaves and within its {full:.1f} um reach")
        if not path:
            name = source[1] if source[0] == "base" else source[1]["spare"].name
            raise EcoError(f"no chain of free repeaters within reach for a connection of {length:.1f} um from {name}")
        previous = source
        for spare in path:
            repeaters.remove(spare)
            cell = library.cells[spare.master]
            repeater = {"master": spare.master, "inputs": {pin: previous for pin in cell.inputs()},
                        "output": (cell.outputs()[0], None), "spare": spare}
            added.append(repeater)
            previous = ("gate", repeater)
        if load[0] == "gate":
            load[1]["inputs"][load[2]] = previous
        elif load[4] == "high":
            raise EcoError("a held-high enable is too far from its tie inverter")
        else:
            load[2]["driver"] = previous
        log(f"  {len(path)} repeaters over {length:.1f} um: " + ", ".join(spare.name for spare in path))

    # Connections beyond their driver's reach, each to get a chain
    long = []
    for gate in gates:
        start = (gate["spare"].x, gate["spare"].y)
        loads = nets.gate_loads[id(gate)]
        reach = reach_of(gate["master"])
        # The farthest loads get chains until the rest are within reach
        staying = sorted(loads, key=lambda load: manhattan(start, nets.point(load)))
        while staying and tree_length([start] + [nets.point(load) for load in staying]) > reach:
            load = staying.pop()
            long.append((manhattan(start, nets.point(load)), len(long), ("gate", gate), [start], load, reach, reach))
    for net in sorted(nets.base_loads):
        for load in nets.base_loads[net]:
            length = min((manhattan(nets.point(load), other) for other in nets.fixed[net]), default=0.0)
            if length > nets.tap_reach[net]:
                long.append((length, len(long), ("base", net), nets.fixed[net], load, nets.tap_reach[net],
                             nets.full_reach[net]))
    # The weakest first hops go first, since they can use only the repeaters closest to their driver; then the longest
    for length, _, source, starts, load, reach, full in sorted(long, key=lambda item: (item[5], -item[0], item[1])):
        repeat(source, starts, load, length, reach, full)
    if added:
        log(f"repeater chains: {len(added)} spares, " +
            ", ".join(f"{master.split('__')[-1]} {count}" for master, count in
                      sorted(Counter(gate["master"] for gate in added).items())))
    gates = order_gates(gates + added)

    # No connection of the patch may be longer than its driver's reach
    # A new load on an old net may stand beyond what the old wire leaves of the driver's reach only where no repeater
    # stands nearer (above), and never beyond the reach itself.
    nets = PatchNets(gates, plans, base, places)
    longest = 0.0
    for gate in gates:
        points = [(gate["spare"].x, gate["spare"].y)] + [nets.point(load) for load in nets.gate_loads[id(gate)]]
        length = tree_length(points)
        longest = max(longest, length)
        if length > reach_of(gate["master"]):
            raise EcoError(f"{gate['spare'].name} ({gate['master']}) would drive {length:.1f} um, beyond its "
                           f"{reach_of(gate['master']):.0f} um reach")
    for net, loads in nets.base_loads.items():
        for point in sorted({nets.point(load) for load in loads}):
            length = min((manhattan(point, other) for other in nets.fixed[net]), default=0.0)
            longest = max(longest, length)
            if length > nets.full_reach[net]:
                raise EcoError(f"a new load of {net} would stand {length:.1f} um from its driver, beyond its "
                               f"{nets.full_reach[net]:.0f} um reach")
    for gate in gates:
        log(f"  {gate['master'].split('__')[-1]:8} at {gate['spare'].name} ({gate['spare'].x:.1f}, {gate['spare'].y:.1f})")
    return gates, longest


def build_edits(edits, gates, plans, base, netlist, clusters, places):
    counter = 0

    def new_net():
        nonlocal counter
        while True:
            counter += 1
            name = f"eco_net_{counter}"
            if name not in netlist.nets:
                return name

    # Name the nets of the patch
    port_nets = {}
    for plan in plans:
        if plan["sinks"][0][0] == "port":
            port_nets[id(plan["driver"][1])] = plan["name"]
    for gate in gates:
        gate["net"] = port_nets.get(id(gate)) or new_net()

    def net_of(source, spare):
        kind, value = source
        if kind == "gate":
            return value["net"]
        if kind == "base":
            return value
        if value == CONST0:
            return spare.tie if spare else None
        raise EcoError("logic one left in the patch")

    # Move the loads of changed output ports onto the old driver
    for plan in plans:
        if plan["sinks"][0][0] != "port":
            continue
        port = plan["name"]
        old = new_net()
        edits.add("net_create", old)
        driver = base.drivers[port]
        if driver[0] in ("port", "assign"):
            raise EcoError(f"output {port} is not driven by a cell")
        edits.add("connect", driver[0], driver[1], old)
        for instance, pin in base.loads.get(port, []):
            edits.add("connect", instance, pin, old)

    # Take the spares
    for gate in gates:
        spare = gate["spare"]
        if not gate["net"] in port_nets.values():
            edits.add("net_create", gate["net"])
        edits.add("use_spare", spare.name, spare.master)
        for pin, source in sorted(gate["inputs"].items()):
            edits.add("connect", spare.name, pin, net_of(source, spare))
        edits.add("connect", spare.name, gate["output"][0], gate["net"])

    # Reconnect the changed points
    for plan in plans:
        for instance, pin in plan["sinks"]:
            if instance == "port":
                continue
            source = plan["driver"]
            if source == ("const", CONST0):
                net = nearest_tie(clusters, location_of(places, instance))
            else:
                net = net_of(source, None)
            edits.add("connect", instance, pin, net)
            for high in plan["high"]:
                edits.add("connect", instance, high, plan["high_gate"]["net"])


def verify(patched, revised, library, spares, keys, seed, mask, values, revised_points, log):
    design = Design(patched, library, set(spares))
    for attempt, vectors in enumerate((values, input_values(keys, seed + 1))):
        if attempt:
            revised_points = revised.point_values(revised.simulate(vectors, mask), mask)
        patched_points = design.point_values(design.simulate(vectors, mask), mask)
        different = compare_points(patched_points, revised_points, "the patched netlist")
        if different:
            raise EcoError("the patched netlist still differs at: " + ", ".join(different[:20]))
    log("verified: the patched base matches the revised netlist at every point on two vector sets")
    return design


def cone_text(design, point, prefix, inputs, lines):
    names = {CONST0: "1'b0", CONST1: "1'b1"}
    pending = list(point.nets)
    while pending:
        net = pending[-1]
        if net in names:
            pending.pop()
            continue
        if net in design.sources:
            key = design.sources[net]
            if key is None:
                names[net] = "1'b0"
            else:
                names[net] = inputs.setdefault(key, f"in_{len(inputs)}")
            pending.pop()
            continue
        index = design.node_of[net]
        nets = design.nodes[index][2]
        waiting = [other for other in nets if other not in names]
        if waiting:
            pending.extend(waiting)
            continue
        pending.pop()
        tree, variables = design.trees[index]
        names[net] = f"{prefix}_{len(lines)}"
        lines.append(f"  assign {names[net]} = {verilog_text(tree, dict(zip(variables, [names[n] for n in nets])))};")
    return verilog_text(point.tree, {variable: names[net] for variable, net in point.operands.items()})


def prove(work, names, patched, revised, log):
    # Prove the changed points by SAT, because simulation alone can miss a wrong cut or cover
    yosys = shutil.which("yosys")
    if yosys is None:
        raise EcoError("yosys is not on the path")
    inputs = {}
    lines = []
    checks = []
    for name in names:
        left = cone_text(patched, patched.points[name], "b", inputs, lines)
        right = cone_text(revised, revised.points[name], "r", inputs, lines)
        checks.append(f"({left} == {right})")
    wires = [line.split()[1] for line in lines]
    text = [f"module miter ({', '.join(list(inputs.values()) + ['same'])});"]
    text += [f"  input {name};" for name in inputs.values()]
    text += ["  output same;"] + [f"  wire {name};" for name in wires] + lines
    text += [f"  assign same = {' & '.join(checks)};", "endmodule"]
    path = os.path.join(work, "miter.v")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    log_path = os.path.join(work, "miter.log")
    result = subprocess.run([yosys, "-q", "-l", log_path, "-p",
                             f"read_verilog {path}; prep -top miter; sat -prove same 1 -verify"],
                            capture_output=True, text=True)
    with open(log_path) as handle:
        proved = "SUCCESS!" in handle.read()
    if result.returncode != 0 or not proved:
        raise EcoError(f"the changed points are not proved equal to the revised netlist (see {log_path})")
    log(f"proved: {len(names)} changed points equal the revised netlist over {len(inputs)} inputs "
        f"({len(lines)} gates in both cones)")


# Self-test

def self_test(arguments, log):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = os.path.join(root, SELF_TEST_FOLDER)
    work = arguments.work or os.path.join(root, "build", "eco_patch_test")
    passed = failed = 0
    def case_file(case, name):
        own = os.path.join(folder, f"{case}_{name}")
        return own if os.path.isfile(own) else os.path.join(folder, name)

    for case, netlists, outcome, expected in SELF_TEST_CASES:
        log(f"case {case}: expecting {outcome}")
        case_arguments = argparse.Namespace(
            base=os.path.join(folder, f"{netlists}_base.v"), revised=os.path.join(folder, f"{netlists}_revised.v"),
            liberty=arguments.liberty, spares=case_file(case, "spares.tsv"),
            places=case_file(case, "places.tsv"), out=os.path.join(work, f"{case}_edits.tsv"),
            work=os.path.join(work, case), seed=arguments.seed)
        os.makedirs(case_arguments.work, exist_ok=True)
        try:
            summary = run(case_arguments, log)
            with open(case_arguments.out) as handle:
                written = handle.read()
            missing = [text for text in expected if text not in written]
            good = outcome == "pass" and not missing
            detail = f"patched with {sum(summary['cells'].values())} cells" + \
                (f", edits lack {missing}" if missing else "")
        except EcoError as error:
            good = outcome == "fail" and all(text in str(error) for text in expected)
            detail = f"exit 1: {error}"
        log(f"case {case}: {'PASS' if good else 'FAIL'} ({detail})")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Patch a routed netlist onto its spare cells.")
    parser.add_argument("--base")
    parser.add_argument("--revised")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--spares")
    parser.add_argument("--places")
    parser.add_argument("--out")
    parser.add_argument("--work")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if not arguments.liberty:
        if not os.environ.get("PDK_ROOT"):
            parser.error("--liberty is needed when PDK_ROOT is not set")
        arguments.liberty = [os.path.join(os.environ["PDK_ROOT"], DEFAULT_LIBERTY)]
    log = Log()
    if arguments.self_test:
        try:
            return self_test(arguments, log)
        except EcoError as error:
            print(f"error: {error}", file=sys.stderr)
            return 1
    for option in ("base", "revised", "spares", "places", "out"):
        if getattr(arguments, option) is None:
            parser.error(f"--{option} is required")
    try:
        summary = run(arguments, log)
    except EcoError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    cells = ", ".join(f"{master.split('__')[-1]} {count}" for master, count in sorted(summary["cells"].items()))
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"summary: {summary['points']} changed points, {summary['cuts']} cut nets, cells: {cells or 'none'}, "
          f"{summary['spares']} spares used, {summary['tied']} dead gates tied, "
          f"longest connection {summary['worst']:.1f} um")
    print(f"run time {time.time() - log.start:.1f} s, peak memory {memory:.0f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
