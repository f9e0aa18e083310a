import argparse
import glob
import json
import math
import os
import re
import statistics
import sys
import tomllib
from collections import defaultdict

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ENABLE_PIN = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
MACRO_ROLE = {
    "fakeram7_128x64": "staging macros",
    "fakeram_256x128": "descriptor store",
    "fakeregfile_128x64": "scoreboard files",
}
SMALLEST_GROUP = 8
FEW_CYCLES = 0.5

# The sign-off's activity file ends with the loop that applies the table.
APPLY_LOOP = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


# INPUTS
def read_instances(path):
    instances = {}
    with open(path) as table:
        lines = table.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise InputError(f"{path}: the last line has no line end, so the table is cut short")
    if not lines or lines[0].split("\t") != HEADER:
        raise InputError(f"{path}:1: the header is not {' '.join(HEADER)}")
    for index, line in enumerate(lines[1:], start=2):
        where = f"{path}:{index}"
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise InputError(f"{where}: {len(fields)} fields, not {len(HEADER)}")
        name, cell = fields[0], fields[1]
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        if min(internal, switching, leakage) < 0:
            raise InputError(f"{where}: negative power")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise InputError(f"{where}: the total is not the sum of its parts")
        if name in instances:
            raise InputError(f"{where}: {name} is listed twice")
        instances[name] = (cell, internal, switching, leakage)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_activity(path):
    activity = {}
    with open(path) as script:
        for index, line in enumerate(script, start=1):
            line = line.rstrip("\n")
            match = ENTRY.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                where = f"{path}:{index}"
                density, duty = number(match.group(2), where), number(match.group(3), where)
                if density < 0 or not 0 <= duty <= 1:
                    raise InputError(f"{where}: activity out of range")
                activity[name] = (density, duty)
            elif line.strip() and line.strip() not in APPLY_LOOP:
                raise InputError(f"{path}:{index}: cannot parse '{line[:80]}'")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_limits(path):
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    estimates = limits.get("power", {}).get("macro_mw")
    if not estimates:
        raise InputError(f"{path}: no [power] macro_mw estimates")
    clocks = {clock["name"]: clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
              if "func" in clock.get("modes", []) and clock.get("name") != "*" and "period_ns" in clock}
    if not clocks:
        raise InputError(f"{path}: no functional clocks in [[timing.clock]]")
    return estimates, clocks


