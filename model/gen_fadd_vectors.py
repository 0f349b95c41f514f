"""FADD test vector generator"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rau_model import bits_of, fadd  # noqa: E402

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases",
                      "fadd_vectors.hex")

POS_ZERO = 0x0000000000000000
NEG_ZERO = 0x8000000000000000
POS_INF = 0x7FF0000000000000
NEG_INF = 0xFFF0000000000000
QUIET_NAN = 0x7FF8000000000000
MIN_SUBNORMAL = 0x0000000000000001
MAX_SUBNORMAL = 0x000FFFFFFFFFFFFF
MIN_NORMAL = 0x0010000000000000
MAX_NORMAL = 0x7FEFFFFFFFFFFFFF
SIGN = 1 << 63


def special_cases():
    one = bits_of(1.0)
    return [
        # signed zeros and exact cancellation
        (POS_ZERO, POS_ZERO), (POS_ZERO, NEG_ZERO), (NEG_ZERO, POS_ZERO), (NEG_ZERO, NEG_ZERO),
        (bits_of(1.5), bits_of(-1.5)), (MAX_NORMAL, MAX_NORMAL | SIGN),
        (MIN_SUBNORMAL | SIGN, MIN_SUBNORMAL), (bits_of(-2.0), bits_of(2.0)),
        (NEG_ZERO, one), (one, NEG_ZERO), (NEG_ZERO, MIN_SUBNORMAL | SIGN),

        # infinities
        (POS_INF, one), (NEG_INF, one), (POS_INF, POS_INF), (NEG_INF, NEG_INF),
        (POS_INF, NEG_INF), (NEG_INF, POS_INF), (MAX_NORMAL, POS_INF), (NEG_ZERO, NEG_INF),

        # NaN inputs of every kind
        (QUIET_NAN, one), (one, QUIET_NAN | SIGN), (0x7FF0000000000001, one),
        (0x7FF8000000000123, POS_INF), (0xFFF4000000000000, 0x7FFFFFFFFFFFFFFF),
        (POS_ZERO, 0x7FF0000000000001), (NEG_INF, QUIET_NAN),

        # subnormal inputs and results
        (MIN_SUBNORMAL, MIN_SUBNORMAL), (MAX_SUBNORMAL, MIN_SUBNORMAL),
        (MIN_NORMAL, MIN_SUBNORMAL | SIGN), (MAX_SUBNORMAL, MAX_SUBNORMAL),
        (0x0008000000000000, 0x8004000000000000), (MIN_NORMAL, 0x800FFFFFFFFFFFFF),
        (0x0010000000000003, 0x8010000000000001), (one, MIN_SUBNORMAL),
        (0x0000000000000005, 0x800000000000000C), (bits_of(2.0 ** -1022), bits_of(-2.0 ** -1023)),

        # ties to even and just past a tie
        (one, bits_of(2.0 ** -53)), (bits_of(1.0 + 2.0 ** -52), bits_of(2.0 ** -53)),
        (one, bits_of(2.0 ** -53 + 2.0 ** -105)), (one, bits_of(3 * 2.0 ** -54)),
        (bits_of(-1.0), bits_of(-2.0 ** -53)), (bits_of(2.0 ** 53), one),
        (bits_of(2.0 ** 53), bits_of(3.0)), (one, bits_of(-2.0 ** -54)),
        (bits_of(1.0 + 2.0 ** -51), bits_of(-2.0 ** -54)), (bits_of(2.0 ** 53 + 2), one),
        (0x3FF0000000000001, 0x3CA0000000000000), (0x3FF0000000000003, 0x3CA0000000000000),

        # overflow and the largest finite result
        (MAX_NORMAL, MAX_NORMAL), (MAX_NORMAL | SIGN, MAX_NORMAL | SIGN),
        (MAX_NORMAL, 0x7C90000000000000), (MAX_NORMAL, 0x7C8FFFFFFFFFFFFF),
        (0x7FE0000000000000, 0x7FE0000000000000), (0x7FEFFFFFFFFFFFFE, 0x7C90000000000000),

        # cancellation and alignment
        (bits_of(1.0 + 2.0 ** -52), bits_of(-1.0)), (bits_of(1e300), bits_of(1e-300)),
        (bits_of(-1e300), bits_of(1e-300)), (one, bits_of(-1.0 + 2.0 ** -53)),
        (bits_of(3.0), bits_of(-2.9999999999999996)), (bits_of(1.0), bits_of(2.0 ** 60)),
        (0x4330000000000001, 0xC330000000000000), (bits_of(0.1), bits_of(0.2)),
    ]


def rounding_cases():
    cases = []
    half_ulp_and_more = 0x8000000000000

    # Round up through every run of trailing ones, at exponents up to the top
    for ones in range(53):
        fraction = (0xA5C3_96E1_F0B4_D & ~((1 << (ones + 1)) - 1) | ((1 << ones) - 1)) & MAX_SUBNORMAL
        exponent = 1023 + 19 * ones
        old = exponent << 52 | fraction
        operand = (exponent - 53) << 52 | half_ulp_and_more
        cases.append((old, operand))
        cases.append((old | SIGN, operand | SIGN))

    # Borrow through every run of trailing zeros
    for zeros in range(53):
        fraction = (0x5A3C_691E_0F4B_3 | 1 << zeros) & ~((1 << zeros) - 1) & MAX_SUBNORMAL
        exponent = 1100 + 17 * zeros
        old = exponent << 52 | fraction
        operand = (exponent - 53) << 52 | half_ulp_and_more
        cases.append((old, operand | SIGN))

    # Carry out of the mantissa near the largest exponent
    for exponent in (1533, 1534, 1535, 1536, 1791, 2044, 2045, 2046):
        old = exponent << 52 | MAX_SUBNORMAL
        cases.append((old, (exponent - 53) << 52 | half_ulp_and_more))
        cases.append((old, (exponent - 53) << 52))
        cases.append((old | SIGN, (exponent - 53) << 52 | half_ulp_and_more | SIGN))
        cases.append((old, (exponent - 54) << 52 | MAX_SUBNORMAL))
    for exponent in (2045, 2046):
        cases.append((exponent << 52, exponent << 52))
        cases.append((exponent << 52 | MAX_SUBNORMAL, exponent << 52 | 1))

    # Cross the subnormal boundary both ways
    for fraction in (1, 2, 0x8000000000000, MAX_SUBNORMAL - 1, MAX_SUBNORMAL):
        cases.append((MIN_NORMAL, fraction | SIGN))
        cases.append((MAX_SUBNORMAL, fraction))
        cases.append((MIN_NORMAL | fraction, MIN_NORMAL | SIGN))
    return cases


def random_cases(generator, count):
    cases = []
    for index in range(count):
        kind = index % 4
        if kind == 0:
            # any bit pattern, NaNs and subnormals included
            cases.append((generator.getrandbits(64), generator.getrandbits(64)))
            continue
        exponent = generator.randrange(0, 2047)
        if kind == 1:
            # nearby exponents, where rounding and cancellation happen
            other = min(2046, max(0, exponent + generator.randrange(-3, 4)))
        elif kind == 2:
            other = min(2046, max(0, exponent + generator.randrange(-60, 61)))
        else:
            exponent = generator.randrange(0, 3)
            other = generator.randrange(0, 3)
        old = generator.getrandbits(1) << 63 | exponent << 52 | generator.getrandbits(52)
        operand = generator.getrandbits(1) << 63 | other << 52 | generator.getrandbits(52)
        cases.append((old, operand))
    return cases


def main():
    generator = random.Random(20250)
    cases = special_cases() + rounding_cases() + random_cases(generator, 64)
    lines = [
        "// Generated by model/gen_fadd_vectors.py from the reference model; do not edit.",
        "// First word: vector count. Then per vector: old word, operand a, expected sum.",
        "%016x" % len(cases),
    ]
    for old, operand in cases:
        lines.append("%016x %016x %016x" % (old, operand, fadd(old, operand)))
    path = os.path.normpath(OUTPUT)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %d FADD vectors to %s" % (len(cases), path))


if __name__ == "__main__":
    main()
