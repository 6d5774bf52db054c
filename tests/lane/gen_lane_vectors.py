#!/usr/bin/env python3
import argparse
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import fp16

OP_FMA = 0
OP_MIN = 1
OP_MAX = 2
OP_IADD = 3

NEGATIVE_ZERO = 0x8000
SMALLEST_SUBNORMAL = 0x0001
LARGEST_SUBNORMAL = 0x03FF
SMALLEST_NORMAL = 0x0400
ONE = 0x3C00
LARGEST_FINITE = 0x7BFF
INFINITY = 0x7C00
QUIET_NAN = 0x7E00
SIGNALLING_NAN = 0x7D00

SPECIAL_VALUES = [
    0x0000, SMALLEST_SUBNORMAL, 0x0155, LARGEST_SUBNORMAL, SMALLEST_NORMAL,
    0x3800, 0x3BFF, ONE, 0x3C01, 0x4000, 0x5A5A, LARGEST_FINITE,
    INFINITY, QUIET_NAN, SIGNALLING_NAN, 0x7C01, 0x7FFF,
]
SPECIAL_VALUES += [value | NEGATIVE_ZERO for value in SPECIAL_VALUES]

FMA_CORNER_VALUES = [
    0x0000, NEGATIVE_ZERO, SMALLEST_SUBNORMAL, 0x83FF, SMALLEST_NORMAL,
    ONE, 0xBC01, LARGEST_FINITE, 0xFBFF, INFINITY, 0xFC00, QUIET_NAN,
    SIGNALLING_NAN, 0xFE01,
]


def pack(exponent_field, mantissa, sign=0):
    return (sign << 15) | (exponent_field << 10) | mantissa


def power_of_two(exponent):
    # exact binary16 encoding of 2**exponent, from 2**-24 to 2**15
    if exponent >= -14:
        return pack(exponent + 15, 0)
    return 1 << (exponent + 24)


def half_ulp(value):
    exponent_field = (value >> 10) & 0x1F
    return power_of_two(max(exponent_field, 1) - 26)


def random_value(generator, low_exponent=0, high_exponent=31):
    return pack(generator.randint(low_exponent, high_exponent),
                generator.getrandbits(10), generator.getrandbits(1))


def finite_value(generator, low_exponent, high_exponent):
    low_exponent = min(max(low_exponent, 0), 30)
    high_exponent = min(max(high_exponent, 0), 30)
    return random_value(generator, low_exponent, high_exponent)


def corner_cases(generator):
    cases = []

    # every pairing of special values for minimum and maximum
    for a in SPECIAL_VALUES:
        for b in SPECIAL_VALUES:
            cases.append((OP_MIN, a, b, 0))
            cases.append((OP_MAX, a, b, 0))

    # every triple of special values for fma
    for a in FMA_CORNER_VALUES:
        for b in FMA_CORNER_VALUES:
            for c in FMA_CORNER_VALUES:
                cases.append((OP_FMA, a, b, c))

    # signed zeros from products and sums
    for a in (0x0000, NEGATIVE_ZERO, ONE, 0xBC00, SMALLEST_SUBNORMAL, 0x8001):
        for b in (0x0000, NEGATIVE_ZERO, 0x3555, 0xB555):
            for c in (0x0000, NEGATIVE_ZERO, ONE, 0xBC00):
                cases.append((OP_FMA, a, b, c))

    # exact cancellation, and the product's own rounding error
    for _ in range(400):
        a = finite_value(generator, 0, 30)
        b = finite_value(generator, 0, 30)
        product = fp16.fma(a, b, 0)
        cases.append((OP_FMA, a, b, product ^ NEGATIVE_ZERO))
        cases.append((OP_FMA, a, b, product))
    for _ in range(100):
        a = finite_value(generator, 8, 22)
        cases.append((OP_FMA, a, ONE, a ^ NEGATIVE_ZERO))
        cases.append((OP_FMA, a ^ NEGATIVE_ZERO, ONE, a))

    # ties to even at each exponent, with and without a sticky bit below
    for exponent_field in range(2, 31):
        for mantissa in (0x000, 0x001, 0x2AA, 0x3FE, 0x3FF):
            for sign in (0, 1):
                value = pack(exponent_field, mantissa, sign)
                tie = half_ulp(value) | (sign << 15)
                cases.append((OP_FMA, value, ONE, tie))
                cases.append((OP_FMA, ONE, value, tie ^ NEGATIVE_ZERO))
                cases.append((OP_FMA, value, 0x3C01, tie))
                cases.append((OP_FMA, value, 0x3BFF, tie))

    # a product exactly halfway, decided by an addend far below it
    # (1 + m/1024) * 1.5 with m odd and below 341 ends in the guard bit
    for _ in range(60):
        mantissa = generator.randrange(1, 341, 2)
        a_field = generator.randint(14, 22)
        b_field = generator.randint(14, 22)
        for c in (SMALLEST_SUBNORMAL, 0x8001, 0x0155, 0x83FF, 0x0800, 0x8800):
            sign = generator.getrandbits(1)
            cases.append((OP_FMA, pack(a_field, mantissa, sign), pack(b_field, 0x200), c))

    # ties and carries among subnormal results
    for mantissa in (0x001, 0x002, 0x003, 0x155, 0x3FE, 0x3FF):
        for multiplier in (0x3800, 0x3A00, 0x3E00, 0x3400, 0x3C01):
            cases.append((OP_FMA, mantissa, multiplier, 0x0000))
            cases.append((OP_FMA, mantissa | NEGATIVE_ZERO, multiplier, 0x0000))
            cases.append((OP_FMA, mantissa, multiplier, SMALLEST_SUBNORMAL))
            cases.append((OP_FMA, mantissa, multiplier, SMALLEST_NORMAL | NEGATIVE_ZERO))

    # underflow to zero and to the smallest subnormal
    for a in (SMALLEST_SUBNORMAL, 0x0010, LARGEST_SUBNORMAL, SMALLEST_NORMAL, 0x0C00):
        for b in (SMALLEST_SUBNORMAL, 0x0200, SMALLEST_NORMAL, 0x1400, 0x2400):
            for c in (0x0000, NEGATIVE_ZERO, SMALLEST_SUBNORMAL, 0x8001):
                cases.append((OP_FMA, a, b, c))

    # overflow and the largest finite numbers
    for c in (0x0000, 0x4BFF, 0x4C00, 0x4C01, 0xCC00, 0xD000, LARGEST_FINITE, 0xFBFF):
        for a in (LARGEST_FINITE, 0xFBFF, 0x7BFE):
            for b in (ONE, 0x3C01, 0x3BFF, 0x4000, 0xBC00):
                cases.append((OP_FMA, a, b, c))
    for _ in range(100):
        a = finite_value(generator, 22, 30)
        b = finite_value(generator, 15, 30)
        c = finite_value(generator, 25, 30)
        cases.append((OP_FMA, a, b, c))

    # addend far above or below the product
    for _ in range(200):
        a = finite_value(generator, 0, 30)
        b = finite_value(generator, 0, 30)
        c = finite_value(generator, 0, 30)
        cases.append((OP_FMA, a, b, c))
        cases.append((OP_FMA, finite_value(generator, 0, 8), finite_value(generator, 0, 8), c))
        cases.append((OP_FMA, finite_value(generator, 24, 30), finite_value(generator, 15, 30),
                      finite_value(generator, 0, 6)))

    # integer add wrapping
    for a, b in ((0xFFFF, 0x0001), (0x7FFF, 0x0001), (0x8000, 0x8000), (0x8000, 0xFFFF),
                 (0x0000, 0x0000), (0xFFFF, 0xFFFF), (0x1234, 0xEDCC), (0x7FFF, 0x7FFF)):
        cases.append((OP_IADD, a, b, 0))
        cases.append((OP_IADD, b, a, 0))

    return cases


