import argparse
import itertools
import json
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import liberty  # noqa: E402
import netlist  # noqa: E402


class TraceError(Exception):
    pass


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))


# buffers, inverters and scan flops, with the inversion from their input to each output
def kinds_of(cells, scan_in_pin, scan_enable_pin):
    kinds = {}
    for name, cell in cells.items():
        inputs = cell.inputs()
        outputs = cell.outputs()
        if not cell.states and len(inputs) == 1 and len(outputs) == 1:
            tree = liberty.parse_function(cell.output_function(outputs[0]))
            table = [liberty.evaluate(tree, {inputs[0]: value}) for value in (0, 1)]
            if table in ([0, 1], [1, 0]):
                kinds[name] = ("through", inputs[0], {outputs[0]: table == [1, 0]})
            continue
        latches = [state for state in cell.states if state["kind"] == "latch"]
        if len(latches) == 1 and len(cell.states) == 1:
            data = liberty.parse_function(latches[0]["data_in"])
            sources = sorted(liberty.names_in(data))
            if len(sources) == 1 and "clear" not in latches[0] and "preset" not in latches[0]:
                # a lockup latch passes its data on within the same shift cycle, and the simulation times it
                variables = latches[0]["variables"]
                inversions = {}
                for pin in outputs:
                    tree = liberty.parse_function(cell.output_function(pin))
                    table = []
                    for value in (0, 1):
                        assignment = {variables[0]: value}
                        if len(variables) > 1:
                            assignment[variables[1]] = 1 - value
                        table.append(liberty.evaluate(tree, assignment))
                    if table in ([0, 1], [1, 0]):
                        inversions[pin] = table == [1, 0]
                data_table = [liberty.evaluate(data, {sources[0]: value}) for value in (0, 1)]
                if inversions and data_table in ([0, 1], [1, 0]):
                    kinds[name] = ("through", sources[0],
                                   {pin: inverts ^ (data_table == [1, 0]) for pin, inverts in inversions.items()})
            continue
        flops = [state for state in cell.states if state["kind"] == "ff"]
        if len(flops) != 1 or len(cell.states) != 1 or scan_in_pin not in inputs or scan_enable_pin not in inputs:
            continue
        state = flops[0]
        following = liberty.parse_function(state["next_state"])
        others = [pin for pin in inputs if pin not in (scan_in_pin, scan_enable_pin)]
        shifted = set()
        for values in itertools.product((0, 1), repeat=len(others) + 1):
            assignment = dict(zip(others, values[1:]), **{scan_in_pin: values[0], scan_enable_pin: 1})
            shifted.add(liberty.evaluate(following, assignment) ^ values[0])
        if len(shifted) != 1:
            raise TraceError(f"{name} does not shift {scan_in_pin} while {scan_enable_pin} is 1")
        shift_inverts = shifted.pop() == 1
        variables = state["variables"]
        inversions = {}
        for pin in outputs:
            tree = liberty.parse_function(cell.output_function(pin))
            table = []
            for value in (0, 1):
                assignment = {variables[0]: value}
                if len(variables) > 1:
                    assignment[variables[1]] = 1 - value
                try:
                    table.append(liberty.evaluate(tree, assignment))
                except KeyError:
                    raise TraceError(f"output {pin} of {name} is not a function of its state alone")
            if table not in ([0, 1], [1, 0]):
                raise TraceError(f"output {pin} of {name} does not follow its state")
            inversions[pin] = shift_inverts ^ (table == [1, 0])
        kinds[name] = ("flop", scan_in_pin, inversions)
    return kinds


