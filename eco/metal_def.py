import os
import re

import networkx
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
TECH_LEF = os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]

WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
LOW_LAYERS = {"M1", "M2", "M3", "M4"}
LOW_VIAS = {"VIA12", "VIA23", "VIA34"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# TECHNOLOGY
def read_vias(path=TECH_LEF):
    vias = {}
    name = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = []
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT" and layer:
            x1, y1, x2, y2 = (round(float(v) * 1000) for v in words[1:5])
            vias[name].append((layer, x1, y1, x2, y2))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return vias


def read_cell_pins(paths=CELL_LEFS):
    """Signal pin rectangles of every cell, in database units."""
    cells = {}
    macro = pin = layer = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"size": (0, 0), "pins": defaultdict(list)}
            elif macro and words[0] == "SIZE":
                cells[macro]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                x1, y1, x2, y2 = (round(float(v) * 1000) for v in words[1:5])
                cells[macro]["pins"][pin].append((layer, x1, y1, x2, y2))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return cells


# DEF TEXT
class Def:
    """A DEF split into the text before NETS, the nets in order, and the rest."""

    def __init__(self, path):
        lines = open(path).read().split("\n")
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
        self.head = lines[:start]
        self.tail = lines[end:]
        self.order = []
        self.nets = {}
        entry = None
        for line in lines[start + 1:end]:
            if line.startswith("    - "):
                entry = [line]
                name = line.split()[1]
                self.order.append(name)
                self.nets[name] = entry
            else:
                entry.append(line)

    def write(self, path):
        with open(path, "w") as file:
            file.write("\n".join(self.head) + "\n")
            file.write("NETS %d ;\n" % len(self.order))
            for name in self.order:
                file.write("\n".join(self.nets[name]) + "\n")
            file.write("\n".join(self.tail))

    def section(self, keyword):
        text = "\n".join(self.head + self.tail)
        match = re.search(r"^%s .*?^END %s$" % (keyword, keyword), text, re.S | re.M)
        return match.group(0) if match else ""


def split_entry(entry):
    """Connections text and the list of wiring statements (one per path) of a net."""
    text = " ".join(line.strip() for line in entry)
    text = text.rstrip().rstrip(";")
    match = re.search(r"\+ ROUTED ", text)
    if not match:
        return text, []
    connections = text[:match.start()]
    routing = text[match.end():]
    paths = [path.strip() for path in re.split(r"\s+NEW\s+", routing)]
    return connections, paths


def connections_of(entry):
    head = split_entry(entry)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def path_elements(path):
    """Canonical wire, via and patch elements of one DEF routing statement."""
    words = path.split()
    layer = words[0]
    rest = " ".join(words[1:])
    taper = "TAPER" in rest.split()
    rest = rest.replace("TAPER", "")
    tokens = re.findall(r"\([^)]*\)|\S+", rest)
    elements = []
    last = None
    previous_point = None  # what the last token placed: a point or a patch
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            values = token.strip("()").split()
            if values and (values[0] == "*" or values[0].lstrip("-").isdigit()):
                x = last[0] if values[0] == "*" and last else values[0]
                y = last[1] if values[1] == "*" and last else values[1]
                point = (int(x), int(y))
                if last is not None and previous_point == "point":
                    a, b = sorted([last, point])
                    elements.append(("W", layer, a[0], a[1], b[0], b[1], taper))
                last = point
                previous_point = "point"
                index += 1
                continue
        if token == "RECT":
            values = [int(v) for v in tokens[index + 1].strip("()").split()]
            elements.append(("R", layer, last[0], last[1], *values))
            previous_point = "rect"
            index += 2
            continue
        if token.startswith("VIA"):
            elements.append(("V", token, last[0], last[1]))
            previous_point = "point"
            layer = {"VIA12": "M2", "VIA23": "M3", "VIA34": "M4", "VIA45": "M5", "VIA56": "M6",
                     "VIA67": "M7", "VIA78": "M8", "VIA89": "M9"}.get(token, layer)
            index += 1
            continue
        raise ValueError("unexpected token %s in %s" % (token, path))
    return elements


