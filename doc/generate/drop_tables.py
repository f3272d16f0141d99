"""The static drop table of the integration reference, from the sign-off reports of both levels in both workloads.

    python3 doc/generate/drop_tables.py --slice-func R --slice-memtest R --top-func R --top-memtest R --runs RUNS \
      --output doc/generated/drop.rst

Each R is a sign-off report.json whose ir check judged drop/VDD and drop/VSS. The sum of the two shares is each
rail's slice figure plus its top figure in the same workload.
"""
import argparse
import json
import os
import re
import sys

from tables import InputError, checksum, header, list_table, need, write

LIMITS = {"slice": 1.0, "top": 2.0, "both": 3.0}


def drops(path):
    report = json.load(open(need(path)))
    check = report.get("checks", {}).get("ir")
    if not check:
        raise InputError(f"{path} has no ir check")
    found = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
    if set(found) != {"VDD", "VSS"}:
        raise InputError(f"{path} judged {sorted(found)}, not VDD and VSS")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in ("slice-func", "slice-memtest", "top-func", "top-memtest"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--runs", default="")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    paths = [arguments.slice_func, arguments.slice_memtest, arguments.top_func, arguments.top_memtest]
    try:
        figures = {(level, workload): drops(path) for (level, workload), path in
                   zip([("slice", "func"), ("slice", "memtest"), ("top", "func"), ("top", "memtest")], paths)}
    except InputError as error:
        print(f"drop tables: {error}", file=sys.stderr)
        return 1
    names = {"func": "functional", "memtest": "memory test"}
    rows = []
    for level, analysis in (("slice", "sign-off drop, fed at the supply crossings"),
                            ("top", "sign-off drop, fed at the M9 pins, each slice's power at the crossings")):
        for workload in ("func", "memtest"):
            drop = figures[(level, workload)]
            rows.append([level, f"{analysis}, {names[workload]}", f"{drop['VDD']:.2f}%", f"{drop['VSS']:.2f}%",
                         f"{LIMITS[level]:.1f}%"])
    for workload in ("func", "memtest"):
        total = {rail: figures[("slice", workload)][rail] + figures[("top", workload)][rail] for rail in ("VDD", "VSS")}
        rows.append(["both", f"slice and top shares added, {names[workload]}", f"{total['VDD']:.2f}%",
                     f"{total['VSS']:.2f}%", f"{LIMITS['both']:.1f}%"])
    lines = header("doc/generate/drop_tables.py", arguments.runs, [])[:-1]
    lines += [f".. {os.path.basename(os.path.dirname(path))}/report.json sha256 {checksum(path)}" for path in paths] + [""]
    lines += list_table("Static drop", ["Level", "Analysis", "VDD", "VSS", "Limit"], rows, widths=[10, 50, 13, 13, 14])
    write(arguments.output, lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
