import argparse
import itertools
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks", "common"))
import liberty  # noqa: E402
import netlist  # noqa: E402

VECTORS = 4096
MAX_SUPPORT = 4


class PatchError(Exception):
    pass


def evaluate_bits(tree, values, mask):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate_bits(tree[1], values, mask)
    left = evaluate_bits(tree[1], values, mask)
    right = evaluate_bits(tree[2], values, mask)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def top_module(path):
    modules = netlist.read_netlist(path)
    return max(modules.values(), key=lambda module: len(module.instances))


class Design:
    """a flat netlist as gates over free variables: input ports and the outputs of registers and macros. Its
    points are what the registers, macros and output ports take."""

    def __init__(self, path, top, cells, blocks):
        self.path = path
        self.alias = dict(top.aliases)
        self.gates = {}
        self.free = {}
        self.points = {}
        self.readers = defaultdict(list)
        self.successors = defaultdict(list)
        for bit in top.all_port_bits("input"):
            self.free[bit] = bit
        for bit in top.all_port_bits("output"):
            self.points[bit] = self.net(bit)
        for master, name, connections in top.instances:
            if master in blocks:
                for pin, bits in connections.items():
                    if pin not in blocks[master]:
                        raise PatchError(f"{path}: {name}/{pin} is no pin of {master}")
                    for position, bit in enumerate(bits):
                        if blocks[master][pin] == "OUTPUT":
                            self.free[self.net(bit)] = f"{name}/{pin}#{position}"
                        else:
                            self.points[f"{name}/{pin}#{position}"] = self.net(bit)
                continue
            cell = cells.get(master)
            if cell is None:
                raise PatchError(f"{path}: {master} of {name} is in no Liberty file")
            pins = {}
            for pin, bits in connections.items():
                if len(bits) > 1:
                    raise PatchError(f"{path}: {name}/{pin} connects {len(bits)} bits")
                if bits:
                    pins[pin] = self.net(bits[0])
            combinational = not cell.states and all(cell.output_function(pin) for pin in cell.outputs())
            if not combinational:
                for pin, net in pins.items():
                    if pin in cell.outputs():
                        self.free[net] = f"{name}/{pin}"
                    else:
                        self.points[f"{name}/{pin}"] = net
                continue
            for pin in cell.outputs():
                if pin not in pins:
                    continue
                tree = liberty.parse_function(cell.output_function(pin))
                inputs = {variable: pins.get(variable) for variable in sorted(liberty.names_in(tree))}
                if None in inputs.values():
                    raise PatchError(f"{path}: {name} leaves an input of {pin} open")
                self.gates[pins[pin]] = (name, master, pin, tree, inputs)
                for net in inputs.values():
                    self.successors[net].append(pins[pin])
        for point, net in self.points.items():
            self.readers[net].append(point)
        self.variable_net = {variable: net for net, variable in self.free.items()}

    def net(self, bit):
        for _ in range(64):
            if bit not in self.alias:
                break
            bit = self.alias[bit]
        return bit

    def value(self, net, values, memo, mask, forced):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in forced:
                memo[current] = forced[current]
            elif current.startswith("constant "):
                memo[current] = mask if current.endswith("1") else 0
            elif current in self.free:
                memo[current] = values[self.free[current]]
            elif current in self.gates:
                inputs = self.gates[current][4]
                waiting = [net for net in inputs.values() if net not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                memo[current] = evaluate_bits(self.gates[current][3],
                                              {variable: memo[net] for variable, net in inputs.items()}, mask)
            else:
                raise PatchError(f"{self.path}: net {current} has no driver")
            stack.pop()
        return memo[net]

    def simulate(self, points, values, mask, forced=None):
        memo = {}
        return {point: self.value(self.points[point], values, memo, mask, forced or {}) for point in points}

    def cone(self, nets):
        gates = set()
        variables = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in self.free:
                variables.add(self.free[net])
            elif net in self.gates and net not in gates:
                gates.add(net)
                stack.extend(self.gates[net][4].values())
        return gates, variables

    def fanout_points(self, net):
        seen = {net}
        stack = [net]
        while stack:
            for successor in self.successors[stack.pop()]:
                if successor not in seen:
                    seen.add(successor)
                    stack.append(successor)
        return sorted(point for current in seen for point in self.readers[current])


def block_pins(paths):
    """pin directions of hardened blocks from their abstracts, a bus by its name"""
    blocks = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                blocks[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1].split("[")[0]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                blocks[macro][pin] = words[1]
    return blocks


def short(name):
    return re.sub(r"\$_\w+?_(/|$)", r"\1", name)


def anf(table, names):
    """the algebraic normal form of a truth table whose index holds the first name in its lowest bit"""
    coefficients = list(table)
    for bit in range(len(names)):
        for index in range(len(table)):
            if index >> bit & 1:
                coefficients[index] ^= coefficients[index ^ (1 << bit)]
    terms = ["1" if index == 0 else " & ".join(short(names[bit]) for bit in range(len(names)) if index >> bit & 1)
             for index, coefficient in enumerate(coefficients) if coefficient]
    return " ^ ".join(terms) if terms else "0"


class Change:
    """what a net of the base must compute so that the points behind it give the changed netlist's values"""

    def __init__(self, base, changed, net, mask):
        self.base = base
        self.changed = changed
        self.net = net
        self.mask = mask
        self.reached = base.fanout_points(net)

    def required(self, values):
        target = self.changed.simulate(self.reached, values, self.mask)
        zero = self.base.simulate(self.reached, values, self.mask, {self.net: 0})
        one = self.base.simulate(self.reached, values, self.mask, {self.net: self.mask})
        fits_zero = self.mask
        fits_one = self.mask
        for point in self.reached:
            fits_zero &= ~(zero[point] ^ target[point])
            fits_one &= ~(one[point] ^ target[point])
        if (fits_zero | fits_one) & self.mask != self.mask:
            return None
        return fits_one & ~fits_zero & self.mask, (fits_zero ^ fits_one) & self.mask


def support(change, variables, values, mask):
    """the variables that the required function reads: flipping one changes it where both vectors decide"""
    value, care = change.required(values)
    found = []
    for variable in sorted(variables):
        flipped = dict(values)
        flipped[variable] = mask ^ values[variable]
        result = change.required(flipped)
        if result is None:
            raise PatchError(f"{change.net} takes the change on some vectors only")
        other, other_care = result
        if (value ^ other) & care & other_care:
            found.append(variable)
    return found


def table_of(function, names, values, mask, what):
    table = []
    for index in range(1 << len(names)):
        fixed = dict(values)
        for bit, name in enumerate(names):
            fixed[name] = mask if index >> bit & 1 else 0
        result = function(fixed)
        if result is None:
            raise PatchError(f"{what} takes the change on some vectors only")
        value, care = result
        if not care:
            raise PatchError(f"{what}: no vector decides the value at {index:0{len(names)}b}")
        if value & care not in (0, care):
            raise PatchError(f"{what} is no function of {', '.join(short(name) for name in names)} alone")
        table.append(1 if value & care else 0)
    return table


def map_onto(gate, table, names, spares):
    """the gate kept with one input on a signal of the function and the other on a spare of two such signals"""
    name, master, output, gate_tree, gate_inputs = gate
    if len(gate_inputs) != 2:
        raise PatchError(f"{name} ({master}) has {len(gate_inputs)} inputs, and only two-input gates are remapped")
    for spare in spares:
        spare_inputs = spare.inputs()
        spare_output = spare.outputs()
        if len(spare_inputs) != 2 or len(spare_output) != 1:
            continue
        spare_tree = liberty.parse_function(spare.output_function(spare_output[0]))
        for spare_pin, kept_pin in itertools.permutations(sorted(gate_inputs), 2):
            for kept, first, second in itertools.permutations(range(len(names)), 3):
                if len(names) == 3 or first < second:
                    fits = True
                    for index, expected in enumerate(table):
                        bits = [index >> bit & 1 for bit in range(len(names))]
                        spare_value = liberty.evaluate(spare_tree, {spare_inputs[0]: bits[first],
                                                                    spare_inputs[1]: bits[second]})
                        if liberty.evaluate(gate_tree, {spare_pin: spare_value, kept_pin: bits[kept]}) != expected:
                            fits = False
                            break
                    if fits:
                        return {"spare_pin": spare_pin, "kept_pin": kept_pin, "kept": names[kept],
                                "spare": spare, "spare_tree": spare_tree, "spare_output": spare_output[0],
                                "spare_inputs": [(spare_inputs[0], names[first]), (spare_inputs[1], names[second])]}
    raise PatchError(f"no spare of {', '.join(spare.name for spare in spares)} with {name} gives "
                     f"{anf(table, names)}")


def derive(arguments, lines):
    generator = random.Random(arguments.seed)
    mask = (1 << VECTORS) - 1
    tops = [top_module(arguments.base), top_module(arguments.changed)]
    blocks = block_pins(arguments.block_lef)
    masters = {master for top in tops for master, _, _ in top.instances} | set(arguments.spare_functions)
    cells = liberty.read_cells(arguments.liberty, masters - set(blocks))
    base = Design(arguments.base, tops[0], cells, blocks)
    changed = Design(arguments.changed, tops[1], cells, blocks)

    # registers, macros and ports pair by name
    if set(base.points) != set(changed.points):
        only = sorted(set(base.points) ^ set(changed.points))
        raise PatchError(f"{len(only)} register, macro or port pins are in one netlist only, such as {only[0]}")
    if set(base.free.values()) != set(changed.free.values()):
        only = sorted(set(base.free.values()) ^ set(changed.free.values()))
        raise PatchError(f"{len(only)} register, macro or port outputs are in one netlist only, such as {only[0]}")
    variables = sorted(base.free.values())
    values = {variable: generator.getrandbits(VECTORS) for variable in variables}
    points = sorted(base.points)
    before = base.simulate(points, values, mask)
    after = changed.simulate(points, values, mask)
    differing = {point for point in points if before[point] != after[point]}
    if not differing:
        raise PatchError("the two netlists have the same function")
    lines.append(f"{len(differing)} of {len(points)} register, macro and port pins change their function")

    # nets of the base whose new function alone gives every changed point behind them
    gates, _ = base.cone([base.points[point] for point in differing])
    candidates = []
    for net in sorted(gates):
        change = Change(base, changed, net, mask)
        covered = differing.intersection(change.reached)
        if covered and change.required(values) is not None:
            candidates.append((change, covered))

    # the fewest of them, widest first, each taking changed points that no other takes
    chosen = []
    left = set(differing)
    for change, covered in sorted(candidates, key=lambda item: (-len(item[1]), item[0].net)):
        if covered <= left:
            chosen.append((change, covered))
            left -= covered
    if left:
        raise PatchError(f"{len(left)} changed points take their change from no single net of the base, "
                         f"such as {sorted(left)[0]}")

    spares = [cells[name] for name in arguments.spare_functions]
    rows = []
    for change, covered in chosen:
        gate = base.gates[change.net]
        _, new_cone = changed.cone([changed.points[point] for point in covered])
        _, old_cone = base.cone([change.net])
        names = support(change, new_cone | old_cone, values, mask)
        if not names or len(names) > MAX_SUPPORT:
            raise PatchError(f"the new function of {gate[0]} reads {len(names)} signals: "
                             f"{', '.join(short(name) for name in names)}")
        new_table = table_of(change.required, names, values, mask, f"the new function of {gate[0]}")
        old_names = sorted(old_cone)
        if len(old_names) > 8:
            raise PatchError(f"{gate[0]} reads {len(old_names)} registers, too many to list its function")
        old_table = table_of(lambda fixed: (base.value(change.net, fixed, {}, mask, {}), mask), old_names, values,
                             mask, f"the function of {gate[0]}")
        mapping = map_onto(gate, new_table, names, spares)
        rows.append((change, covered, gate, mapping))
        lines.append(f"gate {gate[0]} ({gate[1]}), behind {len(covered)} changed points: "
                     f"{', '.join(short(point) for point in sorted(covered))}")
        lines.append(f"  old: {anf(old_table, old_names)}")
        lines.append(f"  new: {anf(new_table, names)}")
        spare_terms = ", ".join(f"{pin} = {short(name)}" for pin, name in mapping["spare_inputs"])
        lines.append(f"  spare {mapping['spare'].name} ({spare_terms}) into {mapping['spare_pin']}, "
                     f"{mapping['kept_pin']} = {short(mapping['kept'])}")

    # the base with every change in place against the changed netlist, on new vectors and every point
    values = {variable: generator.getrandbits(VECTORS) for variable in variables}
    forced = {}
    for change, covered, gate, mapping in rows:
        memo = {}
        inputs = {pin: base.value(base.variable_net[name], values, memo, mask, {})
                  for pin, name in mapping["spare_inputs"]}
        spare_value = evaluate_bits(mapping["spare_tree"], inputs, mask)
        kept_value = base.value(base.variable_net[mapping["kept"]], values, memo, mask, {})
        forced[change.net] = evaluate_bits(gate[3], {mapping["spare_pin"]: spare_value,
                                                     mapping["kept_pin"]: kept_value}, mask)
    patched = base.simulate(points, values, mask, forced)
    target = changed.simulate(points, values, mask)
    wrong = sorted(point for point in points if patched[point] != target[point])
    if wrong:
        raise PatchError(f"the patched base differs from the changed netlist at {len(wrong)} points, such as {wrong[0]}")
    lines.append(f"the patched base equals the changed netlist at all {len(points)} points over {VECTORS} new vectors")
    return rows


def main():
    parser = argparse.ArgumentParser(description="a gate-level patch from a base netlist to a changed one")
    parser.add_argument("--base", required=True, help="the synthesized netlist of the layout")
    parser.add_argument("--changed", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block-lef", nargs="*", default=[], help="abstracts of the hardened blocks")
    parser.add_argument("--spare-functions", nargs="+", required=True, help="spare masters, the most wanted first")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    lines = []
    try:
        rows = derive(arguments, lines)
    except (PatchError, netlist.NetlistError, liberty.LibertyError, OSError) as error:
        print("\n".join(lines))
        print(f"derive_patch: FAIL, {error}")
        return 1

    # gate, its master, its pins for the spare and for the kept signal, that signal's register output, the spare's
    # master and output, then each spare input with its register output
    with open(arguments.patch, "w") as handle:
        for change, covered, gate, mapping in rows:
            words = [gate[0], gate[1], mapping["spare_pin"], mapping["kept_pin"], *mapping["kept"].rsplit("/", 1),
                     mapping["spare"].name, mapping["spare_output"]]
            for pin, name in mapping["spare_inputs"]:
                words += [pin, *name.rsplit("/", 1)]
            handle.write(" ".join(words) + "\n")
    print("\n".join(lines))
    print(f"derive_patch: PASS, {len(rows)} gates remapped onto {len(rows)} spares, written to {arguments.patch}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
