#!/usr/bin/env python3
import argparse
import json

import metal_def


def special_text(name, connections, elements, vias):
    lines = ["    - %s%s" % (name, "".join(" ( %s %s )" % c for c in connections))]
    placed = [e for e in elements if e[0] == "V"]
    for index, element in enumerate(placed):
        _, via, x, y = element
        layer = metal_def.element_text(element).split()[0]
        lead = "      + ROUTED" if index == 0 else "      NEW"
        lines.append("%s %s 0 ( %d %d ) %s" % (lead, layer, x, y, via))
    for element in elements:
        if element[0] == "V":
            continue
        for layer, x1, y1, x2, y2 in metal_def.element_layers(element, vias):
            lines.append("      + RECT %s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2))
    lines.append("      + USE SIGNAL ;")
    return lines


def regular_text(name, connections, elements):
    lines = ["    - %s%s + USE SIGNAL" % (name, "".join(" ( %s %s )" % c for c in connections))]
    for index, element in enumerate(elements):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + metal_def.element_text(element))
    lines[-1] += " ;"
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--cuts", required=True, help="stub of every pin that leaves a net")
    arguments = parser.parse_args()

    edits = json.load(open(arguments.edits))
    definition = metal_def.Def(arguments.definition)
    placed = metal_def.read_components(definition)
    cells = metal_def.read_cell_pins()
    vias = metal_def.read_vias()

    # STUBS
    # Each pin that leaves takes the metal that served it alone. That metal
    # must lie at M4 or below, and the rest must still join the pins left.
    cuts = {}
    kept = {}
    for name, edit in edits["nets"].items():
        connections = metal_def.connections_of(definition.nets[name])
        if any(instance == "PIN" for instance, _ in connections):
            raise SystemExit(f"{name} reaches a block pin, which the stage does not cut or tap")
        pins = {c: metal_def.pin_rects(placed, cells, *c) for c in connections}
        elements = metal_def.net_elements(definition.nets[name])
        stub = []
        for leaving in map(tuple, edit["remove"]):
            removed, sound = metal_def.stub(elements, pins, leaving, vias)
            if not sound:
                raise SystemExit(f"{name}: cutting {leaving[0]}/{leaving[1]} leaves its other pins apart")
            if not all(metal_def.is_low(elements[i]) for i in removed):
                raise SystemExit(f"{name}: the stub of {leaving[0]}/{leaving[1]} reaches above M4")
            stub += [elements[i] for i in removed]
            elements = [e for i, e in enumerate(elements) if i not in set(removed)]
            del pins[leaving]
        cuts[name] = [metal_def.element_text(e) for e in stub]
        kept[name] = (
            [c for c in connections if list(c) not in edit["remove"]] + [tuple(p) for p in edit["add"]],
            elements)

    # NETS
    specials = []
    regular = []
    for name in definition.order:
        entry = definition.nets[name]
        if name in kept:
            connections, elements = kept[name]
            if edits["nets"][name]["add"]:
                regular.extend(regular_text(name, connections, elements))
            else:
                specials.extend(special_text(name, connections, elements, vias))
            continue
        specials.extend(special_text(name, metal_def.connections_of(entry), metal_def.net_elements(entry), vias))
    for name, connections in edits["new_nets"].items():
        regular.append("    - %s%s + USE SIGNAL ;" % (name, "".join(" ( %s %s )" % tuple(c) for c in connections)))

    # SPECIAL NETS
    power = definition.section("SPECIALNETS").split("\n")
    count = int(power[0].split()[1]) + sum(1 for line in specials if line.startswith("    - "))
    head = "\n".join(definition.head).replace(
        "\n".join(power), "\n".join(["SPECIALNETS %d ;" % count] + power[1:-1] + specials + ["END SPECIALNETS"]))
    with open(arguments.scratch, "w") as file:
        file.write(head + "\n")
        file.write("NETS %d ;\n" % sum(1 for line in regular if line.startswith("    - ")))
        file.write("\n".join(regular) + "\n")
        file.write("\n".join(definition.tail))
    with open(arguments.cuts, "w") as file:
        json.dump(cuts, file, indent=1)
    print("scratch: %d nets held, %d routed, %d stub elements cut" % (
        count - int(power[0].split()[1]), sum(1 for line in regular if line.startswith("    - ")),
        sum(len(stub) for stub in cuts.values())))


if __name__ == "__main__":
    main()
