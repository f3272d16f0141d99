import argparse
import re
import sys

import def_nets

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "GROUPS")


def outside_nets(lines):
    """the layout without its NETS section, each other section by name"""
    start, end = def_nets.section(lines, "NETS")
    return lines[:start] + lines[end + 1:]


def check(arguments):
    changed = {line.strip() for line in open(arguments.changed_nets) if line.strip()}
    base = def_nets.read(arguments.base)
    layout = def_nets.read(arguments.layout)
    misses = []

    # every section but the nets: header, vias, cells, pins, supply wiring and fill
    for name in SECTIONS:
        try:
            first, last = def_nets.section(base, name)
        except def_nets.DefError:
            continue
        other_first, other_last = def_nets.section(layout, name)
        if base[first:last + 1] != layout[other_first:other_last + 1]:
            if name in ("COMPONENTS", "SPECIALNETS"):
                base_entries, _ = def_nets.entries(base, name)
                layout_entries, _ = def_nets.entries(layout, name)
                for entry in sorted(set(base_entries) | set(layout_entries)):
                    if base_entries.get(entry) != layout_entries.get(entry):
                        misses.append(f"{name.lower()} {entry} differs from the base")
            else:
                misses.append(f"section {name} differs from the base")
    head = def_nets.section(base, "VIAS")[0] if any(line.startswith("VIAS ") for line in base) else \
        def_nets.section(base, "COMPONENTS")[0]
    if base[:head] != layout[:head]:
        misses.append("the header (die, rows, tracks) differs from the base")

    # every net outside the change, wiring and pins
    base_nets, _ = def_nets.entries(base, "NETS")
    layout_nets, _ = def_nets.entries(layout, "NETS")
    compared = 0
    for name, entry in base_nets.items():
        if name in changed:
            continue
        if name not in layout_nets:
            misses.append(f"net {name} is not in the layout")
        elif layout_nets[name] != entry:
            misses.append(f"net {name} differs from the base")
        else:
            compared += 1
    for name in layout_nets:
        if name not in base_nets and name not in changed:
            misses.append(f"net {name} is new and not among the changed nets")
    missing = sorted(name for name in changed if name not in layout_nets)
    if missing:
        misses.append(f"changed net {missing[0]} is not in the layout")
    cells = len(def_nets.entries(layout, "COMPONENTS")[0])

    for miss in misses[:40]:
        print(f"miss: {miss}")
    verdict = "PASS" if not misses else "FAIL"
    print(f"wiring_check: {verdict}, {compared} nets as in the base, {len(changed)} changed, {cells} cells, "
          f"{len(misses)} misses")
    return 0 if not misses else 1


# a copy of the layout with the first wire of one unchanged net moved by a track
def break_layout(arguments):
    changed = {line.strip() for line in open(arguments.changed_nets) if line.strip()}
    lines = def_nets.read(arguments.break_files[0])
    start, end = def_nets.section(lines, "NETS")
    current = None
    for index in range(start + 1, end):
        match = def_nets.ENTRY.match(lines[index])
        if match:
            current = def_nets.unescape(match.group(1))
        wire = re.match(r"^(\s*\+ ROUTED M2 \( )(\d+)( \d+ \) \( )(\d+)( \* \).*)$", lines[index])
        if current not in changed and wire:
            moved = [wire.group(1), str(int(wire.group(2)) + 36), wire.group(3), str(int(wire.group(4)) + 36),
                     wire.group(5)]
            lines[index] = "".join(moved)
            with open(arguments.break_files[1], "w") as handle:
                handle.write("\n".join(lines))
            print(current)
            return 0
    print("no unchanged net with an M2 wire to move")
    return 1


def main():
    parser = argparse.ArgumentParser(description="wiring and cells of a changed layout against its base")
    parser.add_argument("--base")
    parser.add_argument("--layout")
    parser.add_argument("--changed-nets", required=True)
    parser.add_argument("--break", dest="break_files", nargs=2, metavar=("LAYOUT", "OUTPUT"))
    arguments = parser.parse_args()
    try:
        if arguments.break_files:
            return break_layout(arguments)
        return check(arguments)
    except (def_nets.DefError, OSError) as error:
        print(f"wiring_check: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
