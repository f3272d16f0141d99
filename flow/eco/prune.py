import argparse
import re
import sys

import def_nets

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class Geometry:
    """layer widths, vias and the pins of masters, from LEF and the DEF's own vias"""

    def __init__(self, lef_paths, lines):
        self.units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
        self.widths = {}
        self.vias = {}
        self.pins = {}
        self.sizes = {}
        for path in lef_paths:
            self.read_lef(path)
        for name, entry in def_nets.entries(lines, "VIAS")[0].items():
            text = " ".join(entry)
            rects = re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
            if rects:
                self.vias[name] = [(layer, *sorted((int(x1), int(x2))), *sorted((int(y1), int(y2))))
                                   for layer, x1, y1, x2, y2 in rects]

    def read_lef(self, path):
        units = self.units
        text = "\n".join(line.split("#", 1)[0] for line in open(path))
        words = text.replace(";", " ; ").split()
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS"):
                name = words[index + 1] if word not in ("PROPERTYDEFINITIONS", "UNITS") else word
                end = index + 1
                while not (words[end] == "END" and words[end + 1] == name):
                    end += 1
                index = end + 2
                continue
            if word == "LAYER":
                name = words[index + 1]
                end = index + 2
                while not (words[end] == "END" and words[end + 1] == name):
                    end += 1
                body = words[index + 2:end]
                if body[:3] == ["TYPE", "ROUTING", ";"] and "WIDTH" in body:
                    self.widths[name] = round(float(body[body.index("WIDTH") + 1]) * units)
                index = end + 2
                continue
            if word == "VIA":
                name = words[index + 1]
                end = index + 2
                while not (words[end] == "END" and words[end + 1] == name):
                    end += 1
                rects = []
                layer = None
                body = words[index + 2:end]
                position = 0
                while position < len(body):
                    if body[position] == "LAYER":
                        layer = body[position + 1]
                        position += 2
                    elif body[position] == "RECT":
                        x1, y1, x2, y2 = (round(float(value) * units) for value in body[position + 1:position + 5])
                        rects.append((layer, min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)))
                        position += 5
                    else:
                        position += 1
                self.vias[name] = rects
                index = end + 2
                continue
            if word == "MACRO":
                name = words[index + 1]
                end = index + 2
                while not (words[end] == "END" and words[end + 1] == name):
                    end += 1
                self.read_macro(name, words[index + 2:end], units)
                index = end + 2
                continue
            index += 1

    def read_macro(self, macro, body, units):
        pins = {}
        position = 0
        while position < len(body):
            if body[position] == "SIZE":
                self.sizes[macro] = (round(float(body[position + 1]) * units), round(float(body[position + 3]) * units))
                position += 4
            elif body[position] == "PIN":
                pin = body[position + 1]
                end = position + 2
                while not (body[end] == "END" and body[end + 1] == pin):
                    end += 1
                rects = []
                layer = None
                inner = body[position + 2:end]
                step = 0
                while step < len(inner):
                    if inner[step] == "LAYER":
                        layer = inner[step + 1]
                        step += 2
                    elif inner[step] == "RECT":
                        x1, y1, x2, y2 = (round(float(value) * units) for value in inner[step + 1:step + 5])
                        rects.append((layer, min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)))
                        step += 5
                    elif inner[step] == "POLYGON":
                        values = []
                        step += 1
                        while inner[step] != ";":
                            values.append(round(float(inner[step]) * units))
                            step += 1
                        xs, ys = values[0::2], values[1::2]
                        rects.append((layer, min(xs), max(xs), min(ys), max(ys)))
                    else:
                        step += 1
                pins[pin] = rects
                position = end + 2
            elif body[position] == "OBS":
                end = body.index("END", position)
                position = end + 1
            else:
                position += 1
        self.pins[macro] = pins

    def cut_layers(self, via):
        return [rect[0] for rect in self.vias[via]]


