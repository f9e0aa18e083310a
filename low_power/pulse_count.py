import argparse
import json
import re
import sys

# MACRO CLOCK PINS
# Each macro's clock pins with the access enable that allows their edges.
# The staging macros are judged against their lane's busy register instead,
# which enables their clock gates.
CLOCK_PINS = {
    "fakeram7_128x64": {"clk": "ce_in"},
    "fakeram_256x128": {"clk": "ce_in"},
    "fakeregfile_128x64": {"rclk": "ren_in", "wclk": "wen_in"},
}
STAGING_MASTER = "fakeram7_128x64"
EXPECTED_PINS = 23
MINIMUM_IDLE_EDGES = 100

# Core ports whose transfers end the idle stretch at the start and open the
# one at the end. The ring port is left out: register accesses go on in both
# stretches and touch no macro.
CORE_PORTS = [
    ("desc_valid", "desc_ready"),
    ("remap_valid", "remap_ready"),
    ("inval_req_valid", "inval_req_ready"),
    ("inval_ack_valid", "inval_ack_ready"),
    ("m_axi_arvalid", "m_axi_arready"),
    ("m_axi_rvalid", "m_axi_rready"),
    ("m_axi_awvalid", "m_axi_awready"),
    ("m_axi_wvalid", "m_axi_wready"),
    ("m_axi_bvalid", "m_axi_bready"),
]

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "timeunit", "timeprecision"}


class NetlistError(Exception):
    pass


# NETLIST
def read_netlist(path, top):
    text = open(path).read()
    tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)
              if not match.group().startswith(("/*", "//"))]
    words = [token[0] for token in tokens]

    start = None
    for index in range(len(words) - 1):
        if words[index] == "module" and unescape(words[index + 1]) == top:
            start = index
            break
    if start is None:
        raise NetlistError("module %s not found in %s" % (top, path))

    position = start
    while words[position] != ";":
        position += 1
    position += 1

    ports = set()
    instances = {}
    while True:
        if position >= len(words):
            raise NetlistError("module %s has no endmodule" % top)
        word = words[position]
        if word == "endmodule":
            break
        if word in DECLARATIONS:
            kind = word
            end = position
            while words[end] != ";":
                end += 1
            if kind in ("input", "output", "inout"):
                depth = 0
                for item in words[position + 1:end]:
                    if item == "[":
                        depth += 1
                    elif item == "]":
                        depth -= 1
                    elif depth == 0 and item not in ("wire", "reg", "logic", "signed", ","):
                        ports.add(unescape(item))
            position = end + 1
            continue

        master = unescape(word)
        position += 1
        if words[position] == "#":
            position = skip_group(words, position + 1)
        name = unescape(words[position])
        position += 1
        if words[position] != "(":
            raise NetlistError("cannot read instance %s of %s" % (name, master))
        position += 1
        pins = {}
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise NetlistError("instance %s has a connection that is not by name" % name)
            pin = words[position + 1]
            open_index = position + 2
            close_index = skip_group(words, open_index) - 1
            connection = words[open_index + 1:close_index]
            pins[pin] = {
                "tokens": connection,
                "start": tokens[open_index][2],
                "end": tokens[close_index][1],
            }
            position = close_index + 1
        if words[position + 1] != ";":
            raise NetlistError("instance %s is not closed" % name)
        position += 2
        if name in instances:
            raise NetlistError("instance %s appears twice" % name)
        instances[name] = {"master": master, "pins": pins}

    return text, ports, instances


def skip_group(words, index):
    depth = 0
    while True:
        if words[index] == "(":
            depth += 1
        elif words[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def unescape(word):
    return word[1:] if word.startswith("\\") else word


def net_reference(tokens, where):
    # A net is a single name, escaped or not, with at most a bit select.
    single = len(tokens) == 1
    selected = len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]"
    if not tokens or not IDENTIFIER.match(tokens[0]) or not (single or selected):
        raise NetlistError("%s is not connected to a single net (%s)" % (where, " ".join(tokens) or "open"))
    name = tokens[0] + " " if tokens[0].startswith("\\") else tokens[0]
    return name + ("[%s]" % tokens[2] if selected else "")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# PIN LIST
