# ==============================================================================
# netlist.py
# Gate-level netlist and cell functions for the fault simulator
# ==============================================================================

import re
import sys

FLOP_CELLS  = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
HELD_CELLS  = ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2")
GATE_CELL   = "sg13g2_slgcp_1"
SRAM_CELL   = re.compile(r"^RM_IHPSG13_(1P|2P)_\d+x\d+_\w+$")
SRAM_OUTPUT = re.compile(r"^[AB]_DOUT$")


def fail(message):
    sys.exit(f"atpg: {message}")


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------
class Expression:
    # Parses the Liberty operators ! * + ^ and parentheses into nested tuples
    TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*+^()'])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError(f"unread function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.position = 0
        self.tree = self.sum()
        if self.position != len(self.tokens):
            raise ValueError(f"unread function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def sum(self):
        node = self.xor()
        while self.peek() == "+":
            self.take()
            node = ("or", node, self.xor())
        return node

    def xor(self):
        node = self.product()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.product())
        return node

    def product(self):
        node = self.unary()
        while self.peek() not in (None, "+", "^", ")"):
            if self.peek() == "*":
                self.take()
            node = ("and", node, self.unary())
        return node

    def unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.unary())
        elif token == "(":
            node = self.sum()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None:
            raise ValueError("function ends early")
        else:
            node = ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node


def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        pins = {}
        for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^\s*\}", body, re.M | re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        cells[name] = pins
    return cells


# ------------------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S)", re.S)


def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        token = match.group(1)
        if token.startswith("//") or token.startswith("/*"):
            continue
        found.append(token[1:] if token.startswith("\\") else token)
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []


def read_verilog(path):
    words = tokens(open(path).read())
    modules = {}
    position = 0

    def expect(token):
        nonlocal position
        if words[position] != token:
            fail(f"{path}: '{token}' expected, '{words[position]}' found")
        position += 1

    def net_expression(module):
        nonlocal position
        token = words[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += net_expression(module)
                if words[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if token == ")":
            return []
        position += 1
        constant = re.match(r"(\d+)'[bB]([01]+)$", token)
        if constant:
            return [f"1'b{bit}" for bit in constant.group(2).zfill(int(constant.group(1)))]
        if words[position] == "[":
            index = words[position + 1]
            expect("[")
            position += 1
            if words[position] == ":":
                fail(f"{path}: part select of {token} not read")
            expect("]")
            return [f"{token}[{index}]"]
        if token in module.width:
            high, low = module.width[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]

    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(words[position + 1])
        position += 2
        expect("(")
        while words[position] != ")":
            if words[position] != ",":
                module.ports.append(words[position])
            position += 1
        expect(")")
        expect(";")
        while words[position] != "endmodule":
            keyword = words[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if words[position] == "[":
                    width = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while True:
                    name = words[position]
                    position += 1
                    if width:
                        module.width[name] = width
                    if keyword != "wire":
                        module.direction[name] = keyword
                    if words[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
                continue
            if keyword == "assign":
                fail(f"{path}: assign statements are not read")
            cell = keyword
            name = words[position + 1]
            position += 2
            expect("(")
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = words[position]
                position += 1
                expect("(")
                pins[pin] = net_expression(module)
                expect(")")
            expect(")")
            expect(";")
            module.instances.append((cell, name, pins))
        position += 1
        modules[module.name] = module
    return modules


def port_bits(module, port):
    if port in module.width:
        high, low = module.width[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


# ------------------------------------------------------------------------------
# Flat design
# ------------------------------------------------------------------------------
class Cell:
    __slots__ = ("name", "kind", "inputs", "outputs")

    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = {}
        self.outputs = {}


def flatten(top, modules, prefix="", port_map=None, cells=None):
    # Hierarchical instances become prefixed cells; the partition's own
    # ports are nets of its parent and hold no fault site
    cells = [] if cells is None else cells
    port_map = port_map or {}

    def net(name):
        if name.startswith("1'b"):
            return name
        return port_map.get(name, prefix + name)

    for cell, name, pins in top.instances:
        if cell in modules:
            child = modules[cell]
            mapping = {}
            for port in child.ports:
                bits = port_bits(child, port)
                connected = pins.get(port, [])
                if connected and len(connected) != len(bits):
                    fail(f"{prefix}{name}.{port}: {len(connected)} bits for {len(bits)}")
                for bit, parent in zip(bits, connected):
                    mapping[bit] = net(parent)
            flatten(child, modules, f"{prefix}{name}/", mapping, cells)
            continue
        instance = Cell(prefix + name, cell)
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                instance.inputs[label] = net(bit)
        cells.append(instance)
    return cells


def read_design(paths, top_name):
    modules = {}
    for path in paths:
        for name, module in read_verilog(path).items():
            modules.setdefault(name, module)
    if top_name not in modules:
        fail(f"module {top_name} not in {' '.join(paths)}")
    top = modules[top_name]
    cells = flatten(top, modules)
    ports = {}
    for port in top.ports:
        for bit in port_bits(top, port):
            ports[bit] = top.direction.get(port)
    return ports, cells


def split_pins(cells, library):
    # Sorts each cell's pins into inputs and outputs by the Liberty
    # directions, SRAM pins by name
    for cell in cells:
        connected = cell.inputs
        cell.inputs = {}
        if SRAM_CELL.match(cell.kind):
            for pin, net in connected.items():
                if SRAM_OUTPUT.match(pin.split("[")[0]):
                    cell.outputs[pin] = net
                else:
                    cell.inputs[pin] = net
            continue
        if cell.kind not in library:
            fail(f"{cell.name}: cell {cell.kind} is not in the Liberty file")
        pins = library[cell.kind]
        for pin, net in connected.items():
            if pin not in pins:
                fail(f"{cell.name}: {cell.kind} has no pin {pin}")
            if pins[pin][0] == "output":
                cell.outputs[pin] = net
            else:
                cell.inputs[pin] = net
    return cells
