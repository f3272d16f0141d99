import re

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)|(\S))", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        high, low = self.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]

    def all_port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.port_bits(port)]


def tokens(text):
    index = 0
    found = []
    while index < len(text):
        match = TOKEN.match(text, index)
        if not match:
            break
        index = match.end()
        escaped, word, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped:
            found.append(("name", escaped[1:]))
        elif word:
            found.append(("name", word))
        elif number:
            found.append(("number", number))
        elif symbol:
            found.append(("symbol", symbol))
    if text[index:].strip():
        raise NetlistError(f"cannot read the netlist near {text[index:index + 40]!r}")
    return found


class Reader:
    def __init__(self, text, path):
        self.items = tokens(text)
        self.position = 0
        self.path = path
        self.ranges = {}

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.path} ends early")
        item = self.items[self.position]
        self.position += 1
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {item[1]!r}")
        return item

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError(f"{self.path}: expected a number, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    # bits of a connection or an assignment, most significant first
    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            match = re.match(r"(\d+)'[bB]([01xXzZ_]+)", value)
            if not match:
                raise NetlistError(f"{self.path}: constant {value} is not binary")
            digits = match.group(2).replace("_", "").rjust(int(match.group(1)), "0")
            return [f"constant {digit.lower()}" for digit in digits]
        kind, name = self.take()
        if kind != "name":
            raise NetlistError(f"{self.path}: expected a net, found {name!r}")
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        self.ranges = module.ranges
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.take()[1])
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.take()
                declared = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if declared:
                        module.ranges[name] = declared
                    if word != "wire":
                        module.directions[name] = word
                    if self.take()[1] == ";":
                        break
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: an assignment to {left[0]} has {len(right)} bits for {len(left)}")
                module.aliases += list(zip(left, right))
            elif kind == "name":
                cell = self.take()[1]
                name = self.take()[1]
                self.take("(")
                connections = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    connections[pin] = self.expression() if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, connections))
            else:
                raise NetlistError(f"{self.path}: cannot read {word!r}")


def read_netlist(path):
    reader = Reader(open(path).read(), path)
    modules = {}
    while reader.peek()[0] is not None:
        module = reader.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules
