#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db

LAYER_NAME = "TopMetal2"
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
METAL_PURPOSES = {"NET", "SPNET", "PIN", "LEFPIN", "VIA", "FILL"}


class InputError(Exception):
    pass


def read_map(path):
    # a line of the map: layer name, purposes, GDS layer, GDS datatype; obstructions are no metal
    layers = set()
    numbers = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] == LAYER_NAME and words[2].isdigit() and words[3].isdigit():
            numbers.add(int(words[2]))
            if set(words[1].split(",")) & METAL_PURPOSES:
                layers.add((int(words[2]), int(words[3])))
    if len(numbers) != 1 or not layers:
        raise InputError(f"{path} gives {LAYER_NAME} no single GDS layer number with metal on it ({sorted(numbers)})")
    return numbers.pop(), sorted(datatype for _, datatype in layers)


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 shapes and the wide-line spacing rule TM2.bR")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--top", help="top cell, if the file has several")
    arguments = parser.parse_args()

    try:
        number, metal_datatypes = read_map(arguments.map)
    except InputError as error:
        print(f"tm2: FAIL, {error}")
        return 1

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"tm2: FAIL, cannot read {arguments.gds}: {error}")
        return 1
    tops = [cell for cell in layout.top_cells()]
    if arguments.top:
        tops = [cell for cell in tops if cell.name == arguments.top]
    if len(tops) != 1:
        print(f"tm2: FAIL, expected one top cell in {arguments.gds}, found {[cell.name for cell in layout.top_cells()]}")
        return 1
    top = tops[0]

    # every shape on the layer, whatever its datatype
    drawn = 0
    texts = 0
    where = None
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        count = shapes.count()
        texts += db.Texts(top.begin_shapes_rec(index)).count()
        drawn += count
        if count and where is None:
            where = shapes.bbox().to_dtype(layout.dbu)
        if info.datatype in metal_datatypes:
            metal += shapes
    metal.merge()

    # TM2.bR: a part wider than WIDE_UM and any line beside it over a run above RUN_UM, at least SPACE_UM apart
    dbu = layout.dbu
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    errors = metal.separation_check(wide, space, False, db.Metrics.Projection, None, run, None)
    errors += wide.space_check(space, False, db.Metrics.Projection, None, run, None)
    # a pair of wide lines can be found by both checks, so overlapping markers count once
    close = errors.polygons(1).merged().count()

    for pair in list(errors.each())[:20]:
        box = pair.bbox().to_dtype(dbu)
        print(f"TM2.bR: {pair.distance() * dbu:.3f} um at ({box.left:.2f}, {box.bottom:.2f})-({box.right:.2f}, {box.top:.2f})")
    if drawn or texts:
        print(f"TopMetal2 drawn: {drawn} shapes and {texts} texts, the first within {where}")

    verdict = "pass" if drawn == 0 and texts == 0 and close == 0 else "FAIL"
    print(f"tm2: layer {number} ({','.join(str(d) for d in metal_datatypes)} metal) in {top.name}: {drawn} shapes, "
          f"{wide.count()} wide parts, {close} TM2.bR violations (space {SPACE_UM:g} um, run over {RUN_UM:g} um): {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
