#!/usr/bin/env python3
import argparse
import decimal
import filecmp
import os
import random
import sys
import tempfile
from decimal import Decimal
from math import isqrt

import ddsu_model
import dpd
import vectors

FLAG_NAMES = {'invalid': 0x10, 'divzero': 0x08, 'overflow': 0x04, 'underflow': 0x02, 'inexact': 0x01}

# operation, rm, operand a, operand b, result, flags
KNOWN_RESULTS = [
    ('/', 0, '1', '3', '0.3333333333333333', 'inexact'),
    ('/', 0, '2', '3', '0.6666666666666667', 'inexact'),
    ('/', 1, '2', '3', '0.6666666666666666', 'inexact'),
    ('/', 2, '-1', '3', '-0.3333333333333333', 'inexact'),
    ('/', 3, '-1', '3', '-0.3333333333333334', 'inexact'),
    ('/', 0, '6', '3', '2', ''),
    ('/', 0, '1', '8', '0.125', ''),
    ('/', 0, '100', '10', '10', ''),
    ('/', 0, '2.40', '2', '1.20', ''),
    ('/', 2, '3.236360995016268', '1.078786998338756', '3', ''),
    ('/', 0, '1', '8388608', '1.192092895507812E-7', 'inexact'),
    ('/', 4, '1', '8388608', '1.192092895507813E-7', 'inexact'),
    ('/', 1, '-1', '8388608', '-1.192092895507812E-7', 'inexact'),
    ('/', 0, '1', '0', 'Infinity', 'divzero'),
    ('/', 0, '-1', '0', '-Infinity', 'divzero'),
    ('/', 0, '0', '0', 'NaN', 'invalid'),
    ('/', 0, 'Infinity', '-Infinity', 'NaN', 'invalid'),
    ('/', 0, '1', 'Infinity', '0E-398', ''),
    ('/', 0, '1E-398', '3', '0E-398', 'underflow inexact'),
    ('/', 2, '1E-398', '3', '1E-398', 'underflow inexact'),
    ('/', 0, '1E-383', '3', '3.33333333333333E-384', 'underflow inexact'),
    ('/', 0, '9.999999999999999E+384', '0.1', 'Infinity', 'overflow inexact'),
    ('/', 1, '9.999999999999999E+384', '0.1', '9.999999999999999E+384', 'overflow inexact'),
    ('/', 2, '-9.999999999999999E+384', '0.1', '-9.999999999999999E+384', 'overflow inexact'),
    ('/', 0, '1E+369', '1E-10', '1.0000000000E+379', ''),
    ('/', 0, 'NaN12', 'sNaN34', 'NaN34', 'invalid'),
    ('/', 0, '-sNaN12', 'sNaN34', '-NaN12', 'invalid'),
    ('/', 0, '1', '-NaN34', '-NaN34', ''),
    ('/', 7, '2', '3', '0.6666666666666667', 'inexact'),
    ('sqrt', 0, '3', '', '1.732050807568877', 'inexact'),
    ('sqrt', 1, '3', '', '1.732050807568877', 'inexact'),
    ('sqrt', 2, '3', '', '1.732050807568878', 'inexact'),
    ('sqrt', 0, '2', '', '1.414213562373095', 'inexact'),
    ('sqrt', 2, '2', '', '1.414213562373096', 'inexact'),
    ('sqrt', 0, '10', '', '3.162277660168379', 'inexact'),
    ('sqrt', 2, '10', '', '3.162277660168380', 'inexact'),
    ('sqrt', 0, '5', '', '2.236067977499790', 'inexact'),
    ('sqrt', 1, '5', '', '2.236067977499789', 'inexact'),
    ('sqrt', 3, '5', '', '2.236067977499789', 'inexact'),
    ('sqrt', 0, '4', '', '2', ''),
    ('sqrt', 0, '0.250', '', '0.50', ''),
    ('sqrt', 0, '100', '', '10', ''),
    ('sqrt', 0, '1E+2', '', '1E+1', ''),
    ('sqrt', 0, '1E-398', '', '1E-199', ''),
    ('sqrt', 0, '1E+369', '', '3.162277660168379E+184', 'inexact'),
    ('sqrt', 0, '-0E-3', '', '-0.00', ''),
    ('sqrt', 0, '-2', '', 'NaN', 'invalid'),
    ('sqrt', 0, '-Infinity', '', 'NaN', 'invalid'),
    ('sqrt', 0, 'Infinity', '', 'Infinity', ''),
    ('sqrt', 0, 'sNaN5', '', 'NaN5', 'invalid'),
]

