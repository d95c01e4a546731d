#!/usr/bin/env python3
"""Before-and-after table of the timing margins that a clock ECO touches, from clock_margins.tcl's TSVs."""

import argparse
import fnmatch
import math
import re
import sys

HEADER = ["figure", "corner", "mode", "value_ns", "object"]
COLUMNS = ["figure", "corner", "mode", "before", "after", "change"]


def read_figures(paths):
    figures = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            sys.exit(f"margins: FAIL, cannot read {path}: {error.strerror}")
        if not lines or lines[0].split("\t") != HEADER:
            sys.exit(f"margins: FAIL, {path} does not start with the header {' '.join(HEADER)}")
        trailer = re.fullmatch(r"# complete, (\d+) figures", lines[-1])
        if len(lines) < 3 or not trailer or int(trailer.group(1)) != len(lines) - 2:
            sys.exit(f"margins: FAIL, {path} is incomplete (no trailer that counts its figures)")
        for number, line in enumerate(lines[1:-1], start=2):
            fields = line.split("\t")
            try:
                if len(fields) != len(HEADER) or not all(fields[:3]):
                    raise ValueError
                value = float(fields[3])
                if not math.isfinite(value):
                    raise ValueError
            except ValueError:
                sys.exit(f"margins: FAIL, {path} line {number} is not a figure: {line!r}")
            key = tuple(fields[:3])
            if key in figures:
                sys.exit(f"margins: FAIL, {' '.join(key)} appears twice (again in {path} line {number})")
            figures[key] = value
    return figures


def parse_bound(text):
    # NAME[@CORNER]=FLOOR, NAME a pattern such as sram_lead/u_key_bank*
    name, equals, floor = text.rpartition("=")
    pattern, _, corner = name.partition("@")
    try:
        if not equals or not pattern:
            raise ValueError
        return pattern, corner, float(floor)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text!r} is not NAME[@CORNER]=FLOOR")


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return "\n".join(lines)


def text_table(header, rows):
    rows = [header] + rows
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs="+", required=True, help="TSVs of the layout before the ECO")
    parser.add_argument("--after", nargs="+", required=True, help="TSVs of the layout after the ECO")
    parser.add_argument("--bound", action="append", default=[], type=parse_bound, metavar="NAME[@CORNER]=FLOOR",
                        help="flag a figure under FLOOR ns after the ECO (NAME may hold * and ?)")
    parser.add_argument("--text", action="store_true", help="plain text instead of reStructuredText")
    arguments = parser.parse_args()
    for option in ("before", "after"):
        if len(getattr(arguments, option)) > 4:
            parser.error(f"--{option} takes at most four files (slow and fast, func and shift)")

    before = read_figures(arguments.before)
    after = read_figures(arguments.after)
    missing = sorted(set(before) - set(after))
    order = {"slow": 0, "fast": 1, "func": 0, "shift": 1}
    keys = sorted(set(before) | set(after), key=lambda key: (order.get(key[2], 2), order.get(key[1], 2), key[0]))

    rows = []
    flagged = []
    for key in keys:
        old, new = before.get(key), after.get(key)
        flags = ["missing after"] if key in missing else []
        for pattern, corner, floor in arguments.bound:
            if fnmatch.fnmatchcase(key[0], pattern) and corner in ("", key[1]) and new is not None and new < floor:
                flags.append(f"under {floor:.3f}")
        if flags and key not in missing:
            flagged.append(f"{' '.join(key)}: {', '.join(flags)}")
        rows.append(list(key) + [
            "" if old is None else f"{old:+.3f}",
            "" if new is None else f"{new:+.3f}",
            "" if old is None or new is None else f"{new - old:+.3f}",
            ", ".join(flags),
        ])

    header = COLUMNS
    if arguments.bound or missing:
        header = COLUMNS + ["flag"]
    else:
        rows = [row[:-1] for row in rows]
    print(text_table(header, rows) if arguments.text else rst_table(header, rows))
    if missing:
        flagged.append(f"{len(missing)} figures of the layout before are missing after, first {' '.join(missing[0])}")
    for line in flagged:
        print(f"margins: FAIL, {line}", file=sys.stderr)
    return 1 if flagged else 0


if __name__ == "__main__":
    sys.exit(main())
