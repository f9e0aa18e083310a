#!/usr/bin/env python3
import argparse
import json
from collections import Counter

import metal_def


def statement_text(line):
    text = line.strip()
    for lead in ("+ ROUTED ", "NEW "):
        if text.startswith(lead):
            text = text[len(lead):]
    return text.rstrip(";").strip()


def split_header(entry):
    for index, line in enumerate(entry):
        if line.strip().startswith("+ ROUTED"):
            return entry[:index], entry[index:]
    return entry, []


def finish(lines):
    lines = [line.rstrip().rstrip(";").rstrip() for line in lines]
    lines[-1] += " ;"
    return lines


# A line end that the router pulls back to a new via, in database units:
# half of an M2 to M4 track's width.
TRIM = 9


def split(wire, added, freed=()):
    """True where pieces on the same track cover the old wire, but for an end pulled back by TRIM at most.

    An end at a freed point, where a cut via of the stub stood, may be left
    uncovered to any length, since nothing joins it there any more; at least
    one piece must remain.
    """
    if wire[0] != "W":
        return False
    _, layer, x1, y1, x2, y2, _ = wire
    if y1 == y2:
        pieces = sorted((e[2], e[4]) for e in added if e[0] == "W" and e[1] == layer
                        and e[3] == e[5] == y1 and x1 <= e[2] and e[4] <= x2)
        start, end = x1, x2
    else:
        pieces = sorted((e[3], e[5]) for e in added if e[0] == "W" and e[1] == layer
                        and e[2] == e[4] == x1 and y1 <= e[3] and e[5] <= y2)
        start, end = y1, y2
    start_free = bool(pieces) and (x1, y1) in freed
    end_free = bool(pieces) and (x2, y2) in freed
    reach = start
    for low, high in pieces:
        if low > reach and not (reach == start and (low - start <= TRIM or start_free)):
            return False
        reach = max(reach, high)
    return reach >= end - TRIM or end_free


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--cuts", required=True)
    parser.add_argument("--routed", required=True, help="the routed scratch DEF")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    edits = json.load(open(arguments.edits))
    cuts = json.load(open(arguments.cuts))
    definition = metal_def.Def(arguments.definition)
    routed = metal_def.Def(arguments.routed)
    vias = metal_def.read_vias()

    # CHANGED NETS
    for name, edit in edits["nets"].items():
        header, body = split_header(definition.nets[name])
        stub = Counter(cuts[name])
        statements = []
        kept = []
        for line in body:
            elements = metal_def.path_elements(statement_text(line))
            texts = [metal_def.element_text(e) for e in elements]
            if not any(stub[text] for text in texts):
                statements.append(statement_text(line))
                kept.extend(elements)
                continue
            for element, text in zip(elements, texts):
                if stub[text]:
                    stub[text] -= 1
                else:
                    statements.append(text)
                    kept.append(element)
        if sum(stub.values()):
            raise SystemExit(f"{name}: stub elements not found: {sorted(stub.elements())}")

        # connections
        for instance, pin in edit["remove"]:
            target = " ( %s %s )" % (instance, pin)
            lines = [i for i, line in enumerate(header) if target in line]
            if not lines:
                raise SystemExit(f"{instance}/{pin} is not on {name}")
            header[lines[0]] = header[lines[0]].replace(target, "", 1)
        added = "".join(" ( %s %s )" % tuple(pin) for pin in edit["add"])
        marked = [i for i, line in enumerate(header) if " + USE SIGNAL" in line]
        if marked:
            header[marked[0]] = header[marked[0]].replace(" + USE SIGNAL", added + " + USE SIGNAL", 1)
        else:
            header[-1] = header[-1].rstrip(" ;") + added

        # branches
        # The router's own copy of the net holds the old wires and the branch.
        # Every old wire and via must come back unchanged, or a wire split in
        # pieces where the branch joins it, and the old wire is kept whole. A
        # line end may come back pulled to a new via by TRIM, and an end where
        # a cut via of the stub stood may come back shorter by any length: the
        # old wire is kept whole there too. The router also
        # redraws minimum-area patches of old metal: the old patches are kept,
        # and a new patch is taken only where it touches the branch. What lies
        # inside old metal is dropped.
        if edit["add"]:
            after = Counter(metal_def.net_elements(routed.nets[name]))
            before = Counter(kept)
            added = list((after - before).elements())
            freed = {(e[2], e[3]) for text in cuts[name] for e in metal_def.path_elements(text) if e[0] == "V"}
            moved = [e for e in (before - after).elements() if e[0] != "R" and not split(e, added, freed)]
            if moved:
                raise SystemExit(f"{name}: the router moved {len(moved)} old wires or vias, first {moved[0]}")
            old_rects = [r for e in kept if e[0] != "V" for r in metal_def.element_layers(e, vias)]
            branch_rects = [r for e in added if e[0] != "R" for r in metal_def.element_layers(e, vias)]
            for element in added:
                if element[0] == "R" and not any(metal_def.touch(r, b) for r in metal_def.element_layers(element, vias)
                                                 for b in branch_rects):
                    continue
                if element[0] != "V" and all(
                        any(r[0] == o[0] and o[1] <= r[1] and o[2] <= r[2] and r[3] <= o[3] and r[4] <= o[4]
                            for o in old_rects)
                        for r in metal_def.element_layers(element, vias)):
                    continue
                statements.append(metal_def.element_text(element))
        lines = [("      + ROUTED " if i == 0 else "      NEW ") + text for i, text in enumerate(statements)]
        definition.nets[name] = finish(header + lines)

    # NEW NETS
    for name, connections in edits["new_nets"].items():
        paths = metal_def.split_entry(routed.nets[name])[1]
        lines = ["    - %s%s + USE SIGNAL" % (name, "".join(" ( %s %s )" % tuple(c) for c in connections))]
        lines += [("      + ROUTED " if i == 0 else "      NEW ") + path for i, path in enumerate(paths)]
        definition.nets[name] = finish(lines)
        definition.order.append(name)

    definition.write(arguments.output)
    print("splice: %d nets rewritten, %d new nets" % (len(edits["nets"]), len(edits["new_nets"])))


if __name__ == "__main__":
    main()