# the same in the eight-mode set of release 1.6
EIGHT_MODE_RESULTS = [
    ('/', 6, '1', '3', '0.3333333333333334', 'inexact'),
    ('/', 5, '2', '3', '0.6666666666666667', 'inexact'),
    ('/', 7, '2', '3', '0.6666666666666666', 'inexact'),
    ('/', 1, '1', '11', '0.09090909090909090', 'inexact'),
    ('/', 7, '1', '11', '0.09090909090909091', 'inexact'),
    ('/', 0, '3000000000000001', '2', '1500000000000000', 'inexact'),
    ('/', 4, '3000000000000001', '2', '1500000000000001', 'inexact'),
    ('/', 5, '3000000000000001', '2', '1500000000000000', 'inexact'),
    ('/', 6, '3000000000000001', '2', '1500000000000001', 'inexact'),
    ('/', 7, '3000000000000001', '2', '1500000000000001', 'inexact'),
    ('/', 0, '3000000000000003', '2', '1500000000000002', 'inexact'),
    ('/', 5, '-3000000000000003', '2', '-1500000000000001', 'inexact'),
    ('/', 6, '-3000000000000003', '2', '-1500000000000002', 'inexact'),
    ('/', 7, '3000000000000003', '2', '1500000000000001', 'inexact'),
    ('/', 7, '3000000000000011', '2', '1500000000000006', 'inexact'),
    ('/', 7, '3000000000000010', '2', '1500000000000005', ''),
    ('/', 6, '30', '2', '15', ''),
    ('/', 5, '9.999999999999999E+384', '0.1', 'Infinity', 'overflow inexact'),
    ('/', 6, '-9.999999999999999E+384', '0.1', '-Infinity', 'overflow inexact'),
    ('/', 7, '9.999999999999999E+384', '0.1', '9.999999999999999E+384', 'overflow inexact'),
    ('/', 7, '-9.999999999999999E+384', '0.1', '-9.999999999999999E+384', 'overflow inexact'),
    ('/', 5, '5E-398', '10', '0E-398', 'underflow inexact'),
    ('/', 5, '15E-398', '10', '1E-398', 'underflow inexact'),
    ('/', 6, '1E-398', '3', '1E-398', 'underflow inexact'),
    ('/', 7, '1E-398', '3', '1E-398', 'underflow inexact'),
    ('/', 7, '55E-398', '10', '6E-398', 'underflow inexact'),
    ('/', 6, '9.999999999999999E-383', '10', '1.000000000000000E-383', 'underflow inexact'),
    ('/', 7, '9.999999999999999E-383', '10', '9.99999999999999E-384', 'underflow inexact'),
    ('/', 7, '1E+369', '1E-10', '1.0000000000E+379', ''),
    ('sqrt', 7, '2', '', '1.414213562373096', 'inexact'),
    ('sqrt', 5, '3', '', '1.732050807568877', 'inexact'),
    ('sqrt', 6, '3', '', '1.732050807568878', 'inexact'),
    ('sqrt', 7, '3', '', '1.732050807568877', 'inexact'),
    ('sqrt', 5, '5', '', '2.236067977499790', 'inexact'),
    ('sqrt', 7, '10', '', '3.162277660168379', 'inexact'),
    ('sqrt', 6, '9999999999999999', '', '100000000.0000000', 'inexact'),
    ('sqrt', 7, '9999999999999999', '', '99999999.99999999', 'inexact'),
    ('sqrt', 7, '2.25', '', '1.5', ''),
]

