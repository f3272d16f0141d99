import argparse
import re
import sys
from collections import defaultdict

import tables
from tables import InputError, literal, micrometres

SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("north", "east", "south", "west")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")


class Layout:
    def __init__(self, path):
        self.path = path
        self.scale = None
        self.die = None
        self.pins = []
        self.components = {}
        self.stripes = defaultdict(list)
        self.vias = defaultdict(list)


# die, pins, blocks and supply shapes
def read_layout(path, block_masters):
    layout = Layout(path)
    announced = None
    section = None
    entry = []
    special_net = None
    with open(tables.need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise InputError(f"{path}: the die is not a rectangle")
                    layout.die = numbers
                elif words[0] in ("PINS", "COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                    if section == "PINS":
                        announced = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if section == "PINS" and entry:
                    layout.pins.append(read_pin(entry, path))
                section = None
                entry = []
                continue
            if section == "COMPONENTS":
                if len(words) > 2 and words[0] == "-" and words[2] in block_masters:
                    placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if not placed:
                        raise InputError(f"{path}: block {words[1]} is not placed")
                    layout.components[words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)),
                                                   placed.group(3))
            elif section == "PINS":
                if words[0] == "-" and entry:
                    layout.pins.append(read_pin(entry, path))
                    entry = []
                entry.append(line)
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    special_net = words[1]
                    continue
                shape = re.match(r"\s*(?:\+ ROUTED|NEW) (\w+) (\d+)(.*)$", line)
                if not shape:
                    continue
                layer, width, rest = shape.group(1), int(shape.group(2)), shape.group(3)
                points = POINT.findall(rest)
                via = re.search(r"\)\s+(\w+)\s*;?\s*$", rest)
                if "+ SHAPE STRIPE" in rest and len(points) == 2 and width > 0:
                    (x1, y1, _), (x2, y2, _) = points
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    layout.stripes[(special_net, layer)].append((int(x1), int(y1), int(x2), int(y2), width))
                elif via and len(points) == 1:
                    layout.vias[(special_net, via.group(1))].append((int(points[0][0]), int(points[0][1])))
    if layout.scale is None or layout.die is None:
        raise InputError(f"{path} has no units or no die area")
    if not layout.pins or len(layout.pins) != announced:
        raise InputError(f"{path} announces {announced} pins and lists {len(layout.pins)}")
    return layout


