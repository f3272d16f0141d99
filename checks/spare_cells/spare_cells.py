import argparse
import csv
import os
import sys
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import layout  # noqa: E402
import liberty  # noqa: E402
import netlist  # noqa: E402

TIE_PREFIX = "TIE"


def read_plan(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise layout.LayoutError(f"{path} plans no spare")
    return {row["name"]: row for row in rows}


def net_of(connection):
    if isinstance(connection, list):
        if len(connection) != 1:
            return None
        connection = connection[0]
    if isinstance(connection, tuple):
        return connection[1] if connection[0] == "name" else None
    return connection


def main():
    parser = argparse.ArgumentParser(description="spare cells of a layout against their plan")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock-root", required=True, help="the core clock's port, or INSTANCE/PIN of its source")
    parser.add_argument("--used", help="spares that a metal-only change connected, one name a line")
    parser.add_argument("--fanout", type=int, default=32)
    parser.add_argument("--name", default="spare_cells")
    arguments = parser.parse_args()

    misses = []
    try:
        plan = read_plan(arguments.plan)
        used = set()
        if arguments.used:
            used = {line.strip() for line in open(arguments.used) if line.strip()}
            unknown = used - set(plan)
            if unknown:
                raise layout.LayoutError(f"{len(unknown)} used spares are not planned, such as {sorted(unknown)[0]}")
        masters, _ = layout.read_lef(arguments.lef)
        design = layout.read_def(arguments.layout)
        modules = netlist.read_netlist(arguments.netlist)
        top = max(modules.values(), key=lambda module: len(module.instances))
        cells = liberty.read_cells(arguments.liberty, {cell for cell, _, _ in top.instances})
    except (layout.LayoutError, netlist.NetlistError, liberty.LibertyError, OSError, KeyError, ValueError) as error:
        print(f"{arguments.name}: FAIL, {error}")
        return 1

    # connections of the netlist
    instances = {}
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for cell, name, connections in top.instances:
        instances[name] = (cell, connections)
        library = cells.get(cell)
        for pin, connection in connections.items():
            net = net_of(connection)
            if net is None:
                continue
            if library is not None and pin in library.outputs():
                drivers[net].append((name, pin))
            else:
                loads[net].append((name, pin))

    # each planned spare: present, of its master, fixed where planned
    for name, row in sorted(plan.items()):
        component = design["components"].get(name)
        if component is None:
            misses.append(f"spare {name} is not in the layout")
            continue
        if component["master"] != row["master"]:
            misses.append(f"spare {name} is a {component['master']}, planned as {row['master']}")
        if component["status"] != "FIXED":
            misses.append(f"spare {name} is {component['status']}, not FIXED")
        planned = (float(row["x_um"]), float(row["y_um"]))
        if component["location"] is None or max(abs(a - b) for a, b in zip(component["location"], planned)) > 0.0005:
            misses.append(f"spare {name} stands at {component['location']}, planned at {planned}")
        if component["orient"] != row["orient"].replace("MX", "FS").replace("R0", "N"):
            misses.append(f"spare {name} is turned {component['orient']}, planned {row['orient']}")
        if name not in instances:
            misses.append(f"spare {name} is not in the netlist")
    extra = [name for name in design["components"] if name.startswith("spare_") and name not in plan]
    if extra:
        misses.append(f"{len(extra)} spare-named cells are not planned, such as {extra[0]}")

    # inputs tied, outputs open, flops clocked from the tree, nothing in a chain
    root_port = "/" not in arguments.clock_root
    tree_cells = 0
    for name, row in sorted(plan.items()):
        if name not in instances or name in used:
            continue
        cell, connections = instances[name]
        library = cells.get(cell)
        if library is None:
            misses.append(f"spare {name}: {cell} is in no Liberty")
            continue
        if cell.startswith(TIE_PREFIX):
            for pin in library.outputs():
                net = net_of(connections.get(pin))
                if net is None:
                    misses.append(f"tie cell {name} drives nothing")
                    continue
                if len(loads[net]) > arguments.fanout:
                    misses.append(f"tie cell {name} drives {len(loads[net])} inputs, over the fanout limit {arguments.fanout}")
                for load, _ in loads[net]:
                    if load not in plan:
                        misses.append(f"tie cell {name} drives {load}, which is no spare")
            continue
        for pin in library.outputs():
            net = net_of(connections.get(pin))
            if net is not None and (loads[net] or len(drivers[net]) > 1):
                misses.append(f"spare {name}/{pin} is not open: it drives {net}")
        for pin in library.inputs():
            net = net_of(connections.get(pin))
            if library.pins[pin].get("clock") == "true":
                if net is None:
                    misses.append(f"spare flop {name}/{pin} has no clock")
                    continue
                depth = 0
                current = net
                while True:
                    if root_port and current == arguments.clock_root and not drivers[current]:
                        break
                    sources = drivers[current]
                    if len(sources) != 1:
                        misses.append(f"spare flop {name}/{pin}: net {current} has {len(sources)} drivers, not a clock tree")
                        break
                    source, source_pin = sources[0]
                    if not root_port and f"{source}/{source_pin}" == arguments.clock_root:
                        break
                    source_cell, source_connections = instances[source]
                    source_inputs = cells[source_cell].inputs() if source_cell in cells else []
                    if len(source_inputs) != 1:
                        misses.append(f"spare flop {name}/{pin}: {source} ({source_cell}) on its clock is no buffer")
                        break
                    current = net_of(source_connections.get(source_inputs[0]))
                    depth += 1
                    if current is None or depth > 64:
                        misses.append(f"spare flop {name}/{pin}: the clock ends at {source} without the root")
                        break
                if depth == 0 and not any(miss.startswith(f"spare flop {name}/") for miss in misses):
                    misses.append(f"spare flop {name}/{pin} is on the clock root itself, not on a leaf of the tree")
                tree_cells = max(tree_cells, depth)
                continue
            if net is None:
                misses.append(f"spare {name}/{pin} is unconnected, not tied")
                continue
            sources = drivers[net]
            if len(sources) != 1 or not instances[sources[0][0]][0].startswith(TIE_PREFIX) or sources[0][0] not in plan:
                misses.append(f"spare {name}/{pin} is on {net}, not on a spare tie cell")
        if any(pin in ("SI", "SE") for pin in library.inputs()):
            misses.append(f"spare {name} is a scan flop, which a chain could take")

    # used spares: still placed as planned, and now in the logic
    for name in sorted(used):
        if name in instances:
            cell, connections = instances[name]
            library = cells.get(cell)
            if library and not any(net_of(connections.get(pin)) for pin in library.outputs()):
                misses.append(f"used spare {name} drives nothing")

    # reach: the largest distance from a logic cell to the nearest unused spare of each kind
    centres = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if name.startswith("spare_") or master is None or component["location"] is None:
            continue
        if master["class"].startswith("BLOCK") or master["class"].startswith(layout.PHYSICAL_CLASSES):
            continue
        width, height = layout.footprint(component, masters)
        centres.append((component["location"][0] + width / 2, component["location"][1] + height / 2))
    kinds = defaultdict(list)
    areas = Counter()
    counts = Counter()
    for name, row in plan.items():
        master = masters.get(row["master"])
        if master is None or not master["size"]:
            print(f"{arguments.name}: FAIL, master {row['master']} is in no LEF")
            return 1
        counts[row["master"]] += 1
        areas[row["master"]] += master["size"][0] * master["size"][1]
        if name not in used:
            kinds[row["master"]].append((float(row["x_um"]) + master["size"][0] / 2, float(row["y_um"]) + master["size"][1] / 2))
    cell_points = numpy.array(centres)
    print(f"{'kind':<24} {'count':>6} {'area um2':>9} {'unused':>7} {'reach um':>9}")
    for kind in sorted(counts):
        reach = float("nan")
        if kinds[kind] and len(cell_points):
            spare_points = numpy.array(kinds[kind])
            nearest = numpy.full(len(cell_points), numpy.inf)
            for start in range(0, len(spare_points), 64):
                block = spare_points[start:start + 64]
                distance = numpy.abs(cell_points[:, None, :] - block[None, :, :]).sum(axis=2).min(axis=1)
                nearest = numpy.minimum(nearest, distance)
            reach = float(nearest.max())
        print(f"{kind:<24} {counts[kind]:>6} {areas[kind]:>9.2f} {len(kinds[kind]):>7} {reach:>9.1f}")
    groups = len({row["group"] for row in plan.values()})
    total_area = sum(areas.values())
    print(f"spares {len(plan)} in {groups} groups, {total_area:.1f} um2; {len(used)} used; {len(centres)} logic cells")

    for miss in misses[:40]:
        print(f"miss: {miss}")
    verdict = "PASS" if not misses else "FAIL"
    print(f"{arguments.name}: {verdict}, {len(misses)} misses over {len(plan)} planned spares")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
