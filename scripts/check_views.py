#!/usr/bin/env python3

import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ("slow", "fast")
VIEW_SUFFIXES = (".gds", ".lef", ".v", ".sdc", "_slow.lib", "_fast.lib", "_slow.spef", "_fast.spef")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTED = LAYERS[:LAYERS.index(SUPPLY_LAYER) + 1]
CHIP_LAYERS = {"TopMetal2", "TopVia2"}
SCAN_PORTS = ("scan_in", "scan_out")

# A model value that promises more than the layout gives (less setup or hold required, a later late or an
# earlier early clock to output) can hide a miss at the chip, so it may be optimistic only by the rounding
# of its tables and their extrapolation below the first load. The models come from the router's timer,
# which on some paths gives earlier early and later late delays than OpenSTA for the same parasitics, so a
# few values are pessimistic by tens of picoseconds. That costs the chip margin only, and is allowed up to
# the hold uncertainty.
OPTIMISTIC_NS = 0.005
PESSIMISTIC_NS = 0.050

# The views' parasitics must be the check's own extraction with the corner's capacitance unit. Each net's
# capacitance and resistance may differ only by the rounding of the printed values.
PARASITIC_TOLERANCE = 0.001

# Ports whose registers are clocked by another clock than the one that their budget names. The last
# scan chain starts in the hclk domain, and in the shift mode both clocks come from one source.
CAPTURED_BY = {"scan_in[7]": "hclk"}

CHECK_KINDS = {"setup": "setup", "hold": "hold", "recovery": "recovery", "removal": "removal",
               "output setup": "max", "output hold": "min"}
LIBERTY_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "recovery": "recovery_rising",
                 "removal": "removal_rising", "max": "rising_edge", "min": "rising_edge"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what):
        print(("PASS " if ok else "FAIL ") + what)
        if not ok:
            self.failures += 1
        return ok


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in read_text(path).splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def setting(settings, name):
    if name not in settings:
        raise InputError(f"the flow's settings have no {name}")
    return settings[name]


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


# LEF of the block: every statement must be one of those below
def read_lef(path):
    words = re.sub(r"#[^\n]*", "", read_text(path)).split()
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    def number(word):
        try:
            return float(word)
        except ValueError:
            raise InputError(f"{path}: '{word}' is not a number")

    def shapes(block_end):
        nonlocal position
        found, layer = [], None
        while words[position] != "END":
            head = statement()
            if head[0] == "LAYER" and len(head) == 2:
                layer = head[1]
            elif head[0] == "RECT" and len(head) == 5 and layer:
                found.append((layer, *(round(number(value), 4) for value in head[1:])))
            else:
                raise InputError(f"{path}: unparsed statement '{' '.join(head)}' in {block_end}")
        position += 1
        return found

    lef = {"pins": {}, "obstructions": [], "size": None}
    try:
        while position < len(words):
            word = words[position]
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                statement()
            elif word == "UNITS":
                position += 1
                while words[position] != "END":
                    head = statement()
                    if head[:2] != ["DATABASE", "MICRONS"]:
                        raise InputError(f"{path}: unparsed statement '{' '.join(head)}' in UNITS")
                position += 2
            elif word == "END" and words[position + 1] == "LIBRARY":
                position += 2
            elif word == "MACRO":
                lef["name"] = words[position + 1]
                position += 2
                while not (words[position] == "END" and words[position + 1] == lef["name"]):
                    if words[position] == "PIN":
                        name = words[position + 1]
                        position += 2
                        pin = {"shapes": []}
                        while not (words[position] == "END" and words[position + 1] == name):
                            if words[position] == "PORT":
                                position += 1
                                pin["shapes"] += shapes(f"PIN {name}")
                                continue
                            head = statement()
                            if head[0] in ("DIRECTION", "USE", "SHAPE") and len(head) == 2:
                                pin[head[0].lower()] = head[1]
                            elif not head[0].startswith("ANTENNA"):
                                raise InputError(f"{path}: unparsed statement '{' '.join(head)}' in PIN {name}")
                        position += 2
                        lef["pins"][name] = pin
                    elif words[position] == "OBS":
                        position += 1
                        lef["obstructions"] += shapes("OBS")
                    else:
                        head = statement()
                        if head[0] == "SIZE" and len(head) == 4 and head[2] == "BY":
                            lef["size"] = (number(head[1]), number(head[3]))
                        elif head[0] == "CLASS":
                            lef["class"] = " ".join(head[1:])
                        elif head[0] == "ORIGIN" and len(head) == 3:
                            lef["origin"] = (number(head[1]), number(head[2]))
                        elif head[0] not in ("FOREIGN", "SYMMETRY"):
                            raise InputError(f"{path}: unparsed statement '{' '.join(head)}' in MACRO")
                position += 2
            else:
                raise InputError(f"{path}: unparsed statement starting '{' '.join(words[position:position + 4])}'")
    except (ValueError, IndexError):
        raise InputError(f"{path}: a statement or block is not closed")
    if "name" not in lef or lef["size"] is None:
        raise InputError(f"{path}: no MACRO with a SIZE")
    return lef