def net_elements(entry):
    elements = []
    for path in split_entry(entry)[1]:
        elements.extend(path_elements(path))
    return elements


def element_layers(element, vias):
    """Rectangles of an element as (layer, x1, y1, x2, y2)."""
    kind = element[0]
    if kind == "W":
        _, layer, x1, y1, x2, y2, _ = element
        half = WIDTH[layer] // 2
        return [(layer, x1 - half, y1 - half, x2 + half, y2 + half)]
    if kind == "V":
        _, name, x, y = element
        return [(layer, x + a, y + b, x + c, y + d) for layer, a, b, c, d in vias[name]]
    _, layer, x, y, a, b, c, d = element
    return [(layer, x + a, y + b, x + c, y + d)]


def element_text(element):
    kind = element[0]
    if kind == "W":
        _, layer, x1, y1, x2, y2, taper = element
        return "%s%s ( %d %d ) ( %d %d )" % (layer, " TAPER" if taper else "", x1, y1, x2, y2)
    if kind == "V":
        _, name, x, y = element
        layer = {"VIA12": "M1", "VIA23": "M2", "VIA34": "M3", "VIA45": "M4", "VIA56": "M5",
                 "VIA67": "M6", "VIA78": "M7", "VIA89": "M8"}[name]
        return "%s ( %d %d ) %s" % (layer, x, y, name)
    _, layer, x, y, a, b, c, d = element
    return "%s ( %d %d ) RECT ( %d %d %d %d )" % (layer, x, y, a, b, c, d)


def is_low(element):
    if element[0] == "V":
        return element[1] in LOW_VIAS
    return element[1] in LOW_LAYERS


