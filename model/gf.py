BITS = 12
MODULUS = 0x1009
SIZE = 1 << BITS
GROUP_ORDER = SIZE - 1


def mul_bitwise(a, b):
    product = 0
    for bit in range(BITS):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(2 * BITS - 2, BITS - 1, -1):
        if (product >> bit) & 1:
            product ^= MODULUS << (bit - BITS)
    return product


def power_bitwise(a, exponent):
    result = 1
    while exponent:
        if exponent & 1:
            result = mul_bitwise(result, a)
        a = mul_bitwise(a, a)
        exponent >>= 1
    return result


def multiplicative_order(a):
    # 4095 = 3^2 * 5 * 7 * 13
    order = GROUP_ORDER
    for prime in (3, 5, 7, 13):
        while order % prime == 0 and power_bitwise(a, order // prime) == 1:
            order //= prime
    return order


def _build_tables():
    # x itself has order 45 under this modulus, so the tables start from
    # the smallest element that really generates the group.
    generator = next(a for a in range(2, SIZE)
                     if multiplicative_order(a) == GROUP_ORDER)
    exp = [0] * (2 * GROUP_ORDER)
    log = [0] * SIZE
    value = 1
    for index in range(GROUP_ORDER):
        exp[index] = value
        exp[index + GROUP_ORDER] = value
        log[value] = index
        value = mul_bitwise(value, generator)
    if value != 1 or len(set(exp[:GROUP_ORDER])) != GROUP_ORDER:
        raise RuntimeError("field tables are not a cyclic group")
    return generator, exp, log


GENERATOR, EXP, LOG = _build_tables()


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def power(a, exponent):
    if exponent == 0:
        return 1
    if a == 0:
        return 0
    return EXP[LOG[a] * exponent % GROUP_ORDER]


def inverse(a):
    return power(a, SIZE - 2)


def sqrt(a):
    return power(a, SIZE // 2)


# polynomials: coefficient lists, index = degree

def degree(p):
    for index in range(len(p) - 1, -1, -1):
        if p[index]:
            return index
    return -1


def poly_add(a, b):
    if len(a) < len(b):
        a, b = b, a
    result = list(a)
    for index, coefficient in enumerate(b):
        result[index] ^= coefficient
    return result


def poly_mul(a, b):
    result = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        if x == 0:
            continue
        log_x = LOG[x]
        for j, y in enumerate(b):
            if y:
                result[i + j] ^= EXP[log_x + LOG[y]]
    return result


def poly_mod(a, modulus):
    n = degree(modulus)
    if n < 0:
        raise ZeroDivisionError("polynomial division by zero")
    lead_inverse = inverse(modulus[n])
    remainder = list(a)
    for top in range(len(remainder) - 1, n - 1, -1):
        factor = mul(remainder[top], lead_inverse)
        if factor == 0:
            continue
        log_factor = LOG[factor]
        base = top - n
        for k in range(n + 1):
            if modulus[k]:
                remainder[base + k] ^= EXP[log_factor + LOG[modulus[k]]]
    return (remainder + [0] * n)[:n]


def poly_mulmod(a, b, modulus):
    return poly_mod(poly_mul(a, b), modulus)


def poly_square(a):
    result = [0] * (2 * len(a) - 1)
    for index, coefficient in enumerate(a):
        result[2 * index] = mul(coefficient, coefficient)
    return result


def poly_sqmod(a, modulus):
    return poly_mod(poly_square(a), modulus)


def poly_eval(p, point):
    value = 0
    for coefficient in reversed(p):
        value = mul(value, point) ^ coefficient
    return value


def poly_gcd(a, b):
    a = list(a)
    b = list(b)
    while degree(b) >= 0:
        a, b = b, poly_mod(a, b)
    n = degree(a)
    if n < 0:
        return [0]
    scale = inverse(a[n])
    return [mul(c, scale) for c in a[:n + 1]]


def poly_trim(p, length):
    return (list(p) + [0] * length)[:length]
