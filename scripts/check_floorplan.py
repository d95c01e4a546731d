#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

# DEF orientations of the unrotated placements R0, MY, MX and R180
UNROTATED = {"N", "FN", "FS", "S"}
PINS_AT_BOTTOM = {"N", "FN"}
PINS_AT_TOP = {"FS", "S"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT"}
BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTER_PREFIX = "sg13g2_inv_"
TRACK_PITCH = (0.48, 0.42)
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_settings(paths):
    settings = {}
    for line in (line for path in paths for line in open(path)):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


# Values replace the defaults as the flow's set-up applies a grade's settings, stage by stage. A name that two stages
# set must have one value, since the check reads every stage's settings at once.
def apply_overrides(path, settings, report):
    stages, problems = {}, []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#") or re.fullmatch(r"set\s+grade_settings\s+\[dict\s+create\]", line):
            continue
        match = re.fullmatch(r"dict\s+set\s+grade_settings\s+(\S+)\s+(\w+)\s+(.*?)", line)
        if not match:
            problems.append(f"line {number} not read")
            continue
        stage, name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        stages.setdefault(name, {})[stage] = value
    applied = []
    for name, values in stages.items():
        if len(set(values.values())) > 1:
            problems.append(f"{name} differs between " + ", ".join(f"{s} {v}" for s, v in sorted(values.items())))
            continue
        settings[name] = next(iter(values.values()))
        applied.append(f"{name} {settings[name]} ({', '.join(sorted(values))})")
    report.check(bool(applied) and not problems, f"{len(applied)} settings from {path}: {', '.join(applied) or 'none'}"
                 + ("; " + "; ".join(problems[:5]) if problems else ""))
    return {name for name, values in stages.items() if len(set(values.values())) == 1}


def read_lefs(paths):
    macros = {"manufacturing_grid": None}
    for path in paths:
        text = open(path).read()
        grid = re.search(r"^MANUFACTURINGGRID\s+([\d.]+)", text, re.M)
        if grid:
            macros["manufacturing_grid"] = float(grid.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            supplies = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    layer = None
                    for word in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin.group(2)):
                        if word.group(1):
                            layer = word.group(1)
                        else:
                            supplies.setdefault(pin.group(1), []).append((layer, *(float(v) for v in word.groups()[1:])))
            macros[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "supplies": supplies,
            }
    return macros


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        return []
    return [entry.strip() for entry in re.split(r";\s*\n", match.group(1)) if entry.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        x, y = float(match.group(2)) / units, float(match.group(3)) / units
        count = int(match.group(4))
        rows.append((x, y, x + count * float(match.group(6)) / units))
    components = {}
    for entry in sections(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\w+)", entry)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for entry in sections(text, "PINS"):
        name = unescape(entry.split()[1])
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins[name] = {
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    routed_layers = set()
    for entry in sections(text, "NETS"):
        name = unescape(entry.split()[1])
        head = entry.split("+")[0]
        nets[name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                      if not re.match(r"^-?[\d*]+$", a)]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    special, special_vias = [], []
    for entry in sections(text, "SPECIALNETS"):
        net = unescape(entry.split()[1])
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?\s+\(\s*(\S+)\s+(\S+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)[^)]*\)", entry):
            layer, width, shape = match.group(1), float(match.group(2)) / units, match.group(3)
            x0, y0, x1, y1 = match.group(4, 5, 6, 7)
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            special.append((net, layer, width, float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units, shape))
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+\d+(?:\s+\+\s+SHAPE\s+\w+)?\s+\(\s*(\S+)\s+(\S+)\s*\)\s+([A-Za-z]\S*)", entry):
            special_vias.append((net, match.group(4), float(match.group(2)) / units, float(match.group(3)) / units))
    via_layers = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s.*?\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", text, re.M):
        via_layers[match.group(1)] = (match.group(2), match.group(3))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers, "special": special, "special_vias": special_vias, "via_layers": via_layers}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what):
        print(("PASS " if ok else "FAIL ") + what)
        if not ok:
            self.failures += 1


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(component, macros):
    master = macros[component["master"]]
    width, height = master["width"], master["height"]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_outline(layout, settings, macros, report):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(1.8 <= width / height <= 2.2, f"outline {width:.1f} x {height:.1f} um, ratio {width / height:.2f}, long axis west to east")
    frozen = [float(value) for value in settings["DIE_AREA"].split()]
    report.check(all(abs(a - b) < 1e-3 for a, b in zip(die, frozen)), f"die {die} um is the frozen outline {frozen} um")
    rows = layout["rows"]
    report.check(bool(rows), f"{len(rows)} placement rows")
    if not rows:
        return None
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in layout["components"].values():
        master = macros.get(component["master"])
        if master is None:
            report.check(False, f"no LEF for {component['master']}")
            return core
        if not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            area += master["width"] * master["height"]
    utilization = 100.0 * area / core_area
    high = float(settings["UTILIZATION_MAX"])
    report.check(utilization <= high, f"utilization {utilization:.1f}% (cells and macros over the core), up to {high:.0f}%")
    return core


