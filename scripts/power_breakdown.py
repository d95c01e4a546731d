#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = [
    ("u_keyeq", r"u_keyeq\."),
    ("u_eval.u_loc_store", r"u_eval\.u_loc_store\."),
    ("u_eval.g_cell[*]", r"u_eval\.g_cell\["),
    ("u_eval rest", r"u_eval\."),
    ("u_syn", r"u_syn\."),
    ("u_out", r"u_out\."),
    ("u_ct_in", r"u_ct_in\."),
    ("u_key_loader", r"u_key_loader\."),
    ("u_bank_arb", r"u_bank_arb\."),
    ("u_reg_if", r"u_reg_if\."),
    ("key banks, buffers", r"u_(key_bank\d|ct_buf|err_buf\d)\."),
    ("u_bist", r"u_bist\."),
    ("u_ctrl", r"u_ctrl\."),
    ("others", r"u_"),
]
KINDS = ["clock tree", "flop clock pin", "flop data", "logic", "macros"]


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_table(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def read_window_ns(path):
    with open(path) as stream:
        header = stream.read(2000)
    scale = re.search(r"\(TIMESCALE (\d+) (\w+)\)", header)
    duration = re.search(r"\(DURATION (\d+)\)", header)
    if not scale or not duration:
        raise ValueError(f"{path} has no TIMESCALE or DURATION")
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit


def shares(cells):
    # A cell that the flow added (buffers, the clock tree, top-level glue) is shared out among the units
    # of the named cells that it drives, through any number of other added cells.
    found = {}

    def downstream(name, visiting):
        if name in visiting:
            return Counter({"others": 1})
        if name in found:
            return found[name]
        unit = unit_of(name)
        cell = cells.get(name)
        if unit:
            counts = Counter({unit: 1})
        elif cell is None or cell["kind"] in ("register", "macro"):
            counts = Counter({"others": 1})
        else:
            counts = Counter()
            for load in cell["loads"].split():
                counts.update(downstream(load, visiting | {name}))
            if not counts:
                counts = Counter({"others": 1})
        found[name] = counts
        return counts

    result = {}
    for name in cells:
        counts = downstream(name, frozenset())
        total = sum(counts.values())
        result[name] = {unit: count / total for unit, count in counts.items()}
    return result


def table(header, rows, widths):
    lines = ["  ".join(f"{text:>{width}}" if index else f"{text:<{width}}" for index, (text, width)
                       in enumerate(zip(header, widths)))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{text:>{width}}" if index else f"{text:<{width}}" for index, (text, width)
                               in enumerate(zip(row, widths))))
    return "\n".join(lines)


def cell_power(row):
    return 1e3 * sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))