class Design:
    def __init__(self, modules, kinds, scan_in_port, scan_out_port):
        self.modules = modules
        self.kinds = kinds
        self.scan_in_port = scan_in_port
        self.scan_out_port = scan_out_port
        self.views = {}

    # loads of every net and the net on every pin, with assigned nets joined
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
        pins = {}
        for cell, instance, connections in module.instances:
            bits = {}
            for pin, connected in connections.items():
                if cell in self.modules:
                    names = self.modules[cell].port_bits(pin)
                    if len(names) != len(connected):
                        raise TraceError(f"{instance}.{pin} connects {len(connected)} bits to {len(names)}")
                elif len(connected) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{index}]" for index in range(len(connected) - 1, -1, -1)]
                for pin_bit, net in zip(names, connected):
                    bits[pin_bit] = root(net)
                    loads[root(net)].append((instance, cell, pin_bit))
            pins[instance] = bits
        ports = {root(bit): bit for bit in module.all_port_bits("output")}
        self.views[name] = (root, loads, pins, ports)
        return self.views[name]

    # scan inputs and scan outputs that a net reaches across buffers and inverters
    def reach(self, name, start):
        root, loads, pins, ports = self.view(name)
        frontier = [(start, False)]
        seen = set()
        found = []
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(rf"{re.escape(self.scan_out_port)}(\[\d+\])?$", ports.get(net, "")):
                found.append(("leave", ports[net], None, inverted))
            for instance, cell, pin in loads[net]:
                kind = self.kinds.get(cell)
                if kind and kind[0] == "through" and pin == kind[1]:
                    for output, inverts in kind[2].items():
                        if output in pins[instance]:
                            frontier.append((pins[instance][output], inverted ^ inverts))
                elif kind and kind[0] == "flop" and pin == kind[1]:
                    found.append(("flop", instance, cell, inverted))
                elif cell in self.modules and re.match(rf"{re.escape(self.scan_in_port)}(\[\d+\])?$", pin):
                    found.append(("enter", instance, cell, inverted, pin))
        return found

    # the scan output of the module at the end of the chain, and the chain's inversion
    def follow(self, name, net, prefix, members):
        root, loads, pins, ports = self.view(name)
        inverted = False
        while True:
            found = self.reach(name, net)
            last = members[-1] if members else f"{prefix}{self.scan_in_port}"
            if not found:
                raise TraceError(f"the chain stops after {last}")
            if len(found) > 1:
                names = ", ".join(f"{prefix}{entry[1]}" for entry in found[:3])
                raise TraceError(f"the chain forks after {last} to {names}")
            entry = found[0]
            inverted ^= entry[3]
            if entry[0] == "leave":
                return entry[1], inverted
            if entry[0] == "enter":
                instance, cell, pin = entry[1], entry[2], entry[4]
                inner_root = self.view(cell)[0]
                port, inner_inverted = self.follow(cell, inner_root(pin), f"{prefix}{instance}.", members)
                inverted ^= inner_inverted
                net = pins[instance][port]
                continue
            instance, cell = entry[1], entry[2]
            member = f"{prefix}{instance}"
            if member in members:
                raise TraceError(f"the chain passes {member} twice")
            members.append(member)
            outputs = [(pin, inverts) for pin, inverts in self.kinds[cell][2].items() if pin in pins[instance]]
            if len(outputs) != 1:
                raise TraceError(f"{member} drives {len(outputs)} outputs")
            net = pins[instance][outputs[0][0]]
            inverted ^= outputs[0][1]


def width_text(module, port):
    if port not in module.ranges:
        return ""
    high, low = module.ranges[port]
    return f"[{high}:{low}] "


