#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+|[^\s)]+)\s*\)", re.S)
RECORD = re.compile(r"^\((\S+) (\(T0 .*\))\)$")


def bare(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def escaped(name):
    return re.sub(r"([^\w])", r"\\\1", name)


def instance_name(name):
    # the timer looks instances up by their layout names, in which only brackets are escaped
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_nets(path, scope):
    # records of the nets directly in the scope instance, and the file's timing header
    header = []
    nets = {}
    open_groups = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        match = RECORD.match(line)
        if match:
            if [name for kind, name in open_groups if kind == "INSTANCE"] == scope:
                nets[bare(match.group(1))] = match.group(2)
        elif line.startswith(("(TIMESCALE", "(DURATION", "(DIVIDER")):
            header.append(line)
        elif line.startswith("(") and not line.endswith(")"):
            kind, _, name = line[1:].partition(" ")
            open_groups.append((kind, bare(name)))
        elif line == ")":
            open_groups.pop()
    return header, nets


def read_cells(path):
    # the net on each pin of each cell, with buses split into bits
    cells = {}
    for master, name, body in CELL.findall(Path(path).read_text()):
        if master == "module":
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                bits = [bit for bit in re.split(r",\s*", net[1:-1].strip()) if bit]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bare(bit)
            else:
                pins[pin] = bare(net)
        cells[bare(name)] = pins
    return cells


def main():
    parser = argparse.ArgumentParser(description="give each cell pin the activity of its net")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True, help="activity of the nets, from the simulator")
    parser.add_argument("--scope", required=True, help="instance path of the design, such as bench/dut")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    scope = arguments.scope.split("/")
    header, nets = read_nets(arguments.saif, scope)
    cells = read_cells(arguments.netlist)
    if not nets or not cells:
        print(f"pin activity: FAIL, {len(nets)} nets in scope {arguments.scope}, {len(cells)} cells in the netlist")
        return 1

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", *header]
    lines += [f"(INSTANCE {escaped(level)}" for level in scope]
    lines += ["(NET", *(f"({escaped(net)} {record})" for net, record in sorted(nets.items())), ")"]
    pins = 0
    missing = set()
    for name, connections in cells.items():
        records = []
        for pin, net in connections.items():
            if net in nets:
                records.append(f"({escaped(pin)} {nets[net]})")
            else:
                missing.add(net)
        if records:
            lines += [f"(INSTANCE {instance_name(name)}", "(NET", *records, ")", ")"]
            pins += len(records)
    lines += [")"] * (len(scope) + 1)
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    print(f"pin activity: {pins} pins of {len(cells)} cells from {len(nets)} nets, {len(missing)} nets not simulated")
    if missing:
        print("pin activity: nets not simulated, such as " + ", ".join(sorted(missing)[:5]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