# every instance of a flat netlist, by name, with its master
def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", open(path).read(), flags=re.S)
    instances, problems = {}, []
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "inout", "wire", "reg", "assign",
                                                      "supply0", "supply1"):
            continue
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)", statement, re.S)
        if not match:
            problems.append(f"not read: {' '.join(statement.split()[:4])}")
        elif match.group(2) in instances:
            problems.append(f"{match.group(2)} twice")
        else:
            instances[match.group(2)] = match.group(1)
    return instances, problems


def check_start_utilization(path, target, macros, core, report):
    instances, problems = read_netlist(path)
    cell_area = macro_area = 0.0
    for name, master in instances.items():
        lef = macros.get(master)
        if not isinstance(lef, dict):
            problems.append(f"no LEF for {master} ({name})")
        elif lef["class"] == "BLOCK":
            macro_area += lef["width"] * lef["height"]
        else:
            cell_area += lef["width"] * lef["height"]
    if core is None:
        problems.append("no rows for a core")
    if not instances:
        problems.append("no instances")
    if problems:
        report.check(False, f"starting utilization of {path}: " + ", ".join(problems[:6]))
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.check(abs(utilization - target) <= 0.5,
                 f"starting utilization {utilization:.1f}% ({cell_area / 1e6:.3f} mm2 of cells and {macro_area / 1e6:.3f} mm2 "
                 f"of macros in {len(instances)} instances of {path}, core {core_area / 1e6:.3f} mm2), {target:g}% within 0.5 points")


def check_placement_settings(settings, overridden, density, padding, report):
    value = settings.get("PLACE_DENSITY")
    try:
        ok = abs(float(value) - density) < 1e-9
    except (TypeError, ValueError):
        ok = False
    pairs = settings.get("PLACE_PADDING", "").split()
    shown = ", ".join(f"{p} {s} sites" for p, s in zip(pairs[0::2], pairs[1::2])) or "none"
    origin = "override" if "PLACE_DENSITY" in overridden else "default"
    report.check(ok, f"placement density {value} ({origin}), {density:g} expected; padding {shown}")
    if len(pairs) % 2 or not all(s.isdigit() for s in pairs[1::2]):
        report.check(False, f"placement padding {' '.join(pairs)} is not pairs of a pattern and sites")
    elif padding is not None:
        wanted = padding.split()
        expected = ", ".join(f"{p} {s} sites" for p, s in zip(wanted[0::2], wanted[1::2])) or "none"
        report.check(pairs == wanted, f"placement padding {shown}, {expected} expected")