def find_pins(instances, macros):
    for master in macros:
        if master not in CLOCK_PINS:
            raise NetlistError("macro %s has no clock pins listed" % master)

    registers = {}
    busy = re.compile(r"^(.+\.lanes\[\d+\])\.busy(\$.*)?$")
    for name, instance in instances.items():
        match = busy.match(name)
        if match:
            registers.setdefault(match.group(1), []).append(name)

    pins = []
    for name in sorted(instances, key=natural):
        instance = instances[name]
        master = instance["master"]
        if master not in macros:
            continue
        for clock_pin, enable_pin in CLOCK_PINS[master].items():
            if clock_pin not in instance["pins"]:
                raise NetlistError("%s has no %s connection" % (name, clock_pin))
            clock = net_reference(instance["pins"][clock_pin]["tokens"], "%s/%s" % (name, clock_pin))
            if master == STAGING_MASTER:
                lane = re.match(r"^(.+\.lanes\[\d+\])\.memory\.macro$", name)
                if not lane:
                    raise NetlistError("staging macro %s is not in a lane" % name)
                found = registers.get(lane.group(1), [])
                if len(found) != 1:
                    raise NetlistError("lane %s has %d busy registers" % (lane.group(1), len(found)))
                register = instances[found[0]]
                if "CLK" not in register["pins"]:
                    raise NetlistError("busy register %s has no clock pin" % found[0])
                if "Q" in register["pins"]:
                    enable = net_reference(register["pins"]["Q"]["tokens"], found[0] + "/Q")
                    inverted = False
                elif "QN" in register["pins"]:
                    enable = net_reference(register["pins"]["QN"]["tokens"], found[0] + "/QN")
                    inverted = True
                else:
                    raise NetlistError("busy register %s has no output" % found[0])
                source = found[0] + ("/QN" if inverted else "/Q")
            else:
                if enable_pin not in instance["pins"]:
                    raise NetlistError("%s has no %s connection" % (name, enable_pin))
                enable = net_reference(instance["pins"][enable_pin]["tokens"], "%s/%s" % (name, enable_pin))
                inverted = False
                source = "%s/%s" % (name, enable_pin)
            pins.append({
                "pin": "%s/%s" % (name, clock_pin),
                "master": master,
                "clock": clock,
                "enable": enable,
                "inverted": inverted,
                "source": source,
            })

    if len(pins) != EXPECTED_PINS:
        raise NetlistError("found %d macro clock pins, expected %d" % (len(pins), EXPECTED_PINS))
    return pins


# PROBE
def write_probe(pins, ports, bench_top, path):
    dut = bench_top + ".dut."
    for pair in CORE_PORTS:
        for port in pair:
            if port not in ports:
                raise NetlistError("top has no port %s" % port)
    for port in ("clk_core", "rst_core_n"):
        if port not in ports:
            raise NetlistError("top has no port %s" % port)

    lines = ["module pulse_probe;", "  wire [%d:0] clock_pin;" % (len(pins) - 1),
             "  wire [%d:0] enable;" % (len(pins) - 1), ""]
    for index, pin in enumerate(pins):
        lines.append("  assign clock_pin[%d] = %s%s;" % (index, dut, pin["clock"]))
        lines.append("  assign enable[%d] = %s%s%s;" % (index, "~" if pin["inverted"] else "", dut, pin["enable"]))
    transfers = ",\n    ".join("%s%s & %s%s" % (dut, valid, dut, ready) for valid, ready in CORE_PORTS)
    lines += [
        "",
        "  wire transfer = |{%s};" % transfers,
        "",
        "  pulse_monitor #(",
        "    .PINS (%d)" % len(pins),
        "  ) monitor (",
        "    .clk                 (%sclk_core)," % dut,
        "    .reset_n             (%srst_core_n)," % dut,
        "    .descriptor_accepted (%sdesc_valid & %sdesc_ready)," % (dut, dut),
        "    .transfer            (transfer),",
        "    .clock_pin           (clock_pin),",
        "    .enable              (enable)",
        "  );",
        "endmodule",
    ]
    with open(path, "w") as probe:
        probe.write("\n".join(lines) + "\n")


def probe(arguments):
    design = json.load(open(arguments.design))
    top = (design["bench"].get("defines") or {}).get("DUT_MODULE", design["top"])
    _, ports, instances = read_netlist(arguments.netlist, top)
    pins = find_pins(instances, design["macros"])
    write_probe(pins, ports, design["bench"]["top"], arguments.output + "/pulse_probe.sv")
    with open(arguments.output + "/pins.tsv", "w") as table:
        table.write("index\tpin\tmaster\tclock net\tenable\n")
        for index, pin in enumerate(pins):
            table.write("%d\t%s\t%s\t%s\t%s%s\n" % (index, pin["pin"], pin["master"], pin["clock"].strip(),
                                                   "~" if pin["inverted"] else "", pin["source"]))
    print("ok   %d macro clock pins in %s" % (len(pins), arguments.netlist))
    return 0


