#!/usr/bin/env python3
# ==========================================================================
# split_nets.py
# Nets whose extracted network misses a pin
# ==========================================================================

import collections
import re
import sys


def split_nets(path):
    names = {}
    split = []
    net = None
    section = None
    in_map = False
    nets = 0
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"\*(\d+) (\S+)$", line.strip())
                if match:
                    names["*" + match.group(1)] = match.group(2)
                    continue
                if not fields:
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                net = fields[1]
                pins, driver, edges, section = [], None, [], None
                continue
            if net is None:
                continue
            if fields and fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
                continue
            if line.startswith("*END"):
                nets += 1
                missing = unreached(pins, driver, edges)
                if missing:
                    split.append((names.get(net, net), missing, len(pins)))
                net = None
                continue
            if section == "*CONN" and fields and fields[0] in ("*I", "*P"):
                if len(fields) < 3:
                    raise ValueError(f"{path}:{number}: unreadable connection: {line.strip()}")
                pins.append(fields[1])
                if fields[2] == "O":
                    driver = fields[1]
            elif section == "*RES" and fields:
                if len(fields) < 4:
                    raise ValueError(f"{path}:{number}: unreadable resistor: {line.strip()}")
                edges.append((fields[1], fields[2]))
    if net is not None:
        raise ValueError(f"{path}: ends inside a net")
    if not nets:
        raise ValueError(f"{path}: holds no net")
    return split, nets


# A net's pins not reached from its driver through the resistor network
def unreached(pins, driver, edges):
    if len(pins) < 2:
        return []
    neighbours = collections.defaultdict(set)
    for first, second in edges:
        neighbours[first].add(second)
        neighbours[second].add(first)
    start = driver or pins[0]
    seen = {start}
    stack = [start]
    while stack:
        node = stack.pop()
        for other in neighbours[node] - seen:
            seen.add(other)
            stack.append(other)
    return [pin for pin in pins if pin not in seen]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: split_nets.py SPEF")
    split, nets = split_nets(sys.argv[1])
    for name, missing, pins in split:
        print(f"{name} {len(missing)} of {pins} pins unreached")
    print(f"Split nets: {len(split)} of {nets}", file=sys.stderr)


if __name__ == "__main__":
    main()
