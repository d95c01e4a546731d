#!/usr/bin/env python3
"""Write the vectors of the key-equation unit testbench.

Each record holds the power sums s_0..s_63, g_0..g_63, sqrt(x) mod g
(coefficients 0..63) and the expected sigma_0..sigma_65, one value a line, in
hex.  The first line of the file gives the number of records.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gf  # noqa: E402
from decode import convert, invert, locator, normalize, square_root  # noqa: E402
from hexfiles import read_words  # noqa: E402
from keygen import ERRORS, Key, key_from_words  # noqa: E402
from prng import Stream  # noqa: E402


def sums_of_errors(key, positions):
    sums = [0] * ERRORS
    for position in positions:
        term = key.goppa_inverse[position]
        for j in range(ERRORS):
            sums[j] ^= term
            term = gf.mul(term, key.support[position])
    return sums


def locate(key, sums):
    syndrome = convert(key.goppa, sums)
    constant, inverse = invert(key.goppa, syndrome)
    tau = square_root(key, normalize(inverse, constant))
    return locator(key.goppa, tau)


def roots(sigma, support):
    found = []
    for position, point in enumerate(support):
        if gf.poly_eval(sigma, point) == 0:
            found.append(position)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("key", help="expanded key file")
    parser.add_argument("output", help="vector file to write")
    parser.add_argument("--random", type=int, default=10, help="records with random g, sqrt(x) and sums")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    key = key_from_words(read_words(args.key))
    stream = Stream("keyeq", args.seed)
    records = []

    # zero syndrome and one error
    records.append((key, [0] * ERRORS))
    records.append((key, sums_of_errors(key, [stream.below(len(key.support))])))

    # full-weight patterns, checked against their own roots
    for _ in range(2):
        positions = sorted(set(stream.below(len(key.support)) for _ in range(3 * ERRORS)))[:ERRORS]
        positions = sorted(positions)
        sums = sums_of_errors(key, positions)
        if roots(locate(key, sums), key.support) != positions:
            sys.exit("model does not recover a weight-64 pattern")
        records.append((key, sums))

    # the datapath does not care whether g is irreducible
    for _ in range(args.random):
        goppa = [stream.bits(gf.BITS) for _ in range(ERRORS)] + [1]
        sqrt_x = [stream.bits(gf.BITS) for _ in range(ERRORS)]
        other = Key(goppa, key.support, key.goppa_inverse, sqrt_x)
        records.append((other, [stream.bits(gf.BITS) for _ in range(ERRORS)]))

    lines = [f"{len(records):03x}"]
    for record_key, sums in records:
        sigma = locate(record_key, sums)
        lines += [f"{value:03x}" for value in sums]
        lines += [f"{value:03x}" for value in record_key.goppa[:ERRORS]]
        lines += [f"{value:03x}" for value in record_key.sqrt_x]
        lines += [f"{value:03x}" for value in sigma]
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
