import glob
import os
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1")
KEYWORD_SKIP = ("signed", "unsigned", "logic", "wire")

MACRO_PINS = {
    macro: {"clk": "input", "ce_in": "input", "we_in": "input", "addr_in": "input",
            "wd_in": "input", "rd_out": "output"}
    for macro in ("fakeram7_128x64", "fakeram_32x46")
}


class ParseError(Exception):
    pass


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            raise ParseError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            if kind == "escaped":
                kind = "name"
                value = value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
        position = match.end()
    return tokens


def constant_bits(text, line):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if match is None:
        return [("const", bit) for bit in format(int(text), "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        if any(char in "xz?" for char in digits):
            raise ParseError(f"line {line}: decimal constant with x or z: {text}")
        value = format(int(digits), "b")
    else:
        value = ""
        for char in digits:
            if char in "xz?":
                value += ("z" if char == "?" else char) * per_digit
            else:
                value += format(int(char, 16), f"0{per_digit}b")
    value = value[-width:].rjust(width, value[0] if value[0] in "xz" else "0")
    return [("const", bit) for bit in value]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        if position < len(self.tokens):
            return self.tokens[position]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise ParseError("unexpected end of file")
        if value is not None and token[1] != value:
            raise ParseError(f"line {token[2]}: expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token

    def take_name(self):
        token = self.take()
        if token[0] != "name":
            raise ParseError(f"line {token[2]}: expected a name, found {token[1]!r}")
        return token[1]

    def take_int(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            raise ParseError(f"line {token[2]}: expected an integer, found {token[1]!r}")
        return int(token[1])

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token[1] == opening:
                depth += 1
            elif token[1] == closing:
                depth -= 1
                if depth == 0:
                    return

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] != "module":
                raise ParseError(f"line {token[2]}: expected 'module', found {token[1]!r}")
            module = self.parse_module()
            if module.name in modules:
                raise ParseError(f"module {module.name} defined twice")
            modules[module.name] = module
        return modules

    def parse_range(self):
        self.take("[")
        msb = self.take_int()
        self.take(":")
        lsb = self.take_int()
        self.take("]")
        return msb, lsb

    def parse_module(self):
        module = Module(self.take_name())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.parse_declaration(module, ansi=True)
                else:
                    module.ports.append(self.take_name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            word = token[1]
            if word == "endmodule":
                self.take()
                return module
            if word in DECLARATIONS:
                self.parse_declaration(module)
                self.take(";")
            elif word == "assign":
                self.take()
                self.parse_assigns(module)
            elif token[0] == "name":
                self.parse_instances(module)
            else:
                raise ParseError(f"line {token[2]}: unexpected {word!r} in module {module.name}")

    def parse_declaration(self, module, ansi=False):
        kind = self.take()[1]
        while self.peek()[1] in KEYWORD_SKIP:
            self.take()
        span = self.parse_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take_name()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if ansi:
                    module.ports.append(name)
            if span is not None:
                module.ranges[name] = span
            if kind in ("supply0", "supply1"):
                module.assigns.append(([(name, None)], [("const", kind[-1])]))
            if self.peek()[1] == "[":
                raise ParseError(f"line {self.peek()[2]}: arrays are not supported ({name})")
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append((module.bits(name), self.parse_expression(module)))
            if self.peek()[1] != ",":
                return
            if ansi and self.peek(1)[1] in ("input", "output", "inout"):
                return
            self.take(",")

    def parse_assigns(self, module):
        while True:
            left = self.parse_expression(module)
            self.take("=")
            right = self.parse_expression(module)
            module.assigns.append((left, right))
            if self.take()[1] == ";":
                return

    def parse_expression(self, module):
        token = self.take()
        kind, value, line = token
        if value == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.take_int()
                self.take("{")
                inner = self.parse_expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.parse_expression(module)
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ParseError(f"line {line}: bad concatenation")
        if kind == "number":
            return constant_bits(value, line)
        if kind != "name":
            raise ParseError(f"line {line}: unexpected {value!r} in an expression")
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take("[")
        first = self.take_int()
        if self.peek()[1] == ":":
            self.take(":")
            second = self.take_int()
            self.take("]")
            step = -1 if first >= second else 1
            return [(value, index) for index in range(first, second + step, step)]
        self.take("]")
        return [(value, first)]

    def parse_instances(self, module):
        master = self.take_name()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        while True:
            name_token = self.take()
            if name_token[0] != "name":
                raise ParseError(f"line {name_token[2]}: expected an instance name after {master}")
            if self.peek()[1] == "[":
                raise ParseError(f"line {name_token[2]}: instance arrays are not supported")
            pins = {}
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] != ".":
                    raise ParseError(f"line {self.peek()[2]}: positional connection on {name_token[1]}")
                self.take(".")
                pin = self.take_name()
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.parse_expression(module)
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            module.instances.append(Instance(master, name_token[1], pins))
            if self.take()[1] == ";":
                return


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = tokenize(text)
    if not tokens:
        raise ParseError("empty file")
    return Parser(tokens).parse()


def find_top(modules, top=None):
    if top is not None:
        if top not in modules:
            raise ParseError(f"top module {top} not found")
        return modules[top]
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError(f"cannot tell the top module among {', '.join(sorted(tops)) or 'none'}")
    return modules[tops[0]]


def leaf_counts(modules, top):
    counts = {}
    names = {}

    def walk(module, prefix, depth):
        if depth > 64:
            raise ParseError(f"hierarchy too deep under {module.name}")
        for instance in module.instances:
            full = prefix + instance.name
            if instance.master in modules:
                walk(modules[instance.master], full + "/", depth + 1)
            else:
                counts[instance.master] = counts.get(instance.master, 0) + 1
                names.setdefault(instance.master, []).append(full)

    walk(top, "", 0)
    return counts, names


def cell_directions(model_dir):
    """Pin directions of the kit cells, read from the R models and reused for L, SL and SRAM."""
    files = sorted(glob.glob(os.path.join(model_dir, "*.v")))
    if not files:
        raise ParseError(f"no cell models in {model_dir}")
    directions = {name: dict(pins) for name, pins in MACRO_PINS.items()}
    header = re.compile(r"^module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+|wire\s+)?([^;\[]+);",
                                          match.group(3), re.MULTILINE):
                for name in names.split(","):
                    pins[name.strip()] = kind
            base = re.sub(r"_ASAP7_75t_R$", "", match.group(1))
            directions[base] = pins
    return directions


def master_pins(directions, master):
    base = re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", master)
    return directions.get(base)
