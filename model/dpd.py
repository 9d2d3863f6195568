from collections import namedtuple

BIAS = 398
EXP_MIN = -398
EXP_MAX = 369
DIGITS = 16

# kind is 'finite', 'inf', 'nan' or 'snan'; coefficient holds the payload of a nan
Value = namedtuple('Value', 'kind sign coefficient exponent')


def declet_to_int(declet):
    p, q, r, s, t, u, v, w, x, y = [(declet >> (9 - i)) & 1 for i in range(10)]
    if not v:
        high, mid, low = 4 * p + 2 * q + r, 4 * s + 2 * t + u, 4 * w + 2 * x + y
    elif (w, x) == (0, 0):
        high, mid, low = 4 * p + 2 * q + r, 4 * s + 2 * t + u, 8 + y
    elif (w, x) == (0, 1):
        high, mid, low = 4 * p + 2 * q + r, 8 + u, 4 * s + 2 * t + y
    elif (w, x) == (1, 0):
        high, mid, low = 8 + r, 4 * s + 2 * t + u, 4 * p + 2 * q + y
    elif (s, t) == (0, 0):
        high, mid, low = 8 + r, 8 + u, 4 * p + 2 * q + y
    elif (s, t) == (0, 1):
        high, mid, low = 8 + r, 4 * p + 2 * q + u, 8 + y
    elif (s, t) == (1, 0):
        high, mid, low = 4 * p + 2 * q + r, 8 + u, 8 + y
    else:
        # p and q are ignored here, which makes the 24 non-canonical declets
        high, mid, low = 8 + r, 8 + u, 8 + y
    return 100 * high + 10 * mid + low


def int_to_declet(number):
    high, mid, low = number // 100, number // 10 % 10, number % 10
    big = (high > 7, mid > 7, low > 7)
    a, b, c, d = [(high >> (3 - i)) & 1 for i in range(4)]
    e, f, g, h = [(mid >> (3 - i)) & 1 for i in range(4)]
    i, j, k, m = [(low >> (3 - n)) & 1 for n in range(4)]
    if big == (False, False, False):
        bits = (b, c, d, f, g, h, 0, j, k, m)
    elif big == (False, False, True):
        bits = (b, c, d, f, g, h, 1, 0, 0, m)
    elif big == (False, True, False):
        bits = (b, c, d, j, k, h, 1, 0, 1, m)
    elif big == (True, False, False):
        bits = (j, k, d, f, g, h, 1, 1, 0, m)
    elif big == (True, True, False):
        bits = (j, k, d, 0, 0, h, 1, 1, 1, m)
    elif big == (True, False, True):
        bits = (f, g, d, 0, 1, h, 1, 1, 1, m)
    elif big == (False, True, True):
        bits = (b, c, d, 1, 0, h, 1, 1, 1, m)
    else:
        bits = (0, 0, d, 1, 1, h, 1, 1, 1, m)
    declet = 0
    for bit in bits:
        declet = declet << 1 | bit
    return declet


def continuation_to_int(field):
    number = 0
    for n in range(5):
        number = number * 1000 + declet_to_int((field >> (40 - 10 * n)) & 0x3FF)
    return number


def int_to_continuation(number):
    field = 0
    for n in range(5):
        field |= int_to_declet(number // 10 ** (3 * n) % 1000) << (10 * n)
    return field


def decode(word):
    sign = word >> 63
    combination = (word >> 58) & 0x1F
    exponent_tail = (word >> 50) & 0xFF
    continuation = word & ((1 << 50) - 1)

    # specials ignore every bit not named here
    if combination == 0x1E:
        return Value('inf', sign, 0, 0)
    if combination == 0x1F:
        kind = 'snan' if exponent_tail & 0x80 else 'nan'
        return Value(kind, sign, continuation_to_int(continuation), 0)

    if combination >> 3 == 3:
        exponent_high = (combination >> 1) & 3
        leading = 8 + (combination & 1)
    else:
        exponent_high = combination >> 3
        leading = combination & 7
    exponent = (exponent_high << 8 | exponent_tail) - BIAS
    coefficient = leading * 10 ** 15 + continuation_to_int(continuation)
    return Value('finite', sign, coefficient, exponent)


def encode(value):
    kind, sign, coefficient, exponent = value
    if kind == 'inf':
        return sign << 63 | 0x1E << 58
    if kind in ('nan', 'snan'):
        if not 0 <= coefficient < 10 ** 15:
            raise ValueError('nan payload out of range: %r' % (value,))
        signalling = 0x80 if kind == 'snan' else 0
        return sign << 63 | 0x1F << 58 | signalling << 50 | int_to_continuation(coefficient)
    if not (0 <= coefficient < 10 ** DIGITS and EXP_MIN <= exponent <= EXP_MAX):
        raise ValueError('finite value out of range: %r' % (value,))

    biased = exponent + BIAS
    leading = coefficient // 10 ** 15
    if leading >= 8:
        combination = 0x18 | (biased >> 8) << 1 | (leading & 1)
    else:
        combination = (biased >> 8) << 3 | leading
    word = sign << 63 | combination << 58 | (biased & 0xFF) << 50
    return word | int_to_continuation(coefficient % 10 ** 15)


def finite(sign, coefficient, exponent):
    return encode(Value('finite', sign, coefficient, exponent))


def is_canonical(word):
    return encode(decode(word)) == word
