import gzip
import re

GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;]*?)\s*;")


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.pins = {}
        self.states = []

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] in ("output", "inout")]

    def output_function(self, pin):
        attributes = self.pins[pin]
        return attributes.get("function") or attributes.get("state_function")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


BRACE = re.compile(r'[{}"]')


def group_end(text, start):
    depth = 0
    quoted = False
    for match in BRACE.finditer(text, start):
        character = match.group(0)
        if character == '"':
            quoted = not quoted
        elif not quoted and character == "{":
            depth += 1
        elif not quoted:
            depth -= 1
            if depth == 0:
                return match.start()
    raise LibertyError("unbalanced braces")


# groups directly inside a body, as kind, arguments and body
def groups(text):
    index = 0
    found = []
    while True:
        match = GROUP.search(text, index)
        if not match:
            return found
        end = group_end(text, match.end() - 1)
        found.append((match.group(1), [word.strip().strip('"') for word in match.group(2).split(",")],
                      text[match.end():end]))
        index = end + 1


# simple attributes of a body, without those of nested groups
def attributes(body):
    flat = []
    index = 0
    while True:
        match = GROUP.search(body, index)
        if not match:
            flat.append(body[index:])
            break
        flat.append(body[index:match.start()])
        index = group_end(body, match.end() - 1) + 1
    return {name: value.strip().strip('"') for name, value in ATTRIBUTE.findall("".join(flat))}


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end():group_end(text, match.end() - 1)]
            cell = Cell(name)
            cell.attributes = attributes(body)
            for kind, arguments, inner in groups(body):
                if kind == "pin":
                    pin = attributes(inner)
                    for pin_name in arguments:
                        cell.pins[pin_name] = pin
                elif kind in ("bus", "bundle"):
                    raise LibertyError(f"cell {name} has a {kind}, which the models do not cover")
                elif kind in ("ff", "latch"):
                    state = attributes(inner)
                    state.update(kind=kind, variables=arguments)
                    cell.states.append(state)
                elif kind == "statetable":
                    state = attributes(inner)
                    state.update(kind=kind, variables=arguments[1].split(), inputs=arguments[0].split())
                    cell.states.append(state)
            cells[name] = cell
    return cells


# Liberty's exclusive or binds tighter than and, and a space between two terms is an and
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'^*&+|()])")


def parse_function(text):
    tokens = []
    index = 0
    text = text.strip()
    while index < len(text):
        match = TOKEN.match(text, index)
        if not match:
            raise LibertyError(f"cannot read the function {text!r}")
        tokens.append(match.group(1))
        index = match.end()
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("name", token)
        else:
            raise LibertyError(f"cannot read the function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position[0] != len(tokens):
        raise LibertyError(f"cannot read the function {text!r}")
    return tree


def names_in(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(names_in(branch) for branch in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def verilog(tree, rename):
    kind = tree[0]
    if kind == "name":
        return rename(tree[1])
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1], rename)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1], rename)} {operator} {verilog(tree[2], rename)})"


LEVEL = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}


# a zero-delay Verilog model from the cell's functions and state groups
def model(cell):
    ports = cell.inputs() + cell.outputs()
    variables = {variable for state in cell.states for variable in state["variables"]}

    def rename(name):
        if name in cell.pins and cell.pins[name]["direction"] != "internal":
            return name
        if name in variables:
            return f"state_{name}"
        raise LibertyError(f"cell {cell.name} names {name}, which is neither a pin nor a state")

    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in cell.inputs()]
    lines += [f"  output {name};" for name in cell.outputs()]
    lines += [f"  reg state_{variable};" for variable in sorted(variables)]

    for state in cell.states:
        first, second = (state["variables"] + [None])[:2]
        if state["kind"] == "ff":
            clock = verilog(parse_function(state["clocked_on"]), rename)
            following = verilog(parse_function(state["next_state"]), rename)
            clear = verilog(parse_function(state["clear"]), rename) if "clear" in state else None
            preset = verilog(parse_function(state["preset"]), rename) if "preset" in state else None
            edges = [f"posedge state_{first}_clock"]
            lines.append(f"  wire state_{first}_clock = {clock};")
            for name, expression in (("clear", clear), ("preset", preset)):
                if expression:
                    lines.append(f"  wire state_{first}_{name} = {expression};")
                    edges.append(f"posedge state_{first}_{name}")
            lines.append(f"  always @({' or '.join(edges)}) begin")
            branch = "if"
            if clear and preset:
                both_first = LEVEL.get(state.get("clear_preset_var1"), "1'bx")
                both_second = LEVEL.get(state.get("clear_preset_var2"), "1'bx")
                lines.append(f"    if (state_{first}_clear && state_{first}_preset) begin")
                lines.append(f"      state_{first} <= {both_first};")
                if second:
                    lines.append(f"      state_{second} <= {both_second};")
                lines.append("    end")
                branch = "else if"
            for name, expression, value in (("clear", clear, 0), ("preset", preset, 1)):
                if expression:
                    lines.append(f"    {branch} (state_{first}_{name}) begin")
                    lines.append(f"      state_{first} <= 1'b{value};")
                    if second:
                        lines.append(f"      state_{second} <= 1'b{1 - value};")
                    lines.append("    end")
                    branch = "else if"
            lines.append(f"    {'else ' if branch != 'if' else ''}begin")
            lines.append(f"      state_{first} <= {following};")
            if second:
                lines.append(f"      state_{second} <= ~({following});")
            lines.append("    end")
            lines.append("  end")
        elif state["kind"] == "latch":
            if "clear" in state or "preset" in state:
                raise LibertyError(f"cell {cell.name} has a latch with a clear or preset")
            enable = verilog(parse_function(state["enable"]), rename)
            data = verilog(parse_function(state["data_in"]), rename)
            lines.append("  always @(*) begin")
            lines.append(f"    if ({enable}) begin")
            lines.append(f"      state_{first} = {data};")
            if second:
                lines.append(f"      state_{second} = ~({data});")
            lines.append("    end")
            lines.append("  end")
        elif state["kind"] == "statetable":
            if len(state["variables"]) != 1:
                raise LibertyError(f"cell {cell.name} has a state table of several states")
            lines.append("  always @(*) begin")
            branch = "if"
            for row in state["table"].split(","):
                fields = row.split(":")
                if len(fields) != 3:
                    raise LibertyError(f"cell {cell.name} has a state table row {row!r}")
                levels = fields[0].split()
                following = fields[2].strip()
                terms = [f"{rename(name)} === 1'b{'1' if level == 'H' else '0'}"
                         for name, level in zip(state["inputs"], levels) if level in ("L", "H")]
                if fields[1].strip() != "-" or following not in ("L", "H", "N", "X"):
                    raise LibertyError(f"cell {cell.name} has a state table row {row!r}")
                if following == "N":
                    continue
                lines.append(f"    {branch} ({' && '.join(terms) or '1'}) state_{first} = {LEVEL[following]};")
                branch = "else if"
            lines.append("  end")

    for pin in cell.outputs():
        function = cell.output_function(pin)
        if not function:
            raise LibertyError(f"output {pin} of cell {cell.name} has no function")
        lines.append(f"  assign {pin} = {verilog(parse_function(function), rename)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
