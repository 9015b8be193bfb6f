#!/usr/bin/env python3
import argparse
import sys


# Nets of a SPEF whose resistors do not join every pin of the net
def open_nets(path):
    names = {}
    opens = []
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if section == "NAME_MAP" and key.startswith("*") and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1]
                continue
            if key == "*NAME_MAP":
                section = "NAME_MAP"
            elif key == "*D_NET":
                net = {"name": names.get(fields[1], fields[1]), "pins": [], "edges": []}
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                if net is not None and not joined(net):
                    opens.append(net["name"])
                net = None
                section = None
            elif net is not None and section == "*CONN" and key in ("*I", "*P"):
                net["pins"].append(fields[1])
            elif net is not None and section == "*RES" and len(fields) >= 4:
                net["edges"].append((fields[1], fields[2]))
    return opens


def joined(net):
    if len(net["pins"]) < 2 or not net["edges"]:
        return True
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in net["edges"]:
        parent[find(a)] = find(b)
    roots = {find(pin) for pin in net["pins"]}
    return len(roots) == 1


def main():
    parser = argparse.ArgumentParser(description="Nets that a SPEF leaves open between their pins")
    parser.add_argument("spef")
    args = parser.parse_args()
    opens = open_nets(args.spef)
    for name in opens:
        print(name)
    print(f"{len(opens)} open nets in {args.spef}", file=sys.stderr)


if __name__ == "__main__":
    main()
