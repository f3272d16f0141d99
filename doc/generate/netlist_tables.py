import argparse
import fnmatch
import itertools
import os
import re
import sys
from collections import defaultdict

import tables
from budget_tables import Constraints, read_sdc
from tables import InputError, literal

import liberty  # noqa: E402
import netlist  # noqa: E402

MODE_PORTS = {"func": {"test_mode": 0, "scan_en": 0}, "shift": {"test_mode": 1, "scan_en": 1}}


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def plain(name):
    return name.split("$")[0]


# cell kinds for the tracing
def classify(cells, scan_in_pin, scan_enable_pin):
    kinds = {}
    for name, cell in cells.items():
        inputs, outputs = cell.inputs(), cell.outputs()
        if not cell.states:
            functions = {pin: liberty.parse_function(cell.output_function(pin)) for pin in outputs
                         if cell.output_function(pin)}
            kind = {"kind": "logic", "functions": functions}
            if len(inputs) == 1 and len(functions) == 1:
                pin, tree = next(iter(functions.items()))
                table = [liberty.evaluate(tree, {inputs[0]: value}) for value in (0, 1)]
                if table in ([0, 1], [1, 0]):
                    kind = {"kind": "through", "input": inputs[0], "outputs": {pin: table == [1, 0]},
                            "functions": functions}
            kinds[name] = kind
            continue
        if len(cell.states) != 1:
            kinds[name] = {"kind": "other"}
            continue
        state = cell.states[0]
        variables = state["variables"]
        clock_pins = sorted(liberty.names_in(liberty.parse_function(state.get("clocked_on") or state.get("enable")
                                                                    or "0")))

        def follows(pin):
            tree = liberty.parse_function(cell.output_function(pin))
            table = []
            for value in (0, 1):
                assignment = {variables[0]: value}
                if len(variables) > 1:
                    assignment[variables[1]] = 1 - value
                try:
                    table.append(liberty.evaluate(tree, assignment))
                except KeyError:
                    return None
            return None if table not in ([0, 1], [1, 0]) else table == [1, 0]

        inversions = {pin: follows(pin) for pin in outputs}
        inversions = {pin: inverts for pin, inverts in inversions.items() if inverts is not None}
        if state["kind"] == "latch" and "clear" not in state and "preset" not in state:
            data = liberty.parse_function(state["data_in"])
            sources = sorted(liberty.names_in(data))
            if len(sources) == 1 and inversions and len(clock_pins) == 1:
                table = [liberty.evaluate(data, {sources[0]: value}) for value in (0, 1)]
                kinds[name] = {"kind": "latch", "input": sources[0], "clock": clock_pins[0],
                               "outputs": {pin: inverts ^ (table == [1, 0]) for pin, inverts in inversions.items()}}
                continue
        if state["kind"] == "ff" and scan_in_pin in inputs and scan_enable_pin in inputs and len(clock_pins) == 1:
            following = liberty.parse_function(state["next_state"])
            others = [pin for pin in inputs if pin not in (scan_in_pin, scan_enable_pin)]
            shifted = set()
            for values in itertools.product((0, 1), repeat=len(others) + 1):
                assignment = dict(zip(others, values[1:]), **{scan_in_pin: values[0], scan_enable_pin: 1})
                shifted.add(liberty.evaluate(following, assignment) ^ values[0])
            if len(shifted) != 1:
                raise InputError(f"{name} does not shift {scan_in_pin} while {scan_enable_pin} is 1")
            inverts = shifted.pop() == 1
            kinds[name] = {"kind": "flop", "input": scan_in_pin, "clock": clock_pins[0],
                           "outputs": {pin: inverts ^ flag for pin, flag in inversions.items()}}
            continue
        kinds[name] = {"kind": "state", "clock": clock_pins[0] if clock_pins else None,
                       "outputs": {pin: False for pin in outputs}}
    return kinds


