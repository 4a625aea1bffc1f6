# -----------------------------------------------------------------------------
# netlist.py  Structural Verilog reader and flattener
# -----------------------------------------------------------------------------

import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = []
        self.direction = {}
        self.ranges    = {}
        self.instances = []
        self.assigns   = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def tokens(text):
    position = 0
    result   = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unexpected text {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        result.append(value)
    return result


class Parser:
    def __init__(self, text):
        self.items    = tokens(text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        value = self.peek()
        if value is None or (expected is not None and value != expected):
            raise NetlistError(f"expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range_pair(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # Expression as a list of bit names, most significant first
    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if value == ")":
            return []
        self.take()
        if "'" in value:
            width, digits = value.split("'")
            base  = digits[0].lower()
            count = int(width) if width else 32
            radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base]
            if re.search(r"[xXzZ?]", digits):
                return ["1'bx"] * count
            number = int(digits[1:].replace("_", ""), radix)
            return [f"1'b{(number >> bit) & 1}" for bit in range(count - 1, -1, -1)]
        if re.fullmatch(r"\d+", value):
            number = int(value)
            return [f"1'b{(number >> bit) & 1}" for bit in range(31, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"module {module.name} has parameters")
        self.take("(")
        while self.peek() != ")":
            item = self.take()
            if item in DIRECTIONS:
                raise NetlistError(f"module {module.name} uses ANSI ports")
            if item != ",":
                module.ports.append(item)
        self.take(")")
        self.take(";")

        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in DIRECTIONS or word in ("wire", "tri", "supply0", "supply1"):
                self.take()
                declared = None
                if self.peek() == "[":
                    declared = self.range_pair()
                while True:
                    name = self.take()
                    if declared:
                        module.ranges[name] = declared
                    if word in DIRECTIONS:
                        module.direction[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                master = self.take()
                if self.peek() == "#":
                    self.skip_to(")")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise NetlistError(f"expected a module, found {self.peek()!r}")
            module = self.module()
            result[module.name] = module
        return result


def read_modules(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(read_text(path)).modules())
    return modules


# Pin directions of leaf cells from their models (ANSI or not)
def pin_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = {}
            for declaration in re.finditer(
                    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]*?)(?=[;)]|\binput\b|\boutput\b|\binout\b)",
                    match.group(2)):
                for name in re.findall(r"\w+", declaration.group(2)):
                    if name not in ("wire", "reg", "logic"):
                        pins[name] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


# =============================================================================
# Flattening
# =============================================================================

class Design:
    def __init__(self, modules, top, leaf_pins):
        self.parent   = {}
        self.cells    = []
        self.physical = set()
        self.children = []
        self.ports    = {}
        self.modules  = modules
        self.leaf     = leaf_pins

        root = modules[top]
        for port in root.ports:
            for bit in root.bits(port):
                self.ports[bit] = root.direction.get(port)
        self.expand(root, "", {}, top)

        self.drivers = {}
        self.loads   = {}
        for cell in self.cells:
            for pin, net in cell["pins"].items():
                direction = cell["directions"].get(pin)
                table = self.drivers if direction == "output" else self.loads
                table.setdefault(self.find(net), []).append((cell, pin))

    def find(self, net):
        path = []
        while self.parent.get(net, net) != net:
            path.append(net)
            net = self.parent[net]
        for step in path:
            self.parent[step] = net
        return net

    def join(self, first, second):
        first  = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Constants and top-level ports stay the representative
        if second.startswith("1'b") or (second in self.ports and not first.startswith("1'b")):
            first, second = second, first
        self.parent[second] = first

    # Cells carry the top-level instance of the module that holds them
    def expand(self, module, prefix, outer, owner):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return outer.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.join(net(left), net(right))

        for master, name, pins in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                mapping = {}
                for pin, bits in pins.items():
                    inner = child.bits(pin)
                    if not bits:
                        continue
                    if len(inner) != len(bits):
                        raise NetlistError(f"{path}: pin {pin} is {len(inner)} bits, connected to {len(bits)}")
                    for inner_bit, outer_bit in zip(inner, bits):
                        mapping[inner_bit] = net(outer_bit)
                if not prefix:
                    self.children.append(path)
                self.expand(child, path + "/", mapping, path if not prefix else owner)
                continue

            if master not in self.leaf:
                if pins:
                    raise NetlistError(f"{path}: no model for {master}")
                self.physical.add(master)
                continue
            connected = {}
            for pin, bits in pins.items():
                if pin not in self.leaf[master]:
                    raise NetlistError(f"{path}: {master} has no pin {pin}")
                if len(bits) == 1:
                    connected[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connected[f"{pin}[{index}]"] = net(bit)
            directions = {pin: self.leaf[master].get(pin.split("[")[0]) for pin in connected}
            self.cells.append({"name": path, "master": master, "pins": connected, "directions": directions,
                               "owner": owner})
