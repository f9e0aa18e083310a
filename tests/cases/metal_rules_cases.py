"""Writes the good and the bad input of the metal rules check.

Run: python3 tests/cases/metal_rules_cases.py GOOD.gds BAD.gds (klayout's
Python module). Both hold the same shapes but where the bad one breaks a
rule of checks/metal_rules.drc:

- an M7 strap 0.64 um wide (20 times 32 nm, rule M7.W.3), where the good
  input has 0.544 um;
- an M5 strap 0.168 um wide (7 times 24 nm, rule M5.W.4), where the good
  input has 0.12 um;
- an M2 line's tip 20 nm from the side of a long M2 line (rule M2.S.2),
  where the good input leaves 30 nm;
- two M3 tips 25 nm apart (rule M3.S.4), where the good input leaves 40 nm.
"""

import sys

import klayout.db as db


def write(path, bad):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("metal_rules_case")

    def box(layer, left, bottom, right, top_edge):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(left, bottom, right, top_edge))

    # M7 and M5 straps, 10 um long
    box(70, 1.0, 0.0, 1.0 + (0.64 if bad else 0.544), 10.0)
    box(50, 3.0, 0.0, 3.0 + (0.168 if bad else 0.12), 10.0)
    # M2: a long horizontal line and a vertical stub whose tip faces it
    box(20, 0.0, 12.0, 4.0, 12.018)
    gap = 0.020 if bad else 0.030
    box(20, 2.0, 12.018 + gap, 2.018, 12.5)
    # M3: two vertical lines on one track, tip to tip
    gap = 0.025 if bad else 0.040
    box(30, 5.0, 12.0, 5.018, 13.0)
    box(30, 5.0, 13.0 + gap, 5.018, 14.0)
    layout.write(path)


write(sys.argv[1], bad=False)
write(sys.argv[2], bad=True)