class Design:
    def __init__(self, modules, cells, kinds, block_cells):
        self.modules = modules
        self.cells = cells
        self.kinds = kinds
        self.block_cells = block_cells
        self.views = {}
        self.sources = {}
        self.constants = {}

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(re.sub(r"\[\d+\]$", "", pin)) == "output"
        if cell in self.cells:
            base = re.sub(r"\[\d+\]$", "", pin)
            return base in self.cells[cell].outputs()
        return None

    # loads, drivers and pins of every net
    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def root(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            parent[root(left)] = root(right)
        loads = defaultdict(list)
        drivers = defaultdict(list)
        pins = {}
        cells = {}
        for cell, instance, connections in module.instances:
            bits = {}
            for pin, connected in connections.items():
                if cell in self.modules:
                    names = self.modules[cell].port_bits(pin)
                    if len(names) != len(connected):
                        raise InputError(f"{name}: {instance}.{pin} connects {len(connected)} bits to {len(names)}")
                elif len(connected) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{index}]" for index in range(len(connected) - 1, -1, -1)]
                for pin_bit, net in zip(names, connected):
                    net = root(net)
                    bits[pin_bit] = net
                    if self.is_output(cell, pin_bit):
                        drivers[net].append((instance, cell, pin_bit))
                    else:
                        loads[net].append((instance, cell, pin_bit))
            pins[instance] = bits
            cells[instance] = cell
        inputs = {root(bit): bit for bit in module.all_port_bits("input")}
        outputs = {root(bit): bit for bit in module.all_port_bits("output")}
        self.views[name] = {"root": root, "loads": loads, "drivers": drivers, "pins": pins, "cells": cells,
                            "inputs": inputs, "outputs": outputs}
        return self.views[name]

    # constant value of a net in a mode
    def constant(self, module, net, stack, mode, depth=0):
        key = (module, net, tuple(stack), mode)
        if key in self.constants:
            return self.constants[key]
        value = None
        view = self.view(module)
        if net.startswith("constant "):
            value = {"0": 0, "1": 1}.get(net.split()[1])
        elif net in view["inputs"]:
            port = view["inputs"][net]
            if stack:
                parent, instance = stack[-1]
                outer = self.view(parent)["pins"][instance].get(port)
                value = self.constant(parent, outer, stack[:-1], mode, depth + 1) if outer else None
            else:
                value = MODE_PORTS[mode].get(port)
        elif depth < 12 and len(view["drivers"][net]) == 1:
            instance, cell, pin = view["drivers"][net][0]
            kind = self.kinds.get(cell, {})
            if kind.get("kind") in ("logic", "through") and pin in kind["functions"]:
                tree = kind["functions"][pin]
                known = {}
                unknown = []
                for name in liberty.names_in(tree):
                    inner = view["pins"][instance].get(name)
                    found = self.constant(module, inner, stack, mode, depth + 1) if inner else None
                    if found is None:
                        unknown.append(name)
                    else:
                        known[name] = found
                results = {liberty.evaluate(tree, dict(known, **dict(zip(unknown, values))))
                           for values in itertools.product((0, 1), repeat=len(unknown))}
                value = results.pop() if len(results) == 1 else None
        self.constants[key] = value
        return value

    # clock port behind a clock net
    def clock_source(self, module, net, stack, mode):
        key = (module, net, tuple(stack), mode)
        if key in self.sources:
            return self.sources[key]
        start = (module, net)
        for _ in range(400):
            view = self.view(module)
            if net in view["inputs"]:
                port = view["inputs"][net]
                if not stack:
                    self.sources[key] = port
                    return port
                parent, instance = stack[-1]
                stack = stack[:-1]
                module, net = parent, self.view(parent)["pins"][instance][port]
                continue
            drivers = view["drivers"][net]
            if len(drivers) != 1:
                raise InputError(f"clock net {net} of {module} has {len(drivers)} drivers, traced from {start[1]}")
            instance, cell, pin = drivers[0]
            kind = self.kinds.get(cell, {})
            if kind.get("kind") == "through":
                net = view["pins"][instance][kind["input"]]
                continue
            if kind.get("kind") != "logic" or pin not in kind["functions"]:
                raise InputError(f"clock net {net} of {module} is driven by {instance} ({cell})")
            tree = kind["functions"][pin]
            known = {}
            unknown = []
            for name in sorted(liberty.names_in(tree)):
                found = self.constant(module, view["pins"][instance][name], stack, mode)
                if found is None:
                    unknown.append(name)
                else:
                    known[name] = found
            followed = []
            for name in unknown:
                outputs = set()
                for values in itertools.product((0, 1), repeat=len(unknown)):
                    assignment = dict(known, **dict(zip(unknown, values)))
                    outputs.add(liberty.evaluate(tree, assignment) ^ assignment[name])
                if len(outputs) == 1:
                    followed.append(name)
            if len(followed) != 1:
                raise InputError(f"{instance} ({cell}) in {module} passes no single clock in the {mode} mode")
            net = view["pins"][instance][followed[0]]
        raise InputError(f"the clock of {start[1]} in {start[0]} cannot be traced")


