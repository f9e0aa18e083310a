#!/usr/bin/env python3
import argparse
import copy
import json
import random
import re
import sys

import cones
import metal_def
from metal_cones import solve

# FUNCTIONS
# Each form gives the new state from the old data net d and a tapped net r,
# with the ways that spare kinds build it. The wiring names each cell's
# inputs: d, r, the output of an earlier cell of the way (by its index), or
# the group's tie net.
FORMS = [
    ("d & r", lambda d, r, mask: d & r, "(and {d} {r})",
     [[("AO22", {"A1": "d", "A2": "r", "B1": "tie", "B2": "tie"})],
      [("NAND2", {"A": "d", "B": "r"}), ("INV", {"A": 0})]]),
    ("d | r", lambda d, r, mask: d | r, "(or {d} {r})",
     [[("AO22", {"A1": "d", "A2": "d", "B1": "r", "B2": "r"})],
      [("NOR2", {"A": "d", "B": "r"}), ("INV", {"A": 0})]]),
    ("d & !r", lambda d, r, mask: d & (mask ^ r), "(and {d} (not {r}))",
     [[("INV", {"A": "d"}), ("NOR2", {"A": 0, "B": "r"})]]),
    ("d | !r", lambda d, r, mask: d | (mask ^ r), "(or {d} (not {r}))",
     [[("INV", {"A": "d"}), ("NAND2", {"A": 0, "B": "r"})]]),
]

# A second cell costs as much wire as this, in database units, so that a
# one-cell way wins unless a two-cell way is that much nearer.
CELL_COST = 4000
OUTPUT_PIN = {"AO22": "Y", "NOR2": "Y", "INV": "Y", "NAND2": "Y"}


