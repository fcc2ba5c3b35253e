import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>(?:\d+)?\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[()\[\]{},;.:#=])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}
DIRECTIONS = {"input", "output", "inout"}


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value, line))
        elif kind in ("name", "number", "string", "punct"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def constant_bits(text):
    text = text.replace("_", "").replace(" ", "")
    if "'" not in text:
        return [str(b) for b in format(int(text), "032b")]
    width, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].lower()
    if base == 10:
        bits = list(format(int(digits), "b")) if digits.isdigit() else ["x"]
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * step
            else:
                bits += list(format(int(digit, base), f"0{step}b"))
    size = int(width) if width else max(len(bits), 32)
    if len(bits) < size:
        bits = ["0"] * (size - len(bits)) + bits
    return bits[len(bits) - size:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                result += self.bits(port)
        return result


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"line {token[2]}: expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def take_name(self):
        token = self.take()
        if token[0] != "name":
            raise NetlistError(f"line {token[2]}: expected a name, found {token[1]!r}")
        return token[1]

    def take_int(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            raise NetlistError(f"line {token[2]}: expected a number, found {token[1]!r}")
        return int(token[1])

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token[1] == opening:
                depth += 1
            elif token[1] == closing:
                depth -= 1
                if depth == 0:
                    return

    # EXPRESSIONS

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.take_int()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1])
        name = self.take_name()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = self.take_int()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.take_int()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    # STATEMENTS

    def declaration(self, module, keyword):
        direction = keyword if keyword in DIRECTIONS else None
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        bus = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.take_int()
            self.take(":")
            lsb = self.take_int()
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.take_name()
            if direction:
                module.directions[name] = direction
                module.ranges[name] = bus
            elif name not in module.ranges or bus is not None:
                module.ranges[name] = bus
            if keyword in ("supply0", "supply1"):
                value = "0" if keyword == "supply0" else "1"
                for bit in module.bits(name):
                    module.assigns.append((bit, value))
            if self.peek()[1] == "=":
                raise NetlistError(f"line {self.peek()[2]}: declaration with a value")
            if self.peek()[1] == "," and self.peek(1)[1] not in DECLARATIONS:
                self.take(",")
                continue
            return

    def header(self, module):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek()[1] != "(":
            return
        self.take("(")
        if self.peek()[1] == ")":
            self.take(")")
            return
        while True:
            token = self.peek()
            if token[1] in DIRECTIONS:
                self.take()
                self.declaration(module, token[1])
                last = [p for p in module.directions if p not in module.ports]
                module.ports += last
            else:
                module.ports.append(self.take_name())
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(")")
            return

    def instance(self, module, cell, line):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        instance = Instance(cell, self.take_name(), line)
        if self.peek()[1] == "[":
            raise NetlistError(f"line {line}: instance arrays are not read")
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"line {self.peek()[2]}: connection by position in {instance.name}")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def module(self):
        self.take("module")
        module = Module(self.take_name())
        self.header(module)
        self.take(";")
        while True:
            token = self.peek()
            if token[0] == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if token[1] == "endmodule":
                self.take()
                return module
            if token[1] in DECLARATIONS:
                self.take()
                self.declaration(module, token[1])
                self.take(";")
            elif token[1] == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(right) < len(left):
                        right = ["0"] * (len(left) - len(right)) + right
                    right = right[len(right) - len(left):]
                    module.assigns += list(zip(left, right))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token[0] == "name" and (self.peek(1)[0] == "name" or self.peek(1)[1] == "#"):
                cell = self.take_name()
                self.instance(module, cell, token[2])
            else:
                raise NetlistError(f"line {token[2]}: cannot read statement starting {token[1]!r}")

    def netlist(self):
        modules = {}
        while self.peek()[0] != "end":
            token = self.peek()
            if token[1] != "module":
                raise NetlistError(f"line {token[2]}: expected module, found {token[1]!r}")
            module = self.module()
            modules[module.name] = module
        return modules


def read(path):
    with open(path) as handle:
        text = handle.read()
    modules = Parser(tokenize(text)).netlist()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError(f"top module {name} not found")
        return modules[name]
    used = {i.cell for m in modules.values() for i in m.instances}
    tops = [m for m in modules.values() if m.name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{len(tops)} candidate top modules; name one with --top")
    return tops[0]


def leaf_counts(modules, top):
    counts = {}
    for instance in top.instances:
        if instance.cell in modules:
            for cell, count in leaf_counts(modules, modules[instance.cell]).items():
                counts[cell] = counts.get(cell, 0) + count
        else:
            counts[instance.cell] = counts.get(instance.cell, 0) + 1
    return counts