def write_bench(path, module, clock, holds, scan_in_port, scan_in_bits, scan_out_bits, patterns, period):
    cycles = len(next(iter(patterns.values())))
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
    for port in module.ports:
        kind = "logic" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {width_text(module, port)}{port};")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in module.ports))
    lines.append("  );")
    lines.append("")
    lines.append(f"  logic [{len(scan_in_bits) - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("")
    lines.append("  initial begin")
    for cycle in range(cycles):
        word = "".join(str(patterns[bit][cycle]) for bit in scan_in_bits)
        lines.append(f"    pattern[{cycle}] = {len(word)}'b{word};")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    for port in module.ports:
        if module.directions[port] == "input" and port not in (clock, scan_in_port):
            lines.append(f"    {port} = '{1 if holds.get(port) else 0};")
    lines.append(f"    {clock} = 1'b0;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append(f"      {{{', '.join(scan_in_bits)}}} = pattern[cycle];")
    lines.append(f"      #{period * 0.4:g};")
    lines.append(f"      $display(\"scan_out %0d %b\", cycle, {{{', '.join(scan_out_bits)}}});")
    lines.append(f"      #{period * 0.1:g} {clock} = 1'b1;")
    lines.append(f"      #{period * 0.5:g} {clock} = 1'b0;")
    lines.append("    end")
    lines.append("    $display(\"scan shift finished\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def prepare(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    modules = {}
    for path in arguments.netlist:
        modules.update(netlist.read_netlist(path))
    if arguments.top not in modules:
        raise TraceError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")

    # kit cells, from the Liberty of every threshold
    modelled = set()
    for path in arguments.model:
        modelled |= defined_modules(path)
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    wanted = used - set(modules) - modelled
    cells = liberty.read_cells(arguments.liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        raise TraceError(f"no Liberty model for {', '.join(missing[:5])}")
    cell_models = os.path.join(arguments.work, "cells.v")
    with open(cell_models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            handle.write(liberty.model(cells[name]))
    kinds = kinds_of(cells, arguments.scan_in_pin, arguments.scan_enable_pin)

    # chains, with their length and inversion from the netlist
    design = Design(modules, kinds, arguments.scan_in_port, arguments.scan_out_port)
    top = modules[arguments.top]
    root = design.view(arguments.top)[0]
    scan_in_bits = top.port_bits(arguments.scan_in_port)
    scan_out_bits = top.port_bits(arguments.scan_out_port)
    if arguments.chains and len(scan_in_bits) != arguments.chains:
        raise TraceError(f"{arguments.top} has {len(scan_in_bits)} scan inputs for {arguments.chains} chains")
    chains = []
    for bit in sorted(scan_in_bits, key=lambda name: int((re.findall(r"\d+", name) or ["0"])[-1])):
        index = re.search(r"\[(\d+)\]$", bit)
        expected = f"{arguments.scan_out_port}[{index.group(1)}]" if index else arguments.scan_out_port
        members = []
        chain = {"scan_in": bit, "scan_out": expected, "length": 0, "inverted": False, "problem": None}
        try:
            port, inverted = design.follow(arguments.top, root(bit), "", members)
            chain.update(length=len(members), inverted=inverted, first=members[0] if members else None,
                         last=members[-1] if members else None)
            if port != expected:
                chain["problem"] = f"it ends at {port}, not {expected}"
            elif not members:
                chain["problem"] = "it holds no scan flop"
        except TraceError as error:
            chain["problem"] = str(error)
        chains.append(chain)

    # a known pattern for each chain, shifted for the longest chain and the pattern's own length
    cycles = max(chain["length"] for chain in chains) + arguments.pattern_bits
    generator = random.Random(arguments.seed)
    patterns = {bit: [generator.randint(0, 1) for _ in range(cycles)] for bit in scan_in_bits}
    holds = dict((name, int(value)) for name, value in (hold.split("=") for hold in arguments.hold))
    bench = os.path.join(arguments.work, "scan_shift_bench.sv")
    write_bench(bench, top, arguments.clock, holds, arguments.scan_in_port, scan_in_bits, scan_out_bits, patterns, arguments.period)

    files = [cell_models] + arguments.model + arguments.netlist + [bench]
    open(os.path.join(arguments.work, "files.f"), "w").write("\n".join(os.path.abspath(path) for path in files) + "\n")
    expectation = {"top": arguments.top, "cycles": cycles, "pattern_bits": arguments.pattern_bits,
                   "scan_out_bits": scan_out_bits, "patterns": patterns, "chains": chains}
    json.dump(expectation, open(os.path.join(arguments.work, "expectation.json"), "w"), indent=1)
    def flops_below(name):
        return sum(flops_below(cell) if cell in modules else int(kinds.get(cell, ("",))[0] == "flop")
                   for cell, _, _ in modules[name].instances)

    scan_flops = flops_below(arguments.top)
    for chain in chains:
        state = chain["problem"] or f"{chain['length']} flops, {'inverting' if chain['inverted'] else 'not inverting'}"
        print(f"chain {chain['scan_in']} to {chain['scan_out']}: {state}")
    print(f"scan flops: {scan_flops}, on the chains: {sum(chain['length'] for chain in chains)}")
    return 0


def judge(arguments):
    expectation = json.load(open(os.path.join(arguments.work, "expectation.json")))
    chains = expectation["chains"]
    lengths = " ".join(str(chain["length"]) for chain in chains)
    name = arguments.name

    def fail(reason):
        print(f"{name}: FAIL, {reason}")
        return 1

    status_path = os.path.join(arguments.work, "simulation.status")
    if not os.path.exists(status_path):
        return fail("the simulation left no exit status")
    status = open(status_path).read().strip()
    if status == "124":
        return fail(f"the simulation ran out of time, see {arguments.work}/simulation.log")
    if status != "0":
        return fail(f"the simulation exited with {status or 'nothing'}, see {arguments.work}/simulation.log")
    outputs = {}
    finished = False
    for line in open(os.path.join(arguments.work, "simulation.log")):
        match = re.match(r"scan_out (\d+) ([01xXzZ]+)\s*$", line)
        if match:
            outputs[int(match.group(1))] = match.group(2).lower()
        elif line.strip() == "scan shift finished":
            finished = True
    if not finished or sorted(outputs) != list(range(expectation["cycles"])):
        return fail(f"the simulation printed {len(outputs)} of {expectation['cycles']} cycles")

    bits = expectation["scan_out_bits"]
    passed = 0
    for chain in chains:
        if chain["problem"]:
            print(f"miss: chain {chain['scan_in']}: {chain['problem']}")
            continue
        position = bits.index(chain["scan_out"])
        seen = [outputs[cycle][position] for cycle in range(expectation["cycles"])]
        pattern = expectation["patterns"][chain["scan_in"]]
        count = expectation["pattern_bits"]
        flip = 1 if chain["inverted"] else 0
        wanted = [str(pattern[cycle] ^ flip) for cycle in range(count)]
        start = chain["length"]
        if seen[start:start + count] == wanted:
            passed += 1
            continue
        wrong = sum(1 for a, b in zip(seen[start:start + count], wanted) if a != b)
        unknown = sum(1 for value in seen[start:start + count] if value not in "01")
        offsets = [offset for offset in range(expectation["cycles"] - count + 1) if seen[offset:offset + count] == wanted]
        inverse = [str(1 - int(value)) for value in wanted]
        inverse_offsets = [offset for offset in range(expectation["cycles"] - count + 1)
                           if seen[offset:offset + count] == inverse]
        detail = f"{wrong} of {count} bits wrong, {unknown} unknown"
        if offsets:
            detail += f", the pattern comes out after {offsets[0]} cycles"
        elif inverse_offsets:
            detail += f", the pattern comes out inverted after {inverse_offsets[0]} cycles"
        print(f"miss: chain {chain['scan_in']} of {chain['length']} flops: {detail}")
    result = f"{passed}/{len(chains)} chains shift, lengths {lengths}"
    if passed != len(chains):
        return fail(result)
    print(f"{name}: PASS, {result}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="traces the chains and writes the bench")
    setup.add_argument("--top", required=True)
    setup.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, and those of its blocks")
    setup.add_argument("--liberty", nargs="+", required=True)
    setup.add_argument("--model", nargs="*", default=[], help="macro models and the packages that they need")
    setup.add_argument("--work", required=True)
    setup.add_argument("--clock", required=True, help="the port that clocks the shift")
    setup.add_argument("--hold", nargs="*", default=[], help="PORT=1 for inputs held high, the rest are held low")
    setup.add_argument("--scan-in-port", default="scan_in")
    setup.add_argument("--scan-out-port", default="scan_out")
    setup.add_argument("--scan-in-pin", default="SI")
    setup.add_argument("--scan-enable-pin", default="SE")
    setup.add_argument("--chains", type=int, default=0, help="the number of chains that the level must have")
    setup.add_argument("--pattern-bits", type=int, default=128)
    setup.add_argument("--period", type=float, default=10.0, help="ns")
    setup.add_argument("--seed", type=int, default=1)
    verdict = commands.add_parser("judge", help="compares the simulation's scan outputs with the patterns")
    verdict.add_argument("--work", required=True)
    verdict.add_argument("--name", default="scan_shift")
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else judge(arguments)
    except (TraceError, liberty.LibertyError, netlist.NetlistError, OSError, ValueError) as error:
        print(f"{getattr(arguments, 'name', 'scan_shift')}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
