"""Reader for the flat structural Verilog that OpenROAD's write_verilog produces."""

import json
import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "space":
            line += value.count("\n")
            continue
        if kind == "other":
            raise NetlistError(f"{path}:{line}: unparsed character {value!r}")
        tokens.append((kind, value, line))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = []
        self.assigns = []

    def range_of(self, name):
        if name in self.ports:
            return self.ports[name][1]
        return self.wires.get(name)

    def port_bits(self, name):
        bits = self.range_of(name)
        if bits is None:
            return [name]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = tokenize(text, path)
        self.position = 0
        self.modules = {}

    def error(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None, 0)
        return self.tokens[self.position]

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] is None:
            self.error("unexpected end of file")
        if value is not None and token[1] != value:
            self.error(f"expected '{value}', found '{token[1]}'")
        if kind is not None and token[0] not in kind:
            self.error(f"unexpected '{token[1]}'")
        self.position += 1
        return token

    def identifier(self):
        return self.take(kind=("name", "escaped"))[1]

    def parse(self):
        while self.peek()[0] is not None:
            self.take("module")
            self.parse_module()
        return self.modules

    def parse_module(self):
        module = Module(self.identifier())
        if module.name in self.modules:
            self.error(f"module {module.name} defined twice")
        self.take("(")
        if self.peek()[1] != ")":
            module.port_order.append(self.identifier())
            while self.peek()[1] == ",":
                self.take(",")
                module.port_order.append(self.identifier())
        self.take(")")
        self.take(";")

        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if kind == "name" and value in ("input", "output", "inout", "wire"):
                self.parse_declaration(module)
            elif kind == "name" and value == "assign":
                self.parse_assign(module)
            elif kind in ("name", "escaped"):
                self.parse_instance(module)
            else:
                self.error(f"unparsed statement starting with '{value}'")

        for name in module.port_order:
            if name not in module.ports:
                self.error(f"port {name} of {module.name} has no direction")
        self.modules[module.name] = module

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take(kind=("number",))[1])
        self.take(":")
        lsb = int(self.take(kind=("number",))[1])
        self.take("]")
        return (msb, lsb)

    def parse_declaration(self, module):
        keyword = self.take()[1]
        bits = self.parse_range()
        names = [self.identifier()]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.identifier())
        self.take(";")
        for name in names:
            if keyword == "wire":
                if name in module.ports:
                    continue
                module.wires[name] = bits
            else:
                module.ports[name] = (keyword, bits)

    def parse_assign(self, module):
        self.take("assign")
        left = self.parse_expression(module)
        self.take("=")
        right = self.parse_expression(module)
        self.take(";")
        if len(left) != len(right):
            self.error("assignment of unequal widths")
        module.assigns.extend(zip(left, right))

    def parse_instance(self, module):
        line = self.peek()[2]
        cell = self.identifier()
        instance = Instance(cell, self.identifier(), line)
        self.take("(")
        while self.peek()[1] == ".":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.parse_expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def parse_expression(self, module):
        """Returns the bits of an expression, most significant first."""
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = self.parse_expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.parse_expression(module)
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            digits = digits[1:].replace("_", "")
            if re.search("[xXzZ]", digits):
                self.error(f"constant {value} holds x or z")
            number = int(digits, base)
            return [f"1'b{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1)]
        if kind == "escaped":
            self.take()
            return [value]
        if kind == "name":
            self.take()
            if self.peek()[1] != "[":
                if module.range_of(value) is None and value not in module.ports and value not in module.wires:
                    self.error(f"undeclared net {value}")
                return module.port_bits(value)
            self.take("[")
            high = int(self.take(kind=("number",))[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind=("number",))[1])
            self.take("]")
            if module.range_of(value) is None:
                self.error(f"bit select of scalar or undeclared net {value}")
            step = -1 if high >= low else 1
            return [f"{value}[{i}]" for i in range(high, low + step, step)]
        self.error(f"unparsed expression starting with '{value}'")


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read(), path).parse()


class Library:
    """Pin directions and kinds of the leaf cells and macros, from the models' JSON."""

    def __init__(self, path):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        self.cells = {}
        for name, module in modules.items():
            ports = {pin: (data["direction"], len(data["bits"])) for pin, data in module["ports"].items()}
            cell_types = [cell["type"] for cell in module.get("cells", {}).values()]
            kind = "logic"
            inputs = [pin for pin, (direction, _) in ports.items() if direction == "input"]
            outputs = [pin for pin, (direction, _) in ports.items() if direction == "output"]
            if "SI" in ports and "SE" in ports:
                kind = "scan"
            elif any("dff" in cell.lower() or "dlatch" in cell.lower() for cell in cell_types):
                kind = "flop"
            elif len(inputs) == 1 and len(outputs) == 1 and ports[inputs[0]][1] == 1 and ports[outputs[0]][1] == 1:
                source = module["ports"][inputs[0]]["bits"]
                target = module["ports"][outputs[0]]["bits"]
                if source == target and not cell_types:
                    kind = "buffer"
                elif cell_types in (["$_NOT_"], ["$not"]):
                    kind = "inverter"
            elif len(inputs) == 2 and len(outputs) == 1 and cell_types in (["$_AND_"], ["$and"]):
                kind = "and"
            self.cells[name] = {"ports": ports, "kind": kind, "inputs": inputs, "outputs": outputs}

    def add_block(self, module):
        ports = {}
        for name in module.port_order:
            direction, bits = module.ports[name]
            ports[name] = (direction, 1 if bits is None else abs(bits[0] - bits[1]) + 1)
        self.cells[module.name] = {"ports": ports, "kind": "block", "module": module,
                                   "inputs": [p for p, (d, _) in ports.items() if d == "input"],
                                   "outputs": [p for p, (d, _) in ports.items() if d == "output"]}
