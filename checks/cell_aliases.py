import re
import sys

# The kit's cell models are regular Vt only. Every low and super-low Vt cell
# gets a module of its name that instantiates its regular twin.
declaration = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", re.M)
direction = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)

for path in sys.argv[1:]:
    text = open(path).read()
    for match in declaration.finditer(text):
        name = match.group(1)
        ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
        body = text[match.end():text.index("endmodule", match.end())]
        declarations = ["    %s %s;" % (kind, names.strip()) for kind, names in direction.findall(body)]
        connections = ", ".join(".%s(%s)" % (port, port) for port in ports)
        for vt in ("L", "SL"):
            print("module %s_ASAP7_75t_%s (%s);" % (name, vt, ", ".join(ports)))
            print("\n".join(declarations))
            print("    %s_ASAP7_75t_R twin (%s);" % (name, connections))
            print("endmodule")
