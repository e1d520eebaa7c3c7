import os
import re

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeregfile_128x64.v"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)
DECLARATION = re.compile(
    r"\b(input|output|inout)\s+(?:(?:wire|reg|logic|signed)\s+)*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
    r"([A-Za-z_][\w$]*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_][\w$]*)*)"
)


class NetlistError(Exception):
    pass


def kit_model_paths():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise NetlistError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = os.path.join(home, "platforms", "asap7", "verilog", "stdcell")
    paths = [os.path.join(folder, name) for name in KIT_MODELS]
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"no kit model {path}")
    return paths


def read_pins(paths):
    """{module: {pin: (direction, msb, lsb)}} from the declarations of simulation models."""
    pins = {}
    for path in paths:
        with open(path) as stream:
            text = COMMENTS.sub(" ", stream.read())
        for match in re.finditer(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
            module = pins.setdefault(match.group(1), {})
            for direction, msb, lsb, names in DECLARATION.findall(match.group(2)):
                for name in re.split(r"\s*,\s*", names.strip()):
                    module[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return pins


def flavour_of(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return match.group(1) if match else None


def base_cell(cell):
    """The kit models carry only the regular-Vt names; the other flavours behave alike."""
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit in "z?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.alias = {}
        self.loads = {}
        self.drivers = {}
        self.assigns = []
        self.port_bits = set()

    def net(self, bit):
        root = bit
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        return root

    def join(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first == second:
            return
        if second.startswith("1'b") or second in self.port_bits:
            first, second = second, first
        self.alias[second] = first

    def expand(self, name):
        msb, lsb = self.ranges.get(name, (None, None))
        return bit_names(name, msb, lsb)

    def link(self, library):
        """Fill the load and driver tables; a pin's direction comes from its cell's model or module."""
        for port, (direction, msb, lsb) in self.ports.items():
            for bit in bit_names(port, msb, lsb):
                net = self.net(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append((None, bit))
                else:
                    self.loads.setdefault(net, []).append((None, bit))
        for instance in self.instances:
            cell_pins = library.get(instance.cell)
            if cell_pins is None:
                raise NetlistError(f"{self.name}: no model for cell {instance.cell} ({instance.name})")
            expanded = {}
            for pin, bits in instance.pins.items():
                if pin not in cell_pins:
                    raise NetlistError(f"{self.name}: {instance.cell} has no pin {pin} ({instance.name})")
                direction, msb, lsb = cell_pins[pin]
                names = bit_names(pin, msb, lsb)
                if not bits:
                    continue
                if len(bits) != len(names):
                    raise NetlistError(f"{self.name}: {instance.name}/{pin} connects {len(bits)} bits to a {len(names)}-bit pin")
                for name, bit in zip(names, bits):
                    net = self.net(bit)
                    expanded[name] = net
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((instance, name))
            instance.pins = expanded


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENTS.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, end):
        while self.take() != end:
            pass

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        if "'" in token:
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[" and not name.endswith("]"):
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                return bit_names(name, first, second)
            self.take("]")
            return [f"{name}[{first}]"]
        return module.expand(name)

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.skip_to(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                declared = (None, None)
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                if self.peek() == "[":
                    declared = self.range()
                while True:
                    name = self.name()
                    module.ports[name] = (token, *declared)
                    if declared[0] is not None:
                        module.ranges[name] = declared
                    if self.take() == ";":
                        break
            elif token in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
                declared = None
                if self.peek() == "[":
                    declared = self.range()
                while True:
                    name = self.name()
                    if declared is not None:
                        module.ranges[name] = declared
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns += zip(left, right)
            elif token in ("parameter", "localparam", "specify", "timeunit", "timeprecision"):
                self.skip_to(";" if token != "specify" else "endspecify")
            else:
                cell = token[1:] if token.startswith("\\") else token
                if self.peek() == "#":
                    self.take()
                    self.take("(")
                    depth = 1
                    while depth:
                        depth += {"(": 1, ")": -1}.get(self.take(), 0)
                instance = Instance(cell, self.name())
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append(instance)
        module.port_bits = {bit for port, (_, msb, lsb) in module.ports.items() for bit in bit_names(port, msb, lsb)}
        for left, right in module.assigns:
            module.join(right, left)
        return module


def read_netlist(path):
    """{module name: Module} of a structural netlist, unlinked."""
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist {path}")
    with open(path) as stream:
        parser = Parser(stream.read())
    modules = {}
    while parser.peek() is not None:
        if parser.take() == "module":
            module = parser.module()
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


def load(paths, top, root):
    """Parse netlists, link every module against the kit models, the macro models and each other."""
    modules = {}
    for path in paths:
        modules.update(read_netlist(path))
    if top not in modules:
        raise NetlistError(f"no module {top} in {', '.join(paths)}")
    library = read_pins(kit_model_paths() + [os.path.join(root, path) for path in MACRO_MODELS])
    for module in modules.values():
        library[module.name] = {name: port for name, port in module.ports.items()}
    flavoured = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in library and base_cell(instance.cell) in library:
                flavoured[instance.cell] = library[base_cell(instance.cell)]
    library.update(flavoured)
    for module in modules.values():
        module.link(library)
    return modules


def simulation_copy(source, target):
    """A copy with regular-Vt cell names, which the kit models carry."""
    if not os.path.isfile(source):
        raise NetlistError(f"no netlist {source}")
    with open(source) as stream:
        text = stream.read()
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    with open(target, "w") as stream:
        stream.write(text)
