"""Holds every marker of the named rules in the top's sign-off DRC to the M4 pins of the macros inside the slices,
where the slice's own DRC takes them as the macros' own and the top's does not.

    python3 checks/macro_pin_markers/check.py --violations V --top-def D --slice-def D --macro-lef L... --rules R...
"""
import argparse
import re
import sys

ORIENTATIONS = {"N", "FN", "S", "FS"}


def components(path, pattern):
    found, units = [], None
    with open(path) as source:
        for line in source:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and re.fullmatch(pattern, match.group(2)):
                found.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                              match.group(5)))
    if units is None:
        raise ValueError(f"{path} gives no units")
    return found


def macro_pins(paths, layer):
    macros = {}
    for path in paths:
        name, size, in_pin, current = None, None, False, None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "rects": []}
                elif words[0] == "SIZE" and name:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    in_pin = True
                elif words[0] == "END" and len(words) > 1 and in_pin and words[1] != name:
                    in_pin = False
                elif words[0] == "LAYER":
                    current = words[1]
                elif words[0] == "RECT" and in_pin and current == layer:
                    macros[name]["rects"].append(tuple(float(word) for word in words[1:5]))
    return macros


def placed(rect, size, x, y, orientation):
    x0, y0, x1, y1 = rect
    width, height = size
    if orientation in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orientation in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return (x + x0, y + y0, x + x1, y + y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--violations", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-master", default="pfp_slice")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--rules", nargs="+", required=True)
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--name", default="macro_pin_markers top")
    arguments = parser.parse_args()
    try:
        slices = components(arguments.top_def, arguments.slice_master)
        macros = macro_pins(arguments.macro_lef, arguments.layer)
        inside = components(arguments.slice_def, "|".join(re.escape(name) for name in macros))
        markers = []
        with open(arguments.violations) as source:
            for line in source:
                words = line.split()
                if len(words) != 5:
                    raise ValueError(f"unread line in {arguments.violations}: {line.strip()}")
                if words[0] in arguments.rules:
                    markers.append((words[0], *map(float, words[1:])))
    except (OSError, ValueError) as error:
        print(f"{arguments.name}: FAIL, {error}")
        return 1
    if not slices or not inside or not any(macro["rects"] for macro in macros.values()):
        print(f"{arguments.name}: FAIL, no slice, macro or {arguments.layer} pin found")
        return 1
    for _, master, _, _, orientation in slices + inside:
        if orientation not in ORIENTATIONS:
            print(f"{arguments.name}: FAIL, orientation {orientation} of {master} is not read")
            return 1
    pins = []
    for _, _, slice_x, slice_y, slice_orientation in slices:
        if slice_orientation != "N":
            print(f"{arguments.name}: FAIL, a slice placed {slice_orientation}, which is not read")
            return 1
        for _, master, x, y, orientation in inside:
            for rect in macros[master]["rects"]:
                x0, y0, x1, y1 = placed(rect, macros[master]["size"], x, y, orientation)
                pins.append((slice_x + x0, slice_y + y0, slice_x + x1, slice_y + y1))
    margin = 0.001
    outside = [marker for marker in markers if not any(
        x0 - margin <= marker[1] and marker[3] <= x1 + margin and y0 - margin <= marker[2] and marker[4] <= y1 + margin
        for x0, y0, x1, y1 in pins)]
    if not markers:
        print(f"{arguments.name}: PASS, no marker of {' '.join(arguments.rules)}")
        return 0
    if outside:
        print(f"{arguments.name}: FAIL, {len(outside)} of {len(markers)} markers of {' '.join(arguments.rules)} "
              f"lie off the macros' {arguments.layer} pins, such as {' '.join(map(str, outside[0]))}")
        return 1
    print(f"{arguments.name}: PASS, all {len(markers)} markers of {' '.join(arguments.rules)} lie on the "
          f"{arguments.layer} pins of the macros inside the {len(slices)} slices")
    return 0


if __name__ == "__main__":
    sys.exit(main())