# text, word
KNOWN_ENCODINGS = [
    ('1', 0x2238000000000001),
    ('-0', 0xA238000000000000),
    ('0E-398', 0x0000000000000000),
    ('NaN', 0x7C00000000000000),
    ('NaN123', 0x7C000000000000A3),
    ('sNaN', 0x7E00000000000000),
    ('Infinity', 0x7800000000000000),
    ('-Infinity', 0xF800000000000000),
    ('9.999999999999999E+384', 0x77FCFF3FCFF3FCFF),
    ('1E-398', 0x0000000000000001),
    ('1.000000000000000E-383', 0x0400000000000000),
]

# non-canonical words and the value that each decodes to
KNOWN_DECODINGS = [
    (0x22380000000003FF, '999'),
    (0x223800000000016E, '888'),
    (0x7C000000000003FF, 'NaN999'),
    (0x7DFC000000000000, 'NaN'),
    (0x7DFF000000000000, 'NaN600000000000000'),
    (0xF81234567890ABCD, '-Infinity'),
]


def word_of(text):
    return ddsu_model.from_decimal(Decimal(text))


def flags_of(text):
    return sum(FLAG_NAMES[name] for name in text.split())


def same_decimal(word, text):
    return ddsu_model.to_decimal(word).compare_total(Decimal(text)) == 0


def check_known(alter):
    failures = []
    cases = list(KNOWN_RESULTS)
    if alter:
        operation, rm, operand_a, operand_b, result, flags = cases[0]
        cases[0] = (operation, rm, operand_a, operand_b, '0.3333333333333334', flags)
    for operation, rm, operand_a, operand_b, result, flags in cases:
        is_sqrt = operation == 'sqrt'
        word_b = 0 if is_sqrt else word_of(operand_b)
        word, got_flags = ddsu_model.compute(word_of(operand_a), word_b, is_sqrt, rm)
        if not same_decimal(word, result) or got_flags != flags_of(flags) or not dpd.is_canonical(word):
            failures.append('%s %s %s rm %d: got %s flags %02x, expected %s %s' % (
                operand_a, operation, operand_b, rm, ddsu_model.to_decimal(word), got_flags, result, flags))
    for text, word in KNOWN_ENCODINGS:
        if word_of(text) != word or not same_decimal(word, text):
            failures.append('encoding of %s: got %016x, expected %016x' % (text, word_of(text), word))
    for word, text in KNOWN_DECODINGS:
        if not same_decimal(word, text):
            failures.append('decoding of %016x: got %s, expected %s' % (word, ddsu_model.to_decimal(word), text))
    return len(cases) + len(KNOWN_ENCODINGS) + len(KNOWN_DECODINGS), failures


def check_eight_modes_known():
    failures = []
    for operation, rm, operand_a, operand_b, result, flags in EIGHT_MODE_RESULTS:
        is_sqrt = operation == 'sqrt'
        word_b = 0 if is_sqrt else word_of(operand_b)
        word, got_flags = ddsu_model.compute(word_of(operand_a), word_b, is_sqrt, rm, ddsu_model.ALL_MODES)
        if not same_decimal(word, result) or got_flags != flags_of(flags) or not dpd.is_canonical(word):
            failures.append('%s %s %s rm %d: got %s flags %02x, expected %s %s' % (
                operand_a, operation, operand_b, rm, ddsu_model.to_decimal(word), got_flags, result, flags))
    return len(EIGHT_MODE_RESULTS), failures