# PLACEMENT
def read_components(definition):
    placed = {}
    text = "\n".join(definition.head)
    for match in re.finditer(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        name, master, x, y, orient = match.groups()
        placed[name] = (master, int(x), int(y), orient)
    return placed


def pin_rects(placed, cells, instance, pin):
    master, x, y, orient = placed[instance]
    width, height = cells[master]["size"]
    rects = []
    for layer, a, b, c, d in cells[master]["pins"][pin]:
        if orient == "N":
            box = (x + a, y + b, x + c, y + d)
        elif orient == "S":
            box = (x + width - c, y + height - d, x + width - a, y + height - b)
        elif orient == "FN":
            box = (x + width - c, y + b, x + width - a, y + d)
        elif orient == "FS":
            box = (x + a, y + height - d, x + c, y + height - b)
        else:
            raise ValueError("orientation %s" % orient)
        rects.append((layer,) + box)
    return rects


def touch(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


# CONNECTIVITY
def stub(elements, pins, target, vias):
    """Elements that serve the pin `target` alone: they fall away as dead ends once it leaves.

    pins maps a pin key to its rectangles. Returns the indices of the stub and a flag telling
    whether the pins left stay connected by the remaining metal."""
    shapes = [element_layers(element, vias) for element in elements]
    neighbours = defaultdict(set)
    for i in range(len(elements)):
        for j in range(i + 1, len(elements)):
            if any(touch(a, b) for a in shapes[i] for b in shapes[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    # A via that has lost every neighbour on one of its layers is left as a bare landing
    # pad, which breaks the minimum area rule, so it goes with the stub.
    def dangling_via(i, alive):
        if elements[i][0] != "V":
            return False
        for rect in shapes[i]:
            if rect[0] not in WIDTH:
                continue
            if not any(touch(rect, other) for j in alive for other in shapes[j]):
                return True
        return False

    on_pin = defaultdict(set)
    for key, rects in pins.items():
        for i in range(len(elements)):
            if any(touch(a, b) for a in shapes[i] for b in rects):
                on_pin[i].add(key)
    # Pin-free pendant blocks of the element graph are peeled off, starting at the pin that
    # leaves: a pendant block touches the rest of the net through one element only. Leaf
    # pruning alone stops at small rings, such as a via34 with its M3 patch.
    removed = set()
    frontier = {i for i in range(len(elements)) if target in on_pin[i]}
    changed = True
    while changed:
        changed = False
        graph = networkx.Graph()
        alive = [i for i in range(len(elements)) if i not in removed]
        graph.add_nodes_from(alive)
        for i in alive:
            for j in neighbours[i]:
                if j not in removed:
                    graph.add_edge(i, j)
            for key in on_pin[i] - {target}:
                graph.add_edge(i, ("pin",) + tuple(key))
        cuts = set(networkx.articulation_points(graph))
        blocks = [set(b) for b in networkx.biconnected_components(graph)]
        blocks += [{i} for i in alive if graph.degree(i) == 0]
        for block in blocks:
            if any(isinstance(node, tuple) for node in block) or not block & frontier:
                continue
            attachments = block & cuts
            if len(attachments) > 1:
                continue
            dead = block - attachments
            if not dead:
                continue
            for i in dead:
                frontier |= neighbours[i]
            removed |= dead
            changed = True
            break
        if changed:
            continue
        for i in sorted(frontier - removed):
            if on_pin[i] - {target}:
                continue
            if dangling_via(i, [j for j in neighbours[i] if j not in removed]):
                trial = graph.copy()
                trial.remove_node(i)
                pins_left = [n for n in trial if isinstance(n, tuple)]
                if pins_left and not networkx.has_path(trial, pins_left[0], pins_left[-1]):
                    continue
                if pins_left and any(not networkx.has_path(trial, pins_left[0], p) for p in pins_left):
                    continue
                removed.add(i)
                frontier |= neighbours[i]
                changed = True
                break

    # A via left alone on the one pin that stays is a bare landing pad once
    # the rest has gone. It goes with the stub, and the router reaches that
    # pin afresh from the new branch.
    others = [key for key in pins if key != target]
    left = [i for i in range(len(elements)) if i not in removed]
    if len(others) == 1 and len(left) == 1 and elements[left[0]][0] == "V" and is_low(elements[left[0]]):
        removed.add(left[0])
        left = []

    # connectivity of what is left
    seen = set()
    groups = []
    for start in left:
        if start in seen:
            continue
        group = set()
        stack = [start]
        while stack:
            i = stack.pop()
            if i in seen:
                continue
            seen.add(i)
            group.add(i)
            stack.extend(j for j in neighbours[i] if j not in removed and j not in seen)
        groups.append(group)
    reached = [set().union(*(on_pin[i] for i in group)) & set(others) for group in groups]
    connected = any(r == set(others) for r in reached) or len(others) <= 1 and not left
    touches_target = any(target in on_pin[i] for i in left)
    return sorted(removed), connected and not touches_target


def connected(elements, pins, vias):
    """True where the metal joins every pin of the net into one piece."""
    shapes = [element_layers(element, vias) for element in elements]
    graph = networkx.Graph()
    graph.add_nodes_from(("pin",) + tuple(key) for key in pins)
    graph.add_nodes_from(range(len(elements)))
    for i in range(len(elements)):
        for j in range(i + 1, len(elements)):
            if any(touch(a, b) for a in shapes[i] for b in shapes[j]):
                graph.add_edge(i, j)
        for key, rects in pins.items():
            if any(touch(a, b) for a in shapes[i] for b in rects):
                graph.add_edge(i, ("pin",) + tuple(key))
    keys = [("pin",) + tuple(key) for key in pins]
    return all(networkx.has_path(graph, keys[0], key) for key in keys[1:])


def layer_of(element):
    return element[1]


def wire_length(element):
    if element[0] != "W":
        return 0
    _, _, x1, y1, x2, y2, _ = element
    return abs(x2 - x1) + abs(y2 - y1)


def plain_name(name):
    return name.replace("\\", "")


def center(rects):
    xs = [(r[1] + r[3]) / 2 for r in rects]
    ys = [(r[2] + r[4]) / 2 for r in rects]
    return sum(xs) / len(xs), sum(ys) / len(ys)
