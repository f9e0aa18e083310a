import re
import sys

# Every instance of a kit cell counts, but physical cells (taps, fill and
# decaps), which have no logic and are not in the specification's count.
instance = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S+\s*\(", re.M)
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")

counts = {}
for path in sys.argv[1:]:
    for name, vt in instance.findall(open(path).read()):
        if not physical.match(name):
            counts[vt] = counts.get(vt, 0) + 1

total = sum(counts.values())
share = 100.0 * counts.get("SL", 0) / total if total else 0.0
for vt in ("L", "R", "SL", "SRAM"):
    print("%-4s %7d  %5.1f%%" % (vt, counts.get(vt, 0), 100.0 * counts.get(vt, 0) / max(total, 1)))
verdict = "ok  " if total and share <= 25.0 else "FAIL"
print("%s  super-low Vt %.1f%% of %d cells, limit 25%%" % (verdict, share, total))
sys.exit(0 if verdict == "ok  " else 1)
