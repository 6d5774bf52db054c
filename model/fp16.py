#!/usr/bin/env python3
import sys

CANONICAL_NAN = 0x7E00
POSITIVE_INFINITY = 0x7C00
SIGN_BIT = 0x8000

EXPONENT_BIAS = 15
MANTISSA_BITS = 10
MINIMUM_EXPONENT = -14


def is_nan(value):
    return (value & 0x7C00) == 0x7C00 and (value & 0x03FF) != 0


def is_infinity(value):
    return (value & 0x7FFF) == 0x7C00


def is_zero(value):
    return (value & 0x7FFF) == 0


def sign_of(value):
    return (value >> 15) & 1


def to_scaled(value):
    # every binary16 value is an exact integer multiple of 2**-24
    exponent_field = (value >> MANTISSA_BITS) & 0x1F
    mantissa = value & 0x03FF
    if exponent_field == 0:
        magnitude = mantissa
    else:
        magnitude = (1024 + mantissa) << (exponent_field - 1)
    return -magnitude if sign_of(value) else magnitude


def round_scaled(total, unit_exponent):
    # total is a nonzero integer count of 2**unit_exponent, rounded once to nearest even
    sign = SIGN_BIT if total < 0 else 0
    magnitude = abs(total)
    exponent = max(magnitude.bit_length() - 1 + unit_exponent, MINIMUM_EXPONENT)
    shift = exponent - MANTISSA_BITS - unit_exponent
    if shift > 0:
        steps = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and steps & 1):
            steps += 1
    else:
        steps = magnitude << -shift

    if steps == 2048:
        steps = 1024
        exponent += 1
    if steps < 1024:
        return sign | steps

    biased = exponent + EXPONENT_BIAS
    if biased >= 31:
        return sign | POSITIVE_INFINITY
    return sign | (biased << MANTISSA_BITS) | (steps - 1024)


def fma(a, b, c):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    product_sign = sign_of(a) ^ sign_of(b)
    product_infinite = is_infinity(a) or is_infinity(b)
    if product_infinite and (is_zero(a) or is_zero(b)):
        return CANONICAL_NAN

    if product_infinite:
        if is_infinity(c) and sign_of(c) != product_sign:
            return CANONICAL_NAN
        return (product_sign << 15) | POSITIVE_INFINITY
    if is_infinity(c):
        return c

    total = to_scaled(a) * to_scaled(b) + (to_scaled(c) << 24)
    if total == 0:
        product_negative_zero = product_sign == 1 and (is_zero(a) or is_zero(b))
        if product_negative_zero and c == SIGN_BIT:
            return SIGN_BIT
        return 0
    return round_scaled(total, -48)


def less_than(a, b):
    if is_zero(a) and is_zero(b):
        return sign_of(a) == 1 and sign_of(b) == 0
    return to_scaled(a) < to_scaled(b)


def minimum_number(a, b):
    if is_nan(a) and is_nan(b):
        return CANONICAL_NAN
    if is_nan(a):
        return b
    if is_nan(b):
        return a
    return b if less_than(b, a) else a


def maximum_number(a, b):
    if is_nan(a) and is_nan(b):
        return CANONICAL_NAN
    if is_nan(a):
        return b
    if is_nan(b):
        return a
    return b if less_than(a, b) else a


def iadd(a, b):
    return (a + b) & 0xFFFF


