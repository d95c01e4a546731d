#!/usr/bin/env python3
import argparse
import sys

from decode import decode
from hexfiles import read_cases, read_words
from keygen import key_from_words

SECTIONS = [
    ("s_0..s_63", 64, 3, "power sums", lambda d: d.power_sums),
    ("S_0..S_63", 64, 3, "converted syndrome", lambda d: d.syndrome),
    ("c", 1, 3, "constant left by the 127 inversion steps", lambda d: [d.constant]),
    ("T_0..T_63", 64, 3, "c^-1 times the inverse of S, plus x", lambda d: d.inverse_plus_x),
    ("tau_0..tau_63", 64, 3, "square root of T modulo g", lambda d: d.tau),
    ("sigma_0..sigma_65", 66, 3, "error locator", lambda d: d.sigma),
    ("beats 0..54", 55, 16, "error vector, bit i in bit i mod 64 of beat i div 64", lambda d: d.error_beats()),
    ("weight", 1, 3, "number of error bits", lambda d: [d.weight]),
    ("reject", 1, 1, "1 if rejected (weight not 64, or a malformed frame)", lambda d: [int(d.reject)]),
]


def layout():
    lines = [f"  {'entries':>9}  {'value':<18} digits  meaning"]
    first = 0
    for name, count, digits, meaning, _ in SECTIONS:
        span = f"{first}" if count == 1 else f"{first}..{first + count - 1}"
        lines.append(f"  {span:>9}  {name:<18} {digits:>6}  {meaning}")
        first += count
    return "\n".join(lines)


def vector_lines(decoding):
    lines = []
    for _, count, digits, _, values in SECTIONS:
        section = values(decoding)
        assert len(section) == count
        lines += [f"{value:0{digits}x}" for value in section]
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Print the intermediate values of the decoder for one test case.",
        formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="The first output line is a // comment naming the case. Every other line holds\n"
               "one value in hex, so $readmemh reads them as entries 0 onwards:\n\n" + layout() +
               "\n\nPolynomial coefficients are listed from degree 0 upwards.")
    parser.add_argument("key", help="expanded key file (key_N.hex)")
    parser.add_argument("cases", help="case file (cases_N.hex)")
    parser.add_argument("index", type=int, help="record number in the case file, from 0")
    parser.add_argument("-o", "--output", help="write to this file instead of standard output")
    args = parser.parse_args()

    key = key_from_words(read_words(args.key))
    cases = read_cases(args.cases)
    if not 0 <= args.index < len(cases):
        parser.error(f"{args.cases} holds records 0..{len(cases) - 1}")
    decoding = decode(key, cases[args.index].frame)

    text = f"// {args.cases} record {args.index}, key {args.key}\n"
    text += "\n".join(vector_lines(decoding)) + "\n"
    if args.output:
        with open(args.output, "w") as file:
            file.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
