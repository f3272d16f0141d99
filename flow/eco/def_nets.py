import re

ENTRY = re.compile(r"^\s*- (\S+)")


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    """first and last line of a section, its header and END line"""
    header = re.compile(rf"^{name} \d+ ;")
    start = next((index for index, line in enumerate(lines) if header.match(line)), None)
    if start is None:
        raise DefError(f"no {name} section")
    end = next((index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}")), None)
    if end is None:
        raise DefError(f"the {name} section has no end")
    return start, end


def entries(lines, name):
    """each entry of a section by its unescaped name, as its lines"""
    start, end = section(lines, name)
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if current is None:
            if not match:
                raise DefError(f"{name}: cannot read {line.strip()[:60]!r}")
            current = unescape(match.group(1))
            if current in found:
                raise DefError(f"{name}: {current} is there twice")
            found[current] = []
            order.append(current)
        found[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise DefError(f"{name}: {current} has no end")
    return found, order


def connections(entry):
    """the pins of a net entry, the text before its first option"""
    text = " ".join(entry)
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
