#!/usr/bin/env python3

import argparse
import re
import sys

LIMIT = 16

# broadcast and phase-control registers by RTL name, where * stands for any text and a suffix
# of synthesis ($_DFF_P_ and the like) may follow
PATTERNS = [
    # locator store, read token, load strobes and outputs
    "u_eval.u_loc_store.token[*][*]",
    "u_eval.u_loc_store.load_lead",
    "u_eval.u_loc_store.load_copy[*]",
    "u_eval.u_loc_store.write",
    "u_eval.u_loc_store.root_pair[*]",
    "u_eval.u_loc_store.root_run",
    "u_eval.u_loc_store.root_load*",
    "u_eval.u_loc_store.root_first*",
    # evaluation array, own phase copies
    "u_eval.load",
    "u_eval.first",
    "u_eval.first_acc",
    # evaluation array, per-cell copies
    "u_eval.g_cell[*].u_cell.pair[*]",
    "u_eval.g_cell[*].u_cell.run",
    "u_eval.g_cell[*].u_cell.load[*]",
    "u_eval.g_cell[*].u_cell.first[*]",
    "u_eval.g_cell[*].u_cell.first_acc[*]",
    # key-equation unit, pass constants per multiplier
    "u_keyeq.coef_a[*][*]",
    "u_keyeq.coef_b[*][*]",
    "u_keyeq.coef_c[*][*]",
    "u_keyeq.coef_d[*][*]",
    "u_keyeq.swap[*]",
    "u_keyeq.extra[*]",
    # key-equation unit, mux selects and beat tokens
    "u_keyeq.sel_*",
    "u_keyeq.tap_clear[*]",
    "u_keyeq.load_coef[*]",
    "u_keyeq.load_swap[*]",
    "u_keyeq.load_extra[*]",
    "u_keyeq.token_low[*]",
    "u_keyeq.token_high[*]",
]

REPEATERS = re.compile(r"sg13g2_(buf|inv|dly)\w*$")
NOT_LOADS = re.compile(r"sg13g2_(antenna|fill|decap)\w*$")


class InputError(Exception):
    pass


def pattern_regex(pattern):
    body = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.compile(body + r"(\$.*)?$")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            pins = directions.setdefault(macro.group(1), {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
    if not directions:
        raise InputError("no MACRO in the LEF files")
    return directions


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_section(lines, name):
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"{name}\s+\d+\s*;", line):
            start = index + 1
        elif start is not None and re.match(rf"END\s+{name}\b", line):
            return lines[start:index]
    raise InputError(f"no {name} section in the DEF")


def statements(lines):
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- ") and current:
            yield " ".join(current)
            current = []
        if stripped:
            current.append(stripped)
    if current:
        yield " ".join(current)


def read_def(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    masters = {}
    for statement in statements(def_section(lines, "COMPONENTS")):
        words = statement.split()
        masters[unescape(words[1])] = words[2]

    output_ports = set()
    for statement in statements(def_section(lines, "PINS")):
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        if net and direction and direction.group(1) == "OUTPUT":
            output_ports.add(unescape(net.group(1)))

    # only the connections ahead of the first + matter, the routing follows them
    nets = {}
    for statement in statements(def_section(lines, "NETS")):
        head = statement.split(" + ")[0]
        name = unescape(head.split()[1])
        nets[name] = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if not masters or not nets:
        raise InputError("the DEF has no components or no nets")
    return masters, output_ports, nets


def main():
    parser = argparse.ArgumentParser(description="loads of broadcast registers, through buffers and inverters")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--limit", type=int, default=LIMIT)
    arguments = parser.parse_args()

    try:
        directions = read_lef_directions(arguments.lef)
        masters, output_ports, nets = read_def(arguments.layout)
    except InputError as error:
        print(f"fanout: FAIL, {error}")
        return 1

    unknown = sorted({master for master in masters.values() if master not in directions})
    if unknown:
        print(f"fanout: FAIL, masters missing from the LEF files: {' '.join(unknown[:5])}")
        return 1

    # pin to net, and each instance's output nets
    net_of = {}
    drives = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            net_of[(instance, pin)] = net
            if directions[masters[instance]].get(pin) == "OUTPUT":
                drives.setdefault(instance, []).append(net)

    def loads(net, seen):
        count = 0
        if net in output_ports:
            count += 1
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                continue
            master = masters[instance]
            if directions[master].get(pin) != "INPUT" or NOT_LOADS.match(master):
                continue
            if REPEATERS.match(master):
                for onward in drives.get(instance, []):
                    if onward not in seen:
                        seen.add(onward)
                        count += loads(onward, seen)
            else:
                count += 1
        return count

    sys.setrecursionlimit(10000)
    registers = [name for name, master in masters.items() if "CLK" in directions[master] and drives.get(name)]
    results = {}
    empty = []
    for pattern in PATTERNS:
        regex = pattern_regex(pattern)
        matched = [name for name in registers if regex.match(name)]
        if not matched:
            empty.append(pattern)
        for name in matched:
            results[name] = sum(loads(net, {net}) for net in drives[name])

    if empty:
        for pattern in empty:
            print(f"no register matches {pattern}")
        print(f"fanout: FAIL, {len(empty)} of {len(PATTERNS)} patterns match nothing")
        return 1

    over = sorted(((count, name) for name, count in results.items() if count > arguments.limit), reverse=True)
    for count, name in over[:40]:
        print(f"{count:5d} loads  {name}")
    if len(over) > 40:
        print(f"... and {len(over) - 40} more")
    worst, worst_name = max((count, name) for name, count in results.items())
    verdict = "pass" if not over else f"FAIL, {len(over)} over"
    print(f"fanout: {len(results)} registers in {len(PATTERNS)} patterns, worst {worst} loads ({worst_name}), "
          f"limit {arguments.limit}: {verdict}")
    return 0 if not over else 1


if __name__ == "__main__":
    sys.exit(main())
