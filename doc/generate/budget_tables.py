import argparse
import fnmatch
import os
import re
import sys
from collections import OrderedDict

import tables
from tables import InputError, literal

import netlist  # noqa: E402

MODES = ("func", "memtest", "shift")
MODE_NAMES = {"func": "functional", "memtest": "memory test", "shift": "shift"}
IGNORED = {"set_timing_derate", "set_driving_cell", "set_load", "set_max_fanout"}


# words of one Tcl command
def words_of(line, path):
    found = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        start = index
        if line.startswith("{*}", index):
            index += 3
        opener = line[index]
        if opener in "{[\"":
            closer = {"{": "}", "[": "]", "\"": "\""}[opener]
            depth = 0
            while index < len(line):
                character = line[index]
                if character == opener and opener != "\"":
                    depth += 1
                elif character == closer:
                    depth -= 1 if opener != "\"" else 0
                    if depth == 0 and (opener != "\"" or index > start):
                        index += 1
                        break
                index += 1
            else:
                raise InputError(f"{path}: unbalanced {opener} in {line!r}")
        while index < len(line) and not line[index].isspace():
            index += 1
        found.append(line[start:index])
    return found


class Constraints:
    def __init__(self, ports):
        self.ports = ports
        self.variables = {}
        self.clocks = OrderedDict()
        self.uncertainty = {}
        self.delays = {}
        self.cases = {}
        self.exceptions = []
        self.arrival_procs = False
        self.labels = OrderedDict()
        self.comment = ""

    def match(self, patterns, path):
        matched = []
        for pattern in patterns:
            found = [port for port in self.ports if fnmatch.fnmatchcase(port, pattern)]
            if not found:
                raise InputError(f"{path}: {pattern} names no port")
            matched += [port for port in found if port not in matched]
        return matched

    def value(self, word, path):
        if word.startswith("$"):
            if word[1:] not in self.variables:
                raise InputError(f"{path}: {word} is not set")
            return self.variables[word[1:]]
        if word.startswith("{*}$"):
            return self.value(word[3:], path)
        if word.startswith("["):
            inner = words_of(word[1:-1], path)
            if inner[0] == "get_ports":
                return ("ports", self.match(inner[1].strip("{}").split(), path))
            if inner[0] == "get_clocks":
                names = inner[1].strip("{}").split()
                for name in names:
                    if name not in self.clocks:
                        raise InputError(f"{path}: clock {name} is not defined")
                return ("clocks", names)
            if inner[0] == "at_mean_arrival":
                if not self.arrival_procs:
                    raise InputError(f"{path}: at_mean_arrival before sdc.tcl is sourced")
                return ("clock", inner[1])
            if inner[0] == "get_lib_cells":
                return ("cells", inner[1])
            raise InputError(f"{path}: cannot read {word}")
        return word


def options(words, flags, path):
    found = {}
    rest = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in flags:
            if flags[word]:
                found[word] = words[index + 1]
                index += 2
                continue
            found[word] = True
        else:
            rest.append(word)
        index += 1
    return found, rest


