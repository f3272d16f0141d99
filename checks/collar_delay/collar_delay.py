import argparse
import statistics
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description="judges the delay that each collar adds to the macro inputs")
    parser.add_argument("--table", required=True, help="the timer's table of macro input pins")
    parser.add_argument("--limit", type=float, default=35.0, help="ps")
    parser.add_argument("--name", default="collar_delay")
    arguments = parser.parse_args()

    def fail(reason):
        print(f"{arguments.name}: FAIL, {reason}")
        return 1

    try:
        lines = [line.split() for line in open(arguments.table) if line.strip()]
    except OSError as error:
        return fail(error)
    kinds = defaultdict(list)
    done = None
    for words in lines:
        if words[0] == "done" and len(words) == 2:
            done = int(words[1])
        elif words[0] == "collar" and len(words) == 6:
            kinds["collar"].append((max(float(words[3]), float(words[4])), words[1], int(words[5])))
        elif words[0] in ("clock", "tied", "constant", "undriven", "uncollared", "untimed"):
            kinds[words[0]].append(words[1:])
        else:
            return fail(f"cannot read the line {' '.join(words)!r} of {arguments.table}")
    if done is None:
        return fail("the timing run did not finish")
    measured = sorted(kinds["collar"], reverse=True)
    if done != len(measured) or not measured:
        return fail(f"{len(measured)} pins in the table, {done} measured")

    misses = []
    for kind, reason in (("undriven", "has no single driver"), ("uncollared", "is not driven by a collar"),
                         ("untimed", "has no timed path from its collar")):
        for entry in kinds[kind]:
            misses.append(f"{entry[0]} {reason}")
    over = [entry for entry in measured if entry[0] > arguments.limit]
    for delay, pin, _ in over[:20]:
        misses.append(f"{pin} {delay:.1f} ps")
    extra = sum(1 for entry in measured if entry[2] > 2)

    by_macro = defaultdict(list)
    for delay, pin, _ in measured:
        by_macro[pin.split("/")[0]].append(delay)
    print(f"{'macro':32} {'pins':>5} {'worst ps':>9} {'over':>5}")
    for macro, delays in sorted(by_macro.items()):
        print(f"{macro:32} {len(delays):5d} {max(delays):9.1f} {sum(1 for d in delays if d > arguments.limit):5d}")
    print(f"pins left out: {len(kinds['clock'])} clocks, {len(kinds['tied'])} tied to a constant, "
          f"{len(kinds['constant'])} with a constant functional input; {extra} paths with more than two cells")
    for miss in misses:
        print(f"miss: {miss}")
    worst, pin, _ = measured[0]
    median = statistics.median(entry[0] for entry in measured)
    figure = f"worst {worst:.1f} ps at {pin}, median {median:.1f} ps, {len(over)} of {len(measured)} pins over " \
             f"{arguments.limit:g} ps"
    if misses:
        return fail(figure)
    print(f"{arguments.name}: PASS, {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
