"""Writes a copy of a placed top's DEF whose supply grid breaks the floorplan check's crossing rules, for its
self-test: the VDD vias of the lowest M5 to M6 row over the slices are gone, and so are the M6 rows of both nets in the south strip.

    python3 checks/floorplan_targets/break_grid.py PLACED.def BROKEN.def SOUTH_STRIP_TOP_UM
"""
import re
import sys


def main(arguments):
    if len(arguments) != 3:
        raise SystemExit(__doc__)
    source, target, strip_top = arguments[0], arguments[1], float(arguments[2])
    text = open(source).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = {name for name, layers in re.findall(r"^\s*- (\S+) .*?LAYERS (M5 V5 M6)", text, re.M)}
    start = text.index("\nSPECIALNETS")
    end = text.index("\nEND SPECIALNETS")
    statements = text[start:end].split(";\n")
    lowest = None
    for statement in statements:
        if re.search(r"^\s*- VDD\b", statement, re.M):
            for y, name in re.findall(r"\( \S+ (\S+) \) (\S+)", statement):
                if name in vias and float(y) / units >= strip_top:
                    lowest = float(y) if lowest is None else min(lowest, float(y))
    if lowest is None:
        raise SystemExit("no M5 to M6 via of VDD")
    dropped = {"vias": 0, "rows": 0}

    def keep(segment, net):
        found = re.search(r"\( \S+ (\S+) \) (\S+)\s*$", segment)
        if net == "VDD" and found and found.group(2) in vias and abs(float(found.group(1)) - lowest) < units:
            dropped["vias"] += 1
            return False
        row = re.match(r"\s*M6 \d+ \+ SHAPE STRIPE \( \S+ (\S+) \) \( \S+ \S+ \)\s*$", segment)
        if row and float(row.group(1)) / units < strip_top:
            dropped["rows"] += 1
            return False
        return True

    broken = []
    for statement in statements:
        net = re.search(r"^\s*- (\S+)", statement, re.M)
        if not net or "ROUTED" not in statement:
            broken.append(statement)
            continue
        head, _, body = statement.partition("+ ROUTED")
        segments = body.split("\n      NEW")
        kept = [segment for segment in segments if keep(segment, net.group(1))]
        broken.append(head + "+ ROUTED" + "\n      NEW".join(kept))
    if not dropped["vias"] or not dropped["rows"]:
        raise SystemExit(f"nothing to break: {dropped}")
    open(target, "w").write(text[:start] + ";\n".join(broken) + text[end:])
    print(f"dropped {dropped['vias']} VDD vias of the row at {lowest / units:.3f} um and {dropped['rows']} M6 rows "
          f"below {strip_top:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
