#!/usr/bin/env python3

import argparse
import csv
import math
import os
import re
import sys

ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WORST_COUNT = 10
LABEL = "estimate from charge, not a dynamic drop analysis"
TAG = "(charge estimate)"
POWER_COLUMNS = ["instance", "cell", "kind", "internal_w", "switching_w", "leakage_w"]

# advance of the stroke font, in text heights
CHAR_WIDTH = 0.8


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise InputError(f"{path}: macro {match.group(1)} has no size")
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(kind.group(1).split()) if kind else "",
            }
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    units = None
    die = None
    declared = None
    closed = False
    components = []
    statement = ""
    with handle:
        for number, line in enumerate(handle, 1):
            if declared is None:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "UNITS":
                    match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                    if not match:
                        raise InputError(f"{path}:{number}: unread units: {line.strip()}")
                    units = int(match.group(1))
                elif fields[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) < 2:
                        raise InputError(f"{path}:{number}: unread die area: {line.strip()}")
                    xs = [int(x) for x, _ in points]
                    ys = [int(y) for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif fields[0] == "COMPONENTS":
                    match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                    if not match:
                        raise InputError(f"{path}:{number}: unread line: {line.strip()}")
                    declared = int(match.group(1))
                elif fields[:2] == ["END", "DESIGN"] or fields[0] in ("NETS", "SPECIALNETS"):
                    break
                continue

            if line.startswith("END COMPONENTS"):
                closed = True
                break
            if not line.strip():
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s", statement)
            if not match:
                raise InputError(f"{path}:{number}: unread component: {' '.join(statement.split())[:120]}")
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if not place:
                raise InputError(f"{path}:{number}: component {match.group(1)} is not placed")
            if place.group(4) not in ORIENTS:
                raise InputError(f"{path}:{number}: component {match.group(1)} has orientation {place.group(4)}")
            components.append((match.group(1).replace("\\", ""), match.group(2), int(place.group(2)),
                               int(place.group(3)), place.group(4)))
            statement = ""

    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA ahead of the components")
    if declared is None or not components:
        raise InputError(f"{path}: no COMPONENTS")
    if not closed or len(components) != declared:
        raise InputError(f"{path}: the COMPONENTS section holds {len(components)} of its {declared} components")
    return units, die, components


def read_power(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    rows = {}
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if not header or any(column not in header for column in POWER_COLUMNS):
            raise InputError(f"{path}: the header lacks one of {', '.join(POWER_COLUMNS)}")
        index = {column: header.index(column) for column in POWER_COLUMNS}
        for fields in reader:
            if len(fields) != len(header):
                raise InputError(f"{path}:{reader.line_num}: {len(fields)} fields, not {len(header)}")
            name = fields[index["instance"]]
            try:
                watts = [float(fields[index[column]]) for column in ("internal_w", "switching_w", "leakage_w")]
            except ValueError:
                raise InputError(f"{path}:{reader.line_num}: unread power of {name}")
            if not all(math.isfinite(value) for value in watts):
                raise InputError(f"{path}:{reader.line_num}: power of {name} is not finite")
            if name in rows:
                raise InputError(f"{path}:{reader.line_num}: {name} is listed twice")
            rows[name] = (fields[index["cell"]], fields[index["kind"]], *watts)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_power_log(path):
    text = read_text(path)
    found = re.findall(r"^power: ([\d.]+) mW in (\d+) cells", text, re.M)
    if len(found) != 1:
        raise InputError(f"{path}: {len(found)} lines 'power: X mW in N cells', not one")
    return float(found[0][0]), int(found[0][1])


def parse_caps(values):
    caps = {}
    for value in values:
        match = re.fullmatch(r"(\S+)=([\d.]+(?:[eE][-+]?\d+)?)", value)
        if not match or float(match.group(2)) <= 0:
            raise InputError(f"--cap {value}: expected MASTER=FF with a positive figure")
        caps[match.group(1)] = float(match.group(2))
    return caps


def draw_png(path, width, die, macros, columns, rows, tile, decap_pf, listed, title, scale, tile_target):
    import klayout.db as db
    import klayout.lay as lay

    x_low, y_low, x_high, y_high = die
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("decap")
    styles = []

    def layer(colour, hollow=False, line=0):
        number = len(styles) + 1
        styles.append((number, colour, hollow, line))
        return top.shapes(layout.layer(number, 0))

    # colour ramp from pale yellow through orange to dark blue, in steps of the legend
    ramp = [0xffffe0, 0xfff3b0, 0xfde08a, 0xfbc36b, 0xf59c52, 0xe4704a, 0xc44a55, 0x963a6b, 0x5e3473, 0x27285f]
    empty_shapes = layer(0xf4f4f4)
    step_shapes = [layer(colour) for colour in ramp]
    listed_shapes = layer(0xd00000, hollow=True, line=2)
    macro_shapes = layer(0x202020, hollow=True, line=2)
    die_shapes = layer(0x606060, hollow=True, line=1)
    frame_shapes = layer(0x505050, hollow=True, line=1)
    text_shapes = layer(0x101010, hollow=True)

    bands = len(ramp)

    def band(value):
        return min(bands - 1, int(value / scale * bands))

    for row in range(rows):
        for column in range(columns):
            index = row * columns + column
            box = db.DBox(x_low + column * tile, y_low + row * tile,
                          min(x_high, x_low + (column + 1) * tile), min(y_high, y_low + (row + 1) * tile))
            if decap_pf[index] <= 0:
                empty_shapes.insert(box)
            else:
                step_shapes[band(decap_pf[index])].insert(box)
            if index in listed:
                listed_shapes.insert(box)
    for box in macros:
        macro_shapes.insert(db.DBox(*box))
    die_box = db.DBox(*die)
    die_shapes.insert(die_box)

    margin_px = width * 0.04
    um_per_px = die_box.width() / (width - 2 * margin_px)
    margin = margin_px * um_per_px
    text_um = max(11.0, width / 70.0) * um_per_px
    line_um = text_um * 1.5

    def label(string, x, y, size=None):
        text = db.DText(string, db.DTrans(db.DTrans.R0, x, y))
        text.size = size or text_um
        text_shapes.insert(text)

    title_y = die_box.top + 0.6 * line_um + (len(title) - 1) * line_um
    for number, string in enumerate(title):
        label(string, die_box.left, title_y - number * line_um)

    # legend below the die
    swatch = die_box.width() / (bands + 4)
    legend_top = die_box.bottom - 0.6 * line_um
    bar_bottom = legend_top - text_um * 1.2
    for step, shapes in enumerate(step_shapes):
        box = db.DBox(die_box.left + step * swatch, bar_bottom, die_box.left + (step + 1) * swatch, legend_top)
        shapes.insert(box)
        frame_shapes.insert(box)
    for step in range(0, bands + 1, 2):
        label(f"{scale * step / bands:g}", die_box.left + step * swatch, bar_bottom - 1.1 * text_um, 0.8 * text_um)
    label("pF of decap per tile", die_box.left + (bands + 0.4) * swatch, bar_bottom + 0.1 * text_um, 0.8 * text_um)
    key_y = bar_bottom - 2.6 * text_um
    key_x = die_box.left
    for shapes, string in ((empty_shapes, "no decap"), (listed_shapes, f"decap under {tile_target:g} times own switched"),
                           (macro_shapes, "SRAM macro")):
        box = db.DBox(key_x, key_y, key_x + 1.5 * text_um, key_y + text_um)
        shapes.insert(box)
        if shapes is empty_shapes:
            frame_shapes.insert(box)
        label(string, key_x + 2.0 * text_um, key_y, 0.8 * text_um)
        key_x += 2.0 * text_um + (len(string) * CHAR_WIDTH * 0.8 + 2.5) * text_um
    bottom = key_y - 0.8 * line_um

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, hollow, line in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if hollow else 0
        node.width = line
        view.insert_layer(view.end_layers(), node)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                       ("apply-text-trans", "true"), ("text-visible", "true"), ("text-point-mode", "false"),
                       ("cell-box-visible", "false")):
        view.set_config(key, value)
    view.max_hier()
    extent = db.DBox(die_box.left - margin, bottom, die_box.right + margin, title_y + 1.2 * line_um)
    height = int(round(extent.height() / um_per_px))
    view.save_image_with_options(path, width, height, 0, 2, 0, extent, False)
    return height


def main():
    parser = argparse.ArgumentParser(
        description=f"decap capacitance against the charge switched in one cycle, an {LABEL}")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--instances", required=True, help="instances.tsv of the power run")
    parser.add_argument("--power-log", help="log of the power run (default: power.log beside --instances)")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the power run")
    parser.add_argument("--volts", type=float, required=True, help="supply of the power run")
    parser.add_argument("--cap", action="append", required=True, metavar="MASTER=FF",
                        help="capacitance of a decap master in fF, once a master")
    parser.add_argument("--target", type=float, required=True, help="least ratio of decap to switched capacitance")
    parser.add_argument("--tile-um", type=float, required=True, help="side of a tile")
    parser.add_argument("--tile-target", type=float, required=True,
                        help="ratio under which a tile is listed (tiles are not failed)")
    parser.add_argument("--png", help="picture of the decap capacitance per tile")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--tiles", help="TSV of every tile")
    arguments = parser.parse_args()

    try:
        return check(arguments)
    except InputError as error:
        print(f"decap: FAIL, {error}")
        return 1


def check(arguments):
    if arguments.period_ns <= 0 or arguments.volts <= 0 or arguments.tile_um <= 0 or arguments.target <= 0:
        raise InputError("--period-ns, --volts, --tile-um and --target must be positive")
    caps = parse_caps(arguments.cap)
    masters = read_lefs(arguments.lef)
    units, die, components = read_def(arguments.layout)
    power = read_power(arguments.instances)
    power_log = arguments.power_log or os.path.join(os.path.dirname(arguments.instances), "power.log")
    logged_mw, logged_cells = read_power_log(power_log)
    for master in caps:
        if master not in masters:
            raise InputError(f"--cap names {master}, which is in no LEF")

    # components by kind
    die_um = tuple(value / units for value in die)
    decap_count = {master: 0 for master in caps}
    decap_area = 0.0
    fill_count = 0
    fill_area = 0.0
    placed = {}
    decaps = []
    macros = []
    unknown = set()
    for name, master_name, x, y, orient in components:
        master = masters.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        width, height = master["width"], master["height"]
        if orient in ROTATED:
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        if master_name in caps:
            decap_count[master_name] += 1
            decap_area += width * height
            decaps.append((master_name, box))
        elif master["class"] == "CORE SPACER":
            if "decap" in master_name:
                raise InputError(f"{master_name} ({name}) has no capacitance given with --cap")
            fill_count += 1
            fill_area += width * height
        else:
            placed[name] = (master_name, box)
            if master["class"].startswith("BLOCK"):
                macros.append(box)
    if unknown:
        raise InputError(f"masters missing from the LEF files: {' '.join(sorted(unknown)[:5])}")

    # the power run must be of this layout
    missing = [name for name in power if name not in placed]
    if missing:
        raise InputError(f"{len(missing)} instances of {arguments.instances} are not in the DEF, "
                         f"first {missing[0]}")
    unpowered = [name for name in placed if name not in power]
    if unpowered:
        raise InputError(f"{len(unpowered)} cells of the DEF have no power in {arguments.instances}, "
                         f"first {unpowered[0]}")
    changed = [name for name, row in power.items() if row[0] != placed[name][0]]
    if changed:
        raise InputError(f"{len(changed)} instances have another master in the DEF, first {changed[0]} "
                         f"({power[changed[0]][0]} against {placed[changed[0]][0]})")

    internal = sum(row[2] for row in power.values())
    switching = sum(row[3] for row in power.values())
    leakage = sum(row[4] for row in power.values())
    dynamic = internal + switching
    total_mw = 1e3 * (dynamic + leakage)
    if len(power) != logged_cells:
        raise InputError(f"{arguments.instances} lists {len(power)} cells, {power_log} {logged_cells}")
    if abs(total_mw - logged_mw) > 0.005 + 1e-9:
        raise InputError(f"{arguments.instances} sums to {total_mw:.4f} mW, {power_log} gives {logged_mw:.2f} mW")
    if dynamic <= 0:
        raise InputError(f"no dynamic power in {arguments.instances}")

    # Leakage is left out, because it is a steady current that the grid carries, not charge drawn in each cycle.
    frequency = 1e3 / arguments.period_ns
    per_watt_pf = 1e12 * arguments.period_ns * 1e-9 / arguments.volts ** 2
    switched_pf = dynamic * per_watt_pf
    decap_pf = sum(decap_count[master] * caps[master] for master in caps) * 1e-3
    ratio = decap_pf / switched_pf

    # tiles, with decaps and macros split by area and every other cell in the tile of its centre
    tile = arguments.tile_um
    x_low, y_low, x_high, y_high = die_um
    columns = max(1, math.ceil((x_high - x_low) / tile - 1e-9))
    rows = max(1, math.ceil((y_high - y_low) / tile - 1e-9))
    tile_decap = [0.0] * (columns * rows)
    tile_decap_area = [0.0] * (columns * rows)
    tile_switched = [0.0] * (columns * rows)
    tile_macro_area = [0.0] * (columns * rows)

    def tile_of(box):
        column = min(columns - 1, max(0, int(((box[0] + box[2]) / 2 - x_low) // tile)))
        row = min(rows - 1, max(0, int(((box[1] + box[3]) / 2 - y_low) // tile)))
        return row * columns + column

    def overlaps(box):
        area = (box[2] - box[0]) * (box[3] - box[1])
        for row in range(max(0, int((box[1] - y_low) // tile)), min(rows, int((box[3] - y_low) // tile) + 1)):
            for column in range(max(0, int((box[0] - x_low) // tile)),
                                min(columns, int((box[2] - x_low) // tile) + 1)):
                width = min(box[2], x_low + (column + 1) * tile) - max(box[0], x_low + column * tile)
                height = min(box[3], y_low + (row + 1) * tile) - max(box[1], y_low + row * tile)
                if width > 0 and height > 0:
                    yield row * columns + column, width * height, area

    for master, box in decaps:
        for index, part, area in overlaps(box):
            tile_decap[index] += caps[master] * 1e-3 * part / area
            tile_decap_area[index] += part
    for name, row in power.items():
        _, box = placed[name]
        capacitance = (row[2] + row[3]) * per_watt_pf
        if row[1] == "macro":
            for index, part, area in overlaps(box):
                tile_switched[index] += capacitance * part / area
        else:
            tile_switched[tile_of(box)] += capacitance
    for box in macros:
        for index, part, _ in overlaps(box):
            tile_macro_area[index] += part

    def tile_box(index):
        row, column = divmod(index, columns)
        return (x_low + column * tile, y_low + row * tile,
                min(x_high, x_low + (column + 1) * tile), min(y_high, y_low + (row + 1) * tile))

    def macro_share(index):
        box = tile_box(index)
        return tile_macro_area[index] / ((box[2] - box[0]) * (box[3] - box[1]))

    def tile_ratio(index):
        return tile_decap[index] / tile_switched[index] if tile_switched[index] > 0 else math.inf

    active = [index for index in range(columns * rows) if tile_switched[index] > 0]
    listed = [index for index in active if tile_decap[index] < arguments.tile_target * tile_switched[index]]
    listed.sort(key=lambda index: (tile_ratio(index), -tile_switched[index]))

    # A tile mostly under an SRAM gets a small share of the macro's power and cannot hold decaps, and the macro
    # has supply capacitance of its own, so such tiles are counted apart from the ranking.
    under_macro = [index for index in listed if macro_share(index) > 0.5]
    ranked = [index for index in listed if macro_share(index) <= 0.5]

    # report
    print(f"decap: every figure is an {LABEL}")
    print(f"decap: layout {arguments.layout}, die {x_high - x_low:.1f} x {y_high - y_low:.1f} um, "
          f"{len(components)} components")
    for master in caps:
        print(f"decap: {master}: {decap_count[master]} cells at {caps[master]:g} fF, "
              f"{decap_count[master] * caps[master] * 1e-6:.3f} nF {TAG}")
    free_area = decap_area + fill_area
    share = decap_area / free_area if free_area else 0.0
    print(f"decap: free area {free_area * 1e-6:.3f} mm2, decaps {decap_area * 1e-6:.3f} mm2 ({100 * share:.1f}%), "
          f"fill {fill_count} cells in {fill_area * 1e-6:.3f} mm2")
    print(f"decap: power at {arguments.volts:g} V and {arguments.period_ns:g} ns ({frequency:.2f} MHz) in "
          f"{len(power)} cells: {1e3 * dynamic:.3f} mW switched (internal {1e3 * internal:.3f}, switching "
          f"{1e3 * switching:.3f}), leakage {1e3 * leakage:.3f} mW left out, {total_mw:.3f} mW in all against "
          f"{logged_mw:.2f} mW in {power_log}")
    print(f"decap: switched capacitance per cycle P / (V^2 f) = {switched_pf:.1f} pF {TAG}")
    print(f"decap: decap capacitance {decap_pf * 1e-3:.3f} nF, {ratio:.2f} times the switched capacitance {TAG}")
    print(f"decap: charge sharing alone drops the rail by at most {100 / (1 + ratio):.1f}% of VDD in one cycle {TAG}")
    print(f"decap: {columns} x {rows} tiles of {tile:g} um, {len(active)} with switched capacitance, {len(listed)} "
          f"with decap under {arguments.tile_target:g} times their own {TAG}")
    if under_macro:
        print(f"decap: {len(under_macro)} of these lie more than half under a macro, with at most "
              f"{max(tile_switched[index] for index in under_macro):.3f} pF switched in a tile {TAG}")
    for index in ranked[:WORST_COUNT]:
        box = tile_box(index)
        print(f"decap: tile x {box[0]:.0f}-{box[2]:.0f} y {box[1]:.0f}-{box[3]:.0f} um: decap "
              f"{tile_decap[index]:.2f} pF, switched {tile_switched[index]:.3f} pF, ratio {tile_ratio(index):.2f}, "
              f"{100 * macro_share(index):.0f}% under a macro {TAG}")
    if len(ranked) > WORST_COUNT:
        print(f"decap: ... and {len(ranked) - WORST_COUNT} more tiles in the rows")

    if arguments.tiles:
        try:
            with open(arguments.tiles, "w") as handle:
                handle.write(f"# {LABEL}\n")
                handle.write("x0_um\ty0_um\tx1_um\ty1_um\tdecap_um2\tdecap_pf\tswitched_pf\tratio\tmacro_share\tlisted\n")
                for index in range(columns * rows):
                    box = tile_box(index)
                    value = tile_ratio(index)
                    handle.write(f"{box[0]:.1f}\t{box[1]:.1f}\t{box[2]:.1f}\t{box[3]:.1f}\t{tile_decap_area[index]:.1f}\t"
                                 f"{tile_decap[index]:.4f}\t{tile_switched[index]:.4f}\t"
                                 f"{'inf' if math.isinf(value) else f'{value:.3f}'}\t"
                                 f"{macro_share(index):.3f}\t{int(index in listed)}\n")
        except OSError as error:
            raise InputError(f"cannot write {arguments.tiles}: {error.strerror}")
        print(f"decap: tiles in {arguments.tiles}")

    if arguments.png:
        # one scale for every layout, up to a whole tile of the densest decap
        density = max(caps[master] / (masters[master]["width"] * masters[master]["height"]) for master in caps)
        full = density * tile * tile * 1e-3
        scale = next((value for value in (1, 2, 5, 10, 20, 30, 40, 50, 100, 200) if value >= full), math.ceil(full))
        title = [f"decap capacitance per {tile:g} um tile: {decap_pf * 1e-3:.2f} nF, {ratio:.1f} times "
                 f"{switched_pf:.0f} pF switched per cycle", LABEL]
        try:
            height = draw_png(arguments.png, arguments.width, die_um, macros, columns, rows, tile, tile_decap,
                              set(listed), title, scale, arguments.tile_target)
        except (ImportError, OSError, RuntimeError) as error:
            raise InputError(f"picture not written: {error}")
        if not os.path.isfile(arguments.png):
            raise InputError(f"picture not written: {arguments.png}")
        print(f"decap: {arguments.png} ({arguments.width} x {height} px, scale 0 to {scale:g} pF per tile) {TAG}")

    verdict = "PASS" if ratio >= arguments.target else "FAIL"
    print(f"decap: {verdict}, decap capacitance {decap_pf * 1e-3:.3f} nF is {ratio:.2f} times the switched "
          f"capacitance of {switched_pf:.1f} pF, target {arguments.target:g} {TAG}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
