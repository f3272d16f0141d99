import argparse
import os
import sys


def read_result(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) < 4:
            continue
        kind = words[3]
        if kind == "setup_wns":
            figures.update(zip(words[3::2], words[4::2]))
        elif kind.startswith(("inside_", "same_", "registers_")):
            figures[kind] = words[4]
            figures[kind + "_path"] = " ".join(words[5:])
        elif kind in ("seconds", "annotation"):
            figures[kind] = words[4]
    return figures


def number(text):
    return None if text in (None, "none") else float(text)


def main():
    parser = argparse.ArgumentParser(description="table and verdict of the flat timing runs")
    parser.add_argument("--flat", required=True, help="folder of the flat results, MODE.CORNER.txt")
    parser.add_argument("--alone", required=True, help="folder of the slice's own results")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    misses = []
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            found = {}
            for level, folder in (("flat", arguments.flat), ("slice", arguments.alone)):
                path = os.path.join(folder, f"{mode}.{corner}.txt")
                if not os.path.exists(path):
                    misses.append(f"no result {path}")
                    found[level] = {}
                    continue
                found[level] = read_result(path)
                for key in ("setup_wns", "hold_wns", "inside_setup", "inside_hold"):
                    if key not in found[level]:
                        misses.append(f"{path} lacks {key}")
            rows.append((mode, corner, found["flat"], found["slice"]))

    print("flat, all paths and between registers only (ps)")
    print(f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} "
          f"{'reg setup':>10} {'reg hold':>9} {'seconds':>8}")
    for mode, corner, flat, _ in rows:
        print(f"{mode:8} {corner:6} {flat.get('setup_wns', '-'):>10} {flat.get('setup_tns', '-'):>10} "
              f"{flat.get('hold_wns', '-'):>9} {flat.get('hold_tns', '-'):>9} {flat.get('registers_setup', '-'):>10} "
              f"{flat.get('registers_hold', '-'):>9} {flat.get('seconds', '-'):>8}")
        for key in ("setup_wns", "hold_wns", "setup_tns", "hold_tns"):
            value = number(flat.get(key))
            if value is not None and value < 0:
                misses.append(f"{mode} {corner} {key.replace('_', ' ')} {value:g} ps")

    print()
    print("worst paths inside one slice, flat and in the slice alone (ps)")
    print(f"{'mode':8} {'corner':6} {'side':6} {'flat':>7} {'same path alone':>16} {'worst alone':>12}")
    for mode, corner, flat, alone in rows:
        for side in ("setup", "hold"):
            print(f"{mode:8} {corner:6} {side:6} {flat.get('inside_' + side, '-'):>7} "
                  f"{alone.get('same_' + side, '-'):>16} {alone.get('inside_' + side, '-'):>12}")
            value = number(flat.get("inside_" + side))
            if value is not None and value < 0:
                misses.append(f"{mode} {corner} {side} inside a slice {value:g} ps")
    print()
    for mode, corner, flat, _ in rows:
        for where in ("inside", "registers"):
            for side in ("setup", "hold"):
                if flat.get(f"{where}_{side}_path"):
                    print(f"{mode} {corner} worst {side} {where}: {flat[f'{where}_{side}_path']}")

    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print(f"flat_timing: FAIL, {len(misses)} misses")
        return 1
    print("flat_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
