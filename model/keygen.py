from dataclasses import dataclass

import gf
from prng import Stream

CODE_LENGTH = 3488
ERRORS = 64
SYNDROME_BITS = gf.BITS * ERRORS
KEY_WORDS = 1776
GOPPA_WORD = CODE_LENGTH // 2
SQRT_X_WORD = GOPPA_WORD + ERRORS // 4
ENTRY_MASK = (1 << 24) - 1
COEFFICIENT_MASK = gf.SIZE - 1


@dataclass
class Key:
    goppa: list
    support: list
    goppa_inverse: list
    sqrt_x: list


# goppa polynomial

def is_irreducible(poly):
    # Ben-Or: a reducible polynomial of degree n has a factor of some degree
    # d <= n/2, which shows up in gcd(x^(q^d) - x, poly).
    n = gf.degree(poly)
    x = [0, 1]
    frobenius = x
    for _ in range(n // 2):
        for _ in range(gf.BITS):
            frobenius = gf.poly_sqmod(frobenius, poly)
        if gf.degree(gf.poly_gcd(poly, gf.poly_add(frobenius, x))) > 0:
            return False
    return n > 0


def random_goppa(stream):
    while True:
        goppa = [stream.bits(gf.BITS) for _ in range(ERRORS)] + [1]
        if is_irreducible(goppa):
            return goppa


def sqrt_x_mod(goppa):
    # sqrt(x) = x^(2^(12*64 - 1)) in GF(2^12)[x]/g
    root = [0, 1]
    for _ in range(gf.BITS * ERRORS - 1):
        root = gf.poly_sqmod(root, goppa)
    return gf.poly_trim(root, ERRORS)


# parity check matrix, one int per row, bit i = column i

def parity_check_rows(goppa, support):
    values = [gf.inverse(gf.poly_eval(goppa, a)) for a in support]
    rows = []
    for _ in range(ERRORS):
        for bit in range(gf.BITS):
            text = "".join("1" if (v >> bit) & 1 else "0" for v in reversed(values))
            rows.append(int(text, 2))
        values = [gf.mul(v, a) for v, a in zip(values, support)]
    return rows


def systematic_form(rows):
    rows = list(rows)
    for column in range(len(rows)):
        pivot = next((r for r in range(column, len(rows)) if (rows[r] >> column) & 1), None)
        if pivot is None:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(len(rows)):
            if r != column and (rows[r] >> column) & 1:
                rows[r] ^= rows[column]
    return rows


def public_rows(key):
    rows = systematic_form(parity_check_rows(key.goppa, key.support))
    if rows is None:
        raise ValueError("key has no systematic form")
    return rows


# key generation

def make_key(goppa, support):
    inverses = [gf.inverse(gf.poly_eval(goppa, a)) for a in support]
    return Key(goppa, support, inverses, sqrt_x_mod(goppa))


def generate_key(seed):
    """Return (key, systematic rows, attempt) for a seed.

    Attempt k draws everything from its own stream, so a key whose first 768
    columns are singular is replaced by a wholly new one.
    """
    attempt = 0
    while True:
        stream = Stream("key", seed, attempt)
        goppa = random_goppa(stream)
        support = stream.permutation(gf.SIZE)[:CODE_LENGTH]
        rows = systematic_form(parity_check_rows(goppa, support))
        if rows is not None:
            return make_key(goppa, support), rows, attempt
        attempt += 1


# expanded key words

def pack_coefficients(coefficients):
    words = []
    for first in range(0, len(coefficients), 4):
        word = 0
        for lane in range(4):
            word |= coefficients[first + lane] << (16 * lane)
        words.append(word)
    return words


def unpack_coefficients(words):
    return [(word >> (16 * lane)) & COEFFICIENT_MASK for word in words for lane in range(4)]


def key_words(key):
    words = []
    for position in range(0, CODE_LENGTH, 2):
        low = key.support[position] | key.goppa_inverse[position] << 12
        high = key.support[position + 1] | key.goppa_inverse[position + 1] << 12
        words.append(low | high << 32)
    words += pack_coefficients(key.goppa[:ERRORS])
    words += pack_coefficients(key.sqrt_x)
    return words


def key_from_words(words):
    if len(words) != KEY_WORDS:
        raise ValueError(f"expanded key has {len(words)} words, not {KEY_WORDS}")
    entries = []
    for word in words[:GOPPA_WORD]:
        entries.append(word & ENTRY_MASK)
        entries.append((word >> 32) & ENTRY_MASK)
    support = [entry & COEFFICIENT_MASK for entry in entries]
    inverses = [entry >> 12 for entry in entries]
    goppa = unpack_coefficients(words[GOPPA_WORD:SQRT_X_WORD]) + [1]
    sqrt_x = unpack_coefficients(words[SQRT_X_WORD:KEY_WORDS])
    return Key(goppa, support, inverses, sqrt_x)
