# Flat gate-level netlist reader

import re

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    """One module of a flat netlist: its ports, instances and assigns, with bit-level nets."""

    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.ports = {}
        self.instances = []
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self._parse(tokens)
        self._index()

    # Split the module into statements
    def _parse(self, tokens):
        position = 0
        while position < len(tokens):
            if tokens[position] == "module" and self._name(tokens[position + 1]) == self.top:
                break
            position += 1
        else:
            raise ValueError(f"module {self.top} not found in {self.path}")
        while tokens[position] != ";":
            position += 1
        position += 1
        self.widths = {}
        statement = []
        depth = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "endmodule" and depth == 0:
                break
            if token in ("(", "{"):
                depth += 1
            elif token in (")", "}"):
                depth -= 1
            if token == ";" and depth == 0:
                if statement:
                    self._statement(statement)
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    def _range(self, tokens):
        if tokens and tokens[0] == "[":
            close = tokens.index("]")
            high, low = int(tokens[1]), int(tokens[3])
            return (high, low), tokens[close + 1:]
        return None, tokens

    def _statement(self, tokens):
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            rest = tokens[1:]
            if rest and rest[0] in ("wire", "reg", "signed"):
                rest = rest[1:]
            width, rest = self._range(rest)
            for token in rest:
                if token == ",":
                    continue
                name = self._name(token)
                self.widths[name] = width
                if keyword in ("input", "output", "inout"):
                    self.ports[name] = (keyword, width)
            return
        if keyword == "assign":
            equals = tokens.index("=")
            left = self._bits(tokens[1:equals])
            right = self._bits(tokens[equals + 1:])
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        if keyword in ("timescale", "`timescale"):
            return
        cell = self._name(keyword)
        rest = tokens[1:]
        if rest[0] == "#":
            depth = 0
            for index, token in enumerate(rest[1:], 1):
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    rest = rest[index + 1:]
                    break
        name = self._name(rest[0])
        body = rest[2:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == ".":
                pin = self._name(body[index + 1])
                depth = 0
                start = index + 2
                end = start
                while True:
                    depth += body[end] == "("
                    depth -= body[end] == ")"
                    end += 1
                    if depth == 0:
                        break
                pins[pin] = self._bits(body[start + 1:end - 1])
                index = end
            else:
                index += 1
        self.instances.append(Instance(cell, name, pins))

    # Expand an expression into bit names, most significant first
    def _bits(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                depth += token in ("{", "(")
                depth -= token in ("}", ")")
                if token == "," and depth == 0:
                    bits += self._bits(part)
                    part = []
                else:
                    part.append(token)
            return bits + self._bits(part)
        token = tokens[0]
        match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", token)
        if match:
            width = int(match.group(1)) if match.group(1) else 32
            digits = match.group(3).replace("_", "")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
            if "x" in digits.lower() or "z" in digits.lower():
                return ["1'bx"] * width
            value = int(digits, base)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = self._name(token)
        if len(tokens) >= 4 and tokens[1] == "[":
            if tokens[3] == ":":
                high, low = int(tokens[2]), int(tokens[4])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [f"{name}[{int(tokens[2])}]"]
        width = self.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def resolve(self, bit):
        seen = 0
        while bit in self.aliases and seen < 100:
            bit = self.aliases[bit]
            seen += 1
        return bit

    # Drivers and loads of every bit, and the bits that an input port or a second output also drives
    def _index(self):
        self.loads = {}
        self.drivers = {}
        self.conflicts = []
        inputs = set()
        for name, (direction, width) in self.ports.items():
            if direction == "input":
                bits = [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)] if width else [name]
                inputs.update(self.resolve(bit) for bit in bits)
        for instance in self.instances:
            for pin, bits in instance.pins.items():
                if len(bits) != 1:
                    continue
                bit = self.resolve(bits[0])
                if pin in OUTPUT_PINS:
                    if bit in self.drivers or bit in inputs:
                        self.conflicts.append(bit)
                    self.drivers[bit] = (instance, pin)
                else:
                    self.loads.setdefault(bit, []).append((instance, pin))
        self.port_loads = {}
        for target, source in self.aliases.items():
            self.port_loads.setdefault(self.resolve(source), []).append(target)

    def pin(self, instance, name):
        bits = instance.pins.get(name)
        if not bits or len(bits) != 1:
            return None
        return self.resolve(bits[0])

    def port_bit(self, name, bit):
        return self.resolve(f"{name}[{bit}]")
