#!/usr/bin/env python3
"""Write the vectors of the syndrome and evaluation unit testbenches.

usage: datapath_vectors.py syndrome|evaluation OUTDIR

Both use key 0 and the case records of tests/cases, decoded by the reference model.
"""
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import decode  # noqa: E402
from encap import to_beats  # noqa: E402
import gf  # noqa: E402
from hexfiles import read_cases, read_words  # noqa: E402
from keygen import CODE_LENGTH, SYNDROME_BITS, key_from_words  # noqa: E402
from prng import Stream  # noqa: E402

KEY_FILE = os.path.join(ROOT, "tests", "cases", "key_0.hex")
CASE_FILE = os.path.join(ROOT, "tests", "cases", "cases_0.hex")
LOCATOR_COEFFICIENTS = 66
# valid, error on support element 0, weight 63 (degree 65), zero and random ciphertexts
EVALUATION_RECORDS = [0, 5, 13, 12, 6]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def syndrome_vectors(outdir, key_words, key, cases):
    texts = [decode.frame_to_ciphertext(case.frame)[0] for case in cases]
    # every position, then the last position alone
    texts += [(1 << SYNDROME_BITS) - 1, 1 << (SYNDROME_BITS - 1)]
    beats = []
    sums = []
    for text in texts:
        beats += to_beats(text, decode.CIPHERTEXT_BEATS)
        sums += decode.power_sums(key, text)
    write_hex(os.path.join(outdir, "key.hex"), key_words, 16)
    write_hex(os.path.join(outdir, "syn_ct.hex"), beats, 16)
    write_hex(os.path.join(outdir, "syn_sums.hex"), sums, 3)
    write_hex(os.path.join(outdir, "syn_count.hex"), [len(texts)], 4)


def evaluation_vectors(outdir, key_words, key, cases):
    sigmas = [decode.decode(key, cases[record].frame).sigma for record in EVALUATION_RECORDS]
    # random coefficients reach every product of the cells, including sigma_65
    stream = Stream("evaluation")
    sigmas.append([stream.bits(gf.BITS) for _ in range(LOCATOR_COEFFICIENTS)])

    coefficients = []
    beats = []
    results = []
    for sigma in sigmas:
        error = decode.evaluate(sigma, key.support)
        degree_ok = sigma[LOCATOR_COEFFICIENTS - 1] == 0 and sigma[LOCATOR_COEFFICIENTS - 2] != 0
        coefficients += sigma
        beats += to_beats(error, decode.ERROR_BEATS)
        results.append(error.bit_count() | int(degree_ok) << 12)
    for record, sigma in zip(EVALUATION_RECORDS, sigmas):
        expected = decode.decode(key, cases[record].frame)
        if decode.evaluate(sigma, key.support) != expected.error:
            raise RuntimeError(f"record {record}: error vector differs from the model")
    write_hex(os.path.join(outdir, "key.hex"), key_words, 16)
    write_hex(os.path.join(outdir, "eval_sigma.hex"), coefficients, 3)
    write_hex(os.path.join(outdir, "eval_errors.hex"), beats, 16)
    write_hex(os.path.join(outdir, "eval_results.hex"), results, 4)
    write_hex(os.path.join(outdir, "eval_count.hex"), [len(sigmas)], 4)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("syndrome", "evaluation"):
        sys.exit(__doc__)
    os.makedirs(sys.argv[2], exist_ok=True)
    key_words = read_words(KEY_FILE)
    key = key_from_words(key_words)
    cases = read_cases(CASE_FILE)
    if len(key.support) != CODE_LENGTH:
        raise RuntimeError("key 0 does not hold the whole support")
    if sys.argv[1] == "syndrome":
        syndrome_vectors(sys.argv[2], key_words, key, cases)
    else:
        evaluation_vectors(sys.argv[2], key_words, key, cases)


if __name__ == "__main__":
    main()