def main():
    parser = argparse.ArgumentParser(description="power of the final layout by unit and kind of cell")
    parser.add_argument("--dir", required=True, help="folder of the timer's power run")
    parser.add_argument("--saif", required=True, help="activity that the timer read")
    arguments = parser.parse_args()
    folder = Path(arguments.dir)

    rows = read_table(folder / "instances.tsv")
    nets = read_table(folder / "clock_nets.tsv")
    cells = {row["instance"]: row for row in rows}
    owner = shares(cells)
    window_ns = read_window_ns(arguments.saif)
    clocks = {net["net"]: float(net["toggles_per_ns"]) for net in nets if net["driver"] == net["net"]}
    cycle_per_ns = clocks["core_clk"] / 2

    # clock trees: each clock, and each clock gate's tree below it
    trees = defaultdict(lambda: {"levels": Counter(), "buffers": 0, "leaves": [], "sinks": 0, "flops": 0,
                                 "power": 0.0, "clock_pin": 0.0, "cap": 0.0, "wire": 0.0, "toggles": 0.0})
    for net in nets:
        tree = trees[net["tree"]]
        tree["cap"] += float(net["pin_cap_ff"]) + float(net["wire_cap_ff"])
        tree["wire"] += float(net["wire_cap_ff"])
        if int(net["sinks"]) > 0:
            tree["leaves"].append(int(net["sinks"]))
        if net["driver"] == net["tree"] or net["driver"] == net["net"]:
            tree["toggles"] = float(net["toggles_per_ns"])
    gate_levels = {}
    for row in rows:
        if row["kind"] in ("clock_buffer", "clock_gate"):
            tree = trees[row["tree"]]
            tree["power"] += cell_power(row)
            if row["kind"] == "clock_buffer":
                tree["buffers"] += 1
                tree["levels"][int(row["level"])] += 1
            else:
                gate_levels[row["instance"]] = int(row["level"])
        elif row["tree"]:
            trees[row["tree"]]["sinks"] += 1
            if row["kind"] == "register":
                trees[row["tree"]]["flops"] += 1
                trees[row["tree"]]["clock_pin"] += 1e3 * float(row["clock_pin_w"])

    # power by unit and kind, in mW, and the flops of each unit
    power = defaultdict(lambda: defaultdict(float))
    flops = defaultdict(Counter)
    for row in rows:
        internal, switching, leakage = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
        parts = {}
        if row["kind"] in ("clock_buffer", "clock_gate"):
            parts["clock tree"] = internal + switching + leakage
        elif row["kind"] == "register":
            clock_pin = float(row["clock_pin_w"]) * 1e3
            parts["flop clock pin"] = clock_pin
            parts["flop data"] = internal - clock_pin + switching + leakage
        elif row["kind"] == "macro":
            parts["macros"] = internal + switching + leakage
        else:
            parts["logic"] = internal + switching + leakage
        for unit, share in owner[row["instance"]].items():
            for kind, value in parts.items():
                power[unit][kind] += share * value
        if row["kind"] == "register":
            unit = unit_of(row["instance"]) or "others"
            count = flops[unit]
            count["all"] += 1
            count["toggles"] += float(row["output_toggles_per_ns"]) / cycle_per_ns
            if row["tree"] in clocks:
                tree = trees[row["tree"]]
                count["ungated"] += 1
                count["ungated toggles"] += float(row["output_toggles_per_ns"]) / cycle_per_ns
                count["ungated clock pin"] += 1e3 * float(row["clock_pin_w"])
                count["ungated tree"] += tree["power"] / tree["sinks"]
    units = [unit for unit, _ in UNITS]
    flops["all"] = sum((flops[unit] for unit in units), Counter())
    power["all"] = {kind: sum(power[unit][kind] for unit in units) for kind in KINDS}
    grand = sum(power["all"].values())

    lines = [f"workload window {window_ns:,.0f} ns ({window_ns * cycle_per_ns:,.0f} core_clk cycles), "
             f"power {grand:.3f} mW", ""]
    lines.append(Path(folder / "power.txt").read_text().rstrip())
    lines.append("")

    header = ["unit", *KINDS, "total", "share", "flops", "gated", "toggles", "uW/flop"]
    body = []
    for unit in units + ["all"]:
        values = power[unit]
        unit_total = sum(values[kind] for kind in KINDS)
        count = flops[unit]
        flop_power = values["flop clock pin"] + values["flop data"] + values["clock tree"]
        body.append([unit, *(f"{values[kind]:.2f}" for kind in KINDS), f"{unit_total:.2f}",
                     f"{100 * unit_total / grand:.1f}%", str(count["all"]),
                     f"{100 * (count['all'] - count['ungated']) / count['all']:.0f}%" if count["all"] else "-",
                     f"{count['toggles'] / count['all']:.3f}" if count["all"] else "-",
                     f"{1e3 * flop_power / count['all']:.2f}" if count["all"] else "-"])
    lines.append("Power by unit and kind (mW). Cells that the flow added are shared out by the named cells they drive.")
    lines.append("Gated is the share of the unit's flops behind a clock gate, toggles the mean output toggles of a flop")
    lines.append("per core_clk cycle, and uW/flop counts the flops and the unit's share of the clock tree.")
    lines.append(table(header, body, [18, 10, 14, 9, 6, 6, 6, 6, 6, 6, 7, 7]))
    lines.append("")

    header = ["unit", "flops", "toggles", "clock pin mW", "tree mW", "sum mW"]
    body = []
    for unit in units + ["all"]:
        count = flops[unit]
        if count["ungated"]:
            body.append([unit, str(count["ungated"]), f"{count['ungated toggles'] / count['ungated']:.4f}",
                         f"{count['ungated clock pin']:.2f}", f"{count['ungated tree']:.2f}",
                         f"{count['ungated clock pin'] + count['ungated tree']:.2f}"])
    lines.append("Flops without a clock gate, clocked on every edge of their clock. Tree mW is their share of the")
    lines.append("ungated tree, by sinks.")
    lines.append(table(header, body, [18, 6, 8, 12, 8, 7]))
    lines.append("")

    header = ["tree", "level", "sinks", "flops", "buffers", "by level", "leaves", "sinks/leaf", "clock pF",
              "wire pF", "active", "tree mW", "pins mW"]
    body = []
    for name, tree in sorted(trees.items(), key=lambda item: (item[0] not in clocks, item[0])):
        first = gate_levels.get(name, 0) + 1
        by_level = "/".join(str(tree["levels"][level]) for level in range(first, max(tree["levels"], default=0) + 1))
        leaves = tree["leaves"]
        active = tree["toggles"] / clocks["core_clk"]
        body.append([name, str(gate_levels.get(name, 0)), str(tree["sinks"]), str(tree["flops"]), str(tree["buffers"]),
                     by_level or "-", str(len(leaves)), f"{sum(leaves) / len(leaves):.1f}" if leaves else "-",
                     f"{tree['cap'] / 1e3:.2f}", f"{tree['wire'] / 1e3:.2f}",
                     f"{100 * active:.0f}%" if name != "hclk" else "-", f"{tree['power']:.2f}",
                     f"{tree['clock_pin']:.2f}"])
    lines.append("Clock trees. Each clock gate starts a tree of its own. Level is the gate's depth in the tree above it,")
    lines.append("by level counts the tree's buffers at each depth below it, and a leaf is a buffer that drives sinks.")
    lines.append("Active is the share of core_clk edges that pass the gate, tree mW the power of the tree's buffers and")
    lines.append("gate, pins mW the internal power of its flops' clock pins.")
    lines.append(table(header, body, [42, 5, 5, 5, 7, 36, 6, 10, 8, 7, 6, 7, 7]))
    lines.append("")

    leaves = sorted(leaf for tree in trees.values() for leaf in tree["leaves"])
    lines.append(f"leaves: {len(leaves)}, sinks per leaf: median {leaves[len(leaves) // 2]}, "
                 f"mean {sum(leaves) / len(leaves):.1f}, most {leaves[-1]}; "
                 f"clock nets {len(nets)}, {sum(tree['cap'] for tree in trees.values()) / 1e3:.2f} pF "
                 f"({sum(tree['wire'] for tree in trees.values()) / 1e3:.2f} pF wire)")
    sizes = Counter()
    size_power = defaultdict(float)
    for row in rows:
        if row["kind"] == "clock_buffer":
            sizes[row["cell"]] += 1
            size_power[row["cell"]] += cell_power(row)
    lines.append("clock buffers: " + ", ".join(f"{count} {cell} ({size_power[cell]:.2f} mW)"
                                                for cell, count in sorted(sizes.items())))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
