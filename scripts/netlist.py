import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
MODEL_MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", re.S | re.M)
MODEL_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?([^;]+);", re.M)
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")

CONSTANTS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz"}


def is_constant(bit):
    return bit in CONSTANTS.values()


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.replace("?", "z").rjust(width, "0")[-width:]
    return [CONSTANTS[c] for c in bits]


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def select(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        self.take()
        if "'" in token:
            return constant_bits(token)
        name = unescape(token)
        if self.peek() == "[":
            msb, lsb = self.select()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(name)

    def declaration(self, module, kind):
        bit_range = self.select() if self.peek() == "[" else None
        while True:
            name = unescape(self.take())
            if bit_range:
                module.ranges[name] = bit_range
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        inst = Instance(cell, unescape(self.take()))
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            inst.pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(inst)

    def module(self):
        self.take("module")
        module = Module(unescape(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(unescape(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                while True:
                    target = self.expression(module)
                    self.take("=")
                    source = self.expression(module)
                    module.assigns.append((target, source))
                    if self.take() == ";":
                        break
            else:
                self.instance(module, token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


def kit_model_files(model_dir):
    files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v")))
    if not files:
        raise SystemExit(f"no cell models in {model_dir}")
    return files


def read_kit_models(model_dir):
    models = {}
    for path in kit_model_files(model_dir):
        with open(path) as handle:
            text = handle.read()
        for name, ports, body in MODEL_MODULE.findall(text):
            directions = {}
            for kind, names in MODEL_PORT.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = kind
            models[name] = ([port.strip() for port in ports.split(",") if port.strip()], directions)
    return models


def read_ansi_ports(path):
    with open(path) as handle:
        text = handle.read()
    directions = {}
    for kind, _, _, name in ANSI_PORT.findall(text):
        directions[name] = kind
    return directions


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def threshold(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return match.group(1) if match else None


# flat netlists of one or more levels, with pin directions from the kit's
# models, the macros' models and the netlists' own module headers
class Design:
    def __init__(self, netlists, model_dir, macro_models=()):
        self.modules = {}
        for path in netlists:
            self.modules.update(read_netlist(path))
        self.kit = read_kit_models(model_dir)
        self.macros = {}
        for path in macro_models:
            name = os.path.splitext(os.path.basename(path))[0]
            self.macros[name] = read_ansi_ports(path)
        self.drivers = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        if cell in self.macros:
            return self.macros[cell].get(pin)
        model = self.kit.get(f"{base_cell(cell)}_ASAP7_75t_R")
        if model is None:
            return None
        return model[1].get(pin)

    def pin_bits(self, inst, pin):
        bits = inst.pins.get(pin, [])
        if inst.cell in self.modules:
            names = self.modules[inst.cell].bits(pin)
            if len(names) != len(bits):
                raise ValueError(f"{inst.name}/{pin} has {len(bits)} bits, its port {len(names)}")
            return list(zip(names, bits))
        return [(pin, bit) for bit in bits]

    def driver_map(self, module_name):
        if module_name in self.drivers:
            return self.drivers[module_name]
        module = self.modules[module_name]
        drivers = {}
        for bit in module.port_bits("input"):
            drivers[bit] = ("port", bit)
        for target, source in module.assigns:
            for lhs, rhs in zip(target, source):
                drivers[lhs] = ("assign", rhs)
        for inst in module.instances:
            for pin in inst.pins:
                if self.direction(inst.cell, pin) != "output":
                    continue
                for inner, bit in self.pin_bits(inst, pin):
                    if not is_constant(bit):
                        drivers[bit] = ("cell", inst, inner)
        self.drivers[module_name] = drivers
        return drivers
