import decimal
from decimal import Decimal
from math import isqrt

import dpd

INVALID = 0x10
DIVISION_BY_ZERO = 0x08
OVERFLOW = 0x04
UNDERFLOW = 0x02
INEXACT = 0x01

ROUNDING = {
    0: decimal.ROUND_HALF_EVEN,
    1: decimal.ROUND_DOWN,
    2: decimal.ROUND_CEILING,
    3: decimal.ROUND_FLOOR,
    4: decimal.ROUND_HALF_UP,
    5: decimal.ROUND_HALF_DOWN,
    6: decimal.ROUND_UP,
    7: decimal.ROUND_05UP,
}

# mode sets: releases 1.0 to 1.5 round 5 to 7 as 0, release 1.6 has all eight
RELEASED_MODES = 5
ALL_MODES = 8

# decimal's conditions (DivisionUndefined and the rest) arrive as InvalidOperation
FLAG_OF_SIGNAL = (
    (decimal.InvalidOperation, INVALID),
    (decimal.DivisionByZero, DIVISION_BY_ZERO),
    (decimal.Overflow, OVERFLOW),
    (decimal.Underflow, UNDERFLOW),
    (decimal.Inexact, INEXACT),
)


def rounding_mode(rm, modes=RELEASED_MODES):
    return rm if 0 <= rm < modes else 0


def context(rm, modes=RELEASED_MODES):
    return decimal.Context(prec=16, Emax=384, Emin=-383, clamp=1, capitals=1,
                           rounding=ROUNDING[rounding_mode(rm, modes)], traps=[], flags=[])


def to_decimal(word):
    value = dpd.decode(word)
    digits = tuple(int(c) for c in str(value.coefficient))
    if value.kind == 'inf':
        return Decimal((value.sign, (0,), 'F'))
    if value.kind == 'nan':
        return Decimal((value.sign, digits if value.coefficient else (), 'n'))
    if value.kind == 'snan':
        return Decimal((value.sign, digits if value.coefficient else (), 'N'))
    return Decimal((value.sign, digits, value.exponent))


def from_decimal(number):
    sign, digits, exponent = number.as_tuple()
    coefficient = int(''.join(map(str, digits))) if digits else 0
    if number.is_infinite():
        return dpd.encode(dpd.Value('inf', sign, 0, 0))
    if number.is_snan():
        return dpd.encode(dpd.Value('snan', sign, coefficient, 0))
    if number.is_qnan():
        return dpd.encode(dpd.Value('nan', sign, coefficient, 0))
    return dpd.encode(dpd.Value('finite', sign, coefficient, exponent))


def flags_of(ctx):
    flags = 0
    for signal, bit in FLAG_OF_SIGNAL:
        if ctx.flags[signal]:
            flags |= bit
    return flags


def divide(word_a, word_b, rm, modes=RELEASED_MODES):
    ctx = context(rm, modes)
    result = ctx.divide(to_decimal(word_a), to_decimal(word_b))
    return from_decimal(result), flags_of(ctx)


def round_root(root, remainder, rm, modes=RELEASED_MODES):
    # the root is never exactly halfway, because (r + 1/2)^2 is not an integer
    if remainder == 0:
        return root
    mode = rounding_mode(rm, modes)
    if mode in (0, 4, 5):
        return root + 1 if remainder > root else root
    if mode in (2, 6):
        return root + 1
    if mode == 7 and root % 10 in (0, 5):
        return root + 1
    return root


def square_root(word_a, rm, modes=RELEASED_MODES):
    value = dpd.decode(word_a)
    kind, sign, coefficient, exponent = value

    if kind == 'snan':
        return dpd.encode(dpd.Value('nan', sign, coefficient, 0)), INVALID
    if kind == 'nan':
        return dpd.encode(value), 0
    if kind == 'inf':
        if sign:
            return dpd.encode(dpd.Value('nan', 0, 0, 0)), INVALID
        return dpd.encode(value), 0
    preferred = exponent // 2
    if coefficient == 0:
        return dpd.finite(sign, 0, preferred), 0
    if sign:
        return dpd.encode(dpd.Value('nan', 0, 0, 0)), INVALID

    # radicand as scaled * 100^(result exponent), scaled of 31 or 32 digits
    odd = exponent - 2 * preferred
    scaled = coefficient * 10 ** odd
    shift = (32 - len(str(scaled))) // 2
    scaled *= 100 ** shift
    result_exponent = preferred - shift
    root = isqrt(scaled)
    remainder = scaled - root * root

    if remainder == 0:
        while result_exponent < preferred and root % 10 == 0:
            root //= 10
            result_exponent += 1
        return dpd.finite(0, root, result_exponent), 0

    rounded = round_root(root, remainder, rm, modes)
    if rounded == 10 ** 16:
        rounded //= 10
        result_exponent += 1
    return dpd.finite(0, rounded, result_exponent), INEXACT


def compute(word_a, word_b, is_sqrt, rm, modes=RELEASED_MODES):
    if is_sqrt:
        return square_root(word_a, rm, modes)
    return divide(word_a, word_b, rm, modes)


def decimal_square_root(word_a, rm):
    ctx = context(rm)
    result = ctx.sqrt(to_decimal(word_a))
    return from_decimal(result), flags_of(ctx)
