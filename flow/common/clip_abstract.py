import re
import sys

# the abstract's obstructions, cut back to the macro's outline
source, target = sys.argv[1:3]
text = open(source).read()
width, height = (float(value) for value in re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M).groups())
start = text.index("\n  OBS")
end = text.index("\n  END", start)


def clip(found):
    x0, y0, x1, y1 = (float(value) for value in found.groups())
    x0, x1 = max(x0, 0.0), min(x1, width)
    y0, y1 = max(y0, 0.0), min(y1, height)
    return f"RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"


rects = r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;"
obstructions = re.sub(rects, clip, text[start:end])
with open(target, "w") as output:
    output.write(text[:start] + obstructions + text[end:])
