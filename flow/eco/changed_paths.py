import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reports", type=pathlib.Path, required=True)
parser.add_argument("--modes", nargs="+", required=True)
arguments = parser.parse_args()

rows = []
for stage in ("base", "eco"):
    for mode in arguments.modes:
        path = arguments.reports / f"{stage}.{mode}.changed.txt"
        if not path.exists():
            print(f"changed_paths: FAIL, {path} is missing")
            sys.exit(1)
        for line in path.read_text().splitlines():
            words = line.split()
            if words and words[0] == "corner":
                values = dict(zip(words[2::2], words[3::2]))
                rows.append([stage, mode, words[1], values["changed_setup_wns"], values["changed_hold_wns"]])

headings = ["Layout", "Mode", "Corner", "Setup WNS", "Hold WNS"]
widths = [max(len(heading), *(len(row[index]) for row in rows)) for index, heading in enumerate(headings)]
print("Paths through the changed gates and their spares, times in ps")
print()
print("  ".join(heading.rjust(width) for heading, width in zip(headings, widths)))
for row in rows:
    print("  ".join(value.rjust(width) for value, width in zip(row, widths)))
