#!/usr/bin/env python3
# ==========================================================================
# splice.py
# Regular wiring of chosen nets from a DEF
# ==========================================================================

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|[^\s()]+')


def net_statements(def_file):
    in_nets = False
    statement = []
    with open(def_file) as lines:
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(statement)
                statement = []


def net_name(statement):
    return statement.split()[1]


# Routing of one net as encoder operations
# Each ROUTED or NEW part starts a path on its layer, on the default width
# where it tapers. A point holds its extension where one is given, and RECT
# is relative to the last point.
def wire_ops(statement):
    tokens = TOKEN.findall(statement)
    ops = []
    rule = None
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] == "NONDEFAULTRULE":
            rule = tokens[index + 2]
        index += 1
    start = None
    for position, token in enumerate(tokens):
        if token == "ROUTED" and tokens[position - 1] == "+":
            start = position + 1
            break
    if start is None:
        return ops, rule
    x = y = None
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token in (";", "+"):
            break
        if token == "NEW":
            index += 1
            continue
        if index == start or tokens[index - 1] == "NEW":
            ops.append(("PATH", token))
            index += 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                ops.append(("POINT_EXT", x, y, int(values[2])))
            else:
                ops.append(("POINT", x, y))
            index = end + 1
            continue
        if token == "RECT":
            end = tokens.index(")", index)
            ops.append(("RECT",) + tuple(int(value) for value in tokens[index + 2:end]))
            index = end + 1
            continue
        if token == "TAPER" and ops and ops[-1][0] == "PATH":
            ops[-1] = ("PATH", ops[-1][1], "TAPER")
            index += 1
            continue
        if token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
            sys.exit(f"splice.py: {token} in net {net_name(statement)} is not handled")
        ops.append(("VIA", token))
        index += 1
    return ops, rule


def tcl_list(values):
    return "{" + " ".join(str(value) for value in values) + "}"


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True, help="file with one net name a line")
parser.add_argument("--mode", choices=["wires", "rects"], required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.nets) as names:
    chosen = {name.strip() for name in names if name.strip()}

found = set()
with open(args.output, "w") as output:
    if args.mode == "wires":
        # Operations of each chosen net
        output.write("set eco_wires {\n")
        for statement in net_statements(args.def_file):
            name = net_name(statement)
            if name not in chosen:
                continue
            found.add(name)
            ops, rule = wire_ops(statement)
            if not ops:
                sys.exit(f"splice.py: net {name} has no routing in {args.def_file}")
            output.write("    {%s} {%s} {%s}\n" % (name, rule or "", " ".join(tcl_list(op) for op in ops)))
        output.write("}\n")
        missing = chosen - found
        if missing:
            sys.exit(f"splice.py: {len(missing)} nets not in {args.def_file}, such as {sorted(missing)[0]}")
    else:
        # Patches of every other net, as absolute boxes
        output.write("set eco_held_rects {\n")
        for statement in net_statements(args.def_file):
            name = net_name(statement)
            if name in chosen:
                continue
            layer = None
            x = y = 0
            for op in wire_ops(statement)[0]:
                if op[0] == "PATH":
                    layer = op[1]
                elif op[0] in ("POINT", "POINT_EXT"):
                    x, y = op[1], op[2]
                elif op[0] == "RECT":
                    output.write("    {%s} %s %d %d %d %d\n" % (name, layer, x + op[1], y + op[2], x + op[3], y + op[4]))
        output.write("}\n")