class Chain:
    def __init__(self, scan_in):
        self.scan_in = scan_in
        self.scan_out = None
        self.elements = []
        self.inverted = False
        self.blocks = []


# one chain, across the blocks
def follow(design, module, net, stack, prefix, chain, scan_in_port, scan_out_port):
    view = design.view(module)
    while True:
        frontier = [(net, False)]
        seen = set()
        found = []
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            port = view["outputs"].get(current, "")
            if re.match(rf"{re.escape(scan_out_port)}(\[\d+\])?$", port):
                found.append({"kind": "leave", "name": port, "inverted": inverted})
            for instance, cell, pin in view["loads"][current]:
                kind = design.kinds.get(cell, {})
                if kind.get("kind") == "through" and pin == kind["input"]:
                    for output, inverts in kind["outputs"].items():
                        if output in view["pins"][instance]:
                            frontier.append((view["pins"][instance][output], inverted ^ inverts))
                elif kind.get("kind") in ("flop", "latch") and pin == kind["input"]:
                    found.append({"kind": kind["kind"], "name": instance, "cell": cell, "inverted": inverted})
                elif cell in design.modules and re.match(rf"{re.escape(scan_in_port)}(\[\d+\])?$", pin):
                    found.append({"kind": "enter", "name": instance, "cell": cell, "inverted": inverted, "pin": pin})
        last = chain.elements[-1]["path"] if chain.elements else chain.scan_in
        if not found:
            raise InputError(f"chain {chain.scan_in} stops after {last}")
        if len(found) > 1:
            names = ", ".join(f"{prefix}{entry['name']}" for entry in found[:3])
            raise InputError(f"chain {chain.scan_in} forks after {last} to {names}")
        entry = found[0]
        chain.inverted ^= entry["inverted"]
        if entry["kind"] == "leave":
            return entry["name"]
        instance, cell = entry["name"], entry["cell"]
        if entry["kind"] == "enter":
            inner = design.view(cell)["root"](entry["pin"])
            chain.blocks.append((f"{prefix}{instance}", entry["pin"]))
            port = follow(design, cell, inner, stack + [(module, instance)], f"{prefix}{instance}/", chain,
                          scan_in_port, scan_out_port)
            net = view["pins"][instance][port]
            continue
        kind = design.kinds[cell]
        path = f"{prefix}{plain(instance)}"
        if any(element["path"] == path for element in chain.elements):
            raise InputError(f"chain {chain.scan_in} passes {path} twice")
        clock_net = view["pins"][instance].get(kind["clock"])
        if clock_net is None:
            raise InputError(f"{path} has no clock")
        domains = {mode: design.clock_source(module, clock_net, stack, mode) for mode in MODE_PORTS}
        chain.elements.append({"path": path, "kind": entry["kind"], "cell": cell, "domains": domains})
        outputs = [(pin, inverts) for pin, inverts in kind["outputs"].items() if pin in view["pins"][instance]]
        if len(outputs) != 1:
            raise InputError(f"{path} drives {len(outputs)} outputs")
        net = view["pins"][instance][outputs[0][0]]
        chain.inverted ^= outputs[0][1]