# DEF of the final layout: outline, pins, supply straps and cells
def def_section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\s*$", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no {name} section")
    entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
    return int(match.group(1)), entries


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups()), "pins": {}}

    count, entries = def_section(text, "PINS", path)
    for entry in entries:
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] != "-":
            raise InputError(f"{path}: unparsed pin entry '{entry[:60]}'")
        name = words[1].replace("\\", "")
        pin = {"shapes": [], "use": "SIGNAL"}
        relative, index = [], 2
        while index < len(words):
            if words[index] != "+":
                raise InputError(f"{path}: unparsed word '{words[index]}' in pin {name}")
            key = words[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = words[index + 2]
                index += 3
            elif key in ("SPECIAL", "PORT"):
                index += 2
            elif key == "LAYER" and words[index + 3] == "(" and words[index + 7] == "(":
                relative.append((words[index + 2], *(int(words[index + offset]) for offset in (4, 5, 8, 9))))
                index += 11
            elif key in ("PLACED", "FIXED") and words[index + 2] == "(":
                x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                if orient != "N":
                    raise InputError(f"{path}: pin {name} has orientation {orient}, which this check does not turn")
                for layer, x0, y0, x1, y1 in relative:
                    pin["shapes"].append((layer, *(round(value / scale, 4) for value in (x + x0, y + y0, x + x1, y + y1))))
                relative = []
                index += 7
            else:
                raise InputError(f"{path}: unparsed word '{key}' in pin {name}")
        if relative or not pin["shapes"]:
            raise InputError(f"{path}: pin {name} has a shape without a place")
        layout["pins"][name] = pin
    if count != len(layout["pins"]):
        raise InputError(f"{path}: PINS gives {count} pins and holds {len(layout['pins'])}")

    layout["straps"] = []
    for entry in def_section(text, "SPECIALNETS", path)[1]:
        net = entry.split()[1]
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\S+)\s+(\S+)\s*\)\s*"
                                 r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            layer, width = match.group(1), int(match.group(2))
            x0, y0, x1, y1 = match.group(3, 4, 5, 6)
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            half = width // 2
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            layout["straps"].append((net, layer, *(value / scale for value in box)))

    layout["cells"] = {}
    for entry in def_section(text, "COMPONENTS", path)[1]:
        words = entry.split()
        layout["cells"][words[2]] = layout["cells"].get(words[2], 0) + 1
    return layout


# ports and cell count of the netlist
def read_netlist(path, design):
    text = read_text(path)
    header = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not header:
        raise InputError(f"{path}: no module {design}")
    listed = [name.strip().replace("\\", "") for name in header.group(1).split(",")]
    ports = {}
    body = text[header.end():]
    for line in body.splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;$", line)
        if not match:
            break
        for bit in bits(match.group(4), match.group(2), match.group(3)):
            ports[bit] = match.group(1)
    declared = {name.split("[")[0] for name in ports}
    if set(listed) != declared:
        raise InputError(f"{path}: the port list and the declarations differ ({sorted(set(listed) ^ declared)[:6]})")
    end = body.find("endmodule")
    if end < 0:
        raise InputError(f"{path}: module {design} has no endmodule")
    # decap cells have no signal pins, so their port list is empty
    instances = len(re.findall(r"^\s*[A-Za-z_]\w*\s+\S+\s*\(\s*[.)]", body[:end], re.M))
    return ports, instances


# Liberty, read in full; a syntax error anywhere fails
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"\\]+))', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes, self.groups = {}, []


def read_liberty(path):
    text = read_text(path)
    tokens, position = [], 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise InputError(f"{path}: unparsed text at line {line}: {text[position:position + 40]!r}")
            break
        position = match.end()
        word = match.group(2) or match.group(3) or match.group(5)
        if word:
            tokens.append(word)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise InputError(f"{path}: ends inside a group")
        token = tokens[index]
        if expected and token != expected:
            raise InputError(f"{path}: '{expected}' expected, '{token}' found")
        index += 1
        return token

    def arguments():
        found = []
        take("(")
        while tokens[index] != ")":
            token = take()
            if token != ",":
                found.append(token.strip('"'))
        take(")")
        return found

    def group(kind, args):
        result = Group(kind, args)
        take("{")
        while tokens[index] != "}":
            name = take()
            if tokens[index] == ":":
                take(":")
                result.attributes[name] = take().strip('"')
                if tokens[index] == ";":
                    take(";")
            elif tokens[index] == "(":
                args = arguments()
                if tokens[index] == "{":
                    result.groups.append(group(name, args))
                elif tokens[index] == ";":
                    take(";")
            else:
                raise InputError(f"{path}: unparsed statement at '{name} {tokens[index]}'")
        take("}")
        return result

    try:
        kind = take("library")
        library = group(kind, arguments())
    except IndexError:
        raise InputError(f"{path}: ends inside a group")
    if index != len(tokens):
        raise InputError(f"{path}: text after the library group")
    cells = [g for g in library.groups if g.kind == "cell"]
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells, one expected")
    pins = {}

    def collect(parent, direction):
        for child in parent.groups:
            if child.kind == "bus":
                collect(child, child.attributes.get("direction", direction))
            elif child.kind == "pin":
                arcs = [(arc.attributes.get("related_pin"), arc.attributes.get("timing_type", "combinational"))
                        for arc in child.groups if arc.kind == "timing"]
                pins[child.arguments[0]] = {"direction": child.attributes.get("direction", direction), "arcs": arcs}

    collect(cells[0], None)
    corners = dict(re.findall(r"^\s+(\w+) corner: (.*)$", text, re.M))
    nominal = (library.attributes.get("nom_voltage"), library.attributes.get("nom_temperature"))
    return {"name": library.arguments[0], "cell": cells[0].arguments[0], "pins": pins, "corners": corners,
            "nominal": nominal}


