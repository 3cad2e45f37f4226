import functools
import operator

from . import gf

LENGTH = 512
PARITY = 30
INFO = LENGTH - PARITY
T = 3


def exponent(position):
    return LENGTH - 1 - position


def contrib(position):
    e = exponent(position)
    return gf.alpha(5 * e) << 20 | gf.alpha(3 * e) << 10 | gf.alpha(e)


CONTRIB = [contrib(position) for position in range(LENGTH)]


def split(syndrome):
    return syndrome & 0x3FF, syndrome >> 10 & 0x3FF, syndrome >> 20 & 0x3FF


def syndrome_of(positions):
    value = 0
    for position in positions:
        value ^= CONTRIB[position]
    return value


def reverse_bits(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


# binary polynomials as ints, bit d = coefficient of x^d

def poly_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def poly_mod(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def poly_eval(poly, x):
    value = 0
    for d in range(poly.bit_length() - 1, -1, -1):
        value = gf.mul(value, x) ^ (poly >> d & 1)
    return value


def minimal_polynomial(k):
    coset = sorted({k * (1 << i) % gf.ORDER for i in range(gf.M)})
    coefficients = [1]
    for e in coset:
        root = gf.alpha(e)
        shifted = [0] + coefficients
        scaled = [gf.mul(root, c) for c in coefficients] + [0]
        coefficients = [a ^ b for a, b in zip(shifted, scaled)]
    if any(c > 1 for c in coefficients):
        raise ArithmeticError(f"minimal polynomial of alpha^{k} is not binary")
    return sum(c << d for d, c in enumerate(coefficients))


M1 = minimal_polynomial(1)
M3 = minimal_polynomial(3)
M5 = minimal_polynomial(5)
GENERATOR = poly_mul(poly_mul(M1, M3), M5)


def codeword_polynomial(column, row):
    return reverse_bits(column | row << 256, LENGTH)


class BchCode:
    def __init__(self, generator=GENERATOR):
        self.generator = generator

        # parity_row[j]: parity bits (bit t = row column 226 + t) of a lone 1 at position j
        self.parity_row = []
        remainder = poly_mod(1 << PARITY, generator)
        by_exponent = {}
        for e in range(PARITY, LENGTH):
            by_exponent[e] = remainder
            remainder <<= 1
            if remainder >> PARITY & 1:
                remainder ^= generator
        for position in range(INFO):
            self.parity_row.append(reverse_bits(by_exponent[exponent(position)], PARITY))

    def remainder(self, poly):
        return poly_mod(poly, self.generator)

    def encode_word(self, column, info):
        word = column | info << 256
        parity = 0
        while word:
            low = word & -word
            parity ^= self.parity_row[low.bit_length() - 1]
            word ^= low
        return info | parity << (256 - PARITY)

    def encode_by_division(self, column, info):
        message = codeword_polynomial(column, info)
        parity = reverse_bits(poly_mod(message, self.generator), PARITY)
        return info | parity << (256 - PARITY)


CODE = BchCode()


def locator(syndrome):
    s1, s3, s5 = split(syndrome)
    d = gf.power(s1, 3) ^ s3
    if d:
        sigma2 = gf.div(gf.mul(gf.mul(s1, s1), s3) ^ s5, d)
        sigma3 = d ^ gf.mul(s1, sigma2)
        return (3 if sigma3 else 2), s1, sigma2, sigma3
    if s1:
        if s5 != gf.power(s1, 5):
            return None
        return 1, s1, 0, 0
    return None


# sigma term k at x = alpha^(-e) is alpha^(log sigma_k - k e). The slices walk a
# tripled antilog table backwards so that every index stays positive.
_EXP3 = gf.EXP * 3


def root_positions(sigma1, sigma2, sigma3):
    terms = []
    for k, coefficient in ((1, sigma1), (2, sigma2), (3, sigma3)):
        if coefficient:
            start = gf.LOG[coefficient] + 2 * gf.ORDER
            terms.append(_EXP3[start:start - k * LENGTH:-k])
    if not terms:
        return []
    values = functools.reduce(lambda a, b: list(map(operator.xor, a, b)), terms)
    return sorted(exponent(e) for e, value in enumerate(values) if value == 1)


def root_positions_slow(sigma1, sigma2, sigma3):
    roots = []
    for position in range(LENGTH):
        x = gf.alpha(-exponent(position))
        value = 1 ^ gf.mul(sigma1, x) ^ gf.mul(sigma2, gf.power(x, 2)) ^ gf.mul(sigma3, gf.power(x, 3))
        if value == 0:
            roots.append(position)
    return roots


@functools.lru_cache(maxsize=1 << 17)
def decode(syndrome):
    if syndrome == 0:
        return ()
    found = locator(syndrome)
    if found is None:
        return None
    degree, sigma1, sigma2, sigma3 = found
    roots = root_positions(sigma1, sigma2, sigma3)
    if len(roots) != degree:
        return None
    return tuple(roots)