def read_scan_report(path):
    found = {}
    for line in open(tables.need(path)):
        match = re.match(r"chain (\S+) to (\S+): (\d+) flops, (not inverting|inverting)$", line.strip())
        if match:
            found[match.group(1)] = (match.group(2), int(match.group(3)), match.group(4) == "inverting")
    if not found:
        raise InputError(f"{path} lists no chain")
    return found


def chain_section(design, top, clock_names, scan_in_port, scan_out_port, reports):
    view = design.view(top)
    module = design.modules[top]
    chains = []
    for bit in sorted(module.port_bits(scan_in_port), key=lambda name: bit_index(name) or 0):
        chain = Chain(bit)
        chain.scan_out = follow(design, top, view["root"](bit), [], "", chain, scan_in_port, scan_out_port)
        expected = f"{scan_out_port}[{bit_index(bit)}]"
        if chain.scan_out != expected:
            raise InputError(f"chain {bit} ends at {chain.scan_out}, not {expected}")
        chains.append(chain)

    # every element on the shift clock
    for chain in chains:
        for element in chain.elements:
            shift = clock_names["shift"].get(element["domains"]["shift"])
            if shift is None:
                raise InputError(f"{element['path']} hangs on {element['domains']['shift']} while shifting")
            if clock_names["func"].get(element["domains"]["func"]) is None:
                raise InputError(f"{element['path']} hangs on {element['domains']['func']}, which carries no clock")

    # lengths against the scan shift check
    top_report, block_report = reports
    for chain in chains:
        flops = sum(1 for element in chain.elements if element["kind"] == "flop")
        expected = top_report.get(chain.scan_in)
        if expected is None or expected[1] != flops or expected[2] != chain.inverted:
            raise InputError(f"chain {chain.scan_in}: {flops} flops, {'' if chain.inverted else 'not '}inverting, "
                             f"where the scan shift check found {expected[1:] if expected else 'no chain'}")
        for block, pin in chain.blocks:
            inner = sum(1 for element in chain.elements
                        if element["kind"] == "flop" and element["path"].startswith(f"{block}/"))
            if block_report.get(pin, (None, None))[1] != inner:
                raise InputError(f"chain {chain.scan_in}: {inner} flops in {block} from its {pin}, where the "
                                 f"block's scan shift check found {block_report.get(pin, (None, 'none'))[1]}")
    if len(top_report) != len(chains):
        raise InputError(f"the scan shift check lists {len(top_report)} chains, the netlist has {len(chains)}")

    rows = []
    for chain in chains:
        elements = chain.elements
        flops = [element for element in elements if element["kind"] == "flop"]
        level = ", ".join(f"{literal(block)} {literal(pin)}" for block, pin in chain.blocks) if chain.blocks else "top"
        segments = []
        for element in flops:
            name = clock_names["func"][element["domains"]["func"]]
            if segments and segments[-1][0] == name:
                segments[-1][1] += 1
            else:
                segments.append([name, 1])
        latches = [f"{literal(element['path'])} on {literal(clock_names['func'][element['domains']['func']])}"
                   for element in elements if element["kind"] == "latch"]
        rows.append([bit_index(chain.scan_in), level, literal(chain.scan_in), literal(chain.scan_out), f"{len(flops):,}",
                     ", ".join(f"{literal(name)} {count:,}" for name, count in segments),
                     ", ".join(latches) if latches else "none", "yes" if chain.inverted else "no"])
    lines = tables.list_table("Scan chains in shift order", ["Chain", "Level", "Scan in", "Scan out", "Flops",
                                                             "Clock segments, functional", "Lockup latches", "Inverts"],
                              rows, [6, 10, 12, 12, 7, 23, 22, 8])
    return lines, chains


# result registers, as the interface specification's register map places them
def result_registers(slice_number, macro):
    fail = f"``MBIST_FAIL[{slice_number}]`` 0x{0x020 + 4 * slice_number:03X} bit {macro}"
    if macro < 4:
        address = f"``MBIST_ADDR_LO[{slice_number}]`` 0x{0x040 + 8 * slice_number:03X} bits {8 * macro + 6}:{8 * macro}"
    else:
        address = f"``MBIST_ADDR_HI[{slice_number}]`` 0x{0x044 + 8 * slice_number:03X} bits 6:0"
    return fail, address