def place_rect(rect, location, orient, size):
    layer, x1, x2, y1, y2 = rect
    width, height = size
    x, y = location
    if orient == "N":
        return layer, x + x1, x + x2, y + y1, y + y2
    if orient == "FS":
        return layer, x + x1, x + x2, y + height - y2, y + height - y1
    if orient == "S":
        return layer, x + width - x2, x + width - x1, y + height - y2, y + height - y1
    if orient == "FN":
        return layer, x + width - x2, x + width - x1, y + y1, y + y2
    raise def_nets.DefError(f"orientation {orient} is not handled")


def components(lines):
    placed = {}
    for name, entry in def_nets.entries(lines, "COMPONENTS")[0].items():
        text = " ".join(entry)
        master = text.split()[2]
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", text)
        placed[name] = (master, (int(match.group(1)), int(match.group(2))), match.group(3)) if match else None
    return placed


def statements(entry):
    """the wiring of a net entry: its head, and each routed statement as its own text"""
    text = "\n".join(entry)
    start = re.search(r"\+ (ROUTED|FIXED|COVER)\b", text)
    if not start:
        return text.rstrip().rstrip(";").rstrip(), start, []
    head = text[:start.start()].rstrip()
    body = text[start.end():].rstrip()
    if not body.endswith(";"):
        raise def_nets.DefError(f"cannot read the wiring of {entry[0].strip()[:60]}")
    body = body[:-1]
    parts = re.split(r"\s+NEW\s+", " " + body.strip())
    return head, start.group(1), [part.strip() for part in parts if part.strip()]


def elements(statement, geometry):
    """the wires, vias and patches of one routed statement, a path of points and vias"""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    found = []
    position = 1
    previous = None
    while position < len(words):
        if words[position] == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and previous[2] == layer and (x, y) != previous[:2]:
                if x != previous[0] and y != previous[1]:
                    raise def_nets.DefError(f"a diagonal wire in {statement[:60]}")
                found.append(("wire", layer, previous[:2], (x, y)))
            previous = (x, y, layer)
            position = close + 1
        elif words[position] == "RECT":
            close = words.index(")", position + 2)
            found.append(("patch", layer, previous[:2], " ".join(words[position:close + 1])))
            position = close + 1
        elif words[position] in geometry.vias:
            via = words[position]
            metals = [name for name in geometry.cut_layers(via) if name in geometry.widths]
            other = [name for name in metals if name != layer]
            if layer not in metals or len(other) != 1:
                raise def_nets.DefError(f"via {via} does not join {layer} to one other layer")
            found.append(("via", layer, previous[:2], other[0]))
            layer = other[0]
            previous = (previous[0], previous[1], layer)
            position += 1
        else:
            raise def_nets.DefError(f"cannot read {words[position]!r} in {statement[:60]}")
    return found


def footprint(statement, geometry):
    """the rectangles of a statement's wires and vias, by layer"""
    rects = []
    for kind, layer, point, other in elements(statement, geometry):
        if kind == "wire":
            half = geometry.widths[layer] // 2
            (x1, y1), (x2, y2) = sorted((point, other))
            rects.append((layer, x1 - half, x2 + half, y1 - half, y2 + half))
        elif kind == "via":
            via = statement.split()[-1]
            rects += [(name, point[0] + x1, point[0] + x2, point[1] + y1, point[1] + y2)
                      for name, x1, x2, y1, y2 in geometry.vias[via]]
    return rects


def covers(statements, pins, geometry, layers):
    """whether a wire or via on the given layers lies over one of the pins"""
    for statement in statements:
        for rect in footprint(statement, geometry):
            if rect[0] in layers and any(rect[1] < pin[2] and pin[1] < rect[2] and rect[3] < pin[4] and
                                         pin[3] < rect[4] for pin in pins):
                return True
    return False


def inside(point, layer, rects):
    return any(rect[0] == layer and rect[1] <= point[0] <= rect[2] and rect[3] <= point[1] <= rect[4] for rect in rects)


