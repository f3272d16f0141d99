import argparse
import pathlib
import re


def read_summary(path):
    corners = []
    design = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "corner":
            corners.append(dict(zip(words[2::2], words[3::2]), corner=words[1]))
        elif words[0] == "cells":
            design = dict(zip(words[0::2], words[1::2]))
    return corners, design


def overflow(path):
    edges = 0
    tracks = 0
    if path.exists():
        for found in re.finditer(r"capacity:(\d+) usage:(\d+)", path.read_text()):
            edges += 1
            tracks += int(found.group(2)) - int(found.group(1))
    return edges, tracks


def violations(path):
    if not path.exists():
        return None
    return sum(1 for line in path.read_text().splitlines() if line.startswith("violation type"))


parser = argparse.ArgumentParser()
parser.add_argument("--reports", type=pathlib.Path, required=True)
parser.add_argument("--stage", required=True)
parser.add_argument("--modes", nargs="+", required=True)
arguments = parser.parse_args()

columns = ["mode", "corner", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "macro_setup_wns", "macro_hold_wns",
           "latency_min", "latency_mean", "latency_max", "skew", "macro_latency_min", "macro_latency_max"]
headings = ["Mode", "Corner", "Setup WNS", "TNS", "Hold WNS", "TNS", "Macro setup", "hold", "Latency min", "mean",
            "max", "Skew", "Macro clock min", "max"]
rows = []
design = {}
for mode in arguments.modes:
    corners, design = read_summary(arguments.reports / f"{arguments.stage}.{mode}.txt")
    for corner in corners:
        rows.append([mode] + [corner.get(column, "-") for column in columns[1:]])

widths = [max(len(heading), *(len(row[index]) for row in rows)) for index, heading in enumerate(headings)]
print(f"Stage {arguments.stage}, times in ps, with latency and skew over the registers' clock pins")
print()
print("  ".join(heading.rjust(width) for heading, width in zip(headings, widths)))
for row in rows:
    print("  ".join(value.rjust(width) for value, width in zip(row, widths)))
print()
print(f"cells {design['cells']}, cell area {design['cell_area']} um2, utilization {design['utilization']} %")
print(f"buffers {design['buffers']}, of which clock {design['clock_buffers']} and hold {design['hold_buffers']}")
if arguments.stage in ("grt", "route"):
    edges, tracks = overflow(arguments.reports / "grt.congestion.rpt")
    print(f"global route: {edges} gcell edges over the adjusted capacity, by {tracks} tracks in all")
if arguments.stage == "route":
    print(f"router DRC violations {violations(arguments.reports / 'route.drc.rpt')}")
