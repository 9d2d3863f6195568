#!/usr/bin/env python3
import argparse
import decimal
import glob
import os
import sys
from decimal import Decimal
from fractions import Fraction
from math import isqrt

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import ddsu_model  # noqa: E402
import dpd  # noqa: E402

ONE = 10 ** 18

# field widths in hex digits, in the order edge_tb.sv unpacks them
FIELDS = (
    ('op_a', 16), ('op_b', 16), ('sqrt', 1), ('rm', 1), ('tag', 2),
    ('special', 1), ('special_data', 16), ('special_flags', 2), ('sign', 1),
    ('num', 20), ('den', 20), ('exp', 3), ('pref', 3), ('index', 3), ('field', 1),
    ('coeff', 17), ('sticky', 1), ('result', 16), ('flags', 2),
)
WIDTH = sum(width for _, width in FIELDS)


def read_cases(path):
    with open(path) as stream:
        for text in stream:
            text = text.strip()
            if not text or text.startswith('//'):
                continue
            if text[32] in 'Ff':
                return
            yield (int(text[0:16], 16), int(text[16:32], 16), int(text[32], 16),
                   int(text[33], 16), int(text[34:50], 16), int(text[50:52], 16))


def normalized(coefficient):
    digits = len(str(coefficient))
    return coefficient * 10 ** (16 - digits), digits


def bcd(number, digits):
    return int(str(number).rjust(digits, '0'), 16)


def is_special(value_a, value_b, is_sqrt):
    if value_a.kind != 'finite' or value_a.coefficient == 0:
        return True
    if is_sqrt:
        return value_a.sign == 1
    return value_b.kind != 'finite' or value_b.coefficient == 0


def divide_fields(value_a, value_b):
    lead_a, digits_a = normalized(value_a.coefficient)
    lead_b, digits_b = normalized(value_b.coefficient)
    adjusted_a = value_a.exponent + digits_a - 1
    adjusted_b = value_b.exponent + digits_b - 1
    below = lead_a < lead_b
    exponent = adjusted_a - adjusted_b - below
    quotient = Fraction(value_a.coefficient, value_b.coefficient) * Fraction(10) ** (value_a.exponent - value_b.exponent)
    scaled = quotient * Fraction(10) ** (16 - exponent)
    coefficient = scaled.numerator // scaled.denominator
    return dict(
        sign=value_a.sign ^ value_b.sign,
        num=(lead_a * 10 if below else lead_a) * 1000,
        den=lead_b * 1000,
        exp=exponent,
        pref=value_a.exponent - value_b.exponent,
        index=lead_b // 10 ** 13 - 100,
        field=0,
        coeff=coefficient,
        sticky=int(scaled != coefficient),
    )


def root_fields(value_a):
    lead, digits = normalized(value_a.coefficient)
    adjusted = value_a.exponent + digits - 1
    odd = adjusted % 2
    exponent = adjusted // 2
    radicand = value_a.coefficient * 10 ** (value_a.exponent + 32 - 2 * exponent)
    coefficient = isqrt(radicand)
    x = lead * 10 if odd else lead
    return dict(
        sign=0,
        num=x * 1000,
        den=x * 1000,
        exp=exponent,
        pref=value_a.exponent // 2,
        index=lead // 10 ** 13 - 100,
        field=2 if odd else 1,
        coeff=coefficient,
        sticky=int(coefficient * coefficient != radicand),
    )


def round_once(fields, rm):
    # the decimal module rounds T with its sticky digit as the remainder unit
    # and pack must, and an exact T is first given its preferred exponent
    ctx = ddsu_model.context(rm)
    sign, coefficient, exponent = fields['sign'], fields['coeff'], fields['exp'] - 16
    if fields['sticky']:
        coefficient, exponent = coefficient * 10 + 1, exponent - 1
    else:
        while coefficient % 10 == 0 and exponent < fields['pref']:
            coefficient //= 10
            exponent += 1
    number = Decimal((sign, tuple(int(c) for c in str(coefficient)), exponent))
    return ddsu_model.from_decimal(ctx.create_decimal(number)), ddsu_model.flags_of(ctx)


