import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import layout  # noqa: E402


def utilization(design, masters, sites):
    x0, y0, x1, y1 = layout.core_box(design, sites)
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise layout.LayoutError(f"master {component['master']} is in no LEF")
        if master["class"].startswith(layout.PHYSICAL_CLASSES):
            continue
        width, height = layout.footprint(component, masters)
        area += width * height
    return 100.0 * area / ((x1 - x0) * (y1 - y0)), (x1 - x0, y1 - y0)


def channels(design, masters):
    blocks = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK"):
            if not component["location"]:
                raise layout.LayoutError(f"block {name} is not placed")
            width, height = layout.footprint(component, masters)
            blocks.append((component["location"][0], component["location"][1], width, height, name))
    if len(blocks) < 2:
        raise layout.LayoutError(f"{design['path']} holds {len(blocks)} blocks, too few for a channel")
    blocks.sort()
    misses = []
    if len({(block[1], block[3]) for block in blocks}) != 1:
        misses.append("the blocks do not stand in one row")
    gaps = [following[0] - (block[0] + block[2]) for block, following in zip(blocks, blocks[1:])]
    return [block[4] for block in blocks], gaps, misses


def main():
    parser = argparse.ArgumentParser(description="outline targets of a level, read from its floorplan")
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the floorplan's DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=54.0, help="starting utilization of the slice in percent")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="points either way")
    parser.add_argument("--channel", type=float, default=12.0, help="widest channel between blocks in um")
    parser.add_argument("--aspect", type=float, default=5.0, help="width over height of the top's die")
    parser.add_argument("--aspect-tolerance", type=float, default=0.5)
    parser.add_argument("--name", default="outline")
    arguments = parser.parse_args()

    misses = []
    try:
        masters, sites = layout.read_lef(arguments.lef)
        design = layout.read_def(arguments.layout)
        if arguments.level == "slice":
            share, (width, height) = utilization(design, masters, sites)
            figure = f"starting utilization {share:.1f} % of a core of {width:.2f} x {height:.2f} um " \
                     f"(target {arguments.utilization:g} +- {arguments.utilization_tolerance:g})"
            if abs(share - arguments.utilization) > arguments.utilization_tolerance:
                misses.append(f"starting utilization {share:.1f} % is off {arguments.utilization:g} %")
        else:
            names, gaps, misses = channels(design, masters)
            x0, y0, x1, y1 = design["die"]
            aspect = (x1 - x0) / (y1 - y0)
            for name, following, gap in zip(names, names[1:], gaps):
                print(f"channel {name} to {following}: {gap:.3f} um")
                if gap > arguments.channel + 1e-6:
                    misses.append(f"the channel from {name} to {following} is {gap:.3f} um wide")
                if gap < 0:
                    misses.append(f"{name} overlaps {following}")
            if abs(aspect - arguments.aspect) > arguments.aspect_tolerance:
                misses.append(f"the die's aspect ratio {aspect:.2f} is off {arguments.aspect:g}")
            figure = f"widest channel {max(gaps):.3f} um (limit {arguments.channel:g}), die {x1 - x0:.2f} x " \
                     f"{y1 - y0:.2f} um, aspect ratio {aspect:.2f} (target {arguments.aspect:g} +- {arguments.aspect_tolerance:g})"
    except (layout.LayoutError, OSError, ValueError) as error:
        print(f"{arguments.name}: FAIL, {error}")
        return 1

    for miss in misses:
        print(f"miss: {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"{arguments.name}: {verdict}, {figure}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
