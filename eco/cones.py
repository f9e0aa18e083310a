#!/usr/bin/env python3
"""Finds the registers and outputs that the late change alters and writes the
cells that it adds to the routed layout as an odb script.

Both netlists are simulated on the same random values at their boundary
(inputs, register states and SRAM outputs). Equal values make a candidate,
which the solver then proves on the two cones. A point whose cones are
proved equal is unchanged, a net of the new synthesis that is proved equal
to a net of the layout is taken from the layout, and every other gate of a
changed cone is copied.
"""

import argparse
import collections
import gzip
import random
import re
import subprocess
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1

MAXIMUM_CANDIDATES = 4


# LIBERTY

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
    return cells


class Expression:
    """A Liberty function as a tree of ('or'|'and'|'xor', a, b), ('not', a),
    ('pin', name) and ('constant', 0 or 1)."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
        self.position = 0
        self.tree = self.parse_or()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            tree = ("and", tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            self.take()
        elif token in ("0", "1"):
            tree = ("constant", int(token))
        else:
            tree = ("pin", token)
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree


def python_code(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v['{tree[1]}']"
    if kind == "constant":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return f"(MASK ^ {python_code(tree[1])})"
    operator = {"or": "|", "and": "&", "xor": "^"}[kind]
    return f"({python_code(tree[1])} {operator} {python_code(tree[2])})"


def solver_term(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "constant":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {solver_term(tree[1], pins)})"
    return f"({kind} {solver_term(tree[1], pins)} {solver_term(tree[2], pins)})"


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|[(){},.;:]|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.parse()

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        while self.take() != "module":
            pass
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "wire", "inout"):
                self.declaration(token)
                continue
            if token == "assign":
                raise SystemExit("assign statements are not handled")
            self.instance(token)

    def declaration(self, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take()
            lsb = int(self.take())
            self.take()
        while True:
            name = plain(self.take())
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind in ("input", "output"):
                self.ports[name] = kind
            if self.take() == ";":
                return

    def bits(self):
        token = self.take()
        if token == "{":
            result = []
            while True:
                result.extend(self.bits())
                if self.take() == "}":
                    return result
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:].zfill(int(width))
            return ["1'b" + digit for digit in digits]
        name = plain(token)
        if self.peek() == "[":
            self.take()
            index = self.take()
            self.take()
            return [f"{name}[{index}]"]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def instance(self, cell):
        name = plain(self.take())
        self.take()
        pins = {}
        while True:
            token = self.take()
            if token == ")":
                break
            if token == ",":
                continue
            pin = self.take()
            self.take()
            if self.peek() == ")":
                self.take()
                continue
            pins[pin] = self.bits()
            self.take()
        self.take()
        self.instances[name] = (cell, pins)

    def port_bits(self):
        for name, kind in self.ports.items():
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                for index in range(msb, lsb + step, step):
                    yield f"{name}[{index}]", kind
            else:
                yield name, kind


def kind_of(cell):
    if cell.startswith(("DFF", "SDF")):
        return "register"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith("fake"):
        return "macro"
    return "logic"


def align_register_names(layout, change):
    """Synthesis names a register after its kind of flop as well, which a
    new enable term changes. A register of the change that the layout lacks
    takes the name of the one layout register that differs from it only in
    that kind."""
    def base(name):
        return name.split("$_", 1)[0]

    layout_bases = collections.defaultdict(list)
    for name, (cell, pins) in layout.instances.items():
        if kind_of(cell) == "register":
            layout_bases[base(name)].append(name)
    renamed = {}
    for name, (cell, pins) in change.instances.items():
        if kind_of(cell) != "register" or name in layout.instances:
            continue
        matches = layout_bases.get(base(name), [])
        if len(matches) == 1 and matches[0] not in change.instances:
            renamed[name] = matches[0]
    change.instances = {renamed.get(name, name): item for name, item in change.instances.items()}
    return renamed


def pin_bits(pins, pin):
    """Bits of a pin as (bit name, net), least significant first."""
    nets = pins[pin]
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{index}]", net) for index, net in enumerate(reversed(nets))]


# SIGNATURES

class Design:
    def __init__(self, netlist, library, seed_values):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.values = {}
        self.seed_values = seed_values
        for name, (cell, pins) in netlist.instances.items():
            kind = kind_of(cell)
            outputs = library[cell]["outputs"] if cell in library else {}
            for pin in pins:
                for bit, net in pin_bits(pins, pin):
                    is_output = pin in outputs or (kind == "macro" and pin.startswith(("rd_out", "rdata_out")))
                    if is_output:
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
        for bit, kind in netlist.port_bits():
            if kind == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        self.compiled = {}

    def boundary(self, key):
        if key not in self.seed_values:
            self.seed_values[key] = random.getrandbits(WIDTH)
        return self.seed_values[key]

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.library[cell]["outputs"][pin]
            self.compiled[key] = eval("lambda v, MASK=MASK: " + python_code(Expression(text).tree))
        return self.compiled[key]

    def describe(self, net):
        """What drives a net: a constant, a boundary value (with its
        polarity) or a gate with the nets at its inputs."""
        if net in ("1'b0", "1'b1"):
            return ("constant", int(net[-1]))
        if net not in self.driver:
            return ("boundary", ("undriven", net), False)
        name, pin = self.driver[net]
        if name == "port":
            return ("boundary", ("port", pin), False)
        cell, pins = self.netlist.instances[name]
        kind = kind_of(cell)
        if kind == "register":
            return ("boundary", ("register", name), pin != "Q")
        if kind in ("gate", "macro"):
            return ("boundary", (kind, name, pin), False)
        inputs = {input_pin: pins[input_pin][0] for input_pin in self.library[cell]["inputs"] if input_pin in pins}
        return ("gate", cell, pin, inputs)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            description = self.describe(current)
            if description[0] == "constant":
                self.values[current] = MASK if description[1] else 0
            elif description[0] == "boundary":
                value = self.boundary(description[1])
                self.values[current] = MASK ^ value if description[2] else value
            else:
                inputs = description[3]
                missing = [input_net for input_net in inputs.values() if input_net not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                arguments = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
                self.values[current] = self.function(description[1], description[2])(arguments)
            stack.pop()
        return self.values[net]

    def points(self):
        """Every sink that carries state or leaves the block: register data,
        clock gate enables, SRAM inputs and output ports."""
        result = {}
        for name, (cell, pins) in self.netlist.instances.items():
            kind = kind_of(cell)
            if kind == "register" and "D" in pins:
                result[(name, "D")] = pins["D"][0]
            elif kind == "gate" and "ENA" in pins:
                result[(name, "ENA")] = pins["ENA"][0]
            elif kind == "macro":
                for pin in pins:
                    if "clk" in pin or pin.startswith(("rd_out", "rdata_out")):
                        continue
                    for bit, net in pin_bits(pins, pin):
                        result[(name, bit)] = net
        for bit, kind in self.netlist.port_bits():
            if kind == "output" and not bit.startswith("scan_out"):
                result[("port", bit)] = bit
        return result


# PROOF
# A match by values is only a candidate. The solver proves each one on the
# two cones, with the boundary values shared, and a candidate that it
# cannot prove within its time limit is taken as different.

class Solver:
    def __init__(self, designs, timeout_ms):
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.designs = designs
        self.defined = set()
        self.trees = {}
        self.queries = collections.Counter()
        self.send(f"(set-option :timeout {timeout_ms})")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    @staticmethod
    def symbol(key):
        return "|" + ":".join(str(part) for part in key).replace("|", "/").replace("\\", "/") + "|"

    def define(self, prefix, net):
        design = self.designs[prefix]
        stack = [net]
        while stack:
            current = stack[-1]
            if (prefix, current) in self.defined:
                stack.pop()
                continue
            description = design.describe(current)
            if description[0] == "constant":
                term = "true" if description[1] else "false"
            elif description[0] == "boundary":
                boundary = self.symbol(("B",) + description[1])
                if boundary not in self.defined:
                    self.send(f"(declare-const {boundary} Bool)")
                    self.defined.add(boundary)
                term = f"(not {boundary})" if description[2] else boundary
            else:
                cell, pin, inputs = description[1:]
                missing = [input_net for input_net in inputs.values() if (prefix, input_net) not in self.defined]
                if missing:
                    stack.extend(missing)
                    continue
                if (cell, pin) not in self.trees:
                    self.trees[(cell, pin)] = Expression(design.library[cell]["outputs"][pin]).tree
                pins = {input_pin: self.symbol((prefix, input_net)) for input_pin, input_net in inputs.items()}
                term = solver_term(self.trees[(cell, pin)], pins)
            self.send(f"(define-fun {self.symbol((prefix, current))} () Bool {term})")
            self.defined.add((prefix, current))
            stack.pop()
        return self.symbol((prefix, net))

    def equal(self, layout_net, change_net):
        first = self.define("L", layout_net)
        second = self.define("E", change_net)
        self.send(f"(push 1) (assert (not (= {first} {second}))) (check-sat) (pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.queries[answer] += 1
        if answer not in ("sat", "unsat", "unknown"):
            raise SystemExit(f"solver answered '{answer}'")
        return answer == "unsat"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--change", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--script", required=True, help="odb script to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout-ms", type=int, default=10000)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    library = read_liberty(arguments.liberty)
    seed_values = {}
    layout_netlist = Netlist(arguments.layout)
    change_netlist = Netlist(arguments.change)
    renamed = align_register_names(layout_netlist, change_netlist)
    layout = Design(layout_netlist, library, seed_values)
    change = Design(change_netlist, library, seed_values)
    solver = Solver({"L": layout, "E": change}, arguments.timeout_ms)

    # CHANGED POINTS
    layout_points = layout.points()
    change_points = change.points()
    changed = []
    unproved = []
    new_points = []
    for point, net in change_points.items():
        if point not in layout_points:
            new_points.append(point)
        elif change.value(net) != layout.value(layout_points[point]):
            changed.append(point)
        elif not solver.equal(layout_points[point], net):
            changed.append(point)
            unproved.append(point)
    dropped = [point for point in layout_points if point not in change_points]
    if dropped:
        raise SystemExit(f"points of the layout missing from the change: {dropped[:10]}")

    # LAYOUT NETS BY VALUE
    # A net driven by a buffer is taken only where no other net has its
    # values, so that a copied cone starts ahead of hold buffers.
    by_value = {}
    for net, (name, pin) in layout.driver.items():
        value = layout.value(net)
        if value in (0, MASK):
            continue
        buffered = name != "port" and layout.netlist.instances[name][0].startswith("BUF")
        by_value.setdefault(value, []).append((buffered, net))
    for candidates in by_value.values():
        candidates.sort()

    # CONES
    new_registers = [point[0] for point in new_points if point[1] == "D"]
    copied = {}
    order = []
    reused = {}
    rejected = set()

    def source(net):
        """A reference for the script: a layout net, a new register's output
        or a copied gate's output."""
        if net in ("1'b0", "1'b1"):
            return ("constant", net[-1])
        name, pin = change.driver.get(net, (None, None))
        if name == "port":
            return ("port", pin)
        if name in new_registers:
            return ("new", name, pin)
        if name is not None:
            kind = kind_of(change.netlist.instances[name][0])
            if kind in ("register", "gate", "macro"):
                if name not in layout.netlist.instances:
                    raise SystemExit(f"{name} of the change has no counterpart in the layout")
                return ("layout", name, pin)
        value = change.value(net)
        for buffered, layout_net in by_value.get(value, [])[:MAXIMUM_CANDIDATES]:
            if not solver.equal(layout_net, net):
                rejected.add(net)
                continue
            reused[net] = layout_net
            layout_name, layout_pin = layout.driver[layout_net]
            if layout_name == "port":
                return ("port", layout_pin)
            return ("layout", layout_name, layout_pin)
        if name is None:
            raise SystemExit(f"net {net} of the change has no driver and no match")
        if name not in copied:
            copied[name] = None
            cell, pins = change.netlist.instances[name]
            connections = {}
            for input_pin in library[cell]["inputs"]:
                if input_pin in pins:
                    connections[input_pin] = source(pins[input_pin][0])
            copied[name] = connections
            order.append(name)
        return ("new", name, pin)

    sys.setrecursionlimit(100000)
    hookups = []
    for point in sorted(changed) + sorted(new_points):
        name, pin = point
        hookups.append((point, source(change_points[point])))
    register_inputs = {}
    for name in new_registers:
        cell, pins = change.netlist.instances[name]
        register_inputs[name] = {"CLK": source(pins["CLK"][0])}

    # SCRIPT
    def reference(item):
        if item[0] == "constant":
            return f"{{constant {item[1]}}}"
        if item[0] == "port":
            return f"{{port {{{item[1]}}}}}"
        return f"{{{item[0]} {{{item[1]}}} {item[2]}}}"

    with open(arguments.script, "w") as file:
        file.write("# Generated by eco/cones.py from the routed netlist and the changed synthesis\n")
        for name in new_registers:
            cell = change.netlist.instances[name][0]
            file.write(f"eco_register {{{name}}} {cell} {reference(register_inputs[name]['CLK'])}\n")
        for name in order:
            cell = change.netlist.instances[name][0]
            connections = " ".join(f"{pin} {reference(item)}" for pin, item in copied[name].items())
            file.write(f"eco_cell {{{name}}} {cell} {{{connections}}}\n")
        for (name, pin), item in hookups:
            if name == "port":
                file.write(f"eco_output {{{pin}}} {reference(item)}\n")
            else:
                file.write(f"eco_connect {{{name}}} {pin} {reference(item)}\n")

    # REPORT
    with open(arguments.report, "w") as file:
        file.write(f"points compared: {len(change_points)}\n")
        file.write(f"points changed: {len(changed)}\n")
        file.write(f"points new: {len(new_points)}\n")
        file.write(f"registers new: {len(new_registers)}\n")
        file.write(f"registers renamed to their layout names: {len(renamed)}\n")
        file.write(f"gates copied: {len(order)}\n")
        file.write(f"nets taken from the layout: {len(reused)}\n")
        file.write(f"matches by value that the solver refuted or left open: {len(rejected)}\n")
        file.write(f"points equal by value that the solver refuted or left open: {len(unproved)}\n")
        file.write(f"solver answers: {dict(solver.queries)}\n")
        usage = collections.Counter(change.netlist.instances[name][0] for name in order)
        for cell, count in sorted(usage.items()):
            file.write(f"  copied {cell}: {count}\n")
        for point in sorted(changed):
            file.write(f"changed {point[0]}/{point[1]}\n")
        for point in sorted(new_points):
            file.write(f"new {point[0]}/{point[1]}\n")
        for name, layout_name in sorted(renamed.items()):
            file.write(f"renamed {name} to {layout_name}\n")
    print(open(arguments.report).read().split("changed ", 1)[0], end="")


if __name__ == "__main__":
    main()
