# ==========================================================================
# model_wrapper.py
# Verilog wrapper around a Liberty model
# ==========================================================================

import re
import sys

library, cell, wrapper = sys.argv[1:4]
text = open(library).read()

# Bus types
widths = {}
for name, body in re.findall(r'type \("(\w+)"\) \{(.*?)\}', text, re.S):
    first = int(re.search(r"bit_from : (\d+);", body).group(1))
    last = int(re.search(r"bit_to : (\d+);", body).group(1))
    widths[name] = (first, last)

# Ports
# A bus keeps its declaration, and a plain pin is one at cell level.
ports = []
start = text.index(f'cell ("{cell}")')
depth = 0
for line in text[start:].splitlines():
    bus = re.match(r'\s*bus\("(\w+)"\)', line)
    pin = re.match(r'\s*pin\("(\w+)"\)', line)
    if depth == 1 and (bus or pin):
        ports.append([(bus or pin).group(1), bus is not None, None])
    bus_type = re.match(r"\s*bus_type : (\w+);", line)
    if bus_type and depth == 2:
        ports[-1][1] = bus_type.group(1)
    direction = re.match(r"\s*direction : (\w+);", line)
    if direction and ports and ports[-1][2] is None:
        ports[-1][2] = direction.group(1)
    depth += line.count("{") - line.count("}")
    if depth == 0 and line.strip() == "}":
        break

if not ports or any(port[2] is None for port in ports):
    sys.exit(f"ERROR: ports of {cell} not read from {library}")

declarations = []
for name, is_bus, direction in ports:
    kind = {"input": "input", "output": "output", "inout": "inout"}[direction]
    if is_bus:
        first, last = widths[is_bus]
        declarations.append(f"    {kind} [{first}:{last}] {name}")
    else:
        declarations.append(f"    {kind} {name}")

with open(wrapper, "w") as channel:
    channel.write(f"module {cell}_wrapper (\n" + ",\n".join(declarations) + "\n);\n")
    connections = ",\n".join(f"        .{name}({name})" for name, _, _ in ports)
    channel.write(f"    {cell} model (\n{connections}\n    );\nendmodule\n")