# flops feeding a data input
def cone_sources(design, module, instance, pin):
    view = design.view(module)
    frontier = [view["pins"][instance][pin]]
    seen = set()
    sources = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for driver, cell, _ in view["drivers"][net]:
            kind = design.kinds.get(cell, {}).get("kind")
            if kind in ("flop", "state", "latch"):
                sources.add(driver)
            elif kind in ("logic", "through"):
                frontier += [bit for name, bit in view["pins"][driver].items() if not design.is_output(cell, name)]
    return sources


# edge register behind an output bit
def port_register(design, module, port):
    view = design.view(module)
    net = view["root"](port)
    for _ in range(50):
        drivers = view["drivers"][net]
        if len(drivers) != 1:
            raise InputError(f"{module} port {port} has {len(drivers)} drivers")
        instance, cell, pin = drivers[0]
        kind = design.kinds.get(cell, {})
        if kind.get("kind") == "through":
            net = view["pins"][instance][kind["input"]]
        elif kind.get("kind") == "flop":
            return instance, cell
        else:
            raise InputError(f"{module} port {port} is driven by {instance} ({cell}), not a register")
    raise InputError(f"{module} port {port} cannot be traced to a register")


def collar_section(design, top, block, macros_per_block, block_pattern, fail_port, address_port, address_bits,
                   scan_enable_pin):
    view = design.view(block)
    macros = [(instance, cell) for cell, instance, _ in design.modules[block].instances
              if fnmatch.fnmatchcase(cell, block_pattern)]
    if len(macros) != macros_per_block:
        raise InputError(f"{block} holds {len(macros)} macros matching {block_pattern}, not {macros_per_block}")
    collars = {instance.split(".")[0]: (instance, cell) for instance, cell in macros}

    def collar_source(port):
        register, cell = port_register(design, block, port)
        kind = design.kinds[cell]
        data_pins = [name for name in view["pins"][register]
                     if name not in (kind["input"], kind["clock"]) and not design.is_output(cell, name)
                     and name != scan_enable_pin]
        sources = set()
        for pin in data_pins:
            sources |= cone_sources(design, block, register, pin)
        found = [source for source in sources if source.split(".")[0] in collars]
        if len(found) != 1:
            raise InputError(f"{block} port {port} is fed by {len(found)} collar registers")
        return plain(register), plain(found[0])

    results = {}
    for bit in design.modules[block].port_bits(fail_port):
        register, source = collar_source(bit)
        collar = source.split(".")[0]
        if collar in {entry[0] for entry in results.values()}:
            raise InputError(f"{collar} feeds two bits of {fail_port}")
        results[bit_index(bit)] = (collar, source, register)
    if sorted(results) != list(range(macros_per_block)):
        raise InputError(f"{fail_port} has {len(results)} bits for {macros_per_block} macros")
    addresses = defaultdict(list)
    for bit in design.modules[block].port_bits(address_port):
        register, source = collar_source(bit)
        index = bit_index(bit)
        macro, position = divmod(index, address_bits)
        if source.split(".")[0] != results[macro][0] or bit_index(source) != position:
            raise InputError(f"{address_port}[{index}] is fed by {source}, not bit {position} of {results[macro][0]}")
        addresses[macro].append(source)

    # result pins read at the top
    top_view = design.view(top)
    instances = sorted(instance for cell, instance, _ in design.modules[top].instances if cell == block)
    rows = []
    for instance in instances:
        number = int(re.findall(r"\d+", instance)[-1])
        for macro in range(macros_per_block):
            collar, source, register = results[macro]
            macro_instance, cell = collars[collar]
            for port in (f"{fail_port}[{macro}]",):
                net = top_view["pins"][instance].get(port)
                if net is None or not top_view["loads"][net]:
                    raise InputError(f"{instance}.{port} is read by nothing at the top")
            shape = re.search(r"(\d+)x(\d+)$", cell)
            contents = f"stream-table bank {macro}" if shape and shape.group(1) == "128" else "tag table"
            fail, address = result_registers(number, macro)
            first = re.sub(r"\[\d+\]$", "", plain(addresses[macro][0]))
            rows.append([number, macro, contents, f"{literal(instance + '/' + macro_instance)} ({cell})",
                         f"{literal(source)}, {literal(first + f'[{address_bits - 1}:0]')}",
                         fail, address])
    lines = tables.list_table("Memory collars", ["Slice", "Macro", "Contents", "Instance", "Test registers",
                                                 "Pass or fail", "First failing address"], rows,
                              [6, 6, 12, 26, 22, 14, 14])
    return lines


