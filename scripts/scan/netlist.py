"""Reader for the flat structural Verilog that OpenROAD and yosys write."""

import re

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(\S)",
    re.S,
)


class ParseError(Exception):
    pass


class Design:
    def __init__(self, top):
        self.top = top
        self.ports = []
        self.instances = {}
        self.connected = {}
        self.pins = {}

    def port_width(self, name):
        for port, _, width in self.ports:
            if port == name:
                return width
        return 0

    def cell_types(self):
        return set(self.instances.values())

    def pinless_cells(self):
        """Cell types none of whose instances connects a pin, such as taps and fillers."""
        wired = {cell for name, cell in self.instances.items() if self.connected[name]}
        return self.cell_types() - wired


def tokens(text):
    """Tokens with their character offsets."""
    for match in TOKEN.finditer(text):
        escaped, word, number, char = match.groups()
        if escaped:
            yield escaped[1:], match.start()
        elif word or number or char:
            yield word or number or char, match.start()


def read(path):
    text = path.read_text()
    stream, offsets = zip(*tokens(text)) if text.strip() else ((), ())
    position = 0
    modules = []

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ParseError(f"{path}: unexpected end of file")
        token = stream[position]
        position += 1
        if expected is not None and token != expected:
            line = text.count("\n", 0, offsets[position - 1]) + 1
            raise ParseError(f"{path}:{line}: expected '{expected}' but found '{token}'")
        return token

    def skip_statement():
        depth = 0
        while True:
            token = take()
            if token in "({[":
                depth += 1
            elif token in ")}]":
                depth -= 1
            elif token == ";" and depth == 0:
                return

    def expression():
        """Tokens of one connection, up to the closing parenthesis."""
        depth = 0
        parts = []
        while True:
            token = take()
            if token in "({[":
                depth += 1
            elif token in ")}]":
                if depth == 0:
                    return parts
                depth -= 1
            parts.append(token)

    while position < len(stream):
        take("module")
        design = Design(take())
        skip_statement()
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout"):
                width = 1
                if stream[position] in ("wire", "reg", "logic"):
                    take()
                if stream[position] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    width = abs(msb - lsb) + 1
                while True:
                    design.ports.append((take(), keyword, width))
                    if take() == ";":
                        break
            elif keyword in ("wire", "assign", "supply0", "supply1", "reg", "parameter", "localparam"):
                skip_statement()
            else:
                cell = keyword
                name = take()
                if name == "#":
                    raise ParseError(f"{path}: parameterized instance of {cell} is not handled")
                take("(")
                pins = set()
                nets = {}
                while stream[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    net = expression()
                    if net:
                        pins.add(pin)
                        nets[pin] = "".join(net)
                    if stream[position] == ",":
                        take(",")
                take(")")
                take(";")
                if name in design.instances:
                    raise ParseError(f"{path}: instance {name} appears twice")
                design.instances[name] = cell
                design.connected[name] = pins
                design.pins[name] = nets
        modules.append(design)

    if not modules:
        raise ParseError(f"{path}: no module")
    if len(modules) > 1:
        raise ParseError(f"{path}: {len(modules)} modules, a flat netlist has one")
    return modules[0]
