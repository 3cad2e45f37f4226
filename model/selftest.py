#!/usr/bin/env python3
import argparse
import random
import sys
import time

from fec import bch, gf, staircase, window
from fec.channel import Channel

DESCRIPTION = """\
Self-check of the reference model: GF(2^10) arithmetic, the BCH code and
its Peterson decoder, the staircase encoder and the windowed decoder. Every
check prints PASS or FAIL with its figures, and the last line is
"N passed, M failed". The exit status is 1 when any check fails.

--print-constants prints the generator polynomial and the minimal
polynomials as SystemVerilog literals and exits. --self-break runs the
checks with one coefficient of g(x) inverted, and must then fail.
"""

SEED = 2024


def check_field(code):
    seen = set(gf.EXP)
    assert len(seen) == gf.ORDER and 0 not in seen, "alpha does not generate the field"
    assert gf.mul_slow(gf.EXP[gf.ORDER - 1], 2) == 1, "alpha^1023 != 1"
    assert all(gf.EXP[gf.LOG[a]] == a for a in range(1, gf.ORDER + 1)), "log and antilog disagree"
    return f"alpha has order {gf.ORDER}, log and antilog agree on all 1023 elements"


def check_multiply(code):
    rng = random.Random(SEED)
    pairs = 0
    for a in range(1 << gf.M):
        for b in rng.sample(range(1 << gf.M), 64):
            assert gf.mul(a, b) == gf.mul_slow(a, b), f"{a:#x} * {b:#x}"
            pairs += 1
    for a in range(1, 1 << gf.M):
        assert gf.mul(a, gf.inv(a)) == 1, f"inverse of {a:#x}"
        assert gf.mul_slow(gf.alpha(-gf.LOG[a]), a) == 1, f"alpha^-e of {a:#x}"
    return f"table product equals shift-and-add on {pairs} pairs, every inverse checked"


def check_identities(code):
    rng = random.Random(SEED + 1)
    for _ in range(5000):
        a, b, c = (rng.randrange(1 << gf.M) for _ in range(3))
        assert gf.mul(a, gf.mul(b, c)) == gf.mul(gf.mul(a, b), c), "associativity"
        assert gf.mul(a, b ^ c) == gf.mul(a, b) ^ gf.mul(a, c), "distributivity"
        assert gf.mul(a, b) == gf.mul(b, a), "commutativity"
        if b:
            assert gf.mul(gf.div(a, b), b) == a, "division"
        assert gf.power(a, 3) == gf.mul(a, gf.mul(a, a)), "power"
    return "5000 random triples"


def check_generator(code):
    g = code.generator
    for name, m, k in (("m1", bch.M1, 1), ("m3", bch.M3, 3), ("m5", bch.M5, 5)):
        assert m.bit_length() == 11, f"{name} is not of degree 10"
        assert bch.poly_eval(m, gf.alpha(k)) == 0, f"{name}(alpha^{k}) != 0"
    assert g.bit_length() == 31, "g(x) is not of degree 30"
    for k in range(1, 2 * bch.T + 1):
        assert bch.poly_eval(g, gf.alpha(k)) == 0, f"g(alpha^{k}) != 0"
    assert bch.poly_mod(1 << gf.ORDER | 1, g) == 0, "g(x) does not divide x^1023 + 1"
    return f"g(x) = {g:#010x}, degree 30, roots alpha^1 to alpha^6, divides x^1023 + 1"


def check_contrib(code):
    for j in range(bch.LENGTH):
        e = bch.exponent(j)
        s1, s3, s5 = bch.split(bch.CONTRIB[j])
        assert (s1, s3, s5) == (gf.alpha(e), gf.power(gf.alpha(e), 3), gf.power(gf.alpha(e), 5)), f"position {j}"
    assert bch.split(bch.CONTRIB[bch.LENGTH - 1]) == (1, 1, 1), "position 511 must carry x^0"
    return "512 positions, position 511 carries x^0"


def check_encoder(code):
    rng = random.Random(SEED + 2)
    for _ in range(500):
        column = rng.getrandbits(256)
        info = rng.getrandbits(staircase.INFO_COLUMNS)
        row = code.encode_word(column, info)
        assert row == code.encode_by_division(column, info), "table and division encoders disagree"
        assert bch.poly_mod(bch.codeword_polynomial(column, row), code.generator) == 0, "g(x) does not divide"
        positions = [j for j in range(256) if column >> j & 1] + [256 + c for c in range(256) if row >> c & 1]
        assert bch.syndrome_of(positions) == 0, "nonzero syndrome on a codeword"
    return "500 random codewords: both encoders agree, g(x) divides each, syndromes zero"


def check_weight_one(code):
    for j in range(bch.LENGTH):
        assert bch.decode(bch.CONTRIB[j]) == (j,), f"position {j}"
    assert bch.decode(0) == (), "zero syndrome"
    return "all 512 single errors corrected, zero syndrome left alone"


