# Structural Verilog reader

# Only the subset that OpenROAD and Yosys write is read: modules, ports,
# wires, instances with named connections and assigns. Anything else is an
# error, so that a netlist is never read in part. Signals are kept as single
# bits, "net" or "net[3]", and constants as the bits 0, 1, x and z.

import gzip
import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=~])
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            if kind == "escaped":
                kind = "name"
                value = value[1:]
            found.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
        position = match.end()
    return found


def constant_bits(text):
    """MSB-first bits of a sized or plain constant."""
    if "'" not in text:
        value = int(text)
        return [str((value >> index) & 1) for index in range(31, -1, -1)]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if width is None:
        value = int(digits)
        bits = [str((value >> index) & 1) for index in range(max(int(size or 32), 1) - 1, -1, -1)]
        return bits
    for digit in digits:
        if digit in "xz?":
            bits.extend([digit.replace("?", "z")] * width)
        else:
            bits.extend(format(int(digit, 16), f"0{width}b"))
    size = int(size) if size else len(bits)
    if len(bits) < size:
        fill = bits[0] if bits and bits[0] in "xz" else "0"
        bits = [fill] * (size - len(bits)) + bits
    return bits[len(bits) - size:]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}        # name -> direction
        self.ranges = {}       # name -> (msb, lsb) or None
        self.instances = []    # (cell, name, {pin: [bits]})
        self.assigns = []      # (left bits, right bits)

    def bits(self, name):
        if name not in self.ranges:
            raise NetlistError(f"module {self.name}: '{name}' is not declared")
        bounds = self.ranges[name]
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def width(self, name):
        bounds = self.ranges[name]
        return 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1


class Parser:
    def __init__(self, text, path):
        self.items = tokens(text, path)
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, value, line = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][2]

    def error(self, message):
        return NetlistError(f"{self.path}:{self.line()}: {message}")

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise self.error(f"expected 'module', found '{self.peek()}'")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    raise self.error("ANSI port lists are not read")
                module.port_order.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take("assign")
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = self.fit(right, len(left))
                module.assigns.append((left, right))
            elif word is None:
                raise self.error(f"module {module.name} has no endmodule")
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def fit(self, bits, width):
        if len(bits) > width:
            return bits[len(bits) - width:]
        return ["0"] * (width - len(bits)) + bits

    def declaration(self, module):
        word = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if word != "wire":
                module.ports[name] = word
            if name not in module.ranges or bounds is not None:
                module.ranges[name] = bounds
            if self.peek() == ",":
                self.take(",")
                continue
            break
        self.take(";")

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise self.error("parameterized instances are not read")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            if self.items[self.index][0] == "number" and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        kind = self.items[self.index][0]
        if kind == "number":
            return constant_bits(self.take())
        if word == "~":
            raise self.error("operators are not read")
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.ranges:
            return module.bits(name)
        # an implicit scalar net
        module.ranges[name] = None
        return [name]


def read(paths):
    """All modules of the files, by name. Later files cannot redefine a module."""
    modules = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, module in Parser(text, str(path)).modules().items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules


def sv_ports(path):
    """Port directions and widths of a behavioural model."""
    text = open(path).read()
    found = {}
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.DOTALL)
    if not module:
        raise NetlistError(f"{path}: no module header")
    declaration = r"(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)"
    header = module.group(2)
    if not re.search(r"\b(input|output|inout)\b", header):
        # a port list without directions, declared in the body
        header = text[module.end():]
        declaration = declaration[:-1] + r"(?:\s*,\s*\w+)*);"
    for direction, bounds, names in re.findall(declaration, header):
        width = None
        if bounds:
            msb, lsb = [int(value) for value in re.findall(r"\d+", bounds)]
            width = (msb, lsb)
        for name in re.split(r"\s*,\s*", names.strip().rstrip(";")):
            found[name] = (direction, width)
    return module.group(1), found


