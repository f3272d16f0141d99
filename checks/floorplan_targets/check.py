import argparse
import re
import sys
from collections import defaultdict

LEVELS = {
    "slice": {
        "north": ["req*", "grant_*", "cpl_*", "status_*", "clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"],
        "south": ["ack*", "mbist_*"],
        "west": [],
        "east": [],
        "chains": 4,
        "first_chain": 0,
        "starting_utilization": True,
        "outline": (63.45, 108.54),
        "signal_top_layer": 5,
        "supply_top_layer": 5,
    },
    "top": {
        "north": ["rp*"],
        "south": ["ack*"],
        "west": ["apb_*", "clk", "pclk", "scan_clk", "rst_n", "preset_n", "test_mode", "scan_en", "scan_in", "scan_out"],
        "east": [],
        "chains": 4,
        "first_chain": 32,
        "starting_utilization": False,
        "outline": (613.98, 135.54),
        "signal_top_layer": 7,
        "supply_top_layer": 9,
    },
}

# the design plan's macro placement in the slice: bank by collar, edge that the macro touches, orientation
SLICE_MACROS = {
    "u_collar_0": ("west", "MY"),
    "u_collar_1": ("west", "MY"),
    "u_collar_2": ("east", "R0"),
    "u_collar_3": ("east", "R0"),
    "u_collar_4": ("south", "R0"),
}


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    for words in statements(text, "COMPONENTS"):
        component = {"master": words[2], "placed": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["placed"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                component["orient"] = words[index + 5]
            if word == "HALO":
                component["halo"] = [float(value) / units for value in words[index + 1:index + 5]]
        design["components"][unescape(words[1])] = component
    for words in statements(text, "PINS"):
        pin = {"layer": None, "placed": None, "net": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                pin["placed"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
        design["pins"][unescape(words[1])] = pin
    for words in statements(text, "NETS"):
        design["nets"][unescape(words[1])] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", " ".join(words))]
        design.setdefault("net_layers", set()).update(words[index + 1] for index, word in enumerate(words) if word in ("ROUTED", "NEW"))
    for words in statements(text, "SPECIALNETS"):
        design["special_layers"].update(words[index + 1] for index, word in enumerate(words) if word in ("ROUTED", "NEW"))
    return design


def read_supply(path):
    """The supply wiring of a DEF: per net, its wires (layer, width, shape, points) and its vias (x, y, via name),
    and for each via of the VIAS section its layers and the box of its cuts, all in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for statement in re.split(r";\s*\n", section.group(1) if section else ""):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if "VIARULE" in words:
            def values(key, count):
                index = words.index(key)
                return [float(word) for word in words[index + 1:index + 1 + count]]
            cut_w, cut_h = values("CUTSIZE", 2)
            space_x, space_y = values("CUTSPACING", 2)
            rows, columns = values("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
            origin_x, origin_y = values("ORIGIN", 2) if "ORIGIN" in words else (0.0, 0.0)
            layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            half_w = (columns * cut_w + (columns - 1) * space_x) / 2
            half_h = (rows * cut_h + (rows - 1) * space_y) / 2
            box = (origin_x - half_w, origin_y - half_h, origin_x + half_w, origin_y + half_h)
        else:
            rects = re.findall(r"RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
            cuts = [tuple(float(value) for value in rect[1:]) for rect in rects if rect[0].startswith("V")]
            metals = sorted({rect[0] for rect in rects if not rect[0].startswith("V")}, key=layer_number)
            if not cuts or len(metals) != 2:
                continue
            layers = [metals[0], "cut", metals[1]]
            box = (min(cut[0] for cut in cuts), min(cut[1] for cut in cuts),
                   max(cut[2] for cut in cuts), max(cut[3] for cut in cuts))
        vias[name] = {"layers": (layers[0], layers[2]), "cut": tuple(value / units for value in box)}
    nets = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for statement in re.split(r";\s*\n", section.group(1) if section else ""):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        net = nets.setdefault(unescape(words[1]), {"wires": [], "vias": []})
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
            tokens = segment.split()
            if len(tokens) < 2:
                continue
            layer = tokens[0]
            shape = None
            if "SHAPE" in tokens:
                shape = tokens[tokens.index("SHAPE") + 1]
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
            tail = segment[segment.rfind(")") + 1:].split()
            if tail and tail[0] in vias and points:
                net["vias"].append((points[-1][0], points[-1][1], tail[0]))
            elif len(points) >= 2:
                net["wires"].append({"layer": layer, "width": float(tokens[1]) / units, "shape": shape, "points": points})
    return {"die": [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()],
            "vias": vias, "nets": nets}


def check_supply_crossings(placed, top_supply, slice_supply, end_distance, strap_layer="M5", row_layer="M6"):
    """Every M5 strap of every slice has a via to the top's M6 within end_distance of each of its ends, and the
    strips north and south of the slices keep M6 rows of each supply net of their own."""
    lines, misses = [], []
    slices = {name: component for name, component in placed["components"].items() if component["master"] == "pfp_slice"}
    if not slices:
        return lines, ["no slice in the placed top"]
    band = [min(component["placed"][1] for component in slices.values()),
            max(component["placed"][1] for component in slices.values()) + slice_supply["die"][3]]
    die = top_supply["die"]
    for net in ("VDD", "VSS"):
        straps = []
        for wire in slice_supply["nets"].get(net, {}).get("wires", []):
            (x0, y0), (x1, y1) = wire["points"][0], wire["points"][-1]
            if wire["layer"] == strap_layer and wire["shape"] == "STRIPE" and x0 == x1:
                straps.append((x0, wire["width"], min(y0, y1), max(y0, y1)))
        if not straps:
            misses.append(f"the slice has no {strap_layer} strap of {net}")
            continue
        cuts = []
        for x, y, name in top_supply["nets"].get(net, {}).get("vias", []):
            via = top_supply["vias"][name]
            if set(via["layers"]) == {strap_layer, row_layer}:
                box = via["cut"]
                cuts.append((x + box[0], y + box[1], x + box[2], y + box[3]))
        worst = {"south": 0.0, "north": 0.0}
        missing = 0
        for slice_name, component in sorted(slices.items()):
            if component["orient"] not in ("N", "R0"):
                misses.append(f"{slice_name} stands {component['orient']}; the grid check reads upright slices alone")
                continue
            origin_x, origin_y = component["placed"]
            for x, width, y0, y1 in straps:
                left, right = origin_x + x - width / 2, origin_x + x + width / 2
                bottom, top = origin_y + y0, origin_y + y1
                on = [cut for cut in cuts if cut[0] < right and cut[2] > left and cut[1] < top and cut[3] > bottom]
                if not on:
                    misses.append(f"{slice_name} {net} strap at x {origin_x + x:.3f} has no via to {row_layer}")
                    missing += 1
                    continue
                south = max(0.0, min(cut[1] for cut in on) - bottom)
                north = max(0.0, top - max(cut[3] for cut in on))
                worst["south"] = max(worst["south"], south)
                worst["north"] = max(worst["north"], north)
                for end, distance in (("south", south), ("north", north)):
                    if distance > end_distance + 1e-9:
                        misses.append(f"{slice_name} {net} strap at x {origin_x + x:.3f}: nearest via "
                                      f"{distance:.3f} um from its {end} end (at most {end_distance:g})")
                        missing += 1
        rows = {"south": set(), "over the slices": set(), "north": set()}
        for wire in top_supply["nets"].get(net, {}).get("wires", []):
            (x0, y0), (x1, y1) = wire["points"][0], wire["points"][-1]
            if wire["layer"] != row_layer or wire["shape"] != "STRIPE" or y0 != y1:
                continue
            low, high = y0 - wire["width"] / 2, y0 + wire["width"] / 2
            if high <= band[0]:
                rows["south"].add(round(y0, 3))
            elif low >= band[1]:
                rows["north"].add(round(y0, 3))
            else:
                rows["over the slices"].add(round(y0, 3))
        for strip in ("south", "north"):
            if not rows[strip]:
                misses.insert(0, f"the {strip} strip keeps no {row_layer} row of {net}")
        lines.append(f"supply crossings {net}: {len(straps)} straps in each of {len(slices)} slices, "
                     f"{len(cuts)} {strap_layer}-{row_layer} vias, nearest via at most {worst['south']:.3f} um from a "
                     f"strap's south end and {worst['north']:.3f} um from its north end (at most {end_distance:g}), "
                     f"{missing} misses; {row_layer} rows " +
                     ", ".join(f"{len(found)} {strip}" for strip, found in rows.items()))
    lines.append(f"slice band {band[0]:.3f} to {band[1]:.3f} um, die {die[1]:.3f} to {die[3]:.3f} um")
    return lines, misses


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else 0


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def cell_area(design, masters, skip_classes=("CORE WELLTAP",)):
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macros += width * height
        elif master["class"] not in skip_classes:
            cells += width * height
    return cells, macros


def trace_chains(design, masters, chain_count, first_chain):
    """Follows each chain from its scan input port through SI and QN pins, and through buffers, inverters and lockup latches."""
    loads = defaultdict(list)
    nets_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            nets_of[instance][pin] = net
            loads[net].append((instance, pin))
    chains = []
    problems = []
    def next_stop(net, port, seen):
        """The next scan input or the scan output port behind this net, across buffers and inverters."""
        frontier = [net]
        for _ in range(64):
            following = []
            for each in frontier:
                if ("PIN", port) in loads[each]:
                    return "port"
                for instance, pin in loads[each]:
                    master = design["components"].get(instance, {}).get("master", "")
                    if pin == "SI" and master.startswith("SDF") and instance not in seen:
                        return instance
                    if pin == "A" and re.match(r"(BUF|HB|INV)", master) and nets_of[instance].get("Y"):
                        following.append(nets_of[instance]["Y"])
                    if pin == "D" and master.startswith("DLL") and nets_of[instance].get("Q"):
                        following.append(nets_of[instance]["Q"])
            frontier = following
        return None

    for chain in range(first_chain, first_chain + chain_count):
        port = f"scan_out[{chain}]"
        members = []
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        seen = set()
        while True:
            stop = next_stop(net, port, seen) if net else None
            if stop is None:
                problems.append(f"chain {chain} does not reach {port}")
                break
            if stop == "port":
                break
            members.append(stop)
            seen.add(stop)
            net = nets_of[stop].get("QN")
        chains.append(members)
    return chains, problems


def main():
    parser = argparse.ArgumentParser(description="holds a placed layout to the floorplan and scan targets")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before taps and repair")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--utilization", type=float, default=54.0, help="starting utilization in percent")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="points either way")
    parser.add_argument("--halo", type=float, default=2.0, help="least keep-out around each macro in um")
    parser.add_argument("--max-routing-layer", default=None, help="the flow's top signal layer")
    parser.add_argument("--slice-def", default=None,
                        help="the slice's DEF, whose M5 straps the top's M6 rows must meet near both ends (top)")
    parser.add_argument("--strap-end-distance", type=float, default=0.5,
                        help="most um from a slice strap's end to its nearest via to the top's M6")
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    masters = read_lef(arguments.lef)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    die = placed["die"]
    misses = []
    lines = []

    # outline, fixed at RTL freeze
    width = die[2] - die[0]
    height = die[3] - die[1]
    wanted_width, wanted_height = level["outline"]
    lines.append(f"die {width:.3f} x {height:.3f} um (frozen {wanted_width:g} x {wanted_height:g})")
    if abs(width - wanted_width) > 0.005 or abs(height - wanted_height) > 0.005:
        misses.append(f"die {width:.3f} x {height:.3f} um is not the frozen {wanted_width:g} x {wanted_height:g} um")

    # utilization
    cells, macros = cell_area(floorplan, masters)
    core = (floorplan["die"][2] - floorplan["die"][0]) * (floorplan["die"][3] - floorplan["die"][1])
    starting = 100.0 * (cells + macros) / core
    lines.append(f"starting utilization {starting:.1f} % (target {arguments.utilization:g} +- {arguments.utilization_tolerance:g})")
    # the top's core holds the slices, so only the slice has a starting utilization target
    if level["starting_utilization"] and abs(starting - arguments.utilization) > arguments.utilization_tolerance:
        misses.append(f"starting utilization {starting:.1f} % is off {arguments.utilization:g} %")
    cells, macros = cell_area(placed, masters, skip_classes=())
    lines.append(f"placed utilization {100.0 * (cells + macros) / core:.1f} % (cells, taps and macros)")

    # macros: inside the die, on their edge, upright as planned, with keep-outs that no cell enters
    blocks = {name: component for name, component in placed["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    boxes = {}
    for name, component in sorted(blocks.items()):
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["placed"]
        boxes[name] = (x, y, x + width, y + height)
        if x < die[0] or y < die[1] or x + width > die[2] or y + height > die[3]:
            misses.append(f"macro {name} lies outside the die")
        halo = component["halo"] or [0, 0, 0, 0]
        if min(halo) < arguments.halo - 1e-6:
            misses.append(f"macro {name} has a keep-out of {min(halo):g} um, under {arguments.halo:g}")
        orient = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}.get(component["orient"], component["orient"])
        lines.append(f"macro {name} {component['master']} at {x:.3f} {y:.3f} {orient}, keep-out {min(halo):g} um")
        if arguments.level == "slice":
            collar = re.search(r"u_collar_\d", name)
            if not collar or collar.group(0) not in SLICE_MACROS:
                misses.append(f"macro {name} is not in a known collar")
                continue
            edge, wanted = SLICE_MACROS[collar.group(0)]
            if orient != wanted:
                misses.append(f"macro {name} is {orient}, the plan has {wanted}")
            gap = {"west": x - die[0], "east": die[2] - x - width, "south": y - die[1], "north": die[3] - y - height}[edge]
            if abs(gap) > 1e-6:
                misses.append(f"macro {name} stands {gap:.3f} um off the {edge} edge")
    for name, component in placed["components"].items():
        if name in blocks or not component["placed"]:
            continue
        width, height = masters[component["master"]]["size"]
        x, y = component["placed"]
        for block, (x0, y0, x1, y1) in boxes.items():
            halo = blocks[block]["halo"] or [0, 0, 0, 0]
            if x < x1 + halo[2] and x + width > x0 - halo[0] and y < y1 + halo[3] and y + height > y0 - halo[1]:
                misses.append(f"cell {name} lies in the keep-out of {block}")

    # pins on their sides, and no signal above the level's top layer
    top_layer = layer_number(arguments.max_routing_layer) or level["signal_top_layer"]
    if top_layer > level["signal_top_layer"]:
        misses.append(f"the flow routes signals up to M{top_layer}, above M{level['signal_top_layer']}")
    sides = defaultdict(int)
    for name, pin in placed["pins"].items():
        if name in ("VDD", "VSS"):
            if layer_number(pin["layer"]) > level["supply_top_layer"]:
                misses.append(f"supply pin {name} on {pin['layer']}")
            continue
        if not pin["placed"]:
            misses.append(f"pin {name} is not placed")
            continue
        edge = edge_of(pin["placed"], die)
        sides[edge] += 1
        wanted = [side for side in ("north", "south", "west", "east")
                  if any(re.fullmatch(pattern.replace("*", ".*"), base_name(name)) for pattern in level[side])]
        if wanted and edge not in wanted:
            misses.append(f"pin {name} is on the {edge} edge, not the {wanted[0]}")
        if not wanted:
            misses.append(f"pin {name} has no side in the plan")
        if layer_number(pin["layer"]) > top_layer:
            misses.append(f"pin {name} on {pin['layer']}, above M{top_layer}")
    lines.append("pins " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
    for layer in sorted(placed.get("net_layers", set())):
        if layer_number(layer) > top_layer:
            misses.append(f"a signal net is routed on {layer}")
    for layer in sorted(placed["special_layers"]):
        if layer_number(layer) > level["supply_top_layer"]:
            misses.append(f"a supply net is routed on {layer}")
    lines.append("supply layers " + " ".join(sorted(placed["special_layers"], key=layer_number)))

    # scan chains
    chains, problems = trace_chains(placed, masters, level["chains"], level["first_chain"])
    misses.extend(problems)
    lengths = [len(chain) for chain in chains]
    flops = {name for name, component in placed["components"].items() if component["master"].startswith("SDF")}
    stitched = [member for chain in chains for member in chain]
    lines.append(f"scan chains {len(chains)}, lengths {' '.join(map(str, lengths))}, scan flops {len(flops)}")
    if len(stitched) != len(set(stitched)) or set(stitched) != flops:
        misses.append(f"the chains hold {len(set(stitched))} of {len(flops)} scan flops, {len(stitched) - len(set(stitched))} twice")
    if lengths and (not min(lengths) or (max(lengths) - min(lengths)) / max(lengths) > 0.10):
        misses.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 10 %")

    # supply crossings with the slices
    if arguments.level == "top":
        if not arguments.slice_def:
            misses.append("no --slice-def: the supply crossings with the slices are not checked")
        else:
            found_lines, found_misses = check_supply_crossings(placed, read_supply(arguments.placed),
                                                               read_supply(arguments.slice_def),
                                                               arguments.strap_end_distance)
            lines.extend(found_lines)
            misses.extend(found_misses)

    print("\n".join(lines))
    for miss in misses[:50]:
        print(f"miss: {miss}")
    print(f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