def check_random_patterns(code):
    rng = random.Random(SEED + 3)
    counts = []
    for weight in (2, 3):
        for _ in range(2000):
            positions = tuple(sorted(rng.sample(range(bch.LENGTH), weight)))
            assert bch.decode(bch.syndrome_of(positions)) == positions, f"weight {weight} at {positions}"
        counts.append(f"2000 of weight {weight} corrected")

    failures = miscorrections = 0
    for _ in range(2000):
        positions = rng.sample(range(bch.LENGTH), 4)
        roots = bch.decode(bch.syndrome_of(positions))
        if roots is None:
            failures += 1
            continue
        assert len(roots) == 3 and not set(roots) & set(positions), f"weight 4 at {positions} gave {roots}"
        assert bch.syndrome_of(list(positions) + list(roots)) == 0, "miscorrection is not a codeword"
        miscorrections += 1
    counts.append(f"weight 4: {failures} failures, {miscorrections} miscorrections at distance 3")
    return ", ".join(counts)


def check_locator_rules(code):
    s1 = gf.alpha(17)
    assert bch.decode(1 << 20) is None, "S1 = S3 = 0, S5 != 0 must fail"
    assert bch.decode(bch.CONTRIB[100] ^ 1 << 20) is None, "D = 0 with S5 != S1^5 must fail"
    assert bch.locator(s1 | gf.power(s1, 3) << 10 | gf.power(s1, 5) << 20) == (1, s1, 0, 0), "degree 1"

    rng = random.Random(SEED + 4)
    accepted = 0
    trials = 20000
    for n in range(trials):
        syndrome = rng.getrandbits(30)
        found = bch.locator(syndrome)
        if found and n < 500:
            assert bch.root_positions(*found[1:]) == bch.root_positions_slow(*found[1:]), "root search"
        roots = bch.decode(syndrome)
        if roots:
            assert bch.syndrome_of(roots) == syndrome, "accepted roots do not match the syndrome"
            accepted += 1
    share = accepted / trials
    expected = (512 + 512 * 511 // 2 + 512 * 511 * 510 // 6) / (1 << 30)
    assert abs(share - expected) < 0.005, f"acceptance {share:.4f} against {expected:.4f}"
    return (f"root search matches direct evaluation on 500 locators, {trials} random syndromes accepted "
            f"{100 * share:.2f}% (weight 1 to 3 patterns: {100 * expected:.2f}%)")


def check_staircase(code):
    rng = random.Random(SEED + 5)
    blocks = staircase.encode_stream(rng, 4, code)
    previous = [0] * staircase.ROWS
    for i, rows in enumerate(blocks):
        assert all(value == 0 for value in staircase.index_syndromes(previous, rows)), f"block {i}"
        for r in rng.sample(range(staircase.ROWS), 16):
            column = staircase.column(previous, r)
            assert bch.poly_mod(bch.codeword_polynomial(column, rows[r]), code.generator) == 0, f"({i}, {r})"
        previous = rows

    received, errors = Channel(1e-2, SEED).transmit(blocks)
    previous = [0] * staircase.ROWS
    for i, rows in enumerate(received):
        fast = staircase.index_syndromes(previous, rows)
        for r in range(staircase.ROWS):
            assert fast[r] == bch.syndrome_of(staircase.codeword_positions(previous, rows, r)), f"({i}, {r})"
        previous = rows
    return f"4 blocks: every codeword zero, g(x) divides 64 of them; bulk syndromes match on {len(errors)} errors"


def check_window(code):
    rng = random.Random(SEED + 6)
    transmitted = staircase.encode_stream(rng, 14, code)
    received, errors = Channel(1e-3, SEED + 7).transmit(transmitted[:12])
    received += transmitted[12:]
    result = window.run(received, verify=True)
    wrong = sum(a != b for a, b in zip(result.output[:12], transmitted[:12]))
    assert wrong == 0, f"{wrong} of 12 blocks differ from the transmitted data"
    _, independent = window.order_check(received, 4, SEED)
    assert independent, "the decode order changes the output"
    stats = result.stats
    return (f"12 blocks, {len(errors)} errors at 1e-3: all corrected, {stats['accepted']} accepted decodes, "
            f"{stats['failures']} failures, same output in 5 orders")


def check_order_detection(code):
    rng = random.Random(SEED + 8)
    transmitted = staircase.encode_stream(rng, 14, code)
    received, errors = Channel(1.2e-2, SEED + 9).transmit(transmitted[:10])
    _, independent = window.order_check(received + transmitted[10:], 4, SEED)
    assert not independent, "the order check found no difference under heavy errors"
    return f"10 blocks with {len(errors)} errors at 1.2e-2 give different outputs in different orders"


CHECKS = [
    check_field, check_multiply, check_identities, check_generator, check_contrib, check_encoder,
    check_weight_one, check_random_patterns, check_locator_rules, check_staircase, check_window,
    check_order_detection,
]


def print_constants():
    print(f"generator  31'h{bch.GENERATOR:08x}")
    print(f"m1         11'h{bch.M1:03x}")
    print(f"m3         11'h{bch.M3:03x}")
    print(f"m5         11'h{bch.M5:03x}")
    print(f"field      11'h{gf.POLY:03x}")


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--print-constants", action="store_true", help="print g(x) and the minimal polynomials")
    parser.add_argument("--self-break", action="store_true", help="invert the x^1 coefficient of g(x)")
    args = parser.parse_args()

    if args.print_constants:
        print_constants()
        return 0

    code = bch.BchCode(bch.GENERATOR ^ 0b10) if args.self_break else bch.CODE
    passed = failed = 0
    for check in CHECKS:
        name = check.__name__.removeprefix("check_")
        start = time.time()
        try:
            detail = check(code)
            passed += 1
            print(f"PASS {name}: {detail} ({time.time() - start:.1f} s)")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
