"""Reader for flat gate-level Verilog as the router writes it."""

import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space" or text.startswith("`", match.start()):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


class Netlist:
    """One module of a netlist: ports, instances and their connections.

    Nets are named by bit ("bus[3]"); an escaped name keeps its brackets, so
    both spellings of a bus bit meet on one name. Connections to vectors or
    concatenations are kept as lists of bit names.
    """

    def __init__(self, path, top=None):
        text = Path(path).read_text()
        text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.MULTILINE)
        self.modules = {}
        self._parse(list(tokens(text)))
        if top is None:
            if len(self.modules) != 1:
                raise ValueError(f"{path}: name the top among {sorted(self.modules)}")
            top = next(iter(self.modules))
        if top not in self.modules:
            raise ValueError(f"{path}: no module {top}")
        self.top = self.modules[top]
        self._alias = {}
        for left, right in self.top.assigns:
            for a, b in zip(left, right):
                self._union(a, b)

    # parsing
    def _parse(self, items):
        position = 0

        def peek(offset=0):
            index = position + offset
            return items[index] if index < len(items) else (None, None)

        def take(expected=None):
            nonlocal position
            kind, value = items[position]
            if expected is not None and value != expected:
                raise ValueError(f"expected {expected!r}, found {value!r}")
            position += 1
            return value

        def range_width():
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            return high, low

        def bits(name, module):
            if name in module.widths:
                high, low = module.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]

        def expression(module):
            kind, value = peek()
            if value == "{":
                take("{")
                result = []
                while True:
                    result.extend(expression(module))
                    if take() == "}":
                        return result
            if kind == "number":
                take()
                return constant_bits(value)
            name = take()
            if peek()[1] == "[":
                take("[")
                high = int(take())
                if peek()[1] == ":":
                    take(":")
                    low = int(take())
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                take("]")
                return [f"{name}[{high}]"]
            return bits(name, module)

        module = None
        while position < len(items):
            kind, value = peek()
            if value == "module":
                take()
                module = Module(take())
                self.modules[module.name] = module
                if peek()[1] == "(":
                    take("(")
                    while peek()[1] != ")":
                        item = take()
                        if item != ",":
                            module.ports.append(item)
                    take(")")
                take(";")
            elif value == "endmodule":
                take()
                module = None
            elif value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                direction = take()
                width = range_width() if peek()[1] == "[" else None
                while True:
                    name = take()
                    if width is not None:
                        module.widths[name] = width
                    if direction in ("input", "output", "inout"):
                        module.directions[name] = direction
                    if take() == ";":
                        break
            elif value == "assign":
                take()
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
            elif kind in ("name", "escaped"):
                cell = take()
                if peek()[1] == "#":
                    take("#")
                    depth = 0
                    while True:
                        symbol = take()
                        depth += symbol == "("
                        depth -= symbol == ")"
                        if depth == 0:
                            break
                name = take()
                take("(")
                pins = {}
                while peek()[1] != ")":
                    if take() == ",":
                        continue
                    pin = take()
                    take("(")
                    pins[pin] = [] if peek()[1] == ")" else expression(module)
                    take(")")
                take(")")
                take(";")
                module.instances[name] = (cell, pins)
            else:
                raise ValueError(f"unexpected {value!r} in module {module.name if module else '?'}")

    def _find(self, net):
        root = net
        while self._alias.get(root, root) != root:
            root = self._alias[root]
        return root

    def _union(self, a, b):
        a, b = self._find(a), self._find(b)
        if a != b:
            # constants win, so that tied pins read as constants
            if a.startswith("'"):
                a, b = b, a
            self._alias[a] = b

    def net(self, name):
        return self._find(name)

    def port_bits(self, name):
        if name in self.top.widths:
            high, low = self.top.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def constant_bits(value):
    """Bits of a constant, most significant first, as "'0", "'1", "'x" or "'z"."""
    if "'" not in value:
        width, base, digits = 32, "d", value
    else:
        width, rest = value.split("'")
        width = int(width) if width else 32
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base in "oh" and not re.search(r"[xXzZ?]", digits):
        text = bin(int(digits, 8 if base == "o" else 16))[2:]
    elif base == "d":
        text = bin(int(digits))[2:]
    else:
        text = digits[-1] * width
    text = text.lower().replace("?", "z").rjust(width, "0" if text[0] in "01" else text[0])[-width:]
    return ["'" + bit for bit in text]


def cell_outputs(model_files):
    """Output pins of each cell, from the cells' Verilog models."""
    outputs = {}
    module_pattern = re.compile(r"^\s*(?:module|primitive)\s+(\w+)", re.MULTILINE)
    for path in model_files:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
        starts = [(match.start(), match.group(1)) for match in module_pattern.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            found = set()
            for declaration in re.finditer(r"\boutput\b(?:\s+(?:reg|wire|logic))?\s*(?:\[[^\]]*\])?\s*([^;)]*)", body):
                for port in declaration.group(1).split(","):
                    port = port.strip().split("=")[0].strip()
                    port = re.sub(r"\[.*", "", port).strip()
                    if re.fullmatch(r"[A-Za-z_]\w*", port):
                        found.add(port)
            outputs[name] = found
    return outputs
