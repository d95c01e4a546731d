#!/usr/bin/env python3
"""Writes a speed grade's design description from the project's design.json.

The grade simulates and signs off the RTL of release 1.2, a copy of rtl/ with the patches of eco/ applied, at its
own core clock period. The description differs from design.json only in the RTL files (taken from the copy), the
core clock's period and target, and the bench runs, which each get +period_ns with that period.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the project's design.json")
    parser.add_argument("--period", type=float, required=True, help="core_clk period in ns")
    parser.add_argument("--rtl-root", required=True, help="folder that holds the grade's copy of rtl/")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    files = design["files"]
    if not files or not all(name.startswith("rtl/") for name in files):
        sys.exit("grade_design: every RTL file of %s must lie in rtl/" % args.design)
    design["files"] = ["%s/%s" % (args.rtl_root.rstrip("/"), name) for name in files]

    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit("grade_design: %s has %d entries for core_clk" % (args.design, len(clocks)))
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    runs = design["bench"]["plusargs"]
    if any("+period_ns=" in run for run in runs):
        sys.exit("grade_design: a bench run of %s already sets +period_ns" % args.design)
    design["bench"]["plusargs"] = ["%s +period_ns=%g" % (run, args.period) for run in runs]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