def main():
    parser = argparse.ArgumentParser(description="collar and scan chain tables from the final netlists")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top", default="pfp_top")
    parser.add_argument("--block", default="pfp_slice")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--block-cells", default="fakeregfile_*", help="macros, which have no kit model")
    parser.add_argument("--macros", type=int, default=5, help="macros in each block")
    parser.add_argument("--chains", type=int, default=36)
    parser.add_argument("--scan-report", required=True, help="the scan shift check's chains of the top")
    parser.add_argument("--block-scan-report", required=True, help="the scan shift check's chains of the block")
    parser.add_argument("--runs", default="")
    parser.add_argument("--collars", required=True)
    parser.add_argument("--scan-chains", required=True)
    arguments = parser.parse_args()
    script = "doc/generate/netlist_tables.py"
    try:
        modules = {}
        for path in (arguments.top_netlist, arguments.block_netlist):
            modules.update(netlist.read_netlist(tables.need(path)))
        for name in (arguments.top, arguments.block):
            if name not in modules:
                raise InputError(f"no module {name} in the netlists")
        used = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
        blocks = {cell for cell in used if fnmatch.fnmatchcase(cell, arguments.block_cells)}
        cells = liberty.read_cells([tables.need(path) for path in arguments.liberty], used - blocks)
        missing = sorted(used - blocks - set(cells))
        if missing:
            raise InputError(f"no Liberty model for {', '.join(missing[:5])}")
        design = Design(modules, cells, classify(cells, "SI", "SE"), blocks)

        # clock names by port and mode
        clock_names = {}
        for mode, sdc in (("func", "func"), ("shift", "shift")):
            constraints = Constraints(modules[arguments.top].ports)
            read_sdc(os.path.join(arguments.sdc_dir, f"{arguments.top}.{sdc}.sdc"), constraints)
            clock_names[mode] = {port: name for name, (port, _) in constraints.clocks.items()}

        reports = (read_scan_report(arguments.scan_report), read_scan_report(arguments.block_scan_report))
        chain_lines, chains = chain_section(design, arguments.top, clock_names, "scan_in", "scan_out", reports)
        if len(chains) != arguments.chains:
            raise InputError(f"{arguments.top} has {len(chains)} chains, not {arguments.chains}")
        collar_lines = collar_section(design, arguments.top, arguments.block, arguments.macros, arguments.block_cells,
                                      "mbist_fail", "mbist_fail_address", 7, "SE")
        inputs = [arguments.top_netlist, arguments.block_netlist]
        tables.write(arguments.scan_chains, tables.header(script, arguments.runs, inputs) + chain_lines)
        tables.write(arguments.collars, tables.header(script, arguments.runs, inputs) + collar_lines)
    except (InputError, liberty.LibertyError, netlist.NetlistError, OSError, ValueError, KeyError) as error:
        print(f"netlist tables: FAIL, {error}")
        return 1
    for chain in chains:
        flops = sum(1 for element in chain.elements if element["kind"] == "flop")
        latches = sum(1 for element in chain.elements if element["kind"] == "latch")
        print(f"chain {chain.scan_in} to {chain.scan_out}: {flops} flops, {latches} lockup latches, "
              f"{'inverting' if chain.inverted else 'not inverting'}")
    print(f"netlist tables: {arguments.scan_chains}, {arguments.collars}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