def record(case, tag):
    word_a, word_b, is_sqrt, rm, result, flags = case
    value_a = dpd.decode(word_a)
    value_b = dpd.decode(word_b)
    fields = dict(op_a=word_a, op_b=word_b, sqrt=is_sqrt, rm=rm, tag=tag, result=result, flags=flags)
    if is_special(value_a, value_b, is_sqrt):
        fields.update(special=1, special_data=result, special_flags=flags, sign=0, num=bcd(ONE, 20), den=bcd(ONE, 20),
                      exp=0, pref=0, index=0, field=0, coeff=0, sticky=0)
        return fields
    derived = root_fields(value_a) if is_sqrt else divide_fields(value_a, value_b)
    if not 10 ** 16 <= derived['coeff'] < 10 ** 17:
        raise ValueError('T out of range for %016x %016x' % (word_a, word_b))
    rounded = round_once(derived, rm)
    if rounded != (result, flags):
        raise ValueError('vector %016x %016x sqrt %d rm %d: case gives %016x/%02x, rounding T gives %016x/%02x'
                         % (word_a, word_b, is_sqrt, rm, result, flags, rounded[0], rounded[1]))
    fields.update(derived, special=0, special_data=0, special_flags=0)
    fields['num'] = bcd(fields['num'], 20)
    fields['den'] = bcd(fields['den'], 20)
    fields['coeff'] = bcd(fields['coeff'], 17)
    return fields


def directed_cases():
    # square roots just below a power of ten, the only results whose rounding
    # carries out of 16 nines in the normal range
    cases = []
    for coefficient, exponent in ((9999999999999999, -14), (9999999999999999, -16), (9999999999999998, -15),
                                  (9999999999999999, 368), (9999999999999999, -398)):
        word = dpd.finite(0, coefficient, exponent)
        for rm in range(8):
            result, flags = ddsu_model.compute(word, 0, 1, rm)
            cases.append((word, 0, 1, rm, result, flags))
    return cases


def cut_records():
    # T of 17 digits with sticky 0 and digit 17 from 1 to 9, most of which no divide of 16-digit
    # operands gives. The preferred exponent lies 16 or more above the last kept digit.
    records = []
    for digit in range(1, 10):
        for high, exponent in ((10 ** 15, 7), (10 ** 15, -383), (10 ** 16 - 1, -20), (10 ** 16 - 1, 384)):
            zeros = 1 + digit
            offset = -15 if exponent > 300 else 0
            word_a = dpd.finite((digit + exponent) % 2, 1, exponent + offset)
            word_b = dpd.finite(0, 10 ** zeros, offset - zeros)
            for rm in range(8):
                records.append((word_a, word_b, rm, high * 10 + digit))
    return records


def cut_record(word_a, word_b, rm, coefficient, tag):
    derived = divide_fields(dpd.decode(word_a), dpd.decode(word_b))
    derived.update(coeff=coefficient, sticky=0)
    result, flags = round_once(derived, rm)
    if not flags & ddsu_model.INEXACT:
        raise ValueError('T %d with sticky 0 rounds exactly' % coefficient)
    fields = dict(op_a=word_a, op_b=word_b, sqrt=0, rm=rm, tag=tag, result=result, flags=flags,
                  special=0, special_data=0, special_flags=0)
    fields.update(derived)
    fields['num'] = bcd(fields['num'], 20)
    fields['den'] = bcd(fields['den'], 20)
    fields['coeff'] = bcd(fields['coeff'], 17)
    return fields


def line_of(fields):
    text = ''
    for name, width in FIELDS:
        value = fields[name] % (16 ** width)
        text += '%0*x' % (width, value)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cases', default=os.path.join(ROOT, 'tests', 'cases'))
    parser.add_argument('--out', required=True, help='stimulus file for edge_tb.sv')
    arguments = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(arguments.cases, '*.hex')))
    if not paths:
        print('no vectors in %s' % arguments.cases)
        return 1
    lines = []
    for path in paths:
        count = 0
        for case in read_cases(path):
            lines.append(line_of(record(case, len(lines) % 64)))
            count += 1
        print('%-14s %5d vectors' % (os.path.basename(path), count))
    for case in directed_cases():
        lines.append(line_of(record(case, len(lines) % 64)))
    print('%-14s %5d vectors' % ('directed', len(directed_cases())))
    for word_a, word_b, rm, coefficient in cut_records():
        lines.append(line_of(cut_record(word_a, word_b, rm, coefficient, len(lines) % 64)))
    print('%-14s %5d vectors' % ('pack only', len(cut_records())))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, 'w') as stream:
        stream.write('// generated by tests/units/edge_stimulus.py\n')
        for text in lines:
            stream.write(text + '\n')
        stream.write('F' * WIDTH + '\n')
    print('%-14s %5d vectors, %d bits each' % ('total', len(lines), 4 * WIDTH))
    return 0


if __name__ == '__main__':
    sys.exit(main())