def check_macros(layout, settings, macros, core, report):
    components = layout["components"]
    halo_x, halo_y = (float(v) for v in settings["MACRO_PLACE_HALO"].split())
    found = {name: c for name, c in components.items() if macros[c["master"]]["class"] == "BLOCK"}
    grid = macros["manufacturing_grid"]
    report.check(grid is not None, f"manufacturing grid {grid} um from the technology LEF")
    grid = grid or 0.005
    expected = {settings["KEY_BANK_MASTER"]: 4, settings["CT_BUF_MASTER"]: 1, settings["ERR_BUF_MASTER"]: 2}
    for master, count in expected.items():
        names = [n for n, c in found.items() if c["master"] == master]
        report.check(len(names) == count, f"{count} x {master} ({len(names)} found)")
    boxes = {}
    for name, component in sorted(found.items()):
        report.check(component["status"] in ("FIXED", "FIRM"), f"{name} fixed")
        report.check(component["orient"] in UNROTATED, f"{name} unrotated ({component['orient']})")
        boxes[name] = box(component, macros)
        limits, slack = boxes[name], 1e-3
        inside = (limits[0] >= core[0] - slack and limits[1] >= core[1] - slack
                  and limits[2] <= core[2] + slack and limits[3] <= core[3] + slack)
        report.check(inside, f"{name} inside the core")
        report.check(on_grid(component["x"], grid) and on_grid(component["y"], grid), f"{name} on the {grid} um manufacturing grid")
        report.check(on_grid(component["x"] - core[0], TRACK_PITCH[0]) and on_grid(component["y"] - core[1], TRACK_PITCH[1]),
                     f"{name} on the cell grid ({TRACK_PITCH[0]} x {TRACK_PITCH[1]} um from the core corner)")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            grown = (boxes[first][0] - halo_x, boxes[first][1] - halo_y, boxes[first][2] + halo_x, boxes[first][3] + halo_y)
            report.check(not overlap(grown, boxes[second]), f"{first} and {second} keep the halo")

    # standard cells stay out of every halo
    intruders = []
    for name, component in components.items():
        if name in boxes or component["x"] is None:
            continue
        master = macros[component["master"]]
        cell = (component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"])
        for macro, limits in boxes.items():
            keep_out = (limits[0] - halo_x, limits[1] - halo_y, limits[2] + halo_x, limits[3] + halo_y)
            if overlap(cell, keep_out):
                intruders.append(f"{name} at {macro}")
    report.check(not intruders, f"no cells inside macro keep-outs ({len(intruders)} found{': ' + ', '.join(intruders[:5]) if intruders else ''})")

    # the plan: key banks in rows on the north and south edges, pins facing the band
    banks = sorted((n for n, c in found.items() if c["master"] == settings["KEY_BANK_MASTER"]), key=bank_index)
    west = layout["die"][0] + float(settings["MACRO_WEST_OFFSET"])
    row_height = 3.78
    for index, name in enumerate(banks):
        component, limits = found[name], boxes[name]
        if index < 2:
            report.check(core[3] - limits[3] < row_height, f"{name} on the north edge")
            report.check(component["orient"] in PINS_AT_BOTTOM, f"{name} pins face south")
        else:
            report.check(limits[1] - core[1] < row_height, f"{name} on the south edge")
            report.check(component["orient"] in PINS_AT_TOP, f"{name} pins face north")
    if len(banks) == 4:
        for row in (banks[0:2], banks[2:4]):
            start = min(boxes[n][0] for n in row)
            report.check(abs(start - west) < 1.0, f"row {row[0]} starts {start - layout['die'][0]:.1f} um inside the west edge")
        band = (boxes[banks[2]][3], boxes[banks[0]][1])
        for name in (n for n, c in found.items() if c["master"] == settings["CT_BUF_MASTER"]):
            limits = boxes[name]
            channel = min(limits[1] - band[0], band[1] - limits[3])
            report.check(channel >= float(settings["CT_BUF_MIN_CHANNEL"]), f"{name} has {channel:.1f} um of channel on each side")
            middle = (limits[1] + limits[3]) / 2
            report.check(abs(middle - (band[0] + band[1]) / 2) < 5.0, f"{name} midway between the bank rows")
            report.check(limits[2] < (core[0] + core[2]) / 2, f"{name} in the west part of the band")
        errors = sorted((n for n, c in found.items() if c["master"] == settings["ERR_BUF_MASTER"]), key=lambda n: -boxes[n][1])
        for name in errors:
            report.check(boxes[name][0] > boxes[banks[1]][2], f"{name} at the east end of the band")
        if len(errors) == 2:
            report.check(found[errors[0]]["orient"] in PINS_AT_BOTTOM and found[errors[1]]["orient"] in PINS_AT_TOP,
                         "error buffers face each other across the output stage")


def on_grid(value, pitch):
    steps = value / pitch
    return abs(steps - round(steps)) < 1e-6


def bank_index(name):
    match = re.search(r"u_key_bank(\d)", name)
    return int(match.group(1)) if match else 9


def check_pins(layout, settings, report):
    die = layout["die"]
    sides = {"west": settings["WEST_PINS"].split(), "east": settings["EAST_PINS"].split(),
             "north": settings["NORTH_PINS"].split(), "south": settings["SOUTH_PINS"].split()}
    wrong = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        matched = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(base, p) for p in patterns)]
        if len(matched) != 1:
            wrong.append(f"{name} matches {matched or 'no side'}")
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
        if min(edge, key=edge.get) != matched[0] or edge[matched[0]] > 1.0:
            wrong.append(f"{name} not on the {matched[0]} edge")
        if pin["layer"] not in LAYERS[:LAYERS.index(settings["MAX_ROUTING_LAYER"]) + 1]:
            wrong.append(f"{name} on {pin['layer']}")
    count = sum(1 for p in layout["pins"].values() if p["use"] not in ("POWER", "GROUND"))
    report.check(not wrong, f"{count} signal pins on their edges{': ' + ', '.join(wrong[:8]) if wrong else ''}")


