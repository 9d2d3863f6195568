#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import datapath  # noqa: E402

# q with 3, 6, 9, 12 and 15 trailing zeros and a negative remainder, so that
# q - 1 borrows into each group of three digits in turn
BORROW_CASES = (
    (2913850207686674, 2869509294310873, 3),
    (1845251251912356, 3263622932139222, 6),
    (1089224590409963, 2942130370357185, 9),
    (3091344456868440, 4260867318431525, 12),
    (1735406741789276, 3541646411814849, 15),
)

# D0 = 1.000122 Y ends in 4 at digit 8 with digits 0 to 7 zero, and N3 lies
# within two units of 1e-18 below the rounding point of q
FACTOR_DIVISOR = 1000122000000000
FACTOR_DIVIDENDS = (9840860282605463, 7819478169318583, 2690719172682567, 7121645994139961, 8270619188606511)


def line_of(is_sqrt, field, index, num, den, result, exact):
    kind = 2 if result['negative'] else (1 if exact[1] else 0)
    return '%x%x%03d%020d%020d%017d%x%x' % (is_sqrt, field, index, num, den, exact[0], exact[1], kind)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True, help='vector file for iter_tb.sv')
    parser.add_argument('-k', type=int, default=6)
    arguments = parser.parse_args()

    params = datapath.Params(arguments.k)
    seeds = datapath.load_seeds(os.path.join(ROOT, 'model', 'seed_table.hex'))
    path = datapath.Datapath(params)
    lines = ['// written by tests/units/iter_directed.py (k = %d)' % arguments.k]

    def divide(ma, mb):
        result, exact, (num, den, index) = datapath.divide_case(path, seeds, ma, mb)
        if (result['t'], result['sticky']) != exact:
            raise ValueError('model gives a wrong T for %d / %d' % (ma, mb))
        lines.append(line_of(0, 0, index, num, den, result, exact))
        return result

    # the cases were chosen at k = 6; at another k they are still correct vectors
    chosen = arguments.k == 6
    if not chosen:
        print('iter_directed: cases chosen at k = 6 are run at k = %d without their own checks' % arguments.k)

    for ma, mb, zeros in BORROW_CASES:
        result = divide(ma, mb)
        if chosen and (not result['negative'] or result['q'] % 10 ** zeros != 0):
            raise ValueError('%d / %d does not borrow through %d zeros' % (ma, mb, zeros))

    for ma in FACTOR_DIVIDENDS:
        result = divide(ma, FACTOR_DIVISOR)
        if chosen and result['d0'] % 10 ** 9 != 4 * 10 ** 8:
            raise ValueError('D0 of %d / %d does not end in 4 at digit 8' % (ma, FACTOR_DIVISOR))
        if chosen and not 48 <= result['n3'] % 100 <= 49:
            raise ValueError('N3 of %d / %d is not next to the rounding point' % (ma, FACTOR_DIVISOR))

    # an exact quotient, so every class is present
    divide(2 * FACTOR_DIVISOR, FACTOR_DIVISOR)

    lines.append('f' * 64)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('wrote %d vectors to %s' % (len(lines) - 2, arguments.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