def read_sdc(path, constraints):
    for number, raw in enumerate(open(tables.need(path)), 1):
        line = raw.strip()
        if line.startswith("#"):
            if not constraints.comment:
                constraints.comment = line.lstrip("# ").split(",")[0]
            continue
        if not line:
            constraints.comment = ""
            continue
        words = words_of(line, path)
        command = words[0]
        where = f"{path}:{number}"
        if command in IGNORED:
            continue
        if command == "source":
            target = words[1]
            local = re.match(r"\[file join \[file dirname \[info script\]\] (\S+)\]$", target)
            if local:
                read_sdc(os.path.join(os.path.dirname(path), local.group(1)), constraints)
            elif target.endswith("sdc.tcl"):
                constraints.arrival_procs = True
            else:
                raise InputError(f"{where}: cannot follow source {target}")
        elif command == "set":
            constraints.variables[words[1]] = constraints.value(words[2], where)
        elif command == "create_clock":
            found, rest = options(words[1:], {"-name": True, "-period": True}, where)
            kind, ports = constraints.value(rest[-1], where)
            constraints.clocks[found["-name"]] = (ports[0], float(found["-period"]))
        elif command == "set_clock_uncertainty":
            found, rest = options(words[1:], {"-setup": False, "-hold": False}, where)
            kind, names = constraints.value(rest[-1], where)
            for name in names:
                side = "setup" if "-setup" in found else "hold"
                constraints.uncertainty[(name, side)] = float(rest[0])
        elif command == "set_case_analysis":
            kind, ports = constraints.value(words[2], where)
            for port in ports:
                constraints.cases[port] = words[1]
        elif command in ("set_input_delay", "set_output_delay"):
            clock = None
            values = {}
            ports = None
            index = 1
            while index < len(words):
                word = words[index]
                if word in ("-max", "-min"):
                    values[word[1:]] = float(words[index + 1])
                    index += 2
                    continue
                # a delay with neither -max nor -min sets both
                if re.fullmatch(r"-?\d+(\.\d+)?", word):
                    values["max"] = values["min"] = float(word)
                    index += 1
                    continue
                item = constraints.value(word, where)
                if isinstance(item, tuple) and item[0] == "clock":
                    clock = item[1]
                elif isinstance(item, tuple) and item[0] == "ports":
                    ports = item[1]
                else:
                    raise InputError(f"{where}: cannot read {word}")
                index += 1
            if clock is None or ports is None or not values:
                raise InputError(f"{where}: a port delay without clock, ports or value")
            side = "in" if command == "set_input_delay" else "out"
            for port in ports:
                constraints.labels.setdefault(port, constraints.comment)
                entry = constraints.delays.setdefault((port, side), {"clock": clock})
                if entry["clock"] != clock:
                    raise InputError(f"{where}: {port} has delays on two clocks")
                entry.update(values)
        elif command in ("set_max_delay", "set_false_path"):
            found, rest = options(words[1:], {"-from": True, "-to": True, "-hold": False, "-setup": False,
                                               "-ignore_clock_latency": False}, where)
            source = constraints.value(found["-from"], where) if "-from" in found else None
            target = constraints.value(found["-to"], where) if "-to" in found else None
            constraints.exceptions.append({
                "kind": command, "value": float(rest[0]) if command == "set_max_delay" else None,
                "from": source, "to": target, "hold": "-hold" in found, "setup": "-setup" in found})
        else:
            raise InputError(f"{where}: cannot read the command {command}")


def template(name):
    return re.sub(r"\d+", "*", name, count=1)


# ports that differ in one number share a pattern
def compact(names):
    groups = OrderedDict()
    for name in names:
        groups.setdefault(template(name), []).append(name)
    labels = []
    for pattern, members in groups.items():
        labels += [literal(pattern)] if len(members) > 1 else [literal(members[0])]
    return ", ".join(labels)


def describe(constraints, port):
    parts = []
    for side in ("in", "out"):
        entry = constraints.delays.get((port, side))
        if entry:
            parts.append(f"{int(entry.get('max', 0))} / {int(entry.get('min', 0))} on {literal(entry['clock'])}")
    for exception in constraints.exceptions:
        source = exception["from"]
        target = exception["to"]
        if source and source[0] == "ports" and port in source[1]:
            if exception["kind"] == "set_max_delay":
                parts.append(f"at most {int(exception['value'])} from the pin")
            elif exception["hold"]:
                parts.append("no hold check")
            elif exception["setup"]:
                parts.append("no setup check")
        elif target and target[0] == "ports" and port in target[1] and exception["setup"]:
            parts.append("no setup check")
    for name, (clock_port, period) in constraints.clocks.items():
        if clock_port == port:
            parts.append(f"clock {literal(name)}")
    if port in constraints.cases:
        parts.append(f"held at {constraints.cases[port]}")
    return ", ".join(parts) if parts else "not timed"


# ports without a port delay
def role(modes, port):
    constraints = list(modes.values())
    if any(port == clock_port for entry in constraints for clock_port, _ in entry.clocks.values()):
        return "clocks"
    if any(port in entry.cases for entry in constraints):
        return "test controls"
    if any(exception["from"] and exception["from"][0] == "ports" and port in exception["from"][1]
           for entry in constraints for exception in entry.exceptions):
        return "resets"
    raise InputError(f"{port} has no port delay, clock, case or exception in any mode")