# signal pins by the die edge nearest to each, in order along it
def edge_order(layout):
    die = layout["die"]
    edges = {"west": [], "east": [], "north": [], "south": []}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        distance = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distance, key=distance.get)
        edges[side].append((pin["y"] if side in ("west", "east") else pin["x"], name))
    return {side: [name for _, name in sorted(pins)] for side, pins in edges.items()}


def check_pin_order(layout, path, report):
    reference, placed = edge_order(read_def(path)), edge_order(layout)
    for side in ("west", "east", "north", "south"):
        wanted, found = reference[side], placed[side]
        missing = [name for name in wanted if name not in set(found)]
        extra = [name for name in found if name not in set(wanted)]
        problem = None
        if not wanted:
            problem = f"no pins on this edge in {path}"
        elif missing or extra:
            parts = [f"{len(missing)} missing ({', '.join(missing[:4])})"] if missing else []
            parts += [f"{len(extra)} from another edge ({', '.join(extra[:4])})"] if extra else []
            problem = ", ".join(parts)
        else:
            index = next((i for i, (a, b) in enumerate(zip(found, wanted)) if a != b), None)
            if index is not None:
                problem = f"first out of order: {found[index]} is pin {index + 1} along the edge, where {path} has {wanted[index]}"
        report.check(problem is None, f"{side} edge: {len(found)} signal pins in the order of {path}"
                     + (f", {problem}" if problem else ""))


def check_layers(layout, settings, report):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    report.check((low, high) == ("Metal1", "TopMetal1"), f"routing layers {low} to {high}")
    allowed = set(LAYERS[LAYERS.index(low):LAYERS.index(high) + 1])
    grid_layers = {shape[1] for shape in layout["special"]}
    via_layers = {layer for via in layout["special_vias"] for layer in layout["via_layers"].get(via[1], ("?",))}
    report.check(bool(grid_layers) and grid_layers | via_layers <= allowed, f"power grid on {sorted(grid_layers)}, vias to {sorted(via_layers)}")
    report.check("TopMetal2" not in grid_layers | via_layers | layout["routed_layers"], "nothing on TopMetal2")
    signal_layers = {v for v in layout["routed_layers"] if v.startswith(("Metal", "TopMetal"))}
    report.check(signal_layers <= allowed, f"signal wiring on {sorted(signal_layers) or 'no layer yet'}")