# TIED GATE
# The clock gate is found from the macro's clock pin back through buffers,
# and its enable pin is tied high (held open) or to an unknown value.
TIE_VALUES = {"1": "1'b1", "x": "1'bx"}


def tie_gate(arguments):
    design = json.load(open(arguments.design))
    top = (design["bench"].get("defines") or {}).get("DUT_MODULE", design["top"])
    text, _, instances = read_netlist(arguments.netlist, top)
    owner, clock_pin = arguments.pin.rsplit("/", 1)
    if owner in instances:
        macros = [owner]
    else:
        macros = [name for name, instance in instances.items() if instance["master"] == owner]
    if len(macros) != 1:
        raise NetlistError("%s names %d macros, expected one" % (owner, len(macros)))
    if clock_pin not in instances[macros[0]]["pins"]:
        raise NetlistError("%s has no pin %s" % (macros[0], clock_pin))

    drivers = {}
    for name, instance in instances.items():
        for pin in ("GCLK", "Y"):
            if pin in instance["pins"]:
                drivers.setdefault(" ".join(instance["pins"][pin]["tokens"]), []).append((name, pin))

    net = " ".join(instances[macros[0]]["pins"][clock_pin]["tokens"])
    gate = None
    while gate is None:
        found = drivers.get(net, [])
        if len(found) != 1:
            raise NetlistError("net %s ahead of %s/%s has %d drivers" % (net, macros[0], clock_pin, len(found)))
        name, pin = found[0]
        if pin == "GCLK":
            gate = name
        elif instances[name]["master"].startswith("BUF"):
            net = " ".join(instances[name]["pins"]["A"]["tokens"])
        else:
            raise NetlistError("%s drives the clock of %s and is neither a buffer nor a clock gate" % (name, macros[0]))

    enable = instances[gate]["pins"]["ENA"]
    with open(arguments.output, "w") as netlist:
        netlist.write(text[:enable["start"]] + TIE_VALUES[arguments.value] + text[enable["end"]:])
    print("tied %s/ENA (was %s) to %s, ahead of %s/%s" % (gate, " ".join(enable["tokens"]), TIE_VALUES[arguments.value],
                                                         macros[0], clock_pin))
    return 0


# JUDGEMENT
def read_run(log_path, status_path, count):
    problems = []
    lines = open(log_path, errors="replace").read().splitlines()
    status = open(status_path).read().strip()
    if status != "0":
        problems.append("the simulation ended with status %s" % status)
    if "BENCH PASS" not in lines:
        problems.append("the bench did not reach its pass line")
    if any(line.startswith("BENCH FAIL") for line in lines):
        problems.append("the bench failed")

    run = None
    results = {}
    for line in lines:
        words = line.split()
        if not words or words[0] not in ("PULSE_RUN", "PULSE_PIN"):
            continue
        try:
            if words[0] == "PULSE_RUN":
                if run is not None:
                    problems.append("two PULSE_RUN lines")
                run = {key: int(value) for key, value in zip(words[1::2], words[2::2])}
            else:
                index = int(words[1])
                if index in results:
                    problems.append("two lines for pin %d" % index)
                results[index] = {key: int(value) for key, value in zip(words[2::2], words[3::2])}
        except ValueError:
            problems.append("cannot read: %s" % line)

    run_keys = ("edges", "head_edges", "tail_edges", "first_descriptor_edge", "last_transfer_edge")
    pin_keys = ("pulses", "allowed", "unallowed", "missed", "head", "tail", "unknown", "unknown_enable")
    if run is None or any(key not in run for key in run_keys):
        problems.append("no complete PULSE_RUN line")
        run = None
    for index in list(results):
        if any(key not in results[index] for key in pin_keys):
            problems.append("no complete line for pin %d" % index)
            del results[index]
    if set(results) - set(range(count)):
        problems.append("lines for pins that the netlist does not have")
    return run, results, problems