def liberty_groups(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]', text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "arguments": arguments, "attributes": {}, "children": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                node["attributes"][name] = tokens[position + 1].strip('"')
                position += 2
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                values = [value.strip('"') for value in tokens[position + 1:close] if value != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["children"].append(group(name, values))
                    continue
                node["attributes"][name] = values
            else:
                raise InputError(f"Liberty: unexpected '{tokens[position]}' after {name}")
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        return node

    try:
        return group("file", [])
    except (IndexError, ValueError):
        raise InputError(f"{path}: cannot parse the Liberty groups")


def read_clock_energy(paths, macro_cells):
    # Energy of one edge at each macro clock pin, from tables that must not
    # depend on slew, since the activity carries no slew.
    energy = {}
    for path in paths:
        with open(path) as file:
            tree = liberty_groups(file.read(), path)
        for library in tree["children"]:
            voltage = library["attributes"].get("voltage_unit", "")
            capacitance = library["attributes"].get("capacitive_load_unit", [])
            volts = {"1V": 1.0, "1mV": 1e-3}.get(voltage)
            farads = {"ff": 1e-15, "pf": 1e-12}.get(capacitance[1].lower()) if len(capacitance) == 2 else None
            if volts is None or farads is None:
                raise InputError(f"{path}: voltage or capacitance unit not understood")
            joules = float(capacitance[0]) * farads * volts * volts
            for cell in library["children"]:
                if cell["kind"] != "cell" or cell["arguments"][0] not in macro_cells:
                    continue
                for pin in cell["children"]:
                    if pin["kind"] != "pin" or pin["attributes"].get("clock") != "true":
                        continue
                    edges = []
                    for power in pin["children"]:
                        for table in power["children"]:
                            if table["kind"] in ("rise_power", "fall_power"):
                                values = {number(value, path) for text in table["attributes"].get("values", [])
                                          for value in text.split(",")}
                                if len(values) != 1:
                                    raise InputError(f"{path}: {cell['arguments'][0]}/{pin['arguments'][0]} energy depends on slew")
                                edges.append(values.pop() * joules)
                    if len(edges) != 2:
                        raise InputError(f"{path}: {cell['arguments'][0]}/{pin['arguments'][0]} lacks rise or fall energy")
                    energy[(cell["arguments"][0], pin["arguments"][0])] = sum(edges) / 2
    for cell in macro_cells:
        if not any(key[0] == cell for key in energy):
            raise InputError(f"no Liberty clock pin energy for {cell}")
    return energy


# ACTIVITY LOOKUP
def pins_of(activity):
    pins = defaultdict(dict)
    for name, value in activity.items():
        if "." in name:
            instance, pin = name.rsplit(".", 1)
            pins[instance][pin] = value
    return pins


def same_signal(value, reference, inverted=False):
    density, duty = value
    if inverted:
        duty = 1 - duty
    return (reference[0] > 0
            and abs(density - reference[0]) <= 1e-4 * reference[0]
            and abs(duty - reference[1]) <= 1e-4 * min(reference[1], 1 - reference[1]) + 1e-12)


def fit_line(points):
    xs, ys = zip(*points)
    mean_x, mean_y = statistics.fmean(xs), statistics.fmean(ys)
    spread = sum((x - mean_x) ** 2 for x in xs)
    if spread == 0:
        raise InputError("the clock gates' enables give no spread to fit their power against")
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread
    return mean_y - slope * mean_x, slope


# A register counts to the first two levels of its instance name, or to the
# top level when it sits outside the u_ units.
def unit_of(name):
    levels = name.split(".")[:-1]
    if not levels or not levels[0].startswith("u_"):
        return "top level"
    return ".".join(levels[:2])


def table(headings, rows, align):
    cells = [headings] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.rjust(width) if side == "r" else text.ljust(width)
                               for text, width, side in zip(row, widths, align)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Workload power of a sign-off power run by group.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("activity", help="activity/activity.tcl of the same run")
    parser.add_argument("--limits", default=os.path.join(REPOSITORY, "signoff", "jarnsaxa_dma_low_power.limits.toml"))
    parser.add_argument("--liberty", nargs="+", help="macro Liberty views of the run (default: macro*.lib beside the table)")
    parser.add_argument("--report", help="report.json of the run, whose power_mw the total must match")
    arguments = parser.parse_args()

    instances = read_instances(arguments.instances)
    activity = read_activity(arguments.activity)
    estimates, periods = read_limits(arguments.limits)
    pins = pins_of(activity)

    missing = sorted(name for name in pins if name not in instances)
    if missing:
        raise InputError(f"the activity names {len(missing)} instances missing from the table, such as {missing[0]}")
    silent = sorted(name for name, (cell, internal, switching, leak) in instances.items()
                    if internal + switching > 0 and name not in pins)
    if silent:
        raise InputError(f"{len(silent)} instances draw dynamic power without activity, such as {silent[0]}")

    # CLOCKS
    roots = {}
    for name in periods:
        if name not in activity:
            raise InputError(f"clock {name} has no activity")
        roots[name] = activity[name]
    gated = [value["GCLK"] for value in pins.values() if "GCLK" in value and value["GCLK"][0] > 0]
    clock_signals = list(roots.values()) + gated

    def on_clock(value):
        return any(same_signal(value, clock) or same_signal(value, clock, True) for clock in clock_signals)

    def free_clock(value):
        for name, clock in roots.items():
            if same_signal(value, clock):
                return name
        return None

    # GROUPS
    macro_cells = {cell for cell, *_ in instances.values() if not STANDARD_CELL.search(cell)}
    unknown = sorted(macro_cells - set(estimates))
    if unknown:
        raise InputError(f"no estimate in the limits for {', '.join(unknown)}")
    dynamic = defaultdict(lambda: [0, 0.0, 0.0])
    leakage = 0.0
    macro_count = defaultdict(int)
    registers = {}
    clock_gates = []
    for name, (cell, internal, switching, leak) in instances.items():
        leakage += leak
        own = pins.get(name, {})
        if cell in macro_cells:
            key = ("macro", cell)
            macro_count[cell] += 1
        elif "GCLK" in own:
            key = ("clock tree",)
            clock_gates.append((own.get("ENA"), internal))
        elif "CLK" in own and ("QN" in own or "Q" in own):
            key = ("registers", unit_of(name))
            registers[name] = (cell, internal, switching, own)
        elif re.match(r"(BUF|INV|CKINV|HB)", cell) and "A" in own and on_clock(own["A"]):
            key = ("clock tree",)
        else:
            key = ("other logic",)
        entry = dynamic[key]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching

    rows = []
    total = 0.0

    def add(label, count, internal, switching, power):
        nonlocal total
        total += power
        rows.append([label, str(count), internal, switching, f"{1e3 * power:.3f}"])

    for cell in sorted(macro_cells):
        count, internal, switching = dynamic[("macro", cell)]
        role = MACRO_ROLE.get(cell, cell)
        add(f"{role} ({cell}), Liberty", count, f"{1e3 * internal:.3f}", f"{1e3 * switching:.3f}", internal + switching)
        add(f"{role}, the specification's estimate", count, "", "", 1e-3 * estimates[cell] * macro_count[cell])
    count, internal, switching = dynamic[("clock tree",)]
    add("clock tree (buffers, inverters, clock gates)", count, f"{1e3 * internal:.3f}", f"{1e3 * switching:.3f}", internal + switching)
    for key in sorted(key for key in dynamic if key[0] == "registers"):
        count, internal, switching = dynamic[key]
        add(f"registers, {key[1]}", count, f"{1e3 * internal:.3f}", f"{1e3 * switching:.3f}", internal + switching)
    count, internal, switching = dynamic[("other logic",)]
    add("other logic", count, f"{1e3 * internal:.3f}", f"{1e3 * switching:.3f}", internal + switching)
    add("leakage, every instance", len(instances), "", "", leakage)
    rows.append(["total", "", "", "", f"{1e3 * total:.3f}"])

    print("Workload power by group (mW)")
    print()
    print(table(["group", "instances", "internal", "switching", "power"], rows, "lrrrr"))
    print()

    run_ns = None
    if arguments.report:
        with open(arguments.report) as file:
            figures = json.load(file).get("figures", {})
        run_ns = figures.get("workload_ns")
        if "power_mw" not in figures:
            raise InputError(f"{arguments.report}: no power_mw figure")
        difference = 1e3 * total - figures["power_mw"]
        print(f"The sign-off's power_mw is {figures['power_mw']:.3f}; the total differs by {difference:+.4f} mW.")
        print()
        if abs(difference) > 0.01:
            raise InputError(f"the total {1e3 * total:.3f} mW misses the report's {figures['power_mw']:.3f} mW by more than 0.01 mW")

    # MACRO CLOCK PINS
    energy = read_clock_energy(arguments.liberty or sorted(glob.glob(os.path.join(os.path.dirname(arguments.instances), "macro*.lib"))), macro_cells)
    rows = []
    sums = defaultdict(lambda: [0, 0.0, 0.0])
    for name in sorted(name for name, (cell, *_) in instances.items() if cell in macro_cells):
        cell, internal = instances[name][0], instances[name][1]
        clock_power = 0.0
        for (kind, pin), joules in sorted(energy.items()):
            if kind != cell:
                continue
            enable = ENABLE_PIN.get(pin)
            if enable is None or pin not in pins[name] or enable not in pins[name]:
                raise InputError(f"{name}: no activity for clock pin {pin} or its enable")
            clock = pins[name][pin]
            share = pins[name][enable][1]
            power = joules * clock[0]
            clock_power += power

            # A gated pin runs on the core clock behind its gate, so its own
            # rises give the share of cycles in which it pulses.
            root = free_clock(clock)
            if root is None:
                if "clk_core" not in periods:
                    raise InputError(f"{name}/{pin} is gated, and the limits give no period for clk_core")
                root = "clk_core"
            period = periods[root]
            seconds = 1e-9 * period
            pulsing = clock[0] / 2 * seconds
            if pulsing > 1 + 1e-6:
                raise InputError(f"{name}/{pin} rises more often than its clock {root}")
            enabled_power = joules * 2 / seconds * share
            rises = 1e3 * pins[name][enable][0] / 2 * seconds
            sums[cell][0] += 1
            sums[cell][1] += power
            sums[cell][2] += power - enabled_power
            cycles = f"{share * run_ns / period:.0f}" if run_ns else "-"
            rows.append([name, pin, enable, f"{100 * share:.2f}", cycles, f"{100 * pulsing:.2f}", f"{rises:.3f}",
                         f"{1e3 * power:.4f}", f"{1e3 * enabled_power:.4f}", f"{1e3 * (power - enabled_power):.4f}"])
        if clock_power > internal * (1 + 1e-6):
            raise InputError(f"{name}: clock pin power above the instance's internal power")

    print("Macro clock pins: share of cycles with the enable high, and clock pin power (mW)")
    print()
    print(table(["macro", "clock", "enable", "enabled %", "enabled cycles", "pulsing %", "enable rises per 1,000 cycles",
                 "clock pin", "if it pulsed only when enabled", "above that"], rows, "lllrrrrrrr"))
    print()
    rows = [[f"{MACRO_ROLE.get(cell, cell)} ({cell})", str(pins_count), f"{1e3 * now:.3f}", f"{1e3 * saving:.3f}"]
            for cell, (pins_count, now, saving) in sorted(sums.items())]
    rows.append(["every macro", str(sum(value[0] for value in sums.values())),
                 f"{1e3 * sum(value[1] for value in sums.values()):.3f}", f"{1e3 * sum(value[2] for value in sums.values()):.3f}"])
    print(table(["macro kind", "clock pins", "clock pin power", "above pulses only when enabled"], rows, "lrrr"))
    print()

    # REGISTER GROUPS
    # A flop that never toggles a data pin spends its internal power at its
    # clock pin, so such flops give each cell's clock pin power at each clock.
    quiet = defaultdict(list)
    every = defaultdict(list)
    for name, (cell, internal, switching, own) in registers.items():
        clock = free_clock(own["CLK"])
        if clock is None:
            continue
        every[(cell, clock)].append(internal)
        if all(value[0] == 0 for pin, value in own.items() if pin != "CLK"):
            quiet[(cell, clock)].append(internal)
    pin_power = {}
    for key, values in every.items():
        pin_power[key] = (statistics.median(quiet[key]), "median of %d quiet flops" % len(quiet[key])) if quiet[key] \
            else (min(values), "lowest of %d flops" % len(values))
    rows = [[cell, clock, str(len(every[(cell, clock)])), f"{1e6 * power:.4f}", basis]
            for (cell, clock), (power, basis) in sorted(pin_power.items())]
    print("Clock pin power of a flop with its clock running (uW)")
    print()
    print(table(["cell", "clock", "ungated flops", "clock pin", "from"], rows, "llrrl"))
    print()

    points = [(enable[1], internal) for enable, internal in clock_gates if enable is not None]
    if len(points) < 2:
        raise InputError("fewer than two clock gates to take a gate's own power from")
    gate_base, gate_slope = fit_line(points)
    print(f"A clock gate's own internal power, fitted over the {len(points)} gates of the run: "
          f"{1e6 * gate_base:.3f} uW + {1e6 * gate_slope:.3f} uW times its enable's share.")
    print()

    groups = defaultdict(list)
    for name, (cell, internal, switching, own) in registers.items():
        clock = free_clock(own["CLK"])
        if clock is None:
            continue
        stem, _, kind = name.partition("$")
        loaded = kind.startswith("_DFFE") or kind.startswith("_SDFFE")
        output = own.get("QN", own.get("Q"))
        frequency = roots[clock][0] / 2
        groups[(re.sub(r"\[\d+\]$", "", stem), clock, loaded)].append((cell, internal, switching, output[0] / frequency))

    candidates, others = [], []
    for (group, clock, loaded), flops in sorted(groups.items()):
        if len(flops) < SMALLEST_GROUP:
            continue
        clock_pin = sum(pin_power[(cell, clock)][0] for cell, *_ in flops)
        busiest = max(change for *_, change in flops)
        combined = min(1.0, sum(change for *_, change in flops))
        share = f"{busiest:.4f} to {combined:.4f}"
        if loaded and combined <= FEW_CYCLES:
            low = clock_pin * (1 - combined) - (gate_base + gate_slope * combined)
            high = clock_pin * (1 - busiest) - (gate_base + gate_slope * busiest)
            candidates.append((low, [group, unit_of(group + ".x"), clock, str(len(flops)), f"{1e6 * clock_pin:.2f}", share,
                                     f"{1e6 * low:.2f} to {1e6 * high:.2f}"]))
        else:
            reason = "no load enable" if not loaded else "most cycles" if busiest >= FEW_CYCLES else "unclear"
            others.append((clock_pin, [group, unit_of(group + ".x"), clock, str(len(flops)), f"{1e6 * clock_pin:.2f}", share, reason]))

    candidates.sort(key=lambda item: -item[0])
    print(f"Ungated register groups of {SMALLEST_GROUP} or more flops with a load enable that change in few cycles (uW).")
    print("The share is of the clock's cycles in which a bit changes: the busiest bit alone to every bit added up.")
    print()
    print(table(["group", "unit", "clock", "flops", "clock pin", "changed share", "saving with a gate"],
                [row for _, row in candidates], "lllrrrr"))
    print()
    total_low = sum(low for low, _ in candidates)
    total_high = sum(float(row[6].split()[-1]) for _, row in candidates) / 1e3
    total_clock = sum(float(row[4]) for _, row in candidates) / 1e3
    print(f"{len(candidates)} groups, {sum(int(row[3]) for _, row in candidates)} flops, {total_clock:.3f} mW at their clock pins. "
          f"A gate on each saves {1e3 * total_low:.3f} to {total_high:.3f} mW.")
    print()
    units = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for low, row in candidates:
        unit = units[row[1]]
        unit[0] += 1
        unit[1] += int(row[3])
        unit[2] += float(row[4])
        unit[3] += 1e6 * low
        unit[4] += float(row[6].split()[-1])
    rows = [[unit, str(groups_count), str(flops), f"{clock_pin / 1e3:.3f}", f"{low / 1e3:.3f} to {high / 1e3:.3f}"]
            for unit, (groups_count, flops, clock_pin, low, high) in sorted(units.items(), key=lambda item: -item[1][2])]
    print("The same groups by unit (mW)")
    print()
    print(table(["unit", "groups", "flops", "clock pin", "saving with gates"], rows, "lrrrr"))
    print()
    others.sort(key=lambda item: -item[0])
    print(f"Ungated register groups of {SMALLEST_GROUP} or more flops that get no gate (uW)")
    print()
    print(table(["group", "unit", "clock", "flops", "clock pin", "changed share", "why"],
                [row for _, row in others], "lllrrrl"))


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        sys.exit(1)