def prune(statement_list, anchors, geometry, top):
    """the statements that still join the anchors: dead ends are cut back to the last junction, except for their
    wires and vias above the top layer, which stay as stubs. A wire that is cut inside its length is written anew
    with its remaining span."""
    parsed = [elements(statement, geometry) for statement in statement_list]
    order = list(geometry.widths)
    above = set(order[order.index(top) + 1:])

    # nodes are a layer and a point; a wire is split at every node of its layer that lies on it
    nodes = set()
    for found in parsed:
        for kind, layer, point, other in found:
            nodes.add((layer, point))
            if kind == "wire":
                nodes.add((layer, other))
            elif kind == "via":
                nodes.add((other, point))
    by_layer = {}
    for layer, point in nodes:
        by_layer.setdefault(layer, []).append(point)
    edges = []
    for index, found in enumerate(parsed):
        for kind, layer, point, other in found:
            if kind == "via":
                edges.append([index, (layer, point), (other, point)])
            elif kind == "wire":
                axis = 0 if point[1] == other[1] else 1
                low, high = sorted((point[axis], other[axis]))
                stops = sorted({node[axis] for node in by_layer[layer]
                                if node[1 - axis] == point[1 - axis] and low <= node[axis] <= high})
                for first, second in zip(stops, stops[1:]):
                    start = (first, point[1]) if axis == 0 else (point[0], first)
                    end = (second, point[1]) if axis == 0 else (point[0], second)
                    edges.append([index, (layer, start), (layer, end)])

    # dead ends go until every end that is left lies on a pin
    alive = [True] * len(edges)
    degree = {}
    for index, (owner, first, second) in enumerate(edges):
        for node in (first, second):
            degree.setdefault(node, []).append(index)
    anchored = {node for node in degree if inside(node[1], node[0], anchors)}
    stack = [node for node in degree if node not in anchored]
    while stack:
        node = stack.pop()
        live = [index for index in degree[node] if alive[index]]
        if len(live) != 1 or node in anchored:
            continue
        alive[live[0]] = False
        owner, first, second = edges[live[0]]
        stack.append(second if first == node else first)

    # a dead via up to a layer above the top one stays, and below it the dead vias down to the first wire, since a
    # via's enclosure alone is below the least area
    stack = [first if first[0] not in above else second for owner, first, second in edges
             if first[0] != second[0] and (first[0] in above) != (second[0] in above)]
    seen = set(stack)
    stub = set()
    while stack:
        node = stack.pop()
        dead = [number for number in degree[node] if not alive[number] and
                edges[number][1][0] not in above and edges[number][2][0] not in above]
        wires = [number for number in dead if edges[number][1][0] == edges[number][2][0]]
        if any(alive[number] for number in degree[node]):
            continue
        if wires:
            stub.add(wires[0])
            continue
        for number in dead:
            owner, first, second = edges[number]
            other = second if first == node else first
            stub.add(number)
            if other not in seen:
                seen.add(other)
                stack.append(other)
    kept = []
    for index, statement in enumerate(statement_list):
        mine = [number for number, edge in enumerate(edges) if edge[0] == index]
        live = [number for number in mine if alive[number]]
        if any(edges[number][1][0] in above or edges[number][2][0] in above for number in mine):
            kept.append(statement)
            continue
        if any(number in stub for number in mine):
            live = sorted(set(live) | (set(mine) & stub))
        if mine and not live:
            continue
        found = parsed[index]
        if not mine:
            # a patch stays while wire still reaches its point
            kind, layer, point, rect = found[0]
            if layer in above or any(alive[number] for number in degree.get((layer, point), [])):
                kept.append(statement)
            continue
        if len(live) == len(mine):
            kept.append(statement)
            continue
        if len(found) != 1 or found[0][0] != "wire":
            raise def_nets.DefError(f"cannot cut back {statement[:60]}")
        layer = found[0][1]
        points = sorted({node[1] for number in live for node in edges[number][1:]})
        spans = [edges[number][1:] for number in live]
        if len(spans) > 1 and any(a[1] != b[1] and a[1] != b[0] and a[0] != b[1] and a[0] != b[0]
                                  for a, b in zip(spans, spans[1:])):
            raise def_nets.DefError(f"a wire keeps two parts apart: {statement[:60]}")
        kept.append(f"{layer} ( {points[0][0]} {points[0][1]} ) ( {points[-1][0]} {points[-1][1]} )")
    return kept