KNOWN_VALUES = [
    # plain arithmetic
    (fma, (0x3C00, 0x3C00, 0x0000), 0x3C00),
    (fma, (0x4000, 0x4000, 0x3C00), 0x4500),
    (fma, (0x3555, 0x4200, 0xBC00), 0x8C00),
    (fma, (0x3C01, 0x3C01, 0xBC02), 0x0010),

    # overflow and the largest finite value
    (fma, (0x7BFF, 0x3C00, 0x4C00), 0x7C00),
    (fma, (0x7BFF, 0x3C00, 0x4BFF), 0x7BFF),
    (fma, (0xFBFF, 0x4000, 0x0000), 0xFC00),

    # subnormals in and out, ties to even
    (fma, (0x0001, 0x3800, 0x0000), 0x0000),
    (fma, (0x8001, 0x3800, 0x0000), 0x8000),
    (fma, (0x0001, 0x3A00, 0x0000), 0x0001),
    (fma, (0x0001, 0x3E00, 0x0000), 0x0002),
    (fma, (0x0200, 0x4000, 0x0000), 0x0400),
    (fma, (0x03FF, 0x3C00, 0x0001), 0x0400),
    (fma, (0x0400, 0x3800, 0x0000), 0x0200),
    (fma, (0x3C00, 0x3C00, 0x1000), 0x3C00),
    (fma, (0x3C00, 0x3C00, 0x1400), 0x3C01),

    # signed zeros
    (fma, (0x8000, 0x3C00, 0x8000), 0x8000),
    (fma, (0x8000, 0x3C00, 0x0000), 0x0000),
    (fma, (0x0000, 0x3C00, 0x8000), 0x0000),
    (fma, (0x3C00, 0x3C00, 0xBC00), 0x0000),
    (fma, (0xBC00, 0x3C00, 0x3C00), 0x0000),
    (fma, (0x0000, 0x0000, 0x0000), 0x0000),
    (fma, (0x8000, 0x8000, 0x8000), 0x0000),

    # infinities and NaNs
    (fma, (0x7C00, 0x0000, 0x3C00), 0x7E00),
    (fma, (0x8000, 0xFC00, 0x3C00), 0x7E00),
    (fma, (0x7C00, 0x3C00, 0xFC00), 0x7E00),
    (fma, (0x7C00, 0x3C00, 0x3C00), 0x7C00),
    (fma, (0x7C00, 0xBC00, 0x7BFF), 0xFC00),
    (fma, (0x3C00, 0x3C00, 0xFC00), 0xFC00),
    (fma, (0x7D00, 0x3C00, 0x3C00), 0x7E00),
    (fma, (0x3C00, 0xFE01, 0x3C00), 0x7E00),
    (fma, (0x7C00, 0x0000, 0x7E00), 0x7E00),

    # minimumNumber and maximumNumber
    (minimum_number, (0x0000, 0x8000), 0x8000),
    (minimum_number, (0x8000, 0x0000), 0x8000),
    (maximum_number, (0x8000, 0x0000), 0x0000),
    (maximum_number, (0x0000, 0x8000), 0x0000),
    (minimum_number, (0x7E00, 0x3C00), 0x3C00),
    (minimum_number, (0x7D00, 0xBC00), 0xBC00),
    (maximum_number, (0xBC00, 0xFD00), 0xBC00),
    (maximum_number, (0x7E00, 0xFE00), 0x7E00),
    (minimum_number, (0x7D00, 0x7C01), 0x7E00),
    (minimum_number, (0x7C00, 0xFC00), 0xFC00),
    (maximum_number, (0x7C00, 0xFC00), 0x7C00),
    (minimum_number, (0x3C00, 0x4000), 0x3C00),
    (maximum_number, (0xC000, 0xBC00), 0xBC00),
    (maximum_number, (0x0001, 0x8001), 0x0001),
    (minimum_number, (0x0001, 0x8001), 0x8001),

    # integer add
    (iadd, (0xFFFF, 0x0001), 0x0000),
    (iadd, (0x7FFF, 0x0001), 0x8000),
    (iadd, (0x1234, 0x4321), 0x5555),
]


def self_test():
    failures = 0
    for function, operands, expected in KNOWN_VALUES:
        result = function(*operands)
        if result != expected:
            failures += 1
            text = ", ".join(f"0x{operand:04X}" for operand in operands)
            print(f"{function.__name__}({text}) = 0x{result:04X}, expected 0x{expected:04X}")

    # every finite value converts back to itself through an exact product with one
    for value in range(0x10000):
        if is_nan(value):
            continue
        if fma(value, 0x3C00, SIGN_BIT) != value:
            failures += 1
            print(f"identity fails for 0x{value:04X}")
            break

    print(f"{len(KNOWN_VALUES) + 1 - failures} passed, {failures} failed")
    return failures == 0


if __name__ == "__main__":
    if "--self-test" in sys.argv:
        sys.exit(0 if self_test() else 1)
    print("usage: fp16.py --self-test")
    sys.exit(2)
