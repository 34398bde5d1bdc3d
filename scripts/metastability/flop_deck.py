#!/usr/bin/env python3
import argparse
import re
import sys


def cell_blocks(lines, cell):
    # The cell's own subcircuit and the parasitic networks that it calls
    # (PM_<cell>%<net>), each from .subckt to .ends.
    wanted = re.compile(r"\.subckt\s+(PM_)?%s(%%\S+)?\s" % re.escape(cell), re.IGNORECASE)
    blocks = []
    block = None
    for line in lines:
        if block is None and wanted.match(line):
            block = [line]
        elif block is not None:
            block.append(line)
            if line.lower().startswith(".ends"):
                blocks.append(block)
                block = None
    return blocks


def clean(block):
    # Placement coordinates and wire geometry follow a '$' and mean nothing to
    # the simulator. Continuation lines are joined.
    out = []
    for line in block:
        line = re.sub(r"\s\$.*", "", line.rstrip("\n")).rstrip()
        if line.strip() in ("", "+") or line.startswith("*"):
            continue
        if line.startswith("+") and out:
            out[-1] += " " + line[1:].strip()
        else:
            out.append(line)
    return out


def transistors(lines):
    # Transistors become OSDI instances (N) and lose W, which BSIM-CMG takes
    # from the fin count.
    out = []
    for line in lines:
        if line[0] in "Mm":
            line = "N" + re.sub(r"\s[Ww]=\S+", "", line[1:])
        out.append(line)
    return out


def short_resistors(lines):
    # The network's resistors are shorted and its capacitors kept on the merged
    # nodes. With the extracted resistors (ohms against attofarads) the
    # simulator takes femtosecond steps, and one transient takes many minutes.
    ports = [p.lower() for p in lines[0].split()[2:]]
    parent = {}

    def find(node):
        while parent.get(node, node) != node:
            node = parent[node]
        return node

    rest = []
    for line in lines[1:-1]:
        fields = line.split()
        if fields[0][0] in "rR":
            a, b = find(fields[1].lower()), find(fields[2].lower())
            if a != b:
                parent[b] = a
        else:
            rest.append(fields)

    # A group keeps the name of its first port; further ports of the group
    # are tied to it by a zero-volt source.
    name = {}
    out = [lines[0]]
    for port in ports:
        root = find(port)
        if root in name:
            out.append("V_%s %s %s 0" % (port, name[root], port))
        else:
            name[root] = port

    def node(n):
        root = find(n.lower())
        return name.get(root, root)

    for fields in rest:
        if fields[0][0] in "cC":
            a, b = node(fields[1]), node(fields[2])
            if a != b:
                out.append(" ".join([fields[0], a, b] + fields[3:]))
        else:
            sys.exit("Error: unexpected element in a parasitic network: %s" % " ".join(fields))
    out.append(lines[-1])
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep-resistors", action="store_true")
    args = parser.parse_args()

    with open(args.netlist) as source:
        blocks = cell_blocks(source.readlines(), args.cell)
    top = [b for b in blocks if re.match(r"\.subckt\s+%s\s" % re.escape(args.cell), b[0], re.IGNORECASE)]
    if len(top) != 1:
        sys.exit("Error: %s found %d times in %s" % (args.cell, len(top), args.netlist))
    if len(blocks) < 2:
        sys.exit("Error: no parasitic networks of %s in %s" % (args.cell, args.netlist))

    devices = 0
    with open(args.out, "w") as deck:
        for block in blocks:
            lines = clean(block)
            if block is top[0]:
                lines = transistors(lines)
                devices = sum(1 for line in lines if line.startswith("N"))
            elif not args.keep_resistors:
                lines = short_resistors(lines)
            deck.write("\n".join(lines) + "\n\n")
    print("%s: %d transistors, %d parasitic networks" % (args.cell, devices, len(blocks) - 1))


if __name__ == "__main__":
    main()
