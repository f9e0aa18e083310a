#!/usr/bin/env python3
import argparse
import json
import random
import sys

import cones


def solve(solver, base_net, change_net):
    first = solver.define("L", base_net)
    second = solver.define("E", change_net)
    solver.send(f"(push 1) (assert (not (= {first} {second}))) (check-sat) (pop 1)")
    solver.process.stdin.flush()
    answer = solver.process.stdout.readline().strip()
    solver.queries[answer] += 1
    if answer not in ("sat", "unsat", "unknown"):
        raise SystemExit(f"solver answered '{answer}'")
    return answer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--change", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout-ms", type=int, default=20000)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    library = cones.read_liberty(arguments.liberty)
    base_netlist = cones.Netlist(arguments.base)
    change_netlist = cones.Netlist(arguments.change)
    renamed = cones.align_register_names(base_netlist, change_netlist)
    seed_values = {}
    base = cones.Design(base_netlist, library, seed_values)
    change = cones.Design(change_netlist, library, seed_values)
    solver = cones.Solver({"L": base, "E": change}, arguments.timeout_ms)

    # COMPARE POINTS
    base_points = base.points()
    change_points = change.points()
    changed = []
    open_points = []
    for point in sorted(change_points):
        net = change_points[point]
        if point not in base_points:
            raise SystemExit(f"{point[0]}/{point[1]} is new, which a metal change cannot add")
        base_net = base_points[point]
        if change.value(net) != base.value(base_net):
            changed.append((point, "value"))
            continue
        answer = solve(solver, base_net, net)
        if answer == "sat":
            changed.append((point, "solver"))
        elif answer == "unknown":
            open_points.append(point)

    # Points of the base alone must be unused spare flops, whose data is tied.
    unused = []
    for point, net in sorted(base_points.items()):
        if point in change_points:
            continue
        if point[0] in change_netlist.instances or base.value(net) != 0:
            raise SystemExit(f"{point[0]}/{point[1]} of the base is missing from the change")
        unused.append(point[0])

    if open_points:
        for point in open_points:
            print(f"open {point[0]}/{point[1]}")
        raise SystemExit(f"{len(open_points)} points left open by the solver")

    result = {
        "points": len(change_points),
        "proved_equal": len(change_points) - len(changed),
        "solver": dict(solver.queries),
        "renamed": renamed,
        "unused_spare_flops": len(unused),
        "changed": [{"instance": point[0], "pin": point[1], "base_net": base_points[point],
                     "change_net": change_points[point], "found_by": how} for point, how in changed],
    }
    with open(arguments.output, "w") as file:
        json.dump(result, file, indent=1)
    print(f"points compared: {result['points']}, proved equal: {result['proved_equal']}, "
          f"changed: {len(changed)}, unused spare flops: {len(unused)}, solver: {result['solver']}")
    for item in result["changed"]:
        print(f"changed {item['instance']}/{item['pin']} (base net {item['base_net']}, by {item['found_by']})")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