def check_declets():
    failures = []
    noncanonical = [d for d in range(1024) if dpd.int_to_declet(dpd.declet_to_int(d)) != d]
    if len(noncanonical) != 24:
        failures.append('%d non-canonical declets, expected 24' % len(noncanonical))
    for number in range(1000):
        if dpd.declet_to_int(dpd.int_to_declet(number)) != number:
            failures.append('declet of %03d does not decode back' % number)
    return 1024 + 1000, failures


def random_radicand(rng):
    if rng.random() < 0.05:
        return rng.getrandbits(64)
    digits = 16 if rng.random() < 0.5 else rng.randint(1, 16)
    coefficient = rng.randrange(10 ** (digits - 1) if digits > 1 else 0, 10 ** digits)
    if rng.random() < 0.1:
        coefficient = rng.randrange(1, 10 ** 8) ** 2
    sign = 1 if rng.random() < 0.03 else 0
    return dpd.finite(sign, coefficient, rng.randint(-398, 369))


def check_sqrt_against_decimal(count):
    # the module rounds every root half-even, so it must agree in rm 0 and the reserved modes
    rng = random.Random(77)
    failures = []
    for n in range(count):
        word = random_radicand(rng)
        rm = rng.choice((0, 5, 6, 7))
        if ddsu_model.square_root(word, rm) != ddsu_model.decimal_square_root(word, rm):
            failures.append('sqrt of %016x rm %d differs from the decimal module' % (word, rm))
    return count, failures


def check_sqrt_directed(count):
    # directed and ties-away roots against a 40-digit root rounded once in the mode
    rng = random.Random(78)
    wide = decimal.Context(prec=40, Emax=999, Emin=-999, traps=[])
    failures = []
    compared = 0
    while compared < count:
        value = dpd.decode(random_radicand(rng))
        if value.kind != 'finite' or value.sign or value.coefficient == 0:
            continue
        compared += 1
        word = dpd.finite(0, value.coefficient, value.exponent)
        rm = rng.randint(1, 4)
        exact_word, exact_flags = ddsu_model.decimal_square_root(word, 0)
        got = ddsu_model.square_root(word, rm)
        if exact_flags == 0:
            expected = (exact_word, 0)
        else:
            root = wide.sqrt(ddsu_model.to_decimal(word))
            context = ddsu_model.context(rm)
            expected = (ddsu_model.from_decimal(context.create_decimal(root)), ddsu_model.flags_of(context))
        if got != expected:
            failures.append('sqrt of %s rm %d: got %s, expected %s' % (
                ddsu_model.to_decimal(word), rm, ddsu_model.to_decimal(got[0]), ddsu_model.to_decimal(expected[0])))
    return compared, failures


NEW_ROUNDING = {
    5: decimal.ROUND_HALF_DOWN,
    6: decimal.ROUND_UP,
    7: decimal.ROUND_05UP,
}

SIGNALS = (
    (decimal.InvalidOperation, 0x10),
    (decimal.DivisionByZero, 0x08),
    (decimal.Overflow, 0x04),
    (decimal.Underflow, 0x02),
    (decimal.Inexact, 0x01),
)


def library_divide(word_a, word_b, rm):
    context = decimal.Context(prec=16, Emax=384, Emin=-383, clamp=1, rounding=NEW_ROUNDING[rm], traps=[], flags=[])
    quotient = context.divide(ddsu_model.to_decimal(word_a), ddsu_model.to_decimal(word_b))
    return quotient, sum(bit for signal, bit in SIGNALS if context.flags[signal])