def read_pin(lines, path):
    text = " ".join(lines)
    head = re.match(r"\s*- (\S+) \+ NET (\S+)", text)
    if not head:
        raise InputError(f"{path}: cannot read the pin {text[:60]!r}")
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    ports = text.split("+ PORT")[1:]
    if not ports:
        raise InputError(f"{path}: pin {head.group(1)} has no port")
    shapes = []
    for port in ports:
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not placed:
            raise InputError(f"{path}: pin {head.group(1)} is not placed")
        if placed.group(3) != "N":
            raise InputError(f"{path}: pin {head.group(1)} has orientation {placed.group(3)}, only N is read")
        x, y = int(placed.group(1)), int(placed.group(2))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            shapes.append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    if not shapes:
        raise InputError(f"{path}: pin {head.group(1)} has no shape")
    return {"name": head.group(1), "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


# edge and place of a signal pin
def edge_of(layout, pin):
    if len(pin["shapes"]) != 1:
        raise InputError(f"{layout.path}: signal pin {pin['name']} has {len(pin['shapes'])} shapes")
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    left, bottom, right, top = layout.die
    distances = {"north": top - y2, "south": y1 - bottom, "west": x1 - left, "east": right - x2}
    edge = min(distances, key=distances.get)
    if distances[edge] > layout.scale:
        raise InputError(f"{layout.path}: pin {pin['name']} stands {distances[edge] / layout.scale:.3f} um inside the die")
    along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
    size = ((x2 - x1) / layout.scale, (y2 - y1) / layout.scale)
    return edge, along / layout.scale, layer, size


def split_bit(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


# pins along each edge, bus ranges merged
def pin_rows(layout):
    placed = defaultdict(list)
    sizes = defaultdict(set)
    for pin in layout.pins:
        if pin["use"] in SUPPLY_USES:
            continue
        edge, along, layer, size = edge_of(layout, pin)
        placed[edge].append((along, pin["name"], layer, DIRECTIONS.get(pin["direction"], pin["direction"].lower())))
        sizes[layer].add(size)
    rows = {}
    for edge in EDGES:
        # north and south run west to east, west and east run north to south
        ordered = sorted(placed[edge], reverse=edge in ("west", "east"))
        groups = []
        for along, name, layer, direction in ordered:
            base, bit = split_bit(name)
            last = groups[-1] if groups else None
            if (last and bit is not None and last["base"] == base and last["layer"] == layer
                    and last["direction"] == direction and last["bits"][-1] is not None
                    and abs(bit - last["bits"][-1]) == 1
                    and (len(last["bits"]) == 1 or bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2])):
                last["bits"].append(bit)
                last["places"].append(along)
            else:
                groups.append({"base": base, "bits": [bit], "layer": layer, "direction": direction, "places": [along]})
        rows[edge] = groups
    return rows, sizes


def pin_label(group):
    if group["bits"][0] is None:
        return literal(group["base"])
    if len(group["bits"]) == 1:
        return literal(f"{group['base']}[{group['bits'][0]}]")
    return literal(f"{group['base']}[{group['bits'][0]}:{group['bits'][-1]}]")


def block_section(layout):
    rows = [[literal(name), literal(master), micrometres(x / layout.scale), micrometres(y / layout.scale), orientation]
            for name, (master, x, y, orientation) in sorted(layout.components.items(), key=lambda item: item[1][1])]
    if not rows:
        raise InputError(f"{layout.path} places no block")
    return tables.list_table("Blocks, by their lower left corner", ["Instance", "Master", "x (um)", "y (um)",
                                                                    "Orientation"], rows)


def pin_section(layout, design):
    rows, sizes = pin_rows(layout)
    width = (layout.die[2] - layout.die[0]) / layout.scale
    height = (layout.die[3] - layout.die[1]) / layout.scale
    shapes = "; ".join(f"{layer} {' or '.join(f'{w:.3f} x {h:.3f} um' for w, h in sorted(found))}"
                       for layer, found in sorted(sizes.items()))
    count = sum(len(group["bits"]) for groups in rows.values() for group in groups)
    lines = [f"{literal(design)} is {micrometres(width)} by {micrometres(height)} um and has {count} signal pins "
             f"({shapes}).", ""]
    for edge in EDGES:
        if not rows[edge]:
            continue
        table = []
        for group in rows[edge]:
            first, last = group["places"][0], group["places"][-1]
            place = micrometres(first) if len(group["places"]) == 1 else f"{micrometres(first)} to {micrometres(last)}"
            table.append([pin_label(group), group["direction"], group["layer"], len(group["bits"]), place])
        order = "west to east" if edge in ("north", "south") else "north to south"
        lines += tables.list_table(f"{design}, {edge} edge, {order}", ["Pins", "Dir", "Layer", "Count", "Position (um)"],
                                   table, [40, 8, 8, 8, 36])
    return lines


# straps by centre line
def straps(layout, net, layer):
    found = layout.stripes.get((net, layer), [])
    lines = {}
    for x1, y1, x2, y2, width in found:
        horizontal = y1 == y2
        if not horizontal and x1 != x2:
            raise InputError(f"{layout.path}: a {net} stripe on {layer} is not straight")
        centre = y1 if horizontal else x1
        low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
        entry = lines.setdefault(centre, {"horizontal": horizontal, "width": set(), "low": low, "high": high})
        entry["width"].add(width)
        entry["low"] = min(entry["low"], low)
        entry["high"] = max(entry["high"], high)
    return lines


def strap_row(layout, design, net, layer):
    lines = straps(layout, net, layer)
    if not lines:
        raise InputError(f"{layout.path} has no {net} straps on {layer}")
    centres = sorted(lines)
    kinds = {entry["horizontal"] for entry in lines.values()}
    widths = set().union(*(entry["width"] for entry in lines.values()))
    if len(kinds) != 1 or len(widths) != 1:
        raise InputError(f"{layout.path}: the {net} straps on {layer} differ in direction or width")
    horizontal = kinds.pop()
    steps = sorted({centres[index + 1] - centres[index] for index in range(len(centres) - 1)})
    scale = layout.scale
    if not steps:
        pitch = ""
    elif len(steps) == 1:
        pitch = micrometres(steps[0] / scale)
    else:
        pitch = f"{micrometres(steps[0] / scale)} to {micrometres(steps[-1] / scale)}"
    axis = "y" if horizontal else "x"
    return [literal(design), net, layer, "horizontal" if horizontal else "vertical",
            micrometres(widths.pop() / scale), len(centres), pitch,
            f"{axis} {micrometres(centres[0] / scale)} to {micrometres(centres[-1] / scale)}"]


# supply pin shapes by layer
def supply_pins(layout):
    found = defaultdict(lambda: defaultdict(int))
    for pin in layout.pins:
        if pin["use"] not in SUPPLY_USES:
            continue
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            found[pin["name"]][layer] += 1
    return found


def grid_section(top, top_design, top_layers, block, block_design, block_layers, via_prefix):
    rows = []
    for layout, design, layers in ((block, block_design, block_layers), (top, top_design, top_layers)):
        for layer in layers:
            for net in ("VDD", "VSS"):
                rows.append(strap_row(layout, design, net, layer))
    lines = tables.list_table("Supply straps", ["Level", "Net", "Layer", "Runs", "Width (um)", "Straps", "Pitch (um)",
                                                "Centres (um)"], rows, [12, 8, 8, 14, 10, 8, 12, 28])

    pin_rows = []
    for layout, design in ((block, block_design), (top, top_design)):
        for net, layers in sorted(supply_pins(layout).items()):
            shapes = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items(), key=lambda item: item[0],
                                                                                 reverse=True))
            pin_rows.append([literal(design), literal(net), shapes])
    lines += tables.list_table("Supply pin shapes", ["Level", "Pin", "Shapes"], pin_rows, [15, 10, 75])

    # vias onto each block's supply pins
    width = (block.die[2] - block.die[0])
    height = (block.die[3] - block.die[1])
    via_rows = []
    for name, (master, x, y, orientation) in sorted(top.components.items(), key=lambda item: (item[1][1], item[0])):
        if orientation not in ("N", "FN", "S", "FS"):
            raise InputError(f"{top.path}: block {name} is rotated")
        counts = []
        for net in ("VDD", "VSS"):
            inside = 0
            for (via_net, via), places in top.vias.items():
                if via_net != net or not via.startswith(via_prefix):
                    continue
                inside += sum(1 for px, py in places if x <= px <= x + width and y <= py <= y + height)
            if inside == 0:
                raise InputError(f"{top.path}: no {via_prefix} via of {net} lands on {name}")
            counts.append(inside)
        via_rows.append([literal(name), counts[0], counts[1]])
    if not via_rows:
        raise InputError(f"{top.path} places no {block_design}")
    lines += tables.list_table(f"Vias from the top's straps to each {block_design}",
                               ["Instance", "VDD vias", "VSS vias"], via_rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="pin and supply tables from the final layouts")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--top", default="pfp_top")
    parser.add_argument("--block", default="pfp_slice")
    parser.add_argument("--top-layers", nargs="+", default=["M6", "M7", "M8", "M9"])
    parser.add_argument("--block-layers", nargs="+", default=["M5"])
    parser.add_argument("--via-prefix", default="via5_6", help="vias that join the top's straps to a block's pins")
    parser.add_argument("--runs", default="")
    parser.add_argument("--pins-top", required=True)
    parser.add_argument("--pins-block", required=True)
    parser.add_argument("--grid", required=True)
    arguments = parser.parse_args()
    script = "doc/generate/layout_tables.py"
    try:
        top = read_layout(arguments.top_def, {arguments.block})
        block = read_layout(arguments.block_def, set())
        inputs = [arguments.top_def, arguments.block_def]
        tables.write(arguments.pins_top, tables.header(script, arguments.runs, [arguments.top_def])
                     + pin_section(top, arguments.top) + block_section(top))
        tables.write(arguments.pins_block, tables.header(script, arguments.runs, [arguments.block_def])
                     + pin_section(block, arguments.block))
        tables.write(arguments.grid, tables.header(script, arguments.runs, inputs)
                     + grid_section(top, arguments.top, arguments.top_layers, block, arguments.block,
                                    arguments.block_layers, arguments.via_prefix))
    except (InputError, OSError, ValueError) as error:
        print(f"layout tables: FAIL, {error}")
        return 1
    print(f"layout tables: {arguments.pins_top}, {arguments.pins_block}, {arguments.grid}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