def pin_rects(pins, placed, geometry):
    rects = []
    for component, pin in pins:
        component = def_nets.unescape(component)
        if component == "PIN":
            raise def_nets.DefError(f"a changed net reaches the port {pin}, which is not handled")
        master, location, orient = placed[component]
        for rect in geometry.pins[master][pin]:
            rects.append(place_rect(rect, location, orient, geometry.sizes[master]))
    return rects


def main():
    parser = argparse.ArgumentParser(description="the changed nets' wiring, cut back for the change")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--patched", required=True, help="DEF of the patched layout, with the base's wiring")
    parser.add_argument("--changed", required=True, help="the changed nets, one name a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--route-nets", required=True, help="the nets left for the router, one name a line")
    parser.add_argument("--cut", choices=("branches", "all"), default="branches",
                        help="what a net that only lost pins gives up: its dead branches or all its wires")
    parser.add_argument("--top-layer", required=True, help="dead branches keep their wires above this layer")
    arguments = parser.parse_args()

    try:
        changed = [line.strip() for line in open(arguments.changed) if line.strip()]
        base = def_nets.read(arguments.base)
        patched = def_nets.read(arguments.patched)
        geometry = Geometry(arguments.lef, patched)
        placed = components(patched)
        base_nets, _ = def_nets.entries(base, "NETS")
        nets, order = def_nets.entries(patched, "NETS")
        report = []
        routed = []

        # pins that change their net, which a held wire over them would shut off from the router
        moved_pins = set()
        for name in changed:
            old_pins = def_nets.connections(base_nets[name]) if name in base_nets else []
            moved_pins |= set(def_nets.connections(nets[name])) - set(old_pins)
        moved_rects = pin_rects(sorted(moved_pins), placed, geometry)
        access_layers = list(geometry.widths)[:2]

        for name in changed:
            pins = def_nets.connections(nets[name])
            old_pins = def_nets.connections(base_nets[name]) if name in base_nets else []
            head, kind, wiring = statements(nets[name])
            lost = [pin for pin in old_pins if pin not in pins]
            gained = [pin for pin in pins if pin not in old_pins]

            # every changed net is routed anew, save, with branches cut, a net that only lost pins and has wires
            # above the top layer of the change. That net loses its dead branches up to that layer and keeps the
            # rest as it was, so that its upper masks stay the base's, unless what is left lies over a pin that
            # changes its net and would shut it off from the router.
            stack = list(geometry.widths)
            layers = {layer for statement in wiring for kind, layer, point, other in elements(statement, geometry)}
            low = all(stack.index(layer) <= stack.index(arguments.top_layer) for layer in layers)
            kept = []
            if arguments.cut == "branches" and wiring and lost and not gained and not low:
                kept = prune(wiring, pin_rects(pins, placed, geometry), geometry, arguments.top_layer)
                if covers(kept, moved_rects, geometry, access_layers):
                    kept = []
            if not kept and len(pins) > 1:
                routed.append(name)
            report.append(f"{name}: {len(old_pins)} pins, {len(lost)} lost, {len(gained)} gained; "
                          f"keeps {len(kept)} of {len(wiring)} wires{'; routed' if name in routed else ''}")
            if kept:
                nets[name] = (head + f"\n      + {kind} " + "\n      NEW ".join(kept) + " ;").split("\n")
            else:
                nets[name] = (head + " ;").split("\n")
    except (def_nets.DefError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"prune: FAIL, {error}")
        return 1

    start, end = def_nets.section(patched, "NETS")
    body = [line for net in order for line in nets[net]]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(patched[:start + 1] + body + patched[end:]))
    with open(arguments.route_nets, "w") as handle:
        handle.write("".join(f"{name}\n" for name in routed))
    print("\n".join(report))
    print(f"prune: {len(changed)} changed nets, {len(routed)} left for the router")
    return 0


if __name__ == "__main__":
    sys.exit(main())