def directed_divides(rng):
    pairs = []
    largest = dpd.finite(0, vectors.MAX_COEFFICIENT, 369)

    # exact ties at digit 17, each sign
    for n in range(200):
        dividend, divisor = vectors.quotient_of_ties(rng)
        scale = rng.randint(0, 15)
        pairs.append((dpd.finite(rng.randrange(2), dividend, rng.randint(-20, 20)),
                      dpd.finite(rng.randrange(2), divisor * 10 ** scale, rng.randint(-20, 20) - scale)))

    # last kept digit 0 or 5, exact and cut
    for n in range(400):
        kept = rng.randrange(10 ** 14, 142857142857142) * 10 + rng.choice((0, 5, rng.randrange(10)))
        divisor = rng.randint(2, 7)
        pairs.append((dpd.finite(rng.randrange(2), kept * divisor + rng.randrange(divisor), rng.randint(-20, 20)),
                      dpd.finite(rng.randrange(2), divisor, rng.randint(-20, 20))))

    # overflow and subnormal results, each sign
    for n in range(400):
        sign = n % 2
        if n % 4 < 2:
            word_a = vectors.random_operand(rng, 300, 369, sign=sign, noncanonical=0)
            word_b = vectors.random_operand(rng, -398, -300, noncanonical=0)
        else:
            word_a = vectors.random_operand(rng, -398, -370, sign=sign, noncanonical=0)
            word_b = vectors.random_operand(rng, -5, 20, noncanonical=0)
        pairs.append((word_a, word_b))
    for sign in range(2):
        pairs.append((largest | sign << 63, dpd.finite(0, 1, -1)))
        pairs.append((dpd.finite(sign, 5, -398), dpd.finite(0, 10, 0)))
        pairs.append((dpd.finite(sign, 15, -398), dpd.finite(0, 10, 0)))
        pairs.append((dpd.finite(sign, vectors.MAX_COEFFICIENT, -398), dpd.finite(0, 10, 0)))
    return pairs


def check_divides_in_new_modes(count):
    # every divide in modes 5 to 7 against the decimal library, and 0 to 4 against the released set
    rng = random.Random(79)
    pairs = directed_divides(rng)
    for n in range(count):
        low, high = (-40, 40) if n % 4 else (-398, 369)
        pairs.append((vectors.random_operand(rng, low, high, zero=0.01),
                      vectors.random_operand(rng, low, high, zero=0.01)))
    failures = []
    seen = {'overflow, +': 0, 'overflow, -': 0, 'underflow': 0, 'new result': 0}
    for word_a, word_b in pairs:
        for rm in range(8):
            word, flags = ddsu_model.divide(word_a, word_b, rm, ddsu_model.ALL_MODES)
            if rm < 5:
                expected = ddsu_model.divide(word_a, word_b, rm)
                if (word, flags) != expected:
                    failures.append('%s / %s rm %d differs from the released set' % (
                        ddsu_model.to_decimal(word_a), ddsu_model.to_decimal(word_b), rm))
                continue
            quotient, expected_flags = library_divide(word_a, word_b, rm)
            if ddsu_model.to_decimal(word).compare_total(quotient) != 0 or flags != expected_flags \
                    or not dpd.is_canonical(word):
                failures.append('%s / %s rm %d: got %s flags %02x, expected %s flags %02x' % (
                    ddsu_model.to_decimal(word_a), ddsu_model.to_decimal(word_b), rm,
                    ddsu_model.to_decimal(word), flags, quotient, expected_flags))
            if flags & 0x04:
                seen['overflow, -' if quotient.is_signed() else 'overflow, +'] += 1
            if flags & 0x02:
                seen['underflow'] += 1
            if word != ddsu_model.divide(word_a, word_b, rm)[0]:
                seen['new result'] += 1
    for name, number in seen.items():
        if number == 0:
            failures.append('no divide with %s in modes 5 to 7' % name)
    return 8 * len(pairs), failures


