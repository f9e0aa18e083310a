import itertools
import re
import sys


# UDP TABLE
# A level-sensitive row is judged with every input steady, so edge entries
# (the notifier's own row among them) never match.
def matches(symbol, value):
    if symbol == "?":
        return True
    if symbol == "b":
        return value in "01"
    return symbol == value


def next_state(rows, inputs, state):
    for row in rows:
        fields, current, result = row
        if any(len(symbol) > 1 or symbol in "*rfpn" for symbol in fields):
            continue
        if all(matches(s, v) for s, v in zip(fields, inputs)) and matches(current, state):
            return state if result == "-" else result
    return "x"


def latch_rows(text, name):
    body = re.search(r"primitive\s+%s\s*\(([^)]*)\);(.*?)endprimitive" % name, text, re.S)
    if not body:
        sys.exit(f"primitive {name} not found")
    ports = [port.strip() for port in body.group(1).split(",")]
    table = re.search(r"\btable\b(.*?)\bendtable\b", body.group(2), re.S).group(1)
    rows = []
    for line in table.split(";"):
        line = line.strip()
        if not line:
            continue
        parts = [part.split() for part in line.split(":")]
        if len(parts) != 3:
            sys.exit(f"{name} is not a sequential table: {line}")
        fields = re.findall(r"\([01x?]{2}\)|\S", " ".join(parts[0]))
        rows.append((fields, parts[1][0], parts[2][0]))
    return ports, rows


def main():
    kit_file, cell, output = sys.argv[1:4]
    text = open(kit_file).read()

    # LATCH PRIMITIVE
    # The table must give a latch that is open while its clock input is high.
    ports, rows = latch_rows(text, "altos_latch")
    if ports != ["q", "v", "clk", "d"]:
        sys.exit(f"altos_latch has ports {ports}")
    for notifier, clock, data, state in itertools.product("01", repeat=4):
        expected = data if clock == "1" else state
        found = next_state(rows, (notifier, clock, data), state)
        if found != expected:
            sys.exit(f"altos_latch gives {found} for v={notifier} clk={clock} d={data} q={state}")

    # CELL
    module = re.search(r"^module\s+%s\b.*?^endmodule" % cell, text, re.S | re.M)
    if not module:
        sys.exit(f"module {cell} not found")
    body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", module.group(0), flags=re.S)
    body, notifiers = re.subn(r"\breg\s+notifier\s*;", "wire notifier = 1'b0;", body)
    body, latches = re.subn(r"^(\s*)altos_latch\s*\(", r"\1altos_latch latch (", body, flags=re.M)
    if notifiers != 1 or latches != 1:
        sys.exit(f"{cell} does not have one notifier and one latch")

    # The timing checks drive the delayed copies of the inputs. Without
    # timing they follow the inputs at once.
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", body)))
    assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    body = re.sub(r"(\n\s*endmodule)$", "\n" + assigns.rstrip("\n") + r"\1", body)

    with open(output, "w") as out:
        out.write(f"// {cell} of {kit_file}, without timing, for formal proofs.\n")
        out.write("module altos_latch (output logic q, input logic v, input logic clk, input logic d);\n")
        out.write("  always_latch if (clk) q = d;\n")
        out.write("endmodule\n\n")
        out.write(body + "\n")


if __name__ == "__main__":
    main()