def level_section(design, module, sdc_dir):
    ports = [port for port in module.ports if port not in ("VDD", "VSS")]
    modes = {}
    for mode in MODES:
        constraints = Constraints(ports)
        read_sdc(os.path.join(sdc_dir, f"{design}.{mode}.sdc"), constraints)
        modes[mode] = constraints
    lines = []

    # clocks
    rows = []
    seen = OrderedDict()
    for mode in MODES:
        for name, (port, period) in modes[mode].clocks.items():
            key = (name, port, period, modes[mode].uncertainty.get((name, "setup")),
                   modes[mode].uncertainty.get((name, "hold")))
            seen.setdefault(key, []).append(MODE_NAMES[mode])
    for (name, port, period, setup, hold), used in seen.items():
        rows.append([literal(name), literal(port), f"{period:g}", f"{setup:g} / {hold:g}", ", ".join(used)])
    lines += tables.list_table(f"Clocks of {design}", ["Clock", "Port", "Period (ps)", "Uncertainty, setup / hold (ps)",
                                                       "Modes"], rows, [16, 14, 14, 24, 32])

    # port delays, one row per budget
    merge = all(describe(modes["func"], port) == describe(modes["memtest"], port) for port in ports)
    columns = (("func", "Functional and memory test"), ("shift", "Shift")) if merge else \
        tuple((mode, MODE_NAMES[mode].capitalize()) for mode in MODES)
    order = list(OrderedDict.fromkeys(list(modes["func"].labels.values()) + ["resets", "clocks", "test controls"]))
    groups = OrderedDict()
    for port in ports:
        label = modes["func"].labels.get(port) or role(modes, port)
        key = (label, module.directions[port]) + tuple(describe(modes[mode], port) for mode, _ in columns)
        groups.setdefault(key, []).append(port)
    rows = [[key[0][0].upper() + key[0][1:], compact(members), {"input": "in", "output": "out"}[key[1]]] + list(key[2:])
            for key, members in sorted(groups.items(), key=lambda item: order.index(item[0][0]))]
    lines += tables.list_table(f"Port budgets of {design}, max / min (ps)", ["Interface", "Ports", "Dir"] +
                               [title for _, title in columns], rows, [14, 26, 6] + [54 // len(columns)] * len(columns))

    # clock crossings
    rows = []
    for mode in MODES:
        for exception in modes[mode].exceptions:
            if exception["from"] and exception["from"][0] == "clocks":
                rows.append([", ".join(literal(name) for name in exception["from"][1]),
                             ", ".join(literal(name) for name in exception["to"][1]) if exception["to"] else "any",
                             f"at most {int(exception['value'])} ps" if exception["kind"] == "set_max_delay"
                             else "no hold check", MODE_NAMES[mode]])
    if rows:
        merged = OrderedDict()
        for source, target, rule, mode in rows:
            merged.setdefault((source, target, rule), []).append(mode)
        rows = [list(key) + [", ".join(used)] for key, used in merged.items()]
        lines += tables.list_table(f"Crossings of {design}", ["From", "To", "Rule", "Modes"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="clock and port budget tables from the constraints")
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists that hold the levels' modules")
    parser.add_argument("--designs", nargs="+", default=["pfp_slice", "pfp_top"])
    parser.add_argument("--runs", default="")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    script = "doc/generate/budget_tables.py"
    try:
        modules = {}
        for path in arguments.netlist:
            modules.update(netlist.read_netlist(tables.need(path)))
        lines = tables.header(script, arguments.runs, arguments.netlist +
                              [os.path.join(arguments.sdc_dir, f"{design}.{mode}.sdc")
                               for design in arguments.designs for mode in MODES])
        for design in arguments.designs:
            if design not in modules:
                raise InputError(f"no module {design} in {' '.join(arguments.netlist)}")
            lines += level_section(design, modules[design], arguments.sdc_dir)
        tables.write(arguments.output, lines)
    except (InputError, netlist.NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"budget tables: FAIL, {error}")
        return 1
    print(f"budget tables: {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
