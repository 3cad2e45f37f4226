M = 10
POLY = 0x409
ORDER = (1 << M) - 1


def _build_tables():
    exp = [0] * ORDER
    log = [-1] * (ORDER + 1)
    value = 1
    for power in range(ORDER):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & (1 << M):
            value ^= POLY
    return exp, log


EXP, LOG = _build_tables()


def alpha(e):
    return EXP[e % ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[(LOG[a] + LOG[b]) % ORDER]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^10)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def inv(a):
    return div(1, a)


def power(a, n):
    if a == 0:
        return 1 if n == 0 else 0
    return EXP[(LOG[a] * n) % ORDER]


# shift-and-add product, kept apart from the tables so the self-check can compare them
def mul_slow(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & (1 << M):
            a ^= POLY
    return product
