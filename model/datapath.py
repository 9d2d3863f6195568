#!/usr/bin/env python3
"""Digit-level model of the truncated Goldschmidt datapath (ddsu_mul, ddsu_iter, ddsu_rem).

Every register and truncation point follows the RTL: the decoded multiples,
the column sums of the multiple stage, the accumulate loop with its dropped
low columns, the resolve with the rounding constant, the factor as a ten's
complement, the exact low product digits and the remainder test.

  datapath.py sweep      q - T over all 900 intervals, directed and random cases
  datapath.py bound      the per-interval proof that |N3 - exact| < 0.5e-16
  datapath.py vectors F  unit test vectors for the iteration testbench
"""

import argparse
import os
import random
import sys
from decimal import Decimal, getcontext, ROUND_FLOOR, ROUND_CEILING
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
WIDTH = 20
QDIGITS = 18
ROUND_CONSTANT = 50

getcontext().prec = 80


def ceil_div(a, b):
    return -(-a // b)


class Params:
    def __init__(self, k=4):
        assert 2 <= k <= 6
        self.k = k
        self.p5 = ceil_div(5, k)
        self.p10 = ceil_div(10, k)
        self.p20 = ceil_div(20, k)
        self.kp = k * self.p20
        # factors of steps 1 and 2 are chopped to this many fraction digits
        self.chop_digits = (8, 12)
        self.first_pass = tuple((self.kp - digits) // k for digits in self.chop_digits)
        self.carry_max = self._carry_max()

    def _carry_max(self):
        operands = 2 * self.k + 1
        pre_tens = (9 * operands) // 10
        carry = 0
        while True:
            column = 9 + carry + 9 + pre_tens
            if column // 10 == carry:
                return carry
            carry = column // 10

    def chop(self, step):
        return self.first_pass[step - 1] if step in (1, 2) else 0


def digits_of(value, count):
    assert 0 <= value < 10 ** count, (value, count)
    return [(value // 10 ** i) % 10 for i in range(count)]


def value_of(digits):
    return sum(d * 10 ** i for i, d in enumerate(digits))


def split_digit(d):
    """Multiplier digit as a in {0,1,4,5} plus b in {0,1,2,4}."""
    return {0: (0, 0), 1: (1, 0), 2: (0, 2), 3: (1, 2), 4: (4, 0),
            5: (5, 0), 6: (5, 1), 7: (5, 2), 8: (4, 4), 9: (5, 4)}[d]


def multiples(m):
    """1M, 2M, 4M, 5M as 21-digit BCD, each formed without carry propagation."""
    m = m + [0]
    double = [(2 * m[i]) % 10 + (1 if i > 0 and m[i - 1] >= 5 else 0) for i in range(21)]
    quad = [(2 * double[i]) % 10 + (1 if i > 0 and double[i - 1] >= 5 else 0) for i in range(21)]
    five = [(m[i - 1] // 2 if i > 0 else 0) + 5 * (m[i] % 2) for i in range(21)]
    return {0: [0] * 21, 1: m, 2: double, 4: quad, 5: five}


class Multiplier:
    """One ddsu_mul: multiple stage, accumulate loop, dropped columns."""

    def __init__(self, params):
        self.p = params
        k = params.k
        self.columns = WIDTH + k

    def pre_stage(self, multiplicand, chunk, integer):
        k = self.p.k
        mult = multiples(multiplicand)
        column = [0] * self.columns
        for j, d in enumerate(chunk):
            a, b = split_digit(d)
            for i in range(21):
                column[i + j] += mult[a][i] + mult[b][i]
        if integer:
            for i in range(WIDTH):
                column[i + k] += multiplicand[i]
        units = [c % 10 for c in column]
        tens = [0] + [c // 10 for c in column]
        assert tens[self.columns] == 0
        return units, tens[:self.columns]

    def loop(self, acc_sum, acc_carry, units, tens):
        k = self.p.k
        out_units = []
        out_tens = [0]
        for i in range(self.columns):
            c = units[i] + tens[i]
            if i < WIDTH:
                c += acc_sum[i] + acc_carry[i]
            out_units.append(c % 10)
            out_tens.append(c // 10)
        assert out_tens[self.columns] == 0
        assert max(out_tens) <= self.p.carry_max
        new_sum = out_units[k:k + WIDTH]
        new_carry = out_tens[k:k + WIDTH]
        drop_sum = out_units[:k]
        drop_carry = out_tens[1:k]
        return new_sum, new_carry, drop_sum, drop_carry

    def run(self, multiplicand, digits, integer, first, last):
        """digits: the multiplier digit register, LSD first; passes first..last-1."""
        k = self.p.k
        acc_sum = [0] * WIDTH
        acc_carry = [0] * WIDTH
        drops = []
        for p in range(first, last):
            chunk = digits[k * p:k * p + k]
            units, tens = self.pre_stage(multiplicand, chunk, integer and p == last - 1)
            acc_sum, acc_carry, ds, dc = self.loop(acc_sum, acc_carry, units, tens)
            drops.append((ds, dc))
        return acc_sum, acc_carry, drops


def resolve(acc_sum, acc_carry, constant=0):
    value = value_of(acc_sum) + value_of(acc_carry) + constant
    assert value < 10 ** WIDTH
    return value


def divide_factor(d, params):
    """F = 2 - D: D at 1e-19, F at 1e-20 as the multiplier digit register and integer bit."""
    low = d % 10 ** 19
    fraction = (10 ** 19 - low) % 10 ** 19
    integer = 1 if (d // 10 ** 19 == 0 or low == 0) else 0
    assert 10 ** 19 * integer + fraction == 2 * 10 ** 19 - d
    b = fraction * 10 * 10 ** (params.kp - 20)
    return digits_of(b, params.kp), integer


def sqrt_factor(d, params):
    """F = (3 - D) / 2: the ten's complement, then five times it one digit down."""
    low = d % 10 ** 19
    fraction = (10 ** 19 - low) % 10 ** 19
    top = 3 - d // 10 ** 19 - (1 if low else 0)
    g = top * 10 ** 19 + fraction
    assert g == 3 * 10 ** 19 - d
    f20 = 5 * g
    integer = f20 // 10 ** 20
    assert integer in (0, 1)
    b = (f20 % 10 ** 20) * 10 ** (params.kp - 20)
    return digits_of(b, params.kp), integer


def seed_digits(seed, params):
    return digits_of(seed * 10 ** (params.k * params.p5 - 5), params.kp)


class Datapath:
    def __init__(self, params):
        self.p = params
        self.num_mul = Multiplier(params)
        self.den_mul = Multiplier(params)

    def step(self, n, d, digits, integer, first, num_only=False):
        p = self.p
        s, c, _ = self.num_mul.run(digits_of(n, WIDTH), digits, integer, first, p.p20)
        n_out = (s, c)
        d_out = None
        if not num_only:
            s, c, _ = self.den_mul.run(digits_of(d, WIDTH), digits, integer, first, p.p20)
            d_out = resolve(s, c)
        return n_out, d_out

    def back(self, multiplicand, q):
        p = self.p
        _, _, drops = self.den_mul.run(digits_of(multiplicand, WIDTH), digits_of(q, p.kp), 0, 0, p.p20)
        low = []
        carry = 0
        for ds, dc in drops:
            value = value_of(ds) + 10 * value_of(dc) + carry
            low += digits_of(value % 10 ** p.k, p.k)
            carry = value // 10 ** p.k
            assert carry <= 1
        return value_of(low[:WIDTH])

    def finish(self, n_acc, reference, multiplicand, is_sqrt):
        s, c = n_acc
        n3 = resolve(s, c)
        q = resolve(s, c, ROUND_CONSTANT) // 100
        assert q < 10 ** QDIGITS
        low = self.back(multiplicand if not is_sqrt else q, q)
        remainder = (reference - low) % 10 ** WIDTH
        negative = remainder >= 5 * 10 ** 19
        zero = remainder == 0
        t = q - 1 if negative else q
        assert 10 ** 16 <= t < 10 ** 17
        return {"n3": n3, "q": q, "t": t, "sticky": not zero, "negative": negative}

    def divide(self, num, den, seed):
        """num, den: integers at 1e-18 (20 digits); seed: 5-digit integer."""
        p = self.p
        digits = seed_digits(seed, p)
        s, c, _ = self.num_mul.run(digits_of(num, WIDTH), digits, 0, 0, p.p5)
        n = resolve(s, c)
        s, c, _ = self.den_mul.run(digits_of(den * 10, WIDTH), digits, 0, 0, p.p5)
        d = resolve(s, c)
        trace = {"n0": n, "d0": d}
        for step in (1, 2):
            digits, integer = divide_factor(d, p)
            (s, c), d = self.step(n, d, digits, integer, p.chop(step))
            n = resolve(s, c)
            trace["n%d" % step] = n
            trace["d%d" % step] = d
        digits, integer = divide_factor(d, p)
        n_acc, _ = self.step(n, d, digits, integer, 0, num_only=True)
        reference = (num % 10 ** 4) * 10 ** 16
        result = self.finish(n_acc, reference, den, False)
        result.update(trace)
        return result

    def sqrt(self, x, seed, odd):
        """x at 1e-18 (m, or 10 m for an odd exponent); seed: 5-digit integer."""
        p = self.p
        digits = seed_digits(seed, p)
        s, c, _ = self.num_mul.run(digits_of(x, WIDTH), digits, 0, 0, p.p5)
        n = resolve(s, c)
        s, c, _ = self.den_mul.run(digits_of(seed * 10 ** 15, WIDTH), digits, 0, 0, p.p5)
        square = resolve(s, c)
        assert square % 10 ** 10 == 0 and square // 10 ** 10 == seed * seed
        square //= 10 ** 10
        shift = p.k * p.p10 - (9 if odd else 10)
        digits = digits_of(square * 10 ** shift, p.kp)
        multiplicand = x if odd else x * 10
        s, c, _ = self.den_mul.run(digits_of(multiplicand, WIDTH), digits, 0, 0, p.p10)
        d = resolve(s, c)
        trace = {"n0": n, "d0": d}
        for step in (1, 2):
            digits, integer = sqrt_factor(d, p)
            (s, c), d = self.step(n, d, digits, integer, p.chop(step))
            n = resolve(s, c)
            s, c, _ = self.den_mul.run(digits_of(d, WIDTH), digits, integer, p.chop(step), p.p20)
            d = resolve(s, c)
            trace["n%d" % step] = n
            trace["d%d" % step] = d
        digits, integer = sqrt_factor(d, p)
        n_acc, _ = self.step(n, d, digits, integer, 0, num_only=True)
        reference = (x % 10 ** 6) * 10 ** 14
        result = self.finish(n_acc, reference, None, True)
        result.update(trace)
        return result


def load_seeds(path):
    seeds = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            word = int(line, 16)
            fields = []
            for shift in (0, 20, 40):
                fields.append(int("%05x" % ((word >> shift) & 0xFFFFF)))
            seeds.append(tuple(fields))
    assert len(seeds) == 1024
    return seeds[:900]


def exact_divide(num, den):
    """T = true quotient truncated to 17 digits (T x 1e-16) and sticky."""
    t, r = divmod(num * 10 ** 16, den)
    return t, r != 0


def exact_sqrt(x):
    from math import isqrt
    scaled = x * 10 ** 14
    t = isqrt(scaled)
    return t, t * t != scaled


def significand(index, rng=None, position=None):
    """A 16-digit significand (at 1e-15) inside table interval index."""
    low = (100 + index) * 10 ** 13
    if position == "low":
        return low
    if position == "high":
        return low + 10 ** 13 - 1
    if position == "mid":
        return low + 5 * 10 ** 12
    return low + rng.randrange(10 ** 13)


def divide_case(dp, seeds, ma, mb):
    """ma, mb: 16-digit significand integers at 1e-15. Returns (model, exact)."""
    num = ma * 1000
    if ma < mb:
        num *= 10
    den = mb * 1000
    index = mb // 10 ** 13 - 100
    result = dp.divide(num, den, seeds[index][0])
    return result, exact_divide(num, den), (num, den, index)


def sqrt_case(dp, seeds, m, odd):
    x = m * 1000 * (10 if odd else 1)
    index = m // 10 ** 13 - 100
    result = dp.sqrt(x, seeds[index][2 if odd else 1], odd)
    return result, exact_sqrt(x), (x, index)


class Tally:
    def __init__(self, name):
        self.name = name
        self.count = 0
        self.plus_one = 0
        self.exact = 0
        self.failures = []
        self.worst = Fraction(0)

    def add(self, result, exact, target):
        self.count += 1
        t, sticky = exact
        if result["q"] == t + 1:
            self.plus_one += 1
        elif result["q"] != t:
            self.failures.append(("q - T = %d" % (result["q"] - t), target))
        if (result["t"], result["sticky"]) != (t, sticky):
            self.failures.append(("T or sticky wrong", target))
        if not sticky:
            self.exact += 1
        error = abs(Fraction(result["n3"], 10 ** 18) - target[-1])
        self.worst = max(self.worst, error)

    def line(self):
        return "%-22s %9d cases  q=T %9d  q=T+1 %8d  exact %7d  max|N3-x| %.3e  failures %d" % (
            self.name, self.count, self.count - self.plus_one, self.plus_one, self.exact,
            float(self.worst), len(self.failures))


def sweep(params, seeds, per_interval, rng):
    dp = Datapath(params)
    tallies = []

    def run_divide(tally, ma, mb):
        result, exact, (num, den, _) = divide_case(dp, seeds, ma, mb)
        tally.add(result, exact, (ma, mb, Fraction(num, den)))

    def run_sqrt(tally, m, odd):
        result, exact, (x, _) = sqrt_case(dp, seeds, m, odd)
        from math import isqrt
        root = Decimal(x).scaleb(-18).sqrt()
        tally.add(result, exact, (m, odd, Fraction(root)))

    ends = Tally("divide interval ends")
    rand = Tally("divide random")
    directed = Tally("divide exact")
    s_ends = Tally("sqrt interval ends")
    s_rand = Tally("sqrt random")
    s_directed = Tally("sqrt perfect squares")
    for index in range(900):
        for position in ("low", "high", "mid"):
            mb = significand(index, position=position)
            for ma in (significand(0, position="low"), significand(899, position="high"),
                       significand(index, position=position), significand(rng.randrange(900), rng)):
                run_divide(ends, ma, mb)
            for odd in (False, True):
                run_sqrt(s_ends, mb, odd)
        for _ in range(per_interval):
            mb = significand(index, rng)
            run_divide(rand, significand(rng.randrange(900), rng), mb)
            run_sqrt(s_rand, significand(index, rng), rng.random() < 0.5)
        # x / x and b m / b
        mb = significand(index, rng)
        run_divide(directed, mb, mb)
        for m in range(1, 10):
            product = mb * m
            ma = product if product < 10 ** 16 else None
            if ma is not None:
                run_divide(directed, ma, mb)
            else:
                if product % 10 == 0:
                    run_divide(directed, product // 10, mb)
    for a, b in ((6, 3), (1, 8), (1, 1), (9, 3), (7, 7)):
        run_divide(directed, a * 10 ** 15, b * 10 ** 15)
    for e in range(0, 54):
        value = 2 ** e
        if value >= 10 ** 16:
            break
        normal = value * 10 ** (16 - len(str(value)))
        run_divide(directed, normal, 10 ** 15)
        run_divide(directed, 10 ** 15, normal)
        run_divide(directed, 3 * 10 ** 15, normal)
    for r in range(1, 100000, 7):
        for square in (r * r,):
            digits = len(str(square))
            m = square * 10 ** (16 - digits)
            run_sqrt(s_directed, m, (digits % 2 == 0))
            run_sqrt(s_directed, m, (digits % 2 == 1))
    for root in (10 ** 8 - 1, 31622776, 99999999, 10 ** 7, 12345678, 31622777):
        square = root * root
        digits = len(str(square))
        m = square * 10 ** (16 - digits)
        odd = digits % 2 == 0
        run_sqrt(s_directed, m, odd)
    tallies = [ends, rand, directed, s_ends, s_rand, s_directed]
    return tallies


def _sqrt_decimal_lower(value):
    return Decimal(value).sqrt() * (1 - Decimal(10) ** -60)


def _sqrt_decimal_upper(value):
    return Decimal(value).sqrt() * (1 + Decimal(10) ** -60)


class Bound:
    """Interval analysis of one seed interval. All quantities are exact fractions,
    except square roots, taken in 80-digit decimals with a relative margin of 1e-60."""

    def __init__(self, params):
        self.p = params
        k = params.k
        drop = Fraction(10 ** k - 1) + Fraction(params.carry_max * (10 ** k - 10), 9)
        # truncation of one multiply, in units of its last kept digit
        self.trunc = drop / (10 ** k - 1)
        self.u_n = Fraction(1, 10 ** 18)
        self.u_d = Fraction(1, 10 ** 19)

    def chop(self, step):
        p = self.p
        first = p.chop(step)
        return Fraction(1, 10 ** (p.kp - p.k * first)) if first else Fraction(0)

    def divide(self, index, seed):
        lo = Fraction(100 + index, 100)
        hi = Fraction(101 + index, 100)
        s = Fraction(seed, 10 ** 5)
        tn = self.trunc * self.u_n
        td = self.trunc * self.u_d
        q_max = Fraction(10)
        # e = 1 - D, D0 = den s - t with 0 <= t < td
        e_lo = 1 - hi * s
        e_hi = 1 - lo * s + td
        eta = max(tn, q_max * td)
        for step in (1, 2):
            d_max = 1 - e_lo
            f_max = 1 + e_hi
            e_abs = max(abs(e_lo), abs(e_hi))
            delta = self.chop(step)
            new_lo = min(e_lo * e_lo, e_hi * e_hi) if e_lo * e_hi > 0 else Fraction(0)
            new_hi = e_abs * e_abs + d_max * delta + td
            eta = eta * f_max + max(tn, q_max * td)
            e_lo, e_hi = new_lo, new_hi
        e_abs = max(abs(e_lo), abs(e_hi))
        f_max = 1 + e_hi
        total = q_max * e_abs * e_abs + eta * f_max + tn
        return total, (e_lo, e_hi)

    def sqrt(self, index, seed, odd):
        scale = 10 if odd else 1
        lo = Fraction(100 + index, 100) * scale
        hi = Fraction(101 + index, 100) * scale
        y = Fraction(seed, 10 ** 5)
        tn = self.trunc * self.u_n
        td = self.trunc * self.u_d
        q_min = Fraction(_sqrt_decimal_lower(Decimal(lo.numerator) / Decimal(lo.denominator)))
        q_max = Fraction(_sqrt_decimal_upper(Decimal(hi.numerator) / Decimal(hi.denominator)))
        e_lo = 1 - hi * y * y
        e_hi = 1 - lo * y * y + td
        n0_min = lo * y - tn
        # rho: N = sqrt(x D) (1 + rho); bound |rho| through the steps
        rho = tn / n0_min + td / (1 - e_hi) / 2 * Fraction(1001, 1000)
        for step in (1, 2):
            delta = self.chop(step)
            e_abs = max(abs(e_lo), abs(e_hi))
            f_max = 1 + e_hi / 2
            f_min = 1 + e_lo / 2 - delta
            d_min = 1 - e_hi
            d_max = 1 - e_lo
            # D' = D F'^2 - t1 F' - t2, F' = F - delta
            new_hi = (Fraction(3, 4) * e_abs * e_abs + Fraction(1, 4) * e_abs ** 3
                      + 2 * delta * f_max * d_max + td * (f_max + 1))
            new_lo = -Fraction(1, 4) * e_abs ** 3
            sigma = td * (f_max + 1) / (d_min * f_min * f_min)
            n_min = q_min * (1 - new_hi) * Fraction(99, 100)
            rho = (1 + rho) * (1 + sigma * Fraction(1001, 1000) / 2) - 1 + tn / n_min
            e_lo, e_hi = new_lo, new_hi
        e_abs = max(abs(e_lo), abs(e_hi))
        # sqrt(1 - e)(1 + e/2) lies in [1 - 3/8 e^2 - e^3/4, 1] for |e| < 0.01
        g_drop = Fraction(3, 8) * e_abs ** 2 + e_abs ** 3 / 4
        f_max = 1 + e_hi / 2
        total = q_max * g_drop + q_max * rho * f_max + tn
        return total, (e_lo, e_hi)


def prove(params, seeds, report=True):
    bound = Bound(params)
    limit = Fraction(1, 2 * 10 ** 16)
    failures = []
    worst = {}
    for index in range(900):
        reciprocal, even, odd = seeds[index]
        cases = (("divide", bound.divide(index, reciprocal)),
                 ("sqrt even", bound.sqrt(index, even, False)),
                 ("sqrt odd", bound.sqrt(index, odd, True)))
        for name, (total, e2) in cases:
            if name not in worst or total > worst[name][0]:
                worst[name] = (total, index, e2)
            if total >= limit:
                failures.append((name, index, float(total)))
    if report:
        print("truncation per multiply < %.4f units of the last kept digit (carry <= %d)"
              % (float(bound.trunc), params.carry_max))
        for name, (total, index, (e_lo, e_hi)) in worst.items():
            print("%-10s worst interval %3d: e2 in [%.3e, %.3e], |N3 - exact| < %.3e = %.3f of half a unit"
                  % (name, index, float(e_lo), float(e_hi), float(total), float(total / limit)))
        for failure in failures[:10]:
            print("BOUND FAILS: %s interval %d: %.3e" % failure)
        print("bound %s over all 900 intervals" % ("FAILS" if failures else "holds"))
    return not failures


def write_vectors(params, seeds, path, count, rng):
    """Unit test vectors, one 64-digit hex word a line:
    sqrt(1) field(1) index(3) num(20) den(20) coeff(17) sticky(1) class(1).
    class 0 exact, 1 inexact with q kept, 2 inexact with q - 1."""
    dp = Datapath(params)
    lines = ["// generated by model/datapath.py vectors (k = %d): "
             "sqrt field index num den coeff sticky class" % params.k]

    def emit(is_sqrt, field, index, num, den, result, exact):
        assert (result["t"], result["sticky"]) == exact
        kind = 2 if result["negative"] else (1 if exact[1] else 0)
        lines.append("%x%x%03d%020d%020d%017d%x%x" % (is_sqrt, field, index, num, den,
                                                     exact[0], exact[1], kind))

    def divide(ma, mb):
        result, exact, (num, den, index) = divide_case(dp, seeds, ma, mb)
        emit(0, 0, index, num, den, result, exact)

    def root(m, odd):
        result, exact, (x, index) = sqrt_case(dp, seeds, m, odd)
        emit(1, 2 if odd else 1, index, x, x, result, exact)

    for a, b in ((6, 3), (1, 8), (1, 1), (9, 3), (7, 7), (2, 1), (1, 3), (2, 3)):
        divide(a * 10 ** 15, b * 10 ** 15)
    for e in range(0, 54, 5):
        value = 2 ** e
        normal = value * 10 ** (16 - len(str(value)))
        divide(normal, 10 ** 15)
        divide(10 ** 15, normal)
    for index in (0, 1, 99, 100, 449, 450, 898, 899):
        for position in ("low", "high"):
            mb = significand(index, position=position)
            divide(mb, mb)
            divide(significand(899, position="high"), mb)
            divide(significand(0, position="low"), mb)
            root(mb, False)
            root(mb, True)
    for r in (1, 2, 3, 4, 7, 9, 31622776, 99999999, 12345678, 31622777):
        square = r * r
        digits = len(str(square))
        root(square * 10 ** (16 - digits), digits % 2 == 0)
    for index in range(900):
        mb = significand(index, rng)
        for m in (rng.randrange(1, 10),):
            if mb * m < 10 ** 16:
                divide(mb * m, mb)
        divide(significand(rng.randrange(900), rng), mb)
        root(significand(index, rng), rng.random() < 0.5)
    while len(lines) < count + 1:
        mb = significand(rng.randrange(900), rng)
        kind = rng.randrange(4)
        if kind == 0:
            m = rng.randrange(1, 10)
            if mb * m >= 10 ** 16:
                continue
            divide(mb * m, mb)
        elif kind == 1:
            divide(significand(rng.randrange(900), rng), mb)
        elif kind == 2:
            root(mb, rng.random() < 0.5)
        else:
            r = rng.randrange(10 ** 7, 10 ** 8)
            square = r * r
            digits = len(str(square))
            root(square * 10 ** (16 - digits), digits % 2 == 0)
    lines.append("f" * 64)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines) - 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("sweep", "bound", "all", "vectors"))
    parser.add_argument("output", nargs="?")
    parser.add_argument("-k", type=int, default=6)
    parser.add_argument("--table", default=os.path.join(HERE, "seed_table.hex"))
    parser.add_argument("--per-interval", type=int, default=8)
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", metavar="INDEX=VALUE",
                        help="replace the reciprocal seed of one interval, to see the checks fail")
    args = parser.parse_args()
    params = Params(args.k)
    seeds = load_seeds(args.table)
    if args.corrupt:
        index, value = (int(v) for v in args.corrupt.split("="))
        seeds[index] = (value,) + tuple(seeds[index][1:])
    rng = random.Random(args.seed)
    ok = True
    if args.command == "vectors":
        n = write_vectors(params, seeds, args.output, args.count, rng)
        print("wrote %d vectors to %s" % (n, args.output))
        return 0
    print("k = %d: passes seed %d, seed square %d, step %d (steps 1 and 2 from pass %d and %d)"
          % (params.k, params.p5, params.p10, params.p20, params.first_pass[0], params.first_pass[1]))
    if args.command in ("bound", "all"):
        ok &= prove(params, seeds)
    if args.command in ("sweep", "all"):
        try:
            tallies = sweep(params, seeds, args.per_interval, rng)
        except AssertionError as error:
            print("SWEEP FAILS: model assertion %r" % (error,))
            return 1
        for tally in tallies:
            print(tally.line())
            for failure in tally.failures[:5]:
                print("  FAIL %s %r" % failure)
            ok &= not tally.failures
        print("sweep %s" % ("passes" if ok else "FAILS"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
