#!/usr/bin/env python3

import argparse
import csv
import math
import re
import sys
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0
TOLERANCE = 0.002
VIA_REACH = 5.0


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_tech(path):
    text = read_text(path)
    order = []
    limits = {}
    kinds = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"TYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        kinds[name] = kind.group(1)
        order.append(name)
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body, re.M)
        if density:
            value = density.group(1).split()
            if len(value) != 1:
                raise InputError(f"DCCURRENTDENSITY of {name} is a table, which is not read")
            limits[name] = float(value[0])
    # the cut layer between two routing layers is the one that lies between them in the LEF
    cuts = {}
    routing = [name for name in order if kinds[name] == "ROUTING"]
    for lower, upper in zip(routing, routing[1:]):
        between = [name for name in order[order.index(lower) + 1:order.index(upper)] if kinds[name] == "CUT"]
        if len(between) == 1:
            cuts[(lower, upper)] = between[0]
    vias = read_lef_vias(text)
    if not routing or not limits:
        raise InputError(f"no routing layers or current limits in {path}")
    return kinds, limits, cuts, vias


def read_lef_vias(text):
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        shapes = {}
        layer = None
        for word in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(2)):
            if word.group(1):
                layer = word.group(1)
            else:
                shapes.setdefault(layer, []).append(tuple(float(value) for value in word.groups()[1:]))
        vias[match.group(1)] = shapes
    return vias


def bounding(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def via_from_shapes(shapes, kinds):
    cut_layers = [layer for layer in shapes if kinds.get(layer) == "CUT"]
    metal = [layer for layer in shapes if kinds.get(layer) == "ROUTING"]
    if len(cut_layers) != 1 or len(metal) != 2:
        return None
    return {"cut": cut_layers[0], "cuts": len(shapes[cut_layers[0]]),
            "layers": {layer: bounding(shapes[layer]) for layer in metal}}


def read_def_vias(text, units, kinds):
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.S | re.M)
    vias = {}
    if not section:
        return vias
    for entry in re.split(r";\s*\n", section.group(1)):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]

        def numbers(key, count):
            found = re.search(rf"\+\s*{key}\s+" + r"\s+".join([r"(-?[\d.]+)"] * count), entry)
            return [float(value) / units for value in found.groups()] if found else None

        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if layers:
            bottom, cut, top = layers.groups()
            size = numbers("CUTSIZE", 2)
            spacing = numbers("CUTSPACING", 2)
            enclosure = numbers("ENCLOSURE", 4)
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", entry)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            origin = numbers("ORIGIN", 2) or [0.0, 0.0]
            offset = numbers("OFFSET", 4) or [0.0, 0.0, 0.0, 0.0]
            if not size or not spacing or not enclosure:
                raise InputError(f"via {name} in the DEF lacks its cut size, spacing or enclosure")
            half_x = (columns * size[0] + (columns - 1) * spacing[0]) / 2
            half_y = (rows * size[1] + (rows - 1) * spacing[1]) / 2
            boxes = {}
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                x, y = origin[0] + shift_x, origin[1] + shift_y
                boxes[layer] = (x - half_x - enclose_x, y - half_y - enclose_y, x + half_x + enclose_x, y + half_y + enclose_y)
            vias[name] = {"cut": cut, "cuts": rows * columns, "layers": boxes}
        else:
            shapes = {}
            for layer, *corners in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry):
                x1, y1, x2, y2 = (float(value) / units for value in corners)
                shapes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            via = via_from_shapes(shapes, kinds)
            if via is None:
                raise InputError(f"via {name} in the DEF is neither generated nor made of rectangles")
            vias[name] = via
    return vias


def read_macros(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if not re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                layer = None
                for word in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(2)):
                    if word.group(1):
                        layer = word.group(1)
                    else:
                        pins.append((pin.group(1), layer, tuple(float(value) for value in word.groups()[1:])))
            if size:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def place(rect, origin, orientation, width, height):
    x1, y1, x2, y2 = rect
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orientation not in transforms:
        raise InputError(f"unknown orientation {orientation}")
    (a, b), (c, d) = transforms[orientation](x1, y1), transforms[orientation](x2, y2)
    return (origin[0] + min(a, c), origin[1] + min(b, d), origin[0] + max(a, c), origin[1] + max(b, d))


class Shapes:
    def __init__(self):
        self.buckets = {}

    def add(self, layer, rect, payload):
        for i in range(math.floor(rect[0] / BUCKET), math.floor(rect[2] / BUCKET) + 1):
            for j in range(math.floor(rect[1] / BUCKET), math.floor(rect[3] / BUCKET) + 1):
                self.buckets.setdefault((layer, i, j), []).append((rect, payload))

    def near(self, layer, x, y, reach):
        seen = set()
        for i in range(math.floor((x - reach) / BUCKET), math.floor((x + reach) / BUCKET) + 1):
            for j in range(math.floor((y - reach) / BUCKET), math.floor((y + reach) / BUCKET) + 1):
                for rect, payload in self.buckets.get((layer, i, j), []):
                    if id(payload) not in seen:
                        seen.add(id(payload))
                        yield rect, payload

    def at(self, layer, x, y):
        for rect, payload in self.buckets.get((layer, math.floor(x / BUCKET), math.floor(y / BUCKET)), []):
            if rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE:
                yield rect, payload


