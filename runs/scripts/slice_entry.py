"""Reads the top's sign-off drop files and reports, for each slice, the current that enters the top's grid at the
slice's supply crossings: the M5 to M6 via current at each committed crossing, and any M5 wire inside the slice's
outline, which there should be none of. Used for the record in runs/top_ir.rst.

    python3 runs/scripts/slice_entry.py IR_FOLDER NET POWER_MW VOLTS SLICE_X... --slice-y Y
"""
import argparse
import csv
import os
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "common"))
import supply_crossings  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("net")
    parser.add_argument("power_mw", type=float)
    parser.add_argument("volts", type=float)
    parser.add_argument("slice_x", type=float, nargs="+")
    parser.add_argument("--slice-y", type=float, required=True)
    parser.add_argument("--crossings", default=supply_crossings.FILE)
    arguments = parser.parse_args()
    points = supply_crossings.read(arguments.crossings)[arguments.net]
    width, height = 63.288, supply_crossings.SLICE_HEIGHT
    owner = {}
    for index, x0 in enumerate(arguments.slice_x):
        for x, y in points:
            owner[(round(x0 + x, 3), round(arguments.slice_y + y, 3))] = index
    via = {}
    inside_m5 = [0] * len(arguments.slice_x)
    with open(os.path.join(arguments.folder, f"{arguments.net}.current.csv")) as source:
        for row in csv.DictReader(source):
            a = (round(float(row["Node0 X location"]), 3), round(float(row["Node0 Y location"]), 3))
            b = (round(float(row["Node1 X location"]), 3), round(float(row["Node1 Y location"]), 3))
            layers = {row["Node0 Layer"], row["Node1 Layer"]}
            # the analysis may put a via's two nodes apart, up to 0.244 um here, so either may sit on the crossing
            if layers == {"M5", "M6"} and (a in owner or b in owner):
                point = a if a in owner else b
                via[point] = via.get(point, 0) + abs(float(row["Current"]))
            if layers == {"M5"}:
                for index, x0 in enumerate(arguments.slice_x):
                    if all(x0 < p[0] < x0 + width and arguments.slice_y < p[1] < arguments.slice_y + height for p in (a, b)):
                        inside_m5[index] += 1
    expected = arguments.power_mw / arguments.volts
    print(f"{arguments.net}: {len(points)} crossings per slice, {expected:.2f} mA per slice at "
          f"{arguments.power_mw} mW and {arguments.volts} V")
    for index, x0 in enumerate(arguments.slice_x):
        currents = [1000 * current for point, current in via.items() if owner[point] == index]
        print(f"slice at x {x0:.3f}: {len(currents)} vias carry current, {sum(currents):.2f} mA in all, "
              f"least {min(currents):.3f}, median {statistics.median(currents):.3f}, most {max(currents):.3f} mA; "
              f"M5 wires inside the outline: {inside_m5[index]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
