import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import layout  # noqa: E402

SUFFIXES = {"SLVT": "_ASAP7_75t_SL", "LVT": "_ASAP7_75t_L", "RVT": "_ASAP7_75t_R", "SRAM": "_ASAP7_75t_SRAM"}


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a placed or routed layout")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--name", default="vt_share")
    arguments = parser.parse_args()

    try:
        masters, _ = layout.read_lef(arguments.lef)
        design = layout.read_def(arguments.layout)
        counts = Counter()
        for name, component in design["components"].items():
            master = masters.get(component["master"])
            if master is None:
                raise layout.LayoutError(f"master {component['master']} of {name} is in no LEF")
            if master["class"].startswith("BLOCK") or master["class"].startswith(layout.PHYSICAL_CLASSES):
                continue
            threshold = [vt for vt, suffix in SUFFIXES.items() if component["master"].endswith(suffix)]
            if len(threshold) != 1:
                raise layout.LayoutError(f"{component['master']} of {name} has no known threshold")
            counts[threshold[0]] += 1
    except (layout.LayoutError, OSError, ValueError) as error:
        print(f"{arguments.name}: FAIL, {error}")
        return 1

    total = sum(counts.values())
    if not total:
        print(f"{arguments.name}: FAIL, {arguments.layout} holds no logic cell")
        return 1
    print(" ".join(f"{vt} {counts[vt]} ({100.0 * counts[vt] / total:.1f} %)" for vt in sorted(counts)))
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{arguments.name}: {verdict}, SLVT {share:.1f} % of {total} cells (limit {arguments.limit:g} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
