import re

# cell classes that hold no logic
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


class LayoutError(Exception):
    pass


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1 and name is None:
                kind, name = words[0], words[1]
                entry = {"class": "", "size": None, "file": path}
                (masters if kind == "MACRO" else sites)[name] = entry
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = name = None
            elif name and words[0] == "CLASS":
                (masters if kind == "MACRO" else sites)[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE" and len(words) >= 4:
                (masters if kind == "MACRO" else sites)[name]["size"] = (float(words[1]), float(words[3]))
    return masters, sites


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return None, []
    parts = [part.split() for part in re.split(r";\s*\n", match.group(2)) if part.strip().startswith("-")]
    return int(match.group(1)), parts


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise LayoutError(f"{path} has no units or no rectangular die area")
    scale = float(units.group(1))
    design = {"path": path, "die": [int(value) / scale for value in die.groups()], "rows": [], "components": {}}
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        _, site, x, y, orient, across, up, step_x, step_y = match.groups()
        design["rows"].append({"site": site, "x": int(x) / scale, "y": int(y) / scale, "across": int(across),
                               "up": int(up), "step": (int(step_x) / scale, int(step_y) / scale)})
    count, parts = section(text, "COMPONENTS")
    if count is None:
        raise LayoutError(f"{path} has no components")
    for words in parts:
        component = {"master": words[2], "status": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
        design["components"][words[1].replace("\\", "")] = component
    if len(design["components"]) != count:
        raise LayoutError(f"{path} announces {count} components and lists {len(design['components'])}")
    return design


# the core is the box around the rows
def core_box(design, sites):
    if not design["rows"]:
        raise LayoutError(f"{design['path']} has no rows")
    boxes = []
    for row in design["rows"]:
        site = sites.get(row["site"])
        if not site or not site["size"]:
            raise LayoutError(f"site {row['site']} is in no LEF")
        width, height = site["size"]
        across = row["step"][0] * (row["across"] - 1) + width if row["across"] > 1 else width
        up = row["step"][1] * (row["up"] - 1) + height if row["up"] > 1 else height
        boxes.append((row["x"], row["y"], row["x"] + across, row["y"] + up))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def footprint(component, masters):
    master = masters.get(component["master"])
    if not master or not master["size"]:
        raise LayoutError(f"master {component['master']} is in no LEF")
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height