def check_grid(layout, macros, core, report):
    straps = {}
    for net, layer, width, x0, y0, x1, y1, shape in layout["special"]:
        if layer in ("Metal5", "TopMetal1") and shape == "STRIPE":
            straps.setdefault(layer, []).append((net, width, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    rails = [s for s in layout["special"] if s[1] == "Metal1" and s[7] == "FOLLOWPIN"]
    report.check(bool(rails), f"{len(rails)} Metal1 rails")
    slack = 1.0
    topmetal = straps.get("TopMetal1", [])
    upright = [s for s in topmetal if s[2] == s[4] and s[3] <= core[1] + slack and s[5] >= core[3] - slack]
    nets = {s[0] for s in upright}
    report.check(topmetal and len(upright) == len(topmetal) and nets == {"VDD", "VSS"},
                 f"TopMetal1 straps vertical over the core ({len(upright)} of {len(topmetal)}, nets {sorted(nets)})")
    # Metal5 runs between the outermost TopMetal1 straps of its net
    ends = {net: (min(s[2] - s[1] / 2 for s in upright if s[0] == net), max(s[4] + s[1] / 2 for s in upright if s[0] == net))
            for net in nets}
    metal5 = straps.get("Metal5", [])
    across = [s for s in metal5 if s[3] == s[5] and s[0] in ends and s[2] <= ends[s[0]][0] + slack and s[4] >= ends[s[0]][1] - slack]
    nets = {s[0] for s in across}
    report.check(metal5 and len(across) == len(metal5) and nets == {"VDD", "VSS"},
                 f"Metal5 straps horizontal across the core ({len(across)} of {len(metal5)}, nets {sorted(nets)})")

    # every Metal4 supply pin of every SRAM takes a via from a Metal5 strap of its net
    supply_net = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
    vias = {}
    for net, name, x, y in layout["special_vias"]:
        if layout["via_layers"].get(name) == ("Metal4", "Metal5"):
            vias.setdefault(net, []).append((x, y))
    missed, count = [], 0
    for name, component in sorted(layout["components"].items()):
        master = macros[component["master"]]
        if master["class"] != "BLOCK":
            continue
        for pin, rects in sorted(master["supplies"].items()):
            net = supply_net.get(pin)
            for layer, *rect in rects:
                if layer != "Metal4":
                    continue
                count += 1
                x0, y0, x1, y1 = place_rect(rect, component, master)
                if net is None or not any(x0 <= x <= x1 and y0 <= y <= y1 for x, y in vias.get(net, [])):
                    missed.append(f"{name}/{pin} at ({x0:.2f} {y0:.2f})")
    report.check(count > 0 and not missed, f"{count - len(missed)} of {count} SRAM supply pins joined to Metal5"
                 + (": " + ", ".join(missed[:6]) if missed else ""))


# a rectangle of a macro's LEF in the layout, for the DEF orientations N, FN, FS and S
def place_rect(rect, component, master):
    x0, y0, x1, y1 = rect
    width, height = master["width"], master["height"]
    if component["orient"] in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if component["orient"] in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return (component["x"] + x0, component["y"] + y0, component["x"] + x1, component["y"] + y1)


def check_chains(layout, settings, report):
    components, nets = layout["components"], layout["nets"]
    pairs = settings["SCAN_FLOPS"].split()
    plain, scan = set(pairs[0::2]), set(pairs[1::2])
    lockup = settings["SCAN_LOCKUP_CELL"]
    left = [n for n, c in components.items() if c["master"] in plain]
    report.check(not left, f"no flops without scan ({len(left)} left)")

    # loads and drivers by net
    net_of, loads = {}, {}
    driver = {}
    for net, connections in nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net
            if component == "PIN":
                if layout["pins"].get(pin, {}).get("use") and pin.startswith("scan_out"):
                    loads.setdefault(net, []).append((component, pin))
                else:
                    driver[net] = (component, pin)
            elif pin in OUTPUT_PINS:
                driver[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))

    def clock_of(component):
        net = net_of.get((component, "GATE_N" if components[component]["master"] == lockup else "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = components[source]["master"]
            net = net_of.get((source, "CLK")) or net_of.get((source, "A"))
        return None

    def next_scan_pin(net):
        # follows the buffers and inverter pairs that the repairs put on a chain net
        found, queue, seen = [], [(net, 0)], set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads.get(current, []):
                master = components[component]["master"] if component != "PIN" else ""
                if component == "PIN" or pin == "SCD" or (pin == "D" and master == lockup):
                    found.append((component, pin, inversions))
                elif master.startswith(BUFFER_PREFIXES) and (component, "X") in net_of:
                    queue.append((net_of[(component, "X")], inversions))
                elif master.startswith(INVERTER_PREFIX) and (component, "Y") in net_of:
                    queue.append((net_of[(component, "Y")], inversions + 1))
        return found

    count = int(settings["SCAN_CHAINS"])
    visited, lengths = set(), []
    for chain in range(count):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        members, problem, crossings = [], None, 0
        domain, clocks = None, []
        while net is not None and problem is None:
            hops = next_scan_pin(net)
            if len(hops) != 1:
                problem = f"net {net} feeds {len(hops)} scan inputs"
                break
            component, pin, inversions = hops[0]
            if inversions % 2:
                problem = f"net {net} reaches {component} inverted"
                break
            if component == "PIN":
                if pin != f"scan_out[{chain}]":
                    problem = f"ends at {pin}"
                break
            if component in visited:
                problem = f"{component} twice"
                break
            visited.add(component)
            members.append(component)
            clock = clock_of(component)
            if components[component]["master"] == lockup:
                crossings += 1
                domain = None
            elif domain is None:
                domain = clock
                clocks.append(clock or "no clock")
            elif clock != domain:
                problem = f"changes clock at {component} without a lockup latch"
            net = net_of.get((component, "Q"))
        if net is None and problem is None:
            problem = "broken"
        if crossings > 1:
            problem = f"{crossings} lockup latches"
        if "no clock" in clocks:
            problem = "a flop without a clock port"
        report.check(problem is None and members, f"chain {chain}: scan_in[{chain}] to scan_out[{chain}], {len(members)} cells, "
                     + " then ".join(clocks) + (f", {problem}" if problem else ""))
        lengths.append(len(members))
    flops = {n for n, c in components.items() if c["master"] in scan}
    report.check(flops <= visited, f"every scan flop on a chain ({len(flops - visited)} off)")
    if lengths and min(lengths) > 0:
        report.check(max(lengths) <= 1.05 * min(lengths) + 2, f"chains balanced ({min(lengths)} to {max(lengths)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", choices=["floorplan", "placed", "routed"], default="placed")
    parser.add_argument("--overrides")
    parser.add_argument("--synth-netlist")
    parser.add_argument("--start-utilization", type=float)
    parser.add_argument("--place-density", type=float)
    parser.add_argument("--place-padding")
    parser.add_argument("--pin-order-def")
    args = parser.parse_args()
    if (args.synth_netlist is None) != (args.start_utilization is None):
        parser.error("--synth-netlist and --start-utilization go together")
    if args.place_padding is not None and args.place_density is None:
        parser.error("--place-padding needs --place-density")

    settings = read_settings(args.settings)
    macros = read_lefs(args.lef)
    layout = read_def(args.layout)
    report = Report()
    overridden = apply_overrides(args.overrides, settings, report) if args.overrides else set()
    core = check_outline(layout, settings, macros, report)
    if args.synth_netlist:
        check_start_utilization(args.synth_netlist, args.start_utilization, macros, core, report)
    if core is not None:
        check_macros(layout, settings, macros, core, report)
        check_grid(layout, macros, core, report)
    if args.place_density is not None:
        check_placement_settings(settings, overridden, args.place_density, args.place_padding, report)
    check_pins(layout, settings, report)
    if args.pin_order_def:
        check_pin_order(layout, args.pin_order_def, report)
    check_layers(layout, settings, report)
    if args.stage == "routed":
        report.check(bool(layout["routed_layers"]), "signal nets routed")
    if args.stage in ("placed", "routed"):
        unplaced = [n for n, c in layout["components"].items() if c["status"] == "UNPLACED"]
        report.check(not unplaced, f"every cell placed ({len(unplaced)} not)")
        check_chains(layout, settings, report)
    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