def judge(arguments):
    pins = []
    with open(arguments.pins) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                print("FAIL cannot read pin list line: %s" % line.strip())
                return 1
            pins.append({"pin": fields[1], "master": fields[2]})
    if len(pins) != EXPECTED_PINS:
        print("FAIL %d pins in %s, expected %d" % (len(pins), arguments.pins, EXPECTED_PINS))
        return 1

    run, results, problems = read_run(arguments.log, arguments.status, len(pins))
    if run is not None:
        print("info %d clk_core edges after reset release, first descriptor at edge %d, last core port transfer at edge %d"
              % (run["edges"], run["first_descriptor_edge"], run["last_transfer_edge"]))
        print("info idle stretches: %d edges up to the first descriptor, %d edges after the last core port transfer"
              % (run["head_edges"], run["tail_edges"]))
        if run["first_descriptor_edge"] < 0:
            problems.append("no descriptor was accepted")
        for key, what in (("head_edges", "before the first descriptor"), ("tail_edges", "after the last transfer")):
            if run[key] < MINIMUM_IDLE_EDGES:
                problems.append("idle stretch %s has %d edges, fewer than %d" % (what, run[key], MINIMUM_IDLE_EDGES))

    width = max(len(pin["pin"]) for pin in pins)
    print("     %-*s %8s %8s %7s %11s %6s %9s %9s %7s" % (width, "pin", "pulses", "allowed", "excess", "not allowed",
                                                         "missed", "idle head", "idle tail", "unknown"))
    failing = {}
    total_excess = 0
    total_unallowed = 0
    for index, pin in enumerate(pins):
        result = results.get(index)
        if result is None:
            failing[pin["pin"]] = {"no result"}
            print("FAIL %-*s no result" % (width, pin["pin"]))
            continue
        excess = result["pulses"] - result["allowed"]
        total_excess += max(excess, 0)
        total_unallowed += result["unallowed"]
        reasons = set()
        if excess > 0:
            reasons.add("excess")
        if result["unallowed"] > 0:
            reasons.add("not allowed")
        if result["missed"] > 0:
            reasons.add("missed")
        if result["head"] > 0 or result["tail"] > 0:
            reasons.add("idle")
        if result["unknown"] > 0:
            reasons.add("unknown clock")
        if result["unknown_enable"] > 0:
            reasons.add("unknown enable")
        if reasons:
            failing[pin["pin"]] = reasons
        print("%s %-*s %8d %8d %7d %11d %6d %9d %9d %7d" % (
            "FAIL" if reasons else "ok  ", width, pin["pin"], result["pulses"], result["allowed"], excess,
            result["unallowed"], result["missed"], result["head"], result["tail"],
            result["unknown"] + result["unknown_enable"]))

    print("info total excess %d, pulses at edges not allowed %d" % (total_excess, total_unallowed))
    for problem in problems:
        print("FAIL %s" % problem)
    for pin, reasons in failing.items():
        print("FAIL %s: %s" % (pin, ", ".join(sorted(reasons))))
    passed = not problems and not failing

    if arguments.expect_excess is None and arguments.expect_unknown is None:
        print("%s macro clock pulses on %d pins" % ("PASS" if passed else "FAIL", len(pins)))
        return 0 if passed else 1

    # A netlist with one gate tied must fail on that pin alone: held open,
    # for its excess, and tied unknown, for its unknown clock.
    named = arguments.expect_excess or arguments.expect_unknown
    owner, clock_pin = named.rsplit("/", 1)
    expected = [pin["pin"] for pin in pins if pin["pin"] == named or (pin["master"] == owner
                                                                       and pin["pin"].endswith("/" + clock_pin))]
    if len(expected) != 1:
        print("FAIL %s names %d pins" % (named, len(expected)))
        return 1
    tied = expected[0]
    if arguments.expect_excess:
        reason = "its excess"
        right = "excess" in failing.get(tied, set()) and failing[tied] <= {"excess", "not allowed", "idle"}
    else:
        reason = "its unknown clock"
        right = "unknown clock" in failing.get(tied, set())
    if not problems and list(failing) == [tied] and right:
        print("PASS the check fails on %s alone, for %s" % (tied, reason))
        return 0
    print("FAIL the check did not fail on %s alone, for %s" % (tied, reason))
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    probe_command = commands.add_parser("probe")
    probe_command.add_argument("--netlist", required=True)
    probe_command.add_argument("--design", required=True)
    probe_command.add_argument("--output", required=True)

    tie_command = commands.add_parser("tie-gate")
    tie_command.add_argument("--netlist", required=True)
    tie_command.add_argument("--design", required=True)
    tie_command.add_argument("--pin", required=True)
    tie_command.add_argument("--value", choices=sorted(TIE_VALUES), required=True)
    tie_command.add_argument("--output", required=True)

    judge_command = commands.add_parser("judge")
    judge_command.add_argument("--pins", required=True)
    judge_command.add_argument("--log", required=True)
    judge_command.add_argument("--status", required=True)
    expectation = judge_command.add_mutually_exclusive_group()
    expectation.add_argument("--expect-excess")
    expectation.add_argument("--expect-unknown")

    arguments = parser.parse_args()
    try:
        if arguments.command == "probe":
            return probe(arguments)
        if arguments.command == "tie-gate":
            return tie_gate(arguments)
        return judge(arguments)
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print("FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