def corner_conditions(libraries):
    # library name to 'V V and T C', from the kit's file names
    found = {}
    for path in libraries:
        match = re.match(r"^(.*)_(slow|fast|typ)_(\d+)p(\d+)V_(m?)(\d+)C\.lib$", os.path.basename(path))
        if not match:
            raise InputError(f"no voltage and temperature in the name of {path}")
        temperature = -int(match.group(6)) if match.group(5) else int(match.group(6))
        found[match.group(1)] = f"{match.group(3)}.{match.group(4)} V and {temperature} C"
    return found


def stated_conditions(line):
    found = {}
    for part in line.split("; "):
        names, _, condition = part.rpartition(" at ")
        for name in names.split(", "):
            found[name] = condition
    return found


def run_timer(part, work, log_name, threads, environment, tool="sta"):
    output = os.path.join(work, log_name + ".tsv")
    log = os.path.join(work, log_name + ".log")
    env = dict(os.environ, CHECK_PART=part, CHECK_OUT=output, **environment)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    try:
        with open(log, "w") as handle:
            status = subprocess.run([tool, "-exit", "-no_splash", "-threads", str(threads), script], env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=1200).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"the timer did not finish {log_name}: {error}")
    text = read_text(log)
    complaints = [line for line in text.splitlines() if re.match(r"^(Error|Warning)\b", line)]
    if status or f"check_views: {part} done" not in text or complaints:
        reason = "; ".join(complaints[:3]) or next((l for l in text.splitlines() if "FAIL" in l), f"exit {status}")
        raise InputError(f"timer session {log_name} failed ({reason}), see {log}")
    records = []
    for line in read_text(output).splitlines():
        records.append(line.split("\t"))
    return records


def figures(records):
    # (mode, port, direction, edge, clock, kind) to (ns, path delay, endpoint)
    found = {}
    for record in records:
        if record[0] != "timing":
            continue
        if len(record) != 11:
            raise InputError(f"timer record of {len(record)} fields: {record}")
        _, mode, port, direction, edge, clock, period, role, slack, path_delay, pin = record
        if role not in CHECK_KINDS:
            raise InputError(f"{port}: check '{role}' that this check does not know")
        kind, period, slack = CHECK_KINDS[role], float(period), float(slack)
        if kind in ("setup", "recovery", "max"):
            value = period - slack
        elif kind == "min":
            value = slack
        else:
            value = -slack
        found[(mode, port, direction, edge, clock, kind)] = (value, path_delay == "1", pin)
    return found


def check_manifest(views, design, report):
    path = os.path.join(views, "MANIFEST.sha256")
    lines = read_text(path).splitlines()
    commit = [l for l in lines if re.match(rf"^# {re.escape(design)} views of commit [0-9a-f]{{40}}(-dirty)?$", l)]
    corners = dict(re.findall(r"^# (\w+) corner: (.*)$", "\n".join(lines), re.M))
    sums, unparsed = {}, []
    for line in lines:
        match = re.match(r"^([0-9a-f]{64})  (\S+)$", line)
        if match:
            sums[match.group(2)] = match.group(1)
        elif not line.startswith("# "):
            unparsed.append(line)
    expected = [design + suffix for suffix in VIEW_SUFFIXES]
    wrong = []
    for name in expected:
        file = os.path.join(views, name)
        if not os.path.isfile(file):
            wrong.append(f"{name} missing")
        elif sums.get(name) != hashlib.sha256(open(file, "rb").read()).hexdigest():
            wrong.append(f"{name} {'not listed' if name not in sums else 'changed'}")
    wrong += [f"{name} not a view" for name in sums if name not in expected]
    wrong += [f"unparsed line '{line}'" for line in unparsed]
    if len(commit) != 1:
        wrong.append("no commit line")
    report.check(not wrong, f"manifest: {len(sums)} views with their checksums, "
                 f"{commit[0].split()[-1] if commit else 'no commit'}{': ' + ', '.join(wrong[:6]) if wrong else ''}")
    if commit:
        revision = commit[0].split()[-1].removesuffix("-dirty")
        known = subprocess.run(["git", "cat-file", "-e", revision + "^{commit}"], capture_output=True).returncode == 0
        report.check(known, f"manifest: commit {revision[:12]} is in the repository")
    return corners