def kind_of(master):
    match = re.match(r"(AO22|AOI22|OAI22|NAND2|NOR2|INV|XOR2|BUF)x", master)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--change", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--def", dest="definition", required=True, help="routed DEF of the base")
    parser.add_argument("--changed", required=True, help="changed points")
    parser.add_argument("--settings", required=True, help="settings with the revision tie pattern")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--exclude", nargs="*", default=[], help="spare cells not to use")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout-ms", type=int, default=20000)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    library = cones.read_liberty(arguments.liberty)
    base_netlist = cones.Netlist(arguments.base)
    change_netlist = cones.Netlist(arguments.change)
    cones.align_register_names(base_netlist, change_netlist)
    seed_values = {}
    base = cones.Design(base_netlist, library, seed_values)
    change = cones.Design(change_netlist, library, seed_values)
    changed = json.load(open(arguments.changed))["changed"]
    settings = open(arguments.settings).read()
    revision_pattern = re.compile(re.search(r"set revision_tie_pattern \{(.*)\}", settings).group(1))

    # LAYOUT
    definition = metal_def.Def(arguments.definition)
    placed = {metal_def.plain_name(name): item for name, item in metal_def.read_components(definition).items()}
    def_names = {metal_def.plain_name(name): name for name in metal_def.read_components(definition)}
    cells = metal_def.read_cell_pins()
    net_names = {metal_def.plain_name(name): name for name in definition.order}
    low_nets = set()
    unwired_nets = set()
    for name in definition.order:
        entry = definition.nets[name]
        header = metal_def.split_entry(entry)[0]
        if "USE SIGNAL" not in header or "NONDEFAULTRULE" in header:
            continue
        elements = metal_def.net_elements(entry)
        if elements and all(metal_def.is_low(element) for element in elements):
            low_nets.add(metal_def.plain_name(name))
        elif not elements:
            unwired_nets.add(metal_def.plain_name(name))

    def pin_point(instance, pin):
        def_placed = {def_names[instance]: placed[instance]}
        return metal_def.center(metal_def.pin_rects(def_placed, cells, def_names[instance], pin))

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    # EDITS
    # The base netlist is edited in a copy, and the edits are kept per net
    # for the layout: pins that join, pins that leave, and new nets.
    edited = copy.copy(base_netlist)
    edited.instances = dict(base_netlist.instances)
    net_edits = {}
    new_nets = {}
    spares_used = []

    def connect(instance, pin, net):
        cell, pins = edited.instances[instance]
        pins = dict(pins)
        old = pins.get(pin, [None])[0]
        if old is not None:
            if old in new_nets:
                new_nets[old].remove([instance, pin])
            else:
                net_edits.setdefault(old, {"add": [], "remove": []})["remove"].append([instance, pin])
        if net in new_nets:
            new_nets[net].append([instance, pin])
        else:
            net_edits.setdefault(net, {"add": [], "remove": []})["add"].append([instance, pin])
        pins[pin] = [net]
        edited.instances[instance] = (cell, pins)

    def new_net(name):
        new_nets[name] = []
        return name

    # REVISION BITS
    # A bit's tie cell whose value the change turns gives its net to the
    # nearest free tie cell of the other value, whose output net has no load,
    # and takes that cell's net in turn, so both keep a net.
    def tie_output(cell):
        return "H" if cell.startswith("TIEHI") else "L"

    free_ties = {}
    for name, (cell, pins) in base_netlist.instances.items():
        if not cell.startswith(("TIEHI", "TIELO")) or revision_pattern.search(name):
            continue
        output_net = pins.get(tie_output(cell), [None])[0]
        if output_net is None or not base.loads.get(output_net):
            free_ties[name] = cell
    revision_moves = []
    for name, (cell, pins) in sorted(base_netlist.instances.items()):
        if not revision_pattern.search(name):
            continue
        other = name.replace("g_low", "g_high") if "g_low" in name else name.replace("g_high", "g_low")
        if name in change_netlist.instances or other not in change_netlist.instances:
            continue
        wanted = "TIEHI" if cell.startswith("TIELO") else "TIELO"
        output = "L" if cell.startswith("TIELO") else "H"
        net = pins[output][0]
        here = pin_point(name, output)
        partners = sorted((distance(here, placed[tie][1:3]), tie) for tie, master in free_ties.items()
                          if master.startswith(wanted))
        if not partners:
            raise SystemExit(f"no free {wanted} cell for {name}")
        partner = partners[0][1]
        del free_ties[partner]
        partner_pin = tie_output(wanted)
        partner_net = base_netlist.instances[partner][1].get(partner_pin, [None])[0]
        connect(partner, partner_pin, net)
        if partner_net is not None:
            connect(name, output, partner_net)
        else:
            edited.instances[name] = (cell, {})
            net_edits[net]["remove"].append([name, output])
        revision_moves.append({"bit": name, "net": net, "from": cell, "to": partner,
                               "to_master": base_netlist.instances[partner][0],
                               "distance_um": distance(here, pin_point(partner, "H" if wanted == "TIEHI" else "L")) / 1000})

    edited_design = cones.Design(edited, library, seed_values)
    left = [item for item in changed
            if edited_design.value(item["base_net"]) != change.value(item["change_net"])]

    # FREE SPARES
    # A spare is a logic cell whose every input sits on a tie net and whose
    # outputs are open. Its group is the tie net.
    tie_nets = {pins["L"][0] for name, (cell, pins) in base_netlist.instances.items()
                if cell.startswith("TIELO") and "L" in pins and not revision_pattern.search(name)}
    free = []
    for name, (cell, pins) in base_netlist.instances.items():
        kind = kind_of(cell)
        if kind is None or name not in placed or name in arguments.exclude:
            continue
        inputs = library[cell]["inputs"]
        outputs = library[cell]["outputs"]
        if any(pin in pins for pin in outputs):
            continue
        nets = {pins[pin][0] for pin in inputs if pin in pins}
        if len(nets) == 1 and nets <= tie_nets and all(pin in pins for pin in inputs):
            free.append({"name": name, "master": cell, "kind": kind, "tie": nets.pop(),
                         "point": metal_def.center([(None, placed[name][1], placed[name][2],
                                                     placed[name][1] + cells[cell]["size"][0],
                                                     placed[name][2] + cells[cell]["size"][1])])})
    groups = {}
    for spare in free:
        groups.setdefault(spare["tie"], []).append(spare)

    # TAPPED NETS
    # Candidates are signal nets routed at M4 or below, so that the router
    # can add a branch and keep every old wire. Values of every such net are
    # taken once.
    candidates = []
    for net in base.driver:
        if net in low_nets and net not in tie_nets and base.driver[net][0] != "port":
            candidates.append((net, base.value(net)))

    # A match by value is proved on the base's cones before it is used.
    form_solver = cones.Solver({"L": base, "E": change}, arguments.timeout_ms)

    def proved(text, old_net, tap, change_net):
        term = text.format(d=form_solver.define("L", old_net), r=form_solver.define("L", tap))
        new = form_solver.define("E", change_net)
        form_solver.send(f"(push 1) (assert (not (= {new} {term}))) (check-sat) (pop 1)")
        form_solver.process.stdin.flush()
        return form_solver.process.stdout.readline().strip() == "unsat"

    # REGISTERS
    mask = cones.MASK
    mapped = []
    counter = 0
    for item in left:
        flop, pin = item["instance"], item["pin"]
        cell, pins = base_netlist.instances.get(flop, (None, None))
        if cell is None or not cell.startswith(("SDF", "DFF")) or pin != "D":
            raise SystemExit(f"{flop}/{pin} is changed and is not a register input")
        old_net = item["base_net"]
        old_value = base.value(old_net)
        target = change.value(item["change_net"])
        flop_point = pin_point(flop, "D")
        best = None
        for form, function, text, ways in FORMS:
            nets = [(net, value) for net, value in candidates if net != old_net
                    and function(old_value, value, mask) == target]
            places = {net: [pin_point(*load) for load in base.loads.get(net, []) + [base.driver[net]]
                            if load[0] in placed] for net, _ in nets}
            answers = {}
            if not nets:
                continue
            for wiring in ways:
                for tie, members in groups.items():
                    pool = list(members)
                    chosen = []
                    for kind, _ in wiring:
                        match = [spare for spare in pool if spare["kind"] == kind]
                        if not match:
                            break
                        spare = min(match, key=lambda s: distance(s["point"], flop_point))
                        pool.remove(spare)
                        chosen.append(spare)
                    if len(chosen) != len(wiring):
                        continue
                    # The tapped net is the nearest one that the solver proves.
                    group_point = chosen[-1]["point"]
                    reach = sorted((min(distance(group_point, point) for point in places[net]), net)
                                   for net, _ in nets if places[net])
                    for tap_distance, tap in reach:
                        if tap not in answers:
                            answers[tap] = proved(text, old_net, tap, item["change_net"])
                        if answers[tap]:
                            break
                    else:
                        continue
                    cost = (distance(group_point, flop_point) + tap_distance + CELL_COST * (len(wiring) - 1),)
                    if best is None or cost < best[0]:
                        best = (cost, form, wiring, chosen, tap)
        if best is None:
            raise SystemExit(f"no spare form maps {flop}/{pin}")
        cost, form, wiring, chosen, tap = best
        for spare in chosen:
            groups[spare["tie"]].remove(spare)

        # wiring of the chosen cells, output of the last onto the flop
        outputs = []
        for index, ((kind, inputs), spare) in enumerate(zip(wiring, chosen)):
            counter += 1
            output = new_net(f"metal_eco_{counter}")
            connect(spare["name"], OUTPUT_PIN[kind], output)
            for input_pin, source in inputs.items():
                if source == "d":
                    connect(spare["name"], input_pin, old_net)
                elif source == "r":
                    connect(spare["name"], input_pin, tap)
                elif isinstance(source, int):
                    connect(spare["name"], input_pin, outputs[source])
            outputs.append(output)
        connect(flop, "D", outputs[-1])
        for spare in chosen:
            spares_used.append({"cell": spare["name"], "master": spare["master"], "function": form,
                                "position_um": [round(spare["point"][0] / 1000, 3), round(spare["point"][1] / 1000, 3)],
                                "serves": flop, "distance_um": round(distance(spare["point"], flop_point) / 1000, 3)})
        mapped.append({"register": flop, "old_net": old_net, "tapped_net": tap, "function": form,
                       "cells": [spare["name"] for spare in chosen]})

    # PROOF
    # Every changed point of the edited base against the patched synthesis,
    # then every point by value.
    edited_design = cones.Design(edited, library, seed_values)
    solver = cones.Solver({"L": edited_design, "E": change}, arguments.timeout_ms)
    edited_points = edited_design.points()
    for item in changed:
        point = (item["instance"], item["pin"])
        answer = solve(solver, edited_points[point], item["change_net"])
        if answer != "unsat":
            raise SystemExit(f"{point[0]}/{point[1]}: the mapped function is not proved ({answer})")
    differ = [point for point, net in change.points().items()
              if edited_design.value(edited_points[point]) != change.value(net)]
    if differ:
        raise SystemExit(f"{len(differ)} points differ by value after the mapping, first {differ[0]}")

    # OUTPUT
    # Names as the DEF writes them.
    def def_pin(entry):
        return [def_names[entry[0]], entry[1]]

    result = {
        "nets": {net_names[net]: {"add": [def_pin(p) for p in edit["add"]],
                                  "remove": [def_pin(p) for p in edit["remove"]]}
                 for net, edit in net_edits.items()},
        "new_nets": {net: [def_pin(p) for p in pins] for net, pins in new_nets.items()},
        "registers": mapped,
        "revision": revision_moves,
        "spares": spares_used,
        "proved": len(changed),
    }
    for net, edit in result["nets"].items():
        if metal_def.plain_name(net) not in low_nets | unwired_nets and edit["add"]:
            raise SystemExit(f"tapped net {net} has wiring above M4")
    with open(arguments.output, "w") as file:
        json.dump(result, file, indent=1)
    with open(arguments.report, "w") as file:
        file.write(f"changed points proved after mapping: {len(changed)}\n")
        for move in revision_moves:
            file.write(f"revision {move['bit']}: net {move['net']} from its {move['from']} to "
                       f"{move['to']} ({move['to_master']}, {move['distance_um']:.2f} um)\n")
        for item in mapped:
            file.write(f"register {item['register']}: {item['function']} with d = {item['old_net']}, "
                       f"r = {item['tapped_net']}, cells {' '.join(item['cells'])}\n")
        for spare in spares_used:
            file.write(f"spare {spare['cell']} {spare['master']} at {spare['position_um'][0]:.3f} "
                       f"{spare['position_um'][1]:.3f} um for {spare['serves']}, {spare['distance_um']:.2f} um\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
