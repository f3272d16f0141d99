import re
import sys
from collections import Counter

text = open(sys.argv[1]).read()
masters = Counter(re.findall(r"^\s+(\w+_ASAP7_75t_\w+|fakeregfile_\w+)\s+\S+\s*\(", text, re.M))
cells = sum(count for master, count in masters.items() if not master.startswith("fakeregfile"))
buffers = sum(count for master, count in masters.items() if re.match(r"(BUF|HB)", master))
flops = sum(count for master, count in masters.items() if re.match(r"(DFF|SDF)", master))
clock_gates = sum(count for master, count in masters.items() if master.startswith("ICG"))
ties = sum(count for master, count in masters.items() if master.startswith("TIE"))
by_vt = Counter()
for master, count in masters.items():
    if "_ASAP7_75t_" in master:
        by_vt[master.rsplit("_", 1)[1]] += count
flop_vts = sorted({master.rsplit("_", 1)[1] for master in masters if re.match(r"(DFF|SDF)", master)})

print(f"cells {cells}")
print(f"logic cells without buffers {cells - buffers}")
print(f"buffers {buffers}")
print(f"flops {flops}")
print(f"clock gates {clock_gates}")
print(f"tie cells {ties}")
print(f"macros {sum(count for master, count in masters.items() if master.startswith('fakeregfile'))}")
for vt in ("L", "SL", "R"):
    print(f"threshold {vt} {by_vt[vt]} ({100.0 * by_vt[vt] / max(cells, 1):.1f} %)")
print(f"flop thresholds {' '.join(flop_vts)}")
