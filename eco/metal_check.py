#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

import metal_def

NEW_LAYERS = {"M2", "M3", "M4", "VIA12", "VIA23", "VIA34"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--cuts", required=True)
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    edits = json.load(open(arguments.edits))
    cuts = json.load(open(arguments.cuts))
    base = metal_def.Def(arguments.base)
    final = metal_def.Def(arguments.final)
    placed = metal_def.read_components(final)
    cells = metal_def.read_cell_pins()
    vias = metal_def.read_vias()
    failures = []

    # OUTSIDE NETS
    if base.head != final.head or base.tail != final.tail:
        failures.append("the text outside NETS differs")
    new_nets = list(edits["new_nets"])
    if final.order != base.order + new_nets:
        failures.append("the net list differs beyond the new nets")

    # NET BY NET
    rows = []
    high = 0
    for name in final.order:
        after = final.nets[name]
        before = base.nets.get(name)
        if before == after:
            continue
        if name not in edits["nets"] and name not in edits["new_nets"]:
            failures.append(f"{name}: changed without an edit")
            continue
        old = Counter(metal_def.net_elements(before)) if before else Counter()
        new = Counter(metal_def.net_elements(after))
        lost = old - new
        gained = new - old
        high += sum(1 for e in list(lost) + list(gained) if not metal_def.is_low(e))

        # pins
        old_pins = set(metal_def.connections_of(before)) if before else set()
        new_pins = set(metal_def.connections_of(after))
        edit = edits["nets"].get(name, {"add": edits["new_nets"].get(name, []), "remove": []})
        if new_pins - old_pins != {tuple(p) for p in edit["add"]} or \
                old_pins - new_pins != {tuple(p) for p in edit["remove"]}:
            failures.append(f"{name}: pins differ from the edit")

        # shapes
        # A stub element that the branch draws again counts as kept.
        expected = Counter(cuts.get(name, []))
        extra = Counter(metal_def.element_text(e) for e in lost.elements()) - expected
        if extra:
            failures.append(f"{name}: lost {sum(extra.values())} elements outside its stub, first {list(extra)[0]}")
        if any(not metal_def.is_low(e) for e in lost):
            failures.append(f"{name}: a cut reaches above M4")
        off = [e for e in gained if e[1] not in NEW_LAYERS]
        if off:
            failures.append(f"{name}: {len(off)} new elements off M2 to M4, first {off[0]}")
        pins = {c: metal_def.pin_rects(placed, cells, *c) for c in new_pins}
        if not metal_def.connected(list(new.elements()), pins, vias):
            failures.append(f"{name}: the metal does not join every pin")

        layers = defaultdict(lambda: [0, 0])
        for element in gained.elements():
            layers[element[1]][0] += metal_def.wire_length(element)
        for element in lost.elements():
            layers[element[1]][1] += metal_def.wire_length(element)
        rows.append((name, "new" if before is None else "changed", sum(gained.values()), sum(lost.values()),
                     sum(v[0] for v in layers.values()) / 1000, sum(v[1] for v in layers.values()) / 1000,
                     " ".join(f"{layer}" for layer in sorted(layers))))
    if high:
        failures.append(f"{high} elements on M5 to M9 or V4 to V9 changed")

    # ROUTER VIOLATIONS
    violations = sum(1 for line in open(arguments.drc) if re.match(r"\s*violation type", line))
    if violations:
        failures.append(f"the router left {violations} violations")

    # REPORT
    with open(arguments.report, "w") as file:
        file.write("net\tkind\telements added\telements removed\tadded um\tremoved um\tlayers\n")
        for row in rows:
            file.write("%s\t%s\t%d\t%d\t%.3f\t%.3f\t%s\n" % row)
        file.write("\nspare\tmaster\tfunction\tx um\ty um\tserves\tdistance um\n")
        for spare in edits["spares"]:
            file.write("%s\t%s\t%s\t%.3f\t%.3f\t%s\t%.2f\n" % (
                spare["cell"], spare["master"], spare["function"], *spare["position_um"], spare["serves"],
                spare["distance_um"]))
        for move in edits["revision"]:
            file.write("%s\t%s\trevision bit\t\t\t%s\t%.2f\n" % (
                move["to"], move["to_master"], move["bit"], move["distance_um"]))
        file.write("\nnets changed: %d, new nets: %d, M5 to M9 and V4 to V9 elements changed: %d, "
                   "router violations: %d\n" % (sum(1 for r in rows if r[1] == "changed"),
                                                sum(1 for r in rows if r[1] == "new"), high, violations))
        file.write("text outside NETS identical: %s\n" % (base.head == final.head and base.tail == final.tail))
        file.write("result: %s\n" % ("FAIL" if failures else "PASS"))
        for line in failures:
            file.write("  %s\n" % line)
    print(open(arguments.report).read(), end="")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