class Library:
    """Pin directions of every cell, and which cells buffer or invert."""

    def __init__(self):
        self.pins = {}         # cell -> {pin: direction}
        self.widths = {}       # cell -> {pin: (msb, lsb) or None}
        self.buffers = {}      # cell -> (input, output, inverts)

    def add_module(self, module):
        self.pins[module.name] = dict(module.ports)
        self.widths[module.name] = {name: module.ranges.get(name) for name in module.ports}

    def add_cells(self, path):
        """Cells from Yosys's write_verilog of read_liberty, which uses ~ for inverters."""
        text = open(path).read()
        for match in re.finditer(r"module\s+(\S+)\((.*?)\);(.*?)endmodule", text, re.DOTALL):
            name, body = match.group(1), match.group(3)
            pins = {}
            widths = {}
            for direction, bounds, pin in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", body, re.MULTILINE):
                pins[pin] = direction
                widths[pin] = tuple(int(value) for value in re.findall(r"\d+", bounds)) if bounds else None
            self.pins[name] = pins
            self.widths[name] = widths
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            if len(inputs) != 1 or len(outputs) != 1 or "always" in body:
                continue
            sources = {}
            for target, invert, source in re.findall(r"assign\s+(\w+)\s*=\s*(~?)\s*(\w+)\s*;", body):
                sources[target] = (source, invert == "~")
            bit = outputs[0]
            inverts = False
            for _ in range(8):
                if bit not in sources:
                    break
                bit, flip = sources[bit]
                inverts ^= flip
            if bit == inputs[0]:
                self.buffers[name] = (inputs[0], outputs[0], inverts)

    def add_model(self, path):
        name, ports = sv_ports(path)
        self.pins[name] = {pin: direction for pin, (direction, width) in ports.items()}
        self.widths[name] = {pin: width for pin, (direction, width) in ports.items()}
        return name

    def direction(self, cell, pin):
        if cell not in self.pins:
            raise NetlistError(f"no model of cell {cell}")
        if pin not in self.pins[cell]:
            raise NetlistError(f"cell {cell} has no pin {pin}")
        return self.pins[cell][pin]


class Connectivity:
    """Drivers and loads of every bit of one module, with assigns merged."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.union(target, source)
        self.drivers = {}
        self.loads = {}
        for name, direction in module.ports.items():
            for bit in module.bits(name):
                key = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(key, []).append(("port", name, bit))
                else:
                    self.loads.setdefault(key, []).append(("port", name, bit))
        for cell, instance, connections in module.instances:
            for pin, bits in connections.items():
                direction = library.direction(cell, pin)
                width = library.widths.get(cell, {}).get(pin)
                count = 1 if width is None else abs(width[0] - width[1]) + 1
                if len(bits) != count:
                    raise NetlistError(f"{module.name}: {instance}.{pin} has {len(bits)} bits, {cell} has {count}")
                for offset, bit in enumerate(bits):
                    if width is None:
                        pin_bit = pin
                    else:
                        msb, lsb = width
                        index = msb - offset if msb >= lsb else msb + offset
                        pin_bit = f"{pin}[{index}]"
                    key = self.find(bit)
                    entry = (instance, cell, pin_bit)
                    if direction == "output":
                        self.drivers.setdefault(key, []).append(entry)
                    else:
                        self.loads.setdefault(key, []).append(entry)
        self.instances = {instance: (cell, connections) for cell, instance, connections in module.instances}

    def find(self, bit):
        root = bit
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(bit, bit) != root:
            following = self.alias[bit]
            self.alias[bit] = root
            bit = following
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants stay the root, so a tied net reads as its constant
        if second in ("0", "1", "x", "z"):
            first, second = second, first
        self.alias[second] = first

    def pin_bit(self, instance, pin):
        cell, connections = self.instances[instance]
        base = pin.split("[")[0]
        if base not in connections:
            return None
        bits = connections[base]
        if "[" not in pin:
            return self.find(bits[0]) if bits else None
        index = int(pin[pin.index("[") + 1:-1])
        msb, lsb = self.library.widths[cell][base]
        offset = msb - index if msb >= lsb else index - msb
        return self.find(bits[offset])
