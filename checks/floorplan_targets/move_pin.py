"""Writes a copy of a placed DEF with one pin moved to the middle of the north edge, for the floorplan check's
self-test.

    python3 checks/floorplan_targets/move_pin.py PLACED.def MOVED.def PIN
"""
import re
import sys


def main(arguments):
    if len(arguments) != 3:
        raise SystemExit(__doc__)
    source, target, pin = arguments
    text = open(source).read()
    x0, y0, x1, y1 = (int(value) for value in
                      re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())

    # DEF may write a bus bit with its brackets escaped
    spellings = {pin, pin.replace("[", "\\[").replace("]", "\\]")}
    names = "|".join(re.escape(spelling) for spelling in spellings)
    pattern = re.compile(r"(^\s*- (?:" + names + r") .*?\+ (?:PLACED|FIXED) \( )\S+ \S+( \) )\S+", re.M | re.S)
    moved, count = pattern.subn(lambda match: f"{match.group(1)}{(x0 + x1) // 2} {y1}{match.group(2)}S", text, count=1)
    if count != 1:
        raise SystemExit(f"no placed pin {pin}")
    open(target, "w").write(moved)


if __name__ == "__main__":
    main(sys.argv[1:])