def check_layout(lef, layout, netlist_ports, settings, report):
    die = layout["die"]
    report.check(lef.get("class") == "BLOCK", f"LEF: class {lef.get('class')}")
    report.check(lef.get("origin", (0.0, 0.0)) == (0.0, 0.0) and die[:2] == (0.0, 0.0)
                 and abs(lef["size"][0] - die[2]) < 5e-4 and abs(lef["size"][1] - die[3]) < 5e-4,
                 f"LEF: size {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um, DEF outline {die[2]:.3f} x {die[3]:.3f} um")

    lef_names, def_names = set(lef["pins"]), set(layout["pins"])
    report.check(lef_names == def_names, f"LEF: {len(lef_names)} pins, DEF {len(def_names)}"
                 + (f", differing {sorted(lef_names ^ def_names)[:6]}" if lef_names != def_names else ""))
    moved = []
    for name in sorted(lef_names & def_names):
        ours, theirs = lef["pins"][name], layout["pins"][name]
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            moved.append(f"{name} shapes")
        if ours.get("direction") != theirs.get("direction") or ours.get("use", "SIGNAL") != theirs.get("use"):
            moved.append(f"{name} direction or use")
    report.check(not moved, f"LEF: pin shapes, directions and uses equal the DEF's{': ' + ', '.join(moved[:6]) if moved else ''}")

    signal = {n: p for n, p in lef["pins"].items() if p.get("use", "SIGNAL") not in ("POWER", "GROUND")}
    wrong = []
    for name, pin in sorted(signal.items()):
        direction = "input" if pin.get("direction") == "INPUT" else "output" if pin.get("direction") == "OUTPUT" else "inout"
        if netlist_ports.get(name) != direction:
            wrong.append(f"{name} {direction} in the LEF, {netlist_ports.get(name, 'absent')} in the netlist")
    wrong += [f"{name} not in the LEF" for name in netlist_ports if name not in signal]
    report.check(not wrong, f"LEF: {len(signal)} signal pins equal the netlist's ports{': ' + ', '.join(wrong[:6]) if wrong else ''}")

    sides = {side: setting(settings, f"{side.upper()}_PINS").split() for side in ("west", "east", "north", "south")}
    layer_of = {"west": setting(settings, "IO_PLACER_H"), "east": setting(settings, "IO_PLACER_H"),
                "north": setting(settings, "IO_PLACER_V"), "south": setting(settings, "IO_PLACER_V")}
    counts, wrong = {side: 0 for side in sides}, []
    for name, pin in sorted(signal.items()):
        base = name.split("[")[0]
        matched = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(base, p) for p in patterns)]
        if len(matched) != 1:
            wrong.append(f"{name} belongs to {matched or 'no edge'}")
            continue
        side = matched[0]
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            touches = {"west": x0 == 0, "east": abs(x1 - die[2]) < 5e-4, "south": y0 == 0, "north": abs(y1 - die[3]) < 5e-4}
            if not touches[side] or layer != layer_of[side]:
                wrong.append(f"{name} on {layer} at ({x0}, {y0}), not on the {side} edge on {layer_of[side]}")
        counts[side] += 1
    report.check(not wrong, "LEF: signal pins on their edges and layers ("
                 + ", ".join(f"{side} {count} on {layer_of[side]}" for side, count in counts.items()) + ")"
                 + (": " + ", ".join(wrong[:6]) if wrong else ""))

    supplies = {n: p for n, p in lef["pins"].items() if p.get("use") in ("POWER", "GROUND")}
    wrong = []
    for name, pin in sorted(supplies.items()):
        straps = [s for s in layout["straps"] if s[0] == name and s[1] == SUPPLY_LAYER]
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            inside = any(s[2] - 5e-4 <= x0 and x1 <= s[4] + 5e-4 and s[3] - 5e-4 <= y0 and y1 <= s[5] + 5e-4 for s in straps)
            if layer != SUPPLY_LAYER or not inside:
                wrong.append(f"{name} shape on {layer} at ({x0}, {y0}) off the {SUPPLY_LAYER} straps")
    report.check(sorted(supplies) == ["VDD", "VSS"] and not wrong,
                 "LEF: supply pins " + ", ".join(f"{n} {len(p['shapes'])} shapes" for n, p in sorted(supplies.items()))
                 + f" on the {SUPPLY_LAYER} straps" + (": " + ", ".join(wrong[:4]) if wrong else ""))

    outline = (0.0, 0.0, round(die[2], 4), round(die[3], 4))
    covered = {layer for layer, *box in lef["obstructions"] if tuple(box) == outline}
    missing = [layer for layer in OBSTRUCTED if layer not in covered]
    report.check(not missing, f"LEF: {', '.join(OBSTRUCTED)} obstructed over the outline"
                 + (f", not {', '.join(missing)}" if missing else ""))
    chip = [layer for layer, *_ in lef["obstructions"] if layer in CHIP_LAYERS]
    chip += [f"{name} on {shape[0]}" for name, pin in lef["pins"].items() for shape in pin["shapes"] if shape[0] in CHIP_LAYERS]
    report.check(not chip, f"LEF: nothing on {', '.join(sorted(CHIP_LAYERS))}" + (f" ({', '.join(chip[:4])})" if chip else ""))


