#!/usr/bin/env python3
import argparse
import decimal
import filecmp
import os
import random
import sys
import tempfile
from decimal import Decimal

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
