"""Bad and good inputs of the metal-only splice's test for moved wires.

Run: python3 tests/cases/metal_splice_split.py. An old wire that the router
gives back shorter or elsewhere must count as moved, but for an end pulled
back by TRIM and an end where a cut via of the stub stood. Exits 1 on the
first case that the test decides wrongly.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "eco"))
from metal_splice import TRIM, split  # noqa: E402

old = ("W", "M3", 60813, 30969, 60813, 31131, False)
freed = {(60813, 30969)}
cases = [
    ("unchanged", [old], set(), True),
    ("split where a branch joins", [("W", "M3", 60813, 30969, 60813, 31068, False),
                                    ("W", "M3", 60813, 31068, 60813, 31131, False)], set(), True),
    ("end pulled back by TRIM", [("W", "M3", 60813, 30969 + TRIM, 60813, 31131, False)], set(), True),
    ("shortened at a kept end", [("W", "M3", 60813, 31068, 60813, 31131, False)], set(), False),
    ("shortened at a freed end", [("W", "M3", 60813, 31068, 60813, 31131, False)], freed, True),
    ("shortened at the other end", [("W", "M3", 60813, 30969, 60813, 31068, False)], freed, False),
    ("gap inside the wire", [("W", "M3", 60813, 30969, 60813, 31000, False),
                             ("W", "M3", 60813, 31068, 60813, 31131, False)], freed, False),
    ("moved to another track", [("W", "M3", 60849, 30969, 60849, 31131, False)], freed, False),
    ("taken away", [], freed, False),
]
status = 0
for name, added, points, expected in cases:
    kept = split(old, added, points)
    verdict = "ok  " if kept == expected else "FAIL"
    status |= kept != expected
    print(f"{verdict} {name}: {'kept' if kept else 'moved'}")
sys.exit(status)
