from dataclasses import dataclass

import gf
from encap import from_beats, to_beats
from keygen import ERRORS, SYNDROME_BITS

CIPHERTEXT_BEATS = 12
ERROR_BEATS = 55
REGISTER_LENGTH = ERRORS + 1
INVERSION_STEPS = 2 * ERRORS - 1
LOCATOR_STEPS = ERRORS
HALF = ERRORS // 2
LOCATOR_DEGREE = ERRORS


@dataclass
class Decoding:
    power_sums: list
    syndrome: list
    constant: int
    inverse: list
    inverse_plus_x: list
    tau: list
    sigma: list
    error: int
    weight: int
    malformed: bool
    degree_ok: bool
    reject: bool

    def error_beats(self):
        return to_beats(self.error, ERROR_BEATS)


def frame_to_ciphertext(beats):
    padded = (list(beats) + [0] * CIPHERTEXT_BEATS)[:CIPHERTEXT_BEATS]
    return from_beats(padded), len(beats) != CIPHERTEXT_BEATS


def power_sums(key, ciphertext):
    sums = [0] * ERRORS
    for position in range(SYNDROME_BITS):
        if (ciphertext >> position) & 1 == 0:
            continue
        point = key.support[position]
        term = key.goppa_inverse[position]
        for j in range(ERRORS):
            sums[j] ^= term
            term = gf.mul(term, point)
    return sums


def convert(goppa, sums):
    syndrome = []
    for j in range(ERRORS):
        value = 0
        for k in range(j + 1, ERRORS + 1):
            value ^= gf.mul(goppa[k], sums[k - 1 - j])
        syndrome.append(value)
    return syndrome


def divsteps(f, g, count):
    f = list(f)
    g = list(g)
    v = [0] * REGISTER_LENGTH
    r = [1] + [0] * ERRORS
    # delta never exceeds 127 where it is read. A zero syndrome takes it to 128
    # after the last inversion step only, so an 8-bit register may wrap there.
    delta = 1
    for _ in range(count):
        if delta > 0 and g[0] != 0:
            delta = -delta
            f, g = g, f
            v, r = r, v
        f0 = f[0]
        g0 = g[0]
        delta += 1
        g = [gf.mul(f0, g[i + 1]) ^ gf.mul(g0, f[i + 1]) for i in range(ERRORS)] + [0]
        r = [gf.mul(f0, r[i]) ^ gf.mul(g0, v[i]) for i in range(REGISTER_LENGTH)]
        v = [0] + v[:ERRORS]
    return f, v


def invert(goppa, syndrome):
    f, v = divsteps(goppa[::-1], syndrome[::-1] + [0], INVERSION_STEPS)
    return f[0], v[1:][::-1]


def normalize(inverse, constant):
    scale = gf.power(constant, gf.SIZE - 2)
    result = [gf.mul(coefficient, scale) for coefficient in inverse]
    result[1] ^= 1
    return result


def square_root(key, value):
    even = [gf.sqrt(c) for c in value[0::2]]
    odd = [gf.sqrt(c) for c in value[1::2]]
    odd_part = gf.poly_mod(gf.poly_mul(key.sqrt_x, odd), key.goppa)
    return gf.poly_add(odd_part, even)


def locator(goppa, tau):
    f, v = divsteps(goppa[::-1], tau[::-1] + [0], LOCATOR_STEPS)
    a = f[:HALF + 1][::-1]
    b = v[1:HALF + 2][::-1]
    sigma = []
    for low, high in zip(a, b):
        sigma += [gf.mul(low, low), gf.mul(high, high)]
    return sigma


def evaluate(sigma, support):
    error = 0
    for position, point in enumerate(support):
        square = gf.mul(point, point)
        accumulator = 0
        for k in range(HALF, -1, -1):
            pair = gf.mul(sigma[2 * k + 1], point) ^ sigma[2 * k]
            accumulator = gf.mul(accumulator, square) ^ pair
        if accumulator == 0:
            error |= 1 << position
    return error


def decode(key, beats):
    ciphertext, malformed = frame_to_ciphertext(beats)
    sums = power_sums(key, ciphertext)
    syndrome = convert(key.goppa, sums)
    constant, inverse = invert(key.goppa, syndrome)
    inverse_plus_x = normalize(inverse, constant)
    tau = square_root(key, inverse_plus_x)
    sigma = locator(key.goppa, tau)
    error = evaluate(sigma, key.support)
    weight = error.bit_count()
    degree_ok = sigma[LOCATOR_DEGREE + 1] == 0 and sigma[LOCATOR_DEGREE] != 0
    return Decoding(
        power_sums=sums,
        syndrome=syndrome,
        constant=constant,
        inverse=inverse,
        inverse_plus_x=inverse_plus_x,
        tau=tau,
        sigma=sigma,
        error=error,
        weight=weight,
        malformed=malformed,
        degree_ok=degree_ok,
        reject=malformed or weight != ERRORS or not degree_ok,
    )