def check_gds(path, design, die, report):
    try:
        import klayout.db as db
    except ImportError:
        raise InputError("the klayout module is missing")
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.cell(design).dbbox() if layout.cell(design) else None
    same = box is not None and all(abs(a - b) < 5e-4 for a, b in zip((box.left, box.bottom, box.right, box.top), die))
    report.check(tops == [design] and same, f"GDS: top cell {', '.join(tops)}, extent "
                 + (f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}" if box else "none")
                 + " equal to the DEF outline")


# design, units and each net's total capacitance (pF) and summed resistance (ohm)
SPEF_UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    spef = {"units": {}, "nets": {}}
    names, net, section = {}, None, None
    capacitance = resistance = 1.0
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("*"):
                words = line.split()
                key = words[0]
                if key == "*D_NET":
                    name = names.get(words[1], words[1]).replace("\\", "")
                    net = [float(words[2]) * capacitance, 0.0]
                    spef["nets"][name] = net
                    section = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    net, section = None, None
                elif key in ("*C_UNIT", "*R_UNIT") and len(words) == 3:
                    spef["units"][key[1:]] = (words[1], words[2])
                    scale = float(words[1]) * SPEF_UNITS.get(words[2].upper(), float("nan"))
                    if key == "*C_UNIT":
                        capacitance = scale
                    else:
                        resistance = scale
                elif key == "*DESIGN":
                    spef["design"] = words[1].strip('"')
                elif net is None and len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
            elif section == "*RES" and net is not None:
                words = line.split()
                if len(words) >= 4:
                    net[1] += float(words[3]) * resistance
    if not spef["nets"]:
        raise InputError(f"{path}: no nets")
    return spef


def relative(ours, theirs):
    if theirs == 0:
        return 0.0 if ours == 0 else float("inf")
    return abs(ours - theirs) / theirs


def median(values):
    ordered = sorted(values)
    if not ordered:
        return 0.0
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def check_spef(path, corner, scales, extracted, report):
    spef = read_spef(path)
    unit = spef["units"].get("C_UNIT")
    resistance = spef["units"].get("R_UNIT")
    expected = scales.get(corner)
    report.check(unit is not None and unit[1] == "PF" and expected is not None and abs(float(unit[0]) - expected) < 1e-9
                 and resistance == ("1", "OHM"),
                 f"SPEF {corner}: design {spef.get('design')}, capacitance unit {' '.join(unit) if unit else 'missing'}, "
                 f"{expected} pF by flow/views.tcl, resistance unit {' '.join(resistance) if resistance else 'missing'}")

    # net by net against the check's own extraction at the corner's scale
    ours, theirs = spef["nets"], extracted["nets"]
    missing = sorted(set(ours) ^ set(theirs))
    differences = {"capacitance": {}, "resistance": {}}
    for name in set(ours) & set(theirs):
        differences["capacitance"][name] = relative(ours[name][0], theirs[name][0] * (expected or 0.0))
        differences["resistance"][name] = relative(ours[name][1], theirs[name][1])
    figures = []
    for kind, values in differences.items():
        worst = max(values, key=values.get) if values and max(values.values()) > 0 else "none"
        figures.append(f"{kind} median {median(values.values()) * 100:.2f}% and worst {values.get(worst, 0.0) * 100:.2f}% "
                       f"({worst})")
    over = sum(value > PARASITIC_TOLERANCE for values in differences.values() for value in values.values())
    report.check(not missing and not over,
                 f"SPEF {corner}: {len(ours)} nets against OpenRCX on the DEF, " + ", ".join(figures)
                 + (f", {over} figures beyond {PARASITIC_TOLERANCE * 100:.1f}%" if over else "")
                 + (f", nets on one side only: {missing[:4]}" if missing else ""))
    return spef.get("design")