def rounded_root(coefficient, exponent, rm):
    # 16-digit root from the integer root of a 31 or 32 digit radicand, rounded once in the mode
    digits = len(str(coefficient))
    scale = 32 - digits if (exponent - 32 + digits) % 2 == 0 else 31 - digits
    result_exponent = (exponent - scale) // 2
    radicand = coefficient * 10 ** scale
    root = isqrt(radicand)
    if root * root == radicand:
        return None
    above_half = 4 * radicand > (2 * root + 1) ** 2
    increment = {0: above_half, 1: False, 2: True, 3: False, 4: above_half, 5: above_half, 6: True,
                 7: root % 10 in (0, 5)}[rm]
    rounded = root + increment
    if rounded == 10 ** 16:
        rounded //= 10
        result_exponent += 1
    return Decimal((0, tuple(int(c) for c in str(rounded)), result_exponent))


def check_roots_in_new_modes(count):
    # every root of the eight-mode set against an exact integer root, and exact roots against the library
    rng = random.Random(80)
    radicands = [(2, 0), (3, 0), (5, 0), (10, 0), (vectors.MAX_COEFFICIENT, 0), (vectors.MAX_COEFFICIENT, -398),
                 (1, -398), (1, 369), (225, -2)]
    while len(radicands) < count:
        value = dpd.decode(random_radicand(rng))
        if value.kind == 'finite' and not value.sign and value.coefficient:
            radicands.append((value.coefficient, value.exponent))
    failures = []
    lifted = 0
    for coefficient, exponent in radicands:
        word = dpd.finite(0, coefficient, exponent)
        for rm in range(8):
            got, flags = ddsu_model.square_root(word, rm, ddsu_model.ALL_MODES)
            root = rounded_root(coefficient, exponent, rm)
            if root is None:
                exact = decimal.Context(prec=16, Emax=384, Emin=-383, clamp=1, traps=[]).sqrt(
                    Decimal((0, tuple(int(c) for c in str(coefficient)), exponent)))
                expected, expected_flags = exact, 0
            else:
                expected, expected_flags = root, 0x01
            if ddsu_model.to_decimal(got).compare_total(expected) != 0 or flags != expected_flags:
                failures.append('sqrt of %sE%d rm %d: got %s flags %02x, expected %s flags %02x' % (
                    coefficient, exponent, rm, ddsu_model.to_decimal(got), flags, expected, expected_flags))
            if rm == 7 and root is not None and root != rounded_root(coefficient, exponent, 1):
                lifted += 1
    if lifted == 0:
        failures.append('no root raised by round-05up')
    return 8 * len(radicands), failures


def check_files(cases):
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        vectors.write(folder, list(vectors.FILES))
        for name in vectors.FILES:
            committed = os.path.join(cases, name)
            if not os.path.exists(committed):
                failures.append('%s is missing' % name)
            elif not filecmp.cmp(committed, os.path.join(folder, name), shallow=False):
                failures.append('%s differs from a fresh run of model/vectors.py' % name)
    return len(vectors.FILES), failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--alter', action='store_true',
                        help='expect a wrong result for 1/3, to see the check fail')
    parser.add_argument('--count', type=int, default=20000, help='random roots per comparison')
    parser.add_argument('--cases', default=vectors.CASES, help='folder of the committed .hex files')
    arguments = parser.parse_args()

    checks = [
        ('known answers', lambda: check_known(arguments.alter)),
        ('declets', check_declets),
        ('sqrt against decimal, half-even', lambda: check_sqrt_against_decimal(arguments.count)),
        ('sqrt in the other modes', lambda: check_sqrt_directed(arguments.count)),
        ('eight modes, known answers', check_eight_modes_known),
        ('divides in the eight modes', lambda: check_divides_in_new_modes(arguments.count // 4)),
        ('roots in the eight modes', lambda: check_roots_in_new_modes(arguments.count // 4)),
        ('vector files up to date', lambda: check_files(arguments.cases)),
    ]
    failed = 0
    for name, check in checks:
        count, failures = check()
        print('%-34s %6d cases  %s' % (name, count, 'FAIL' if failures else 'pass'))
        for text in failures[:10]:
            print('  ' + text)
        failed += len(failures)
    print('%d failures' % failed)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
