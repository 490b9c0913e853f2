# ==========================================================================
# cones.py
# Fan-in cones of changed registers, for the ECO
# ==========================================================================

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--start", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--changed", nargs="*", default=[])
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Registers, macros and blocks end a cone. Buffers are looked through, since
# the flow removes synthesis buffers at the floorplan.
ending = re.compile(r"^(sg13g2_.*(df|dll|dlh|lgcp).*|RM_.*|channel_slice)$")
buffer = re.compile(r"^sg13g2_buf_\d+$")
ties = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}


def module(path):
    with open(path) as file:
        return json.load(file)["modules"][arguments.top]


def registers(cells):
    return {name for name, cell in cells.items() if re.match(r"^sg13g2_.*df", cell["type"])}


# Instance names carry escaped brackets in the database, port names do not
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


netlist = module(arguments.netlist)
cells = netlist["cells"]
old = registers(module(arguments.start)["cells"])
new = registers(cells)

missing = sorted(old - new)
if missing:
    sys.exit(f"registers of the start netlist not in the ECO netlist: {', '.join(missing[:5])}")
for name in arguments.changed:
    if name not in old:
        sys.exit(f"changed register {name} is not in the start netlist")
added = sorted(new - old)

# Drivers and names of nets
drivers = {}
for name, cell in cells.items():
    for pin, direction in cell["port_directions"].items():
        if direction == "output":
            for bit in cell["connections"][pin]:
                drivers[bit] = (name, pin)
ports = {}
for name, port in netlist["ports"].items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
names = {}
for name, net in netlist["netnames"].items():
    if net.get("hide_name"):
        continue
    for index, bit in enumerate(net["bits"]):
        names.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")


# A net as the patch sees it: a leaf outside the cone or a net of the cone
def source(bit):
    while True:
        if bit in ("0", "1"):
            return ("const", bit)
        if bit in ports:
            return ("port", ports[bit])
        if bit not in drivers:
            sys.exit(f"net {names.get(bit, bit)} has no driver")
        name, pin = drivers[bit]
        kind = cells[name]["type"]
        if kind in ties:
            return ("const", ties[kind])
        if buffer.match(kind):
            bit = cells[name]["connections"]["A"][0]
            continue
        if ending.match(kind):
            if name in added:
                return ("new", database_name(name), pin)
            return ("pin", database_name(name), pin)
        return ("net", bit)


# Cones
cone = {}
leaves = {}


def visit(bit):
    found = source(bit)
    if found[0] != "net":
        leaves[found] = True
        return found
    name, pin = drivers[found[1]]
    if name not in cone:
        cone[name] = None
        inputs = []
        for port, direction in cells[name]["port_directions"].items():
            bits = cells[name]["connections"][port]
            if direction == "input":
                inputs.append((port, visit(bits[0])))
        cone[name] = (cells[name]["type"], inputs, pin, found[1])
    return found


def net_name(found):
    kind = found[0]
    if kind == "net":
        return f"n{found[1]}"
    if kind == "const":
        return f"const{found[1]}"
    if kind == "port":
        return "port:" + found[1]
    return f"{kind}:{found[1]}/{found[2]}"


# Cells first reached from each register, for the report
shares = []

targets = []
for name in arguments.changed:
    before = len(cone)
    targets.append((database_name(name), "D", visit(cells[name]["connections"]["D"][0])))
    shares.append((name, len(cone) - before))

flops = []
for name in added:
    cell = cells[name]
    before = len(cone)
    pins = []
    for port, direction in cell["port_directions"].items():
        if direction == "input" and port != "CLK":
            pins.append((port, visit(cell["connections"][port][0])))
    shares.append((name, len(cone) - before))
    clock = cell["connections"]["CLK"][0]
    siblings = sorted(database_name(other) for other, entry in cells.items()
                      if other in old and entry["connections"].get("CLK", [None])[0] == clock)
    if not siblings:
        sys.exit(f"new register {name} shares its clock with no register of the start netlist")
    flops.append((database_name(name), cell["type"], pins, siblings))

# Tcl lists for the patch
with open(arguments.output, "w") as file:
    file.write(f"# Generated by flow/eco/cones.py from {arguments.netlist}\n\n")
    file.write("set eco_cells {\n")
    for name, (kind, inputs, pin, bit) in cone.items():
        connections = " ".join(f"{port} {{{net_name(found)}}}" for port, found in inputs)
        file.write(f"    {{{{{name}}} {kind} {{{connections}}} {pin} n{bit} {{{names.get(bit, '')}}}}}\n")
    file.write("}\n\nset eco_targets {\n")
    for name, pin, found in targets:
        file.write(f"    {{{{{name}}} {pin} {{{net_name(found)}}}}}\n")
    file.write("}\n\nset eco_flops {\n")
    for name, kind, pins, siblings in flops:
        connections = " ".join(f"{port} {{{net_name(found)}}}" for port, found in pins)
        file.write(f"    {{{{{name}}} {kind} {{{connections}}} {{{' '.join('{' + s + '}' for s in siblings)}}}}}\n")
    file.write("}\n")

print(f"ECO cones: {len(cone)} cells, {len(leaves)} leaves, {len(targets)} changed and {len(flops)} new registers")
for name, count in shares:
    print(f"ECO cones: {count:3d} cells first reached from {name}")