def random_cases(generator, count):
    cases = []
    for _ in range(count):
        kind = generator.randrange(10)
        c_random = generator.getrandbits(16)
        if kind < 3:
            # uniform bit patterns
            cases.append((OP_FMA, generator.getrandbits(16), generator.getrandbits(16),
                          generator.getrandbits(16)))
        elif kind < 7:
            # product and addend of close magnitude, for cancellation and alignment
            product_exponent = generator.randint(-24, 15)
            a_exponent = generator.randint(max(product_exponent - 15, -14), min(product_exponent + 14, 15))
            b_exponent = product_exponent - a_exponent
            c_exponent = product_exponent + generator.randint(-3, 3)
            a = finite_value(generator, a_exponent + 15, a_exponent + 15)
            b = finite_value(generator, b_exponent + 15, b_exponent + 15)
            c = finite_value(generator, c_exponent + 15, c_exponent + 15)
            cases.append((OP_FMA, a, b, c))
        elif kind < 8:
            # around the subnormal range
            a = finite_value(generator, 0, 12)
            b = finite_value(generator, 0, 18)
            c = finite_value(generator, 0, 4)
            cases.append((OP_FMA, a, b, c))
        elif kind < 9:
            op = generator.choice((OP_MIN, OP_MAX))
            a = generator.getrandbits(16)
            b = generator.choice((generator.getrandbits(16), a ^ NEGATIVE_ZERO, a ^ 0x0001))
            cases.append((op, a, b, c_random))
        else:
            cases.append((OP_IADD, generator.getrandbits(16), generator.getrandbits(16), c_random))
    return cases


def expected(op, a, b, c):
    if op == OP_FMA:
        return fp16.fma(a, b, c)
    if op == OP_MIN:
        return fp16.minimum_number(a, b)
    if op == OP_MAX:
        return fp16.maximum_number(a, b)
    return fp16.iadd(a, b)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=5000)
    parser.add_argument("--no-corners", action="store_true")
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases", "lane_vectors.hex"))
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    cases = [] if arguments.no_corners else corner_cases(generator)
    cases += random_cases(generator, arguments.random)

    command = "tests/lane/gen_lane_vectors.py"
    if sys.argv[1:]:
        command += " " + " ".join(sys.argv[1:])
    with open(arguments.output, "w") as output:
        output.write(f"// generated by {command}, do not edit\n")
        output.write("// op a b c result\n")
        for op, a, b, c in cases:
            output.write(f"{op:x} {a:04x} {b:04x} {c:04x} {expected(op, a, b, c):04x}\n")
    print(f"{len(cases)} vectors written to {arguments.output}")


if __name__ == "__main__":
    main()