def read_layout(path, cell_lefs, nets, kinds, lef_vias):
    text = read_text(path)
    units_match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units_match:
        raise InputError(f"no UNITS in {path}")
    units = float(units_match.group(1))
    vias = {name: via for name, shapes in lef_vias.items() if (via := via_from_shapes(shapes, kinds))}
    vias.update(read_def_vias(text, units, kinds))

    wires = {net: Shapes() for net in nets}
    cuts = {net: Shapes() for net in nets}
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if not section:
        raise InputError(f"no SPECIALNETS in {path}")
    found = set()
    connections = {}
    for statement in re.split(r";\s*\n", section.group(1)):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        found.add(net)
        head = re.split(r"\+", statement, maxsplit=1)[0]
        for who, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            connections.setdefault(who, {}).setdefault(pin, net)
        if re.search(r"\+\s*(SHIELD|POLYGON|RECT)\b", statement):
            raise InputError(f"the wiring of {net} has shields, polygons or rectangles, which are not read")
        for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b|\bNEW\b", statement)[1:]:
            tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
            layer, width = tokens[0], float(tokens[1]) / units
            points = []
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else float(values[0]) / units
                    y = points[-1][1] if values[1] == "*" else float(values[1]) / units
                    points.append((x, y))
                    index = close + 1
                elif token == "+" and index + 2 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif token in vias:
                    repeat = re.match(r"DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", " ".join(tokens[index + 1:index + 7]))
                    columns, rows, step_x, step_y = (1, 1, 0.0, 0.0)
                    if repeat:
                        columns, rows = int(repeat.group(1)), int(repeat.group(2))
                        step_x, step_y = float(repeat.group(3)) / units, float(repeat.group(4)) / units
                        index += 6
                    via = vias[token]
                    for column in range(columns):
                        for row in range(rows):
                            x, y = points[-1][0] + column * step_x, points[-1][1] + row * step_y
                            placed = {name: (box[0] + x, box[1] + y, box[2] + x, box[3] + y) for name, box in via["layers"].items()}
                            for name, box in placed.items():
                                cuts[net].add(name, box, (via, placed))
                    index += 1
                else:
                    raise InputError(f"cannot read {token} in the wiring of {net} (an undefined via?)")
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                half = width / 2
                if ya == yb:
                    rect = (min(xa, xb), ya - half, max(xa, xb), ya + half)
                elif xa == xb:
                    rect = (xa - half, min(ya, yb), xa + half, max(ya, yb))
                else:
                    raise InputError(f"a diagonal wire on {net}")
                wires[net].add(layer, rect, width)
    missing = set(nets) - found
    if missing:
        raise InputError(f"no special wiring for {' '.join(sorted(missing))} in {path}")

    # supply pins of cells and macros are part of the grid
    macros = read_macros(cell_lefs)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    for entry in re.split(r";\s*\n", components.group(1) if components else ""):
        placed = re.search(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s*(?:FIXED|PLACED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\w+)", entry, re.S)
        if not placed or placed.group(2) not in macros:
            continue
        width, height, pins = macros[placed.group(2)]
        origin = (float(placed.group(3)) / units, float(placed.group(4)) / units)
        for pin, layer, rect in pins:
            net = connections.get(placed.group(1), {}).get(pin) or connections.get("*", {}).get(pin)
            if net in wires:
                box = place(rect, origin, placed.group(5), width, height)
                wires[net].add(layer, box, min(box[2] - box[0], box[3] - box[1]))
    return wires, cuts


def wire_width(shapes, layer, a, b):
    def across(rect):
        if abs(a[1] - b[1]) < TOLERANCE and abs(a[0] - b[0]) >= TOLERANCE:
            return rect[3] - rect[1]
        if abs(a[0] - b[0]) < TOLERANCE and abs(a[1] - b[1]) >= TOLERANCE:
            return rect[2] - rect[0]
        return min(rect[2] - rect[0], rect[3] - rect[1])

    def holds(rect, point):
        return rect[0] - TOLERANCE <= point[0] <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= point[1] <= rect[3] + TOLERANCE

    around_a = [rect for rect, _ in shapes.at(layer, *a)]
    whole = [across(rect) for rect in around_a if holds(rect, b)]
    if whole:
        return max(whole)

    # a step between two touching shapes, such as a rail and a strap of a cell pin, takes the narrower one
    around_b = [rect for rect, _ in shapes.at(layer, *b)]
    if around_a and around_b:
        return min(max(min(r[2] - r[0], r[3] - r[1]) for r in around) for around in (around_a, around_b))
    return None


def gap(box, point):
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


def via_cuts(shapes, lower, upper, a, b, cut):
    # the solver joins a via to the nearest node of each layer, which can lie a few microns off the via
    best = None
    for layer, point in ((lower, a), (upper, b)):
        for _, (via, placed) in shapes.near(layer, *point, VIA_REACH):
            if via["cut"] != cut or lower not in placed or upper not in placed:
                continue
            distance = gap(placed[lower], a) + gap(placed[upper], b)
            if distance <= VIA_REACH and (best is None or distance < best[0]):
                best = (distance, via["cuts"])
    return best[1] if best else None


def main():
    parser = argparse.ArgumentParser(description="supply grid segment currents against the technology's DC limits")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("currents", nargs="+", help="NET.current.csv from the power grid analysis")
    arguments = parser.parse_args()

    nets = [Path(path).name.split(".")[0] for path in arguments.currents]
    try:
        kinds, limits, cut_between, lef_vias = read_tech(arguments.tech_lef)
        wires, cuts = read_layout(arguments.layout, arguments.lef, nets, kinds, lef_vias)
    except InputError as error:
        print(f"current: FAIL, {error}")
        return 1

    problems = []
    worst = {"wire": (0.0, "no current"), "via": (0.0, "no current")}
    segments = 0
    for path, net in zip(arguments.currents, nets):
        try:
            stream = open(path, newline="")
        except OSError as error:
            print(f"current: FAIL, cannot read {path}: {error.strerror}")
            return 1
        with stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None or [field.strip() for field in header] != HEADER:
                print(f"current: FAIL, {path} does not start with the header {','.join(HEADER)}")
                return 1
            rows = 0
            for line, row in enumerate(reader, start=2):
                rows += 1
                try:
                    layer_a, layer_b = row[0], row[3]
                    a = (float(row[1]), float(row[2]))
                    b = (float(row[4]), float(row[5]))
                    amperes = abs(float(row[6]))
                    if len(row) != 7 or not all(math.isfinite(value) for value in (*a, *b, amperes)):
                        raise ValueError
                except (ValueError, IndexError):
                    problems.append(f"{path}:{line}: unreadable row {','.join(row)}")
                    continue
                place = f"{net} {layer_a} ({a[0]:g}, {a[1]:g})"
                if layer_a == layer_b:
                    if kinds.get(layer_a) != "ROUTING" or layer_a not in limits:
                        problems.append(f"{path}:{line}: no current limit for layer {layer_a}")
                        continue
                    width = wire_width(wires[net], layer_a, a, b)
                    if width is None:
                        if amperes > 0:
                            problems.append(f"{path}:{line}: no {layer_a} shape of {net} holds ({a[0]:g}, {a[1]:g})-({b[0]:g}, {b[1]:g})")
                        continue
                    limit = limits[layer_a] * width * 1e-3
                    kind = "wire"
                    what = f"{place}, {width:g} um wide"
                else:
                    pair = (layer_a, layer_b) if (layer_a, layer_b) in cut_between else (layer_b, layer_a)
                    cut = cut_between.get(pair)
                    if cut is None or cut not in limits:
                        problems.append(f"{path}:{line}: no cut layer with a current limit between {layer_a} and {layer_b}")
                        continue
                    ends = (a, b) if pair == (layer_a, layer_b) else (b, a)
                    count = via_cuts(cuts[net], pair[0], pair[1], ends[0], ends[1], cut)
                    if count is None:
                        if amperes > 0:
                            problems.append(f"{path}:{line}: no {cut} via of {net} joins ({a[0]:g}, {a[1]:g}) and ({b[0]:g}, {b[1]:g})")
                        continue
                    limit = limits[cut] * count * 1e-3
                    kind = "via"
                    what = f"{net} {cut} ({b[0]:g}, {b[1]:g}), {count} cuts"
                segments += 1
                ratio = amperes / limit
                if ratio > worst[kind][0]:
                    worst[kind] = (ratio, f"{amperes * 1e3:.4g} mA of {limit * 1e3:.4g} mA at {what}")
                if ratio > 1:
                    problems.append(f"{path}:{line}: {amperes * 1e3:.4g} mA over the limit of {limit * 1e3:.4g} mA at {what}")
            if rows == 0:
                print(f"current: FAIL, {path} has no segments")
                return 1

    for problem in problems[:40]:
        print(problem)
    if len(problems) > 40:
        print(f"... and {len(problems) - 40} more")
    verdict = "pass" if not problems else f"FAIL, {len(problems)} over or not judged"
    print(f"current: {segments} segments of {' '.join(nets)}, worst wire {100 * worst['wire'][0]:.1f}% of its limit "
          f"({worst['wire'][1]}), worst via {100 * worst['via'][0]:.1f}% ({worst['via'][1]}): {verdict}")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
