Reference model
---------------

The reference model gives the exact result word and flags of every
operation, and the test vectors are written from it. It is plain Python 3
(3.11) with the standard library only, in ``model/``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``dpd.py``
     - DPD decimal64 encode and decode
   * - ``ddsu_model.py``
     - divide and square root of two words in a given ``iss_rm``
   * - ``vectors.py``
     - writes ``tests/cases/*.hex``
   * - ``test_model.py``
     - known answers, cross-checks and a check that the vector files are
       current

Division
~~~~~~~~

A divide is done by Python's ``decimal`` module, with
``Context(prec=16, Emax=384, Emin=-383, clamp=1)``, no traps, and the
rounding of the table below. ``compute``, ``divide`` and ``square_root``
take a mode set, ``RELEASED_MODES`` (the default) for releases 1.0 to 1.5
or ``ALL_MODES`` from release 1.6. The module gives the preferred
exponent, the clamp, subnormal rounding and every special case as the
General Decimal Arithmetic specification defines them. Its signals are
mapped to ``res_flags`` as follows. Clamped, Rounded and Subnormal set no
flag. The module raises Underflow only for a result that is both subnormal and
inexact, and it detects a subnormal result before rounding, so a result
that rounds up to 1E-383 still raises underflow.

.. list-table::
   :header-rows: 1

   * - ``iss_rm``
     - ``RELEASED_MODES``
     - ``ALL_MODES``
   * - 0
     - ``ROUND_HALF_EVEN``
     - ``ROUND_HALF_EVEN``
   * - 1
     - ``ROUND_DOWN``
     - ``ROUND_DOWN``
   * - 2
     - ``ROUND_CEILING``
     - ``ROUND_CEILING``
   * - 3
     - ``ROUND_FLOOR``
     - ``ROUND_FLOOR``
   * - 4
     - ``ROUND_HALF_UP`` (ties away from zero)
     - ``ROUND_HALF_UP`` (ties away from zero)
   * - 5
     - ``ROUND_HALF_EVEN``
     - ``ROUND_HALF_DOWN``
   * - 6
     - ``ROUND_HALF_EVEN``
     - ``ROUND_UP``
   * - 7
     - ``ROUND_HALF_EVEN``
     - ``ROUND_05UP``

.. list-table::
   :header-rows: 1

   * - signal
     - flag
   * - InvalidOperation, including DivisionUndefined
     - invalid (bit 4)
   * - DivisionByZero
     - division by zero (bit 3)
   * - Overflow
     - overflow (bit 2)
   * - Underflow
     - underflow (bit 1)
   * - Inexact
     - inexact (bit 0)

Note that the module orders NaN operands by kind before position. A
signalling NaN in either operand wins over a quiet NaN, and only between
two NaNs of the same kind does ``iss_op_a`` win. So a quiet NaN over a
signalling NaN returns the divisor's payload, quieted, with invalid. The
default NaN of an invalid operation is positive with no payload. A finite
number over an infinity gives a zero of exponent -398.

Square root
~~~~~~~~~~~

The square root is the model's own code and the one departure from the
General Decimal Arithmetic specification, which rounds a square root
half-even in every mode. The radicand ``c x 10^e`` is written as
``s x 100^f``, where ``f`` is ``floor(e/2)`` less a shift that gives ``s``
31 or 32 digits. The integer square root ``r`` of ``s`` then has exactly 16
digits, and ``s - r^2`` is its remainder. A zero remainder is an exact
result, whose trailing zeros are removed until the exponent reaches
``floor(e/2)``. Otherwise the result is inexact and is rounded in the mode
that the table above gives: up toward positive infinity and in round-up,
down toward zero or negative infinity, up in round-05up when the last
digit of ``r`` is 0 or 5 and down otherwise, and in the three nearest
modes (half-even, half-up and half-down) up when the remainder exceeds
``r``. A root is never halfway between two 16-digit numbers, because
``(r + 1/2)^2`` is not an integer, so the three nearest modes always agree.

Every root of a decimal64 number lies between 1E-199 and 1E+193, so a
square root never overflows, underflows or needs the clamp. Special
operands follow the module: a NaN keeps its sign and payload, a signalling
NaN is quieted and raises invalid, the root of a zero is that zero with
exponent ``floor(e/2)`` (so the root of -0 is -0), the root of +inf is
+inf, and the root of any other negative number is the default NaN with
invalid.

In ties-to-even the rule above must agree with the module exactly, and
``test_model.py`` compares the two on 20,000 random radicands (NaNs, zeros,
negatives, perfect squares and random 64-bit words included). The other
four modes are compared with a 40-digit root rounded once by the module.

DPD
~~~

``dpd.py`` decodes the combination field, the exponent continuation and
the five declets itself. The 24 non-canonical declets (both leading bits
ignored when all three digits are 8 or 9) decode to the value of their
canonical forms. An infinity ignores every bit below its combination field,
and a NaN ignores its exponent continuation except the signalling bit.
Every word the model writes is canonical, with those ignored bits zero.

Test vectors
------------

``model/vectors.py`` writes the files below into ``tests/cases/`` from
fixed seeds, so a rerun gives the same bytes. Each line is one vector of 52
hex digits, read by the testbench with ``$readmemh``:

.. list-table::
   :header-rows: 1

   * - digits
     - field
   * - 16
     - ``iss_op_a``, DPD
   * - 16
     - ``iss_op_b``, DPD, 0 for a square root
   * - 1
     - ``iss_sqrt``, F on the closing line of all F
   * - 1
     - ``iss_rm``, 0 to 7
   * - 16
     - ``res_data``, DPD
   * - 2
     - ``res_flags`` in the low five bits

The first line of each file is a comment naming the generator.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - file
     - vectors
     - contents
   * - ``random.hex``
     - 1,600
     - random divides and square roots in all eight ``iss_rm`` values,
       mostly with exponents within 40 of zero and a quarter over the whole
       range, with zeros and non-canonical declets mixed in
   * - ``special.hex``
     - 945
     - every pair of 27 special operands (signed zeros of several
       exponents, infinities, NaNs and signalling NaNs with payloads and
       with ignored bits set, the largest and smallest numbers,
       non-canonical declets), and the square root of each in all eight
       ``iss_rm`` values
   * - ``exact.hex``
     - 3,101
     - exact quotients: ``x/x`` with a divisor in every one of the 900 seed
       intervals, ``b*m/b`` for m from 1 to 9, 6/3, 1/8,
       3.236360995016268/1.078786998338756, powers of two, exact quotients
       of many digits, and quotients that are exact ties at digit 17 or
       lie just above or below a ...5 boundary there, in all five modes;
       then zero-remainder quotients that the final rounding still cuts,
       in all eight ``iss_rm`` values and both signs (see below)
   * - ``range.hex``
     - 756
     - overflow in every mode and sign, the largest finite results,
       fold-down of large exponents, zeros whose exponents are clamped,
       subnormal and tiny results, results that round to 1E-383 or to
       zero, and square roots at both ends of the range
   * - ``sqrt.hex``
     - 1,518
     - square roots of 2, 3, 5 and 10 in several spellings and all eight
       ``iss_rm`` values, 150 perfect squares in all five modes, and 640
       random radicands
   * - ``workload.hex``
     - 128
     - divides of 16-digit normal operands, for the throughput run

The near-tie quotients are built, not searched for. For a divisor ``d``
prime to 10 the 17-digit boundary ``t = 10k + 5`` is chosen so that
``t d`` is within 25 of a multiple of 10^16, and the dividend is that
multiple divided by 10^16. The quotient then lies less than 1E-13 of a
unit of digit 17 from the boundary.

A zero remainder does not make a result exact when the rounding drops a
nonzero digit, so the last part of ``exact.hex`` holds such quotients:
2000000000000001 / 2.0 and 3E-398 / 2, quotients of exactly 17 digits
whose preferred exponent would otherwise let a trailing zero be dropped,
17-digit quotients whose rounding carries into the leading digit, tiny
results cut at exponent -398 with every round digit, exact results on the
subnormal grid (no flags), and results at both exponent limits. The
generator checks with exact fractions that each quotient is exact. A
divide of 16-digit operands can give only 2, 4, 5, 6 or 8 as the 17th
digit of an exact quotient, and no such quotient carries out of 16 nines.
An exact square root has at most 8 significant digits, so no exact root is
cut by rounding.

Commands
~~~~~~~~

.. code-block:: sh

   python3 model/vectors.py                       # rewrite tests/cases/*.hex
   python3 model/vectors.py --show tests/cases/exact.hex
   python3 model/test_model.py                    # exits 1 on any failure
   python3 model/test_model.py --alter            # must fail on the 1/3 answer

``--show`` prints each vector as numbers with its index, for reading a
testbench failure. ``--alter`` swaps in a wrong expected result for 1/3,
so the self-test can be seen to fail, and ``--cases`` points the file
check at another folder. The self-test takes about ten seconds.