def check_sdc(views, design, args, work, report):
    path = os.path.join(views, design + ".sdc")
    text = read_text(path)
    needs = [word for word in ("source", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built")
             if re.search(rf"^[^#]*\b{word}\b", text, re.M)]
    report.check(not needs, "SDC: stands alone" + (f", but uses {', '.join(needs)}" if needs else ""))

    common = {"CHECK_LIBERTY": " ".join(args.slow_lib), "CHECK_NETLIST": os.path.join(views, design + ".v"),
              "CHECK_TOP": design}
    written = {}
    records = {}
    for name, sdc, tree in (("view", path, None), ("constraints", args.sdc, "1")):
        written[name] = os.path.join(work, f"sdc_{name}.written.sdc")
        environment = dict(common, CHECK_SDC=sdc, CHECK_WRITTEN=written[name])
        if tree:
            environment["CHECK_TREE_BUILT"] = tree
        records[name] = run_timer("sdc", work, f"sdc_{name}", args.threads, environment)

    def canonical(file):
        lines, pins = [], []
        for line in read_text(file).replace("\\\n", " ").splitlines():
            line = " ".join(line.split())
            if not line or line.startswith("#"):
                continue
            pins += re.findall(r"-reference_pin \[get_pins \{(.*?)\}\]", line)
            lines.append(re.sub(r" -reference_pin \[get_pins \{.*?\}\]", "", line))
        return lines, pins

    view_lines, view_pins = canonical(written["view"])
    their_lines, _ = canonical(written["constraints"])
    differing = [l for l in view_lines if l not in their_lines] + [l for l in their_lines if l not in view_lines]
    report.check(view_lines == their_lines and view_lines,
                 f"SDC: {len(view_lines)} constraints as the timer writes them, equal to {args.sdc}'s apart from the "
                 "reference pins" + (f": {differing[:3]}" if differing else ""))
    clock_pins = {(r[1], r[2]) for r in records["view"] if r[0] == "register_clock_pin"}
    lines = [l for l in read_text(written["view"]).replace("\\\n", " ").splitlines() if "-reference_pin" in l]
    wrong = set()
    for line in lines:
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
        for pin in re.findall(r"-reference_pin \[get_pins \{(.*?)\}\]", line):
            if not clock or (clock.group(1), pin) not in clock_pins:
                wrong.add(pin)
    report.check(bool(view_pins) and not wrong, f"SDC: {len(set(view_pins))} reference pins, each a register clock pin of "
                 "its port's clock" + (f", not {sorted(wrong)[:3]}" if wrong else ""))


def compare_timing(corner, routed, model, liberty, budgets, unclocked, report):
    func = {key[1:]: value for key, value in routed.items() if key[0] == "func"}
    shift = {key[1:]: value for key, value in routed.items() if key[0] == "shift"}
    theirs = {key[1:]: value for key, value in model.items() if key[0] == "func"}

    # clocks and checks of every port against the Liberty's arcs
    wrong = []
    expected = {}
    for (port, direction, edge, clock, kind), (value, path_delay, pin) in func.items():
        if path_delay:
            wrong.append(f"{port} timed by a path delay to {pin}")
        if clock != CAPTURED_BY.get(port, budgets.get((direction, port))):
            wrong.append(f"{port} budgeted against {budgets.get((direction, port))}, reaches {clock} at {pin}")
        expected.setdefault(port, set()).add((clock, LIBERTY_TYPES[kind]))
    for port, pin in liberty["pins"].items():
        arcs = {arc for arc in pin["arcs"] if arc[1] not in CLOCK_TYPES}
        if arcs != expected.get(port, set()):
            wrong.append(f"{port} has {sorted(arcs) or 'no arcs'}, the layout {sorted(expected.get(port, set())) or 'no checks'}")
    report.check(not wrong, f"Liberty {corner}: arcs of {len(expected)} ports against their clocks, with the layout's checks"
                 + (": " + "; ".join(wrong[:6]) if wrong else ""))

    for port, records in sorted(unclocked.items()):
        bounded = [r for r in records if r[0] == "1"]
        if records == [["none"]]:
            report.check(not liberty["pins"].get(port, {}).get("arcs"), f"Liberty {corner}: {port} reaches no check and has no arcs")
        else:
            worst = min(bounded, key=lambda r: float(r[1])) if bounded else None
            report.check(len(bounded) == len(records) and float(worst[1]) >= 0 and not liberty["pins"][port]["arcs"],
                         f"Liberty {corner}: {port} has no arcs; inside the block its paths are bounded, longest "
                         f"{max(float(r[2]) for r in bounded):.3f} ns, worst slack {float(worst[1]):.3f} ns"
                         if worst else f"Liberty {corner}: {port} has checks that are not bounded")

    # figures of the layout and of the model, at slew 0 and the constraints' load
    labels = {"setup": "setup", "hold": "hold", "recovery": "recovery", "removal": "removal",
              "max": "clock to output, late", "min": "clock to output, early"}
    groups, differences = {}, {}
    for name, ours in (("func", func), ("shift", shift)):
        missing = [key for key in ours if key not in theirs]
        if name == "func":
            missing += [key for key in theirs if key not in ours]
        for key in sorted(set(ours) & set(theirs)):
            port, direction, edge, clock, kind = key
            optimism = theirs[key][0] - ours[key][0] if kind == "min" else ours[key][0] - theirs[key][0]
            entry = groups.setdefault((name, direction, kind), {"count": 0, "over": 0, "optimistic": (0.0, "none"),
                                                                "pessimistic": (0.0, "none")})
            entry["count"] += 1
            if name == "func":
                differences[f"{port} {edge}, {labels[kind]} against {clock}"] = abs(optimism)
            entry["over"] += optimism > OPTIMISTIC_NS or -optimism > PESSIMISTIC_NS
            if optimism > entry["optimistic"][0]:
                entry["optimistic"] = (optimism, f"{port} {edge}")
            if -optimism > entry["pessimistic"][0]:
                entry["pessimistic"] = (-optimism, f"{port} {edge}")
        if missing:
            report.check(False, f"Liberty {corner} {name}: figures on one side only: {missing[:4]}")
    for (name, direction, kind), entry in sorted(groups.items()):
        report.check(not entry["over"], f"Liberty {corner} {name}: {direction} {labels[kind]}, {entry['count']} figures, "
                     f"optimistic by {entry['optimistic'][0] * 1000:.1f} ps at most ({entry['optimistic'][1]}), "
                     f"pessimistic by {entry['pessimistic'][0] * 1000:.1f} ps ({entry['pessimistic'][1]})"
                     + (f", {entry['over']} beyond {OPTIMISTIC_NS * 1000:.0f} and {PESSIMISTIC_NS * 1000:.0f} ps"
                        if entry["over"] else ""))
    worst = max(differences, key=differences.get) if differences and max(differences.values()) > 0 else "none"
    report.check(bool(differences), f"Liberty {corner} func: {len(differences)} figures, model and layout differ by a median "
                 f"of {median(differences.values()) * 1000:.1f} ps and at most {differences.get(worst, 0.0) * 1000:.1f} ps "
                 f"({worst})")
    for (name, kind) in (("func", "setup"), ("func", "hold"), ("func", "max"), ("func", "min")):
        if not any(g[0] == name and g[2] == kind for g in groups):
            report.check(False, f"Liberty {corner} {name}: no {labels[kind]} figures compared")


def wrapper(ports, design, path):
    widths = {}
    for name, direction in ports.items():
        base, _, index = name.partition("[")
        entry = widths.setdefault(base, [direction, []])
        if index:
            entry[1].append(int(index.rstrip("]")))
    lines = [f"module {design}_check ({', '.join(widths)});"]
    for base, (direction, indices) in widths.items():
        lines.append(f"  {direction} " + (f"[{max(indices)}:{min(indices)}] " if indices else "") + f"{base};")
    connections = ", ".join(f".{base}({base})" for base in widths)
    lines += [f"  {design} u_block ({connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="hand-off views against the final layout")
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--slow-lib", nargs="+", required=True)
    parser.add_argument("--fast-lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--rules", required=True, help="the kit's OpenRCX extraction rules")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    report = Report()
    os.makedirs(args.work, exist_ok=True)
    design, views = args.design, args.views
    try:
        settings = read_settings(args.settings)
        scales = dict(zip(*[iter(setting(settings, "CAPACITANCE_SCALE").split())] * 2))
        scales = {corner: float(value) for corner, value in scales.items()}
        corners = check_manifest(views, design, report)

        layout = read_def(args.layout)
        ports, instances = read_netlist(os.path.join(views, design + ".v"), design)
        fill = setting(settings, "FILL_CELLS").split()
        cells = sum(count for master, count in layout["cells"].items() if master not in fill)
        report.check(instances == cells, f"netlist: {len(ports)} ports, {instances} instances, DEF {cells} without fill")
        def_ports = {n: p["direction"].lower() for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
        report.check(def_ports == ports, f"netlist: ports and directions equal the DEF's {len(def_ports)} signal pins")

        lef = read_lef(os.path.join(views, design + ".lef"))
        check_layout(lef, layout, ports, settings, report)
        check_gds(os.path.join(views, design + ".gds"), design, layout["die"], report)
        check_sdc(views, design, args, args.work, report)

        sdc_text = read_text(os.path.join(views, design + ".sdc"))
        clocks = re.findall(r"^create_clock -name (\w+) -period ([\d.]+) \[get_ports (\w+)\]\s*$", sdc_text, re.M)
        load = re.findall(r"^set_load ([\d.]+) \[all_outputs\]\s*$", sdc_text, re.M)
        derates = re.findall(r"^set_timing_derate -(early|late) ([\d.]+) -cell_delay\s*$", sdc_text, re.M)
        case = re.findall(r"^set_case_analysis 1 \[get_ports (\w+)\]\s*$", read_text(args.shift_sdc), re.M)
        if not clocks or len(load) != 1 or len(derates) != 2 or not case:
            raise InputError("the SDC gives no clocks, no single output load or no early and late cell derates, "
                             "or the shift constraints no case analysis")

        wrapper_path = os.path.join(args.work, design + "_check.v")
        wrapper(ports, design, wrapper_path)

        # own extraction, nominal, and a copy at each corner's capacitance unit
        nominal_path = os.path.join(args.work, "extracted_nominal.spef")
        run_timer("extract", args.work, "extract", args.threads, {
            "CHECK_LEF": " ".join(args.lef), "CHECK_DEF": args.layout, "CHECK_RULES": args.rules,
            "CHECK_SPEF": nominal_path}, tool="openroad")
        extracted = read_spef(nominal_path)
        if extracted["units"].get("C_UNIT") != ("1", "PF") or extracted["units"].get("R_UNIT") != ("1", "OHM"):
            raise InputError(f"{nominal_path}: units {extracted['units']}, not 1 PF and 1 OHM")
        nominal_text = read_text(nominal_path)
        for corner in CORNERS:
            libraries = args.slow_lib if corner == "slow" else args.fast_lib
            liberty_path = os.path.join(views, f"{design}_{corner}.lib")
            spef_path = os.path.join(views, f"{design}_{corner}.spef")
            liberty = read_liberty(liberty_path)
            stated = stated_conditions(liberty["corners"].get(corner, ""))
            conditions = corner_conditions(libraries)
            report.check(stated == conditions and corners.get(corner) == liberty["corners"].get(corner),
                         f"Liberty {corner}: header and manifest state {liberty['corners'].get(corner, 'no conditions')}")
            cells = conditions.get(os.path.basename(libraries[0]).split(f"_{corner}_")[0], "")
            try:
                nominal = f"{float(liberty['nominal'][0]):.2f} V and {float(liberty['nominal'][1]):.0f} C"
            except (TypeError, ValueError):
                nominal = "none"
            report.check(nominal == cells, f"Liberty {corner}: nominal {nominal}, cells at {cells}")
            lib_ports = {name: pin["direction"] for name, pin in liberty["pins"].items()}
            report.check(liberty["name"] == f"{design}_{corner}" and liberty["cell"] == design and lib_ports == ports,
                         f"Liberty {corner}: library {liberty['name']}, cell {liberty['cell']}, {len(lib_ports)} pins "
                         "with the netlist's directions"
                         + (f", differing {sorted(set(lib_ports.items()) ^ set(ports.items()))[:4]}" if lib_ports != ports else ""))
            spef_design = check_spef(spef_path, corner, scales, extracted, report)
            extracted_path = os.path.join(args.work, f"extracted_{corner}.spef")
            with open(extracted_path, "w") as handle:
                handle.write(nominal_text.replace("\n*C_UNIT 1 PF\n", f"\n*C_UNIT {scales.get(corner)} PF\n", 1))

            routed = run_timer("routed", args.work, f"routed_{corner}", args.threads, {
                "CHECK_LIBERTY": " ".join(libraries), "CHECK_NETLIST": os.path.join(views, design + ".v"),
                "CHECK_TOP": design, "CHECK_SPEF": extracted_path, "CHECK_SDC": os.path.join(views, design + ".sdc"),
                "CHECK_SHIFT_CASE": " ".join(f"{port} 1" for port in case), "CHECK_SHIFT_PORTS": " ".join(SCAN_PORTS)})
            annotation = {r[0]: r[1:] for r in routed if r[0].startswith(("unannotated", "partially"))}
            report.check(spef_design == design and annotation.get("unannotated_loaded", ["?"])[0] == "0"
                         and annotation.get("partially_unannotated", ["?"])[0] == "0",
                         f"SPEF {corner}: own extraction read with the netlist, every loaded net annotated "
                         f"({annotation.get('unannotated_listed', ['?'])[0]} unannotated drivers have no loads)")
            model = run_timer("model", args.work, f"model_{corner}", args.threads, {
                "CHECK_LIBERTY": liberty_path, "CHECK_NETLIST": wrapper_path, "CHECK_TOP": design + "_check",
                "CHECK_CLOCKS": " ".join(f"{name} {port} {period}" for name, period, port in clocks),
                "CHECK_LOAD": load[0], "CHECK_DERATES": " ".join(f"{side} {factor}" for side, factor in derates)})
            report.check(True, f"Liberty {corner}: read by the timer with a netlist of the block, no warning")
            budgets = {(r[1], r[2]): r[3] for r in routed if r[0] == "budget"}
            unclocked = {}
            for record in routed:
                if record[0] == "unclocked":
                    unclocked.setdefault(record[1], []).append(record[2:])
            compare_timing(corner, figures(routed), figures(model), liberty, budgets, unclocked, report)
    except InputError as error:
        report.check(False, str(error))
    print(f"check_views: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
