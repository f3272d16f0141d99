"""The abstract as the level above reads it.

    python3 flow/common/clip_abstract.py SOURCE TARGET [CROSSINGS]

The obstructions are cut back to the macro's outline. With CROSSINGS (the committed supply crossings, written by
flow/common/supply_crossings.py), each supply pin becomes the M5 rectangles at its crossings alone: the width of
the strap that the point lies on, the height of the top's M6 row, cut to the strap's ends. The rest of each strap
stays under the M5 obstruction, which covers the whole outline, so the level above draws the block's current at
the M5 to M6 vias and holds none of its wire. A point that lies on no strap of its net in SOURCE stops the script.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

RECT = r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;"


def clip_obstructions(text, width, height):
    start = text.index("\n  OBS")
    end = text.index("\n  END", start)

    def clip(found):
        x0, y0, x1, y1 = (float(value) for value in found.groups())
        x0, x1 = max(x0, 0.0), min(x1, width)
        y0, y1 = max(y0, 0.0), min(y1, height)
        return f"RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"

    return text[:start] + re.sub(RECT, clip, text[start:end]) + text[end:]


def supply_pins_at_crossings(text, crossings_path):
    import supply_crossings

    crossings = supply_crossings.read(crossings_path)
    half = supply_crossings.ROW_WIDTH / 2
    for net, points in sorted(crossings.items()):
        pin = re.search(rf"(\n  PIN {net}\n.*?\n    PORT\n)(.*?)(\n    END\n)", text, re.S)
        if not pin:
            raise SystemExit(f"the abstract has no pin {net}")
        body = pin.group(2)
        layer = re.search(r"LAYER\s+(\S+)\s*;", body)
        if not layer or layer.group(1) != supply_crossings.LAYER or len(re.findall(r"LAYER", body)) != 1:
            raise SystemExit(f"pin {net} is not drawn on {supply_crossings.LAYER} alone")
        straps = [tuple(float(value) for value in found) for found in re.findall(RECT, body)]
        rectangles = []
        for x, y in points:
            under = [strap for strap in straps if strap[0] <= x <= strap[2] and strap[1] <= y <= strap[3]]
            if not under:
                raise SystemExit(f"crossing {net} ({x}, {y}) lies on no {supply_crossings.LAYER} strap of {net}")
            x0, y0, x1, y1 = max(under, key=lambda strap: strap[3] - strap[1])
            rectangles.append((x0, max(y0, y - half), x1, min(y1, y + half)))
        drawn = "".join(f"\n        RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rectangles)
        port = f"      LAYER {supply_crossings.LAYER} ;{drawn}"
        text = text[:pin.start(2)] + port + text[pin.end(2):]
    return text


def main(arguments):
    if len(arguments) not in (2, 3):
        raise SystemExit(__doc__)
    source, target = arguments[:2]
    text = open(source).read()
    width, height = (float(value) for value in re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M).groups())
    text = clip_obstructions(text, width, height)
    if len(arguments) == 3:
        text = supply_pins_at_crossings(text, arguments[2])
    with open(target, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
