Numerics
--------

The iteration works on BCD digit vectors of fixed width. Every product is
formed by ``ddsu_mul`` from a stationary 20-digit multiplicand and a
multiplier read from the slot's digit register, ``k`` digits
(``DIGITS_PER_PASS``) a pass, least significant first. The accumulator
keeps 20 digits in carry-save form and drops ``k`` digits a pass, so every
product except the multiply-back is truncated. ``model/datapath.py`` models
each of these registers and truncation points digit by digit, and the unit
testbench checks the RTL against it.

Number formats
~~~~~~~~~~~~~~

Values are held as integers of 20 digits (``unp_num`` and ``unp_den`` as
given by the unpack unit) scaled by a fixed power of ten.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - quantity
     - scale
     - range and use
   * - ``num``, ``x``
     - 1e-18
     - [1, 100): the dividend significand, times 10 where ``ma < mb``, or
       the radicand ``m`` or ``10 m``
   * - ``den``
     - 1e-18
     - [1, 10): the divisor significand, kept for the multiply-back
   * - N
     - 1e-18
     - the numerator, converging to ``q`` in [1, 10). Two guard digits
       below digit 17 of ``q``
   * - D
     - 1e-19
     - the denominator, converging to 1. The divisor enters as ``10 den``,
       and the radicand as ``10 x`` for an even exponent or ``x`` for an
       odd one
   * - F
     - 1e-20
     - the factor, 20 fraction digits and an integer digit of 0 or 1
   * - q
     - 1e-16
     - 18 digits: N3 rounded to 17 digits, 10.0 at most
   * - seed
     - 1e-5
     - 5 digits read as 0.ddddd

The digit register of a slot holds the current multiplier string ``B``
(``k P20`` digits and an integer bit, ``P20 = ceil(20/k)``). It is the seed
``s x 10^(k P5)`` for the seed multiply (``P5 = ceil(5/k)`` passes), the
seed square for the second square-root seed multiply, the factor
``F x 10^(k P20)`` for a step, and ``q`` for the multiply-back. A product
leaves the accumulator as ``M B / 10^(k P)`` truncated, so the scale of the
multiplicand is kept.

Multiplier
~~~~~~~~~~

Each multiplier digit ``d`` is split into ``a + b`` with ``a`` in
{0, 1, 4, 5} and ``b`` in {0, 1, 2, 4} (for example 3 = 1 + 2, 8 = 4 + 4,
9 = 5 + 4). The multiples 2M, 4M and 5M are formed from the multiplicand
digit by digit without carry propagation. 2M is formed from the operand
when the multiply is loaded and held beside the multiplicand in
``multiplicand_double``, so 4M is one doubling of a register. The select
stage decodes the ``k`` digits of a pass into one-hot selects (six bits a
digit, plus the integer bit in the last pass of a step) and registers them.
Each multiplier has its own copy of these registers, loaded with the same
values (``select_a``, ``select_b`` and ``select_integer`` for the numerator,
``select_a_den``, ``select_b_den`` and ``select_integer_den`` for the
denominator), which halves the load on each. The multiple stage adds the
``2k + 1`` selected digits of each column and registers the column sum as a
units digit and a tens value. The accumulate loop adds, per column, the
accumulator sum digit, its carry, and the two registered values of the
multiple stage, then keeps the units and passes the tens one column up.
Only this add and the ``k``-digit shift sit in the one-cycle loop.

The multiple stage column is at most 9 (2k + 1) = 117 at ``k = 6``, so its
tens value is at most 11 and is held in four bits. A loop column is then at
most 9 + c + 9 + 11, and by induction the loop carry ``c`` never exceeds 3
(2 at ``k`` = 2 to 5), which fits the two carry vectors of the accumulator,
of weights 1 and 2.

Each pass drops the units of its ``k`` low columns and the tens of the
lowest ``k - 1``. A truncated product is therefore ``M B / 10^(kP) - t``
with 0 <= t < c_k units of its last digit, where
c_k = 1 + c_max (10^k - 10) / (9 (10^k - 1)) with c_max the carry bound.
That is 1.3333 at ``k = 6`` and 1.2220 at ``k = 4``. The resolve
adds the sum and carry vectors with a prefix carry network. It adds 50
units of 1e-18 (half a unit of digit 17) in the last step, so that ``q`` is
N3 rounded to 17 digits.

``tests/units/mul_tb.sv`` (``make unit-mul``) drives one ``ddsu_mul`` with
the load and select timing of the iteration unit, but with freely chosen
digits: random digits, all nines, a top multiplicand digit of 9 with a
multiplier of 1.9 or more, operands near 1 and seeds, back to back and with
idle cycles between multiplies. After every pass the dropped digits and the
accumulator are compared with a model of the column sums and the loop.
After every multiply their value is compared with the exact product modulo
10^(20 + k P), and the dropped part is held below ``c_k`` units. The bench
finds the largest total of each column by dynamic programming over the
multiplicand digits, and fails unless every column reached it and set every
bit up to its top bit. At ``k = 6`` the largest total is 117 in columns 6
to 19 and 16 in column 25, which needs digit 19 of the multiplicand at 9, a
top multiplier digit of 9 in the last pass and the integer bit. The bench
passes at ``k`` = 2 to 6 in the simulator (9,160 multiplies in about two
seconds at ``k = 6``) and at ``k = 6`` in Verilator. With bit 4 of the
column 25 total forced to 0 where its units digit is formed, it fails on
the 640 multiplies that reach 16 there.

Seed table
~~~~~~~~~~

The word at address ``i`` serves significands in [(100 + i)/100,
(101 + i)/100). Its three fields are the values at the interval midpoint
``c = (100.5 + i)/100``, rounded half-even to five digits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - 1 / c
   * - 39:20
     - 1 / sqrt(c), for an even exponent
   * - 59:40
     - 1 / sqrt(10 c), for an odd exponent
   * - 63:60
     - 0

Each field is five BCD digits read as 0.ddddd. Addresses 900 to 1023 hold
0. The midpoint is the minimax choice for the relative error of ``m s`` and
of ``x s^2`` over the interval. ``model/seed_table.py`` writes the image
``model/seed_table.hex`` (1,024 lines of 16 hex digits).

Iteration
~~~~~~~~~

Division uses N = num s, D = 10 den s, then three steps with
F = 2 - D, N' = N F, D' = D F. The factor is the ten's complement of D,
formed exactly. Steps 1 and 2 use it chopped to at least 8 and 12
fraction digits, because the error of a factor only slows the convergence
and does not disturb N/D. A chop falls on a pass boundary, so at ``k = 6``
both steps start at pass 2 and use 12 fraction digits (passes 2 to 3).
Step 3 uses all of it and forms N3 only.

Square root uses N = x Y and D = x Y^2, where Y * Y is formed exactly on
the denominator multiplier while the numerator multiplier forms x Y, and
x Y^2 follows from it in ``ceil(10/k)`` passes. Each step forms
F = (3 - D)/2 as five times the ten's complement of D, one digit finer,
then N' = N F and D F together, then D' = (D F) F on the denominator
multiplier alone. Steps 1 and 2 chop F as for division.

Error bound
~~~~~~~~~~~

The remainder check needs abs(N3 - exact) < 0.5e-16, half a unit of digit 17.
Then N3 + 0.5e-16 lies strictly between the exact result and the exact
result plus 1e-16, so ``q`` is the true truncation ``T`` or ``T + 1``. The
bound is proved for each of the 900 table intervals by interval arithmetic
on exact rationals (square roots are taken to 80 digits with a relative
margin of 1e-60). Let u_N = 1e-18, u_D = 1e-19, ``c = c_k``, and [lo, hi)
the interval.

Division. Write e_j = 1 - D_j and h_j = N_j - q D_j with q = num/den < 10.
After the seed multiply e_0 lies in [1 - hi s, 1 - lo s + c u_D] and
abs(h_0) < max(c u_N, q c u_D). With F'_j = 2 - D_j - d_j, where
0 <= d_j < 1e-8, 1e-12 and 0 for steps 1, 2 and 3:

* D_(j+1) = D_j F'_j - t gives e_(j+1) = e_j^2 + D_j d_j + t, with
  0 <= t < c u_D.
* N_(j+1) = N_j F'_j - t' gives h_(j+1) = h_j F'_j + q t - t', so
  abs(h_(j+1)) < abs(h_j) max F' + max(c u_N, q c u_D).
* N3 - q = -q e_2^2 + h_2 F_3 - t', so
  abs(N3 - q) < 10 max e_2^2 + max abs(h_2) max F_3 + c u_N.

Square root. Write N_j = sqrt(x D_j) (1 + r_j) and q = sqrt(x), which lies
in [sqrt(lo), sqrt(hi)] (times 10 for odd exponents). After the seed
multiplies abs(r_0) < c u_N / min N_0 + 1.001 c u_D / (2 min D_0). For a step
with F' = (3 - D)/2 - d and the truncations t_1 of D F' and t_2 of
(D F') F':

* e' = 1 - D' lies in [-abs(e)^3/4, 3/4 e^2 + abs(e)^3/4 + 2 D F d + c u_D (F' + 1)].
* with s = c u_D (F' + 1) / (D F'^2),
  abs(r') < (1 + abs(r))(1 + 1.001 s/2) - 1 + c u_N / sqrt(x D').
* N3 = q g(e_2) (1 + r_2) - t' with g(e) = sqrt(1 - e)(1 + e/2) in
  [1 - 3/8 e^2 - abs(e)^3/4, 1], so
  abs(N3 - q) < max q (3/8 e_2^2 + abs(e_2)^3/4) + max q abs(r_2) max F_3 + c u_N.

``python3 model/datapath.py bound`` evaluates these for every interval and
exits non-zero when any bound reaches 0.5e-16. At ``k = 6`` it gives:

.. code-block:: text

   $ python3 model/datapath.py bound -k 6
   k = 6: passes seed 1, seed square 2, step 4 (steps 1 and 2 from pass 2 and 2)
   truncation per multiply < 1.3333 units of the last kept digit (carry <= 3)
   divide     worst interval   0: e2 in [0.000e+00, 6.161e-10], |N3 - exact| < 9.135e-18 = 0.183 of half a unit
   sqrt even  worst interval 899: e2 in [-2.090e-21, 2.031e-12], |N3 - exact| < 6.418e-18 = 0.128 of half a unit
   sqrt odd   worst interval 899: e2 in [-4.928e-21, 2.055e-12], |N3 - exact| < 8.701e-18 = 0.174 of half a unit
   bound holds over all 900 intervals

The bound also holds at ``k`` = 2, 3, 4 and 5 (``-k N``), with at most
0.174 of half a unit. With the reciprocal at address 417 replaced by
0.50000 (``-k 6 --corrupt 417=50000``) the check reports
``BOUND FAILS: divide interval 417`` and exits with 1.

Sweep
~~~~~

``python3 model/datapath.py sweep`` runs the digit model over every
interval: both ends and the midpoint of each interval as divisor and as
radicand (with four dividends each), eight random divisors and radicands
an interval, x/x and b m/b for m = 1 to 9 in every interval, 6/3, 1/8,
powers of two and perfect squares. It compares ``T`` and the sticky bit
with exact integer arithmetic and counts how often ``q`` is ``T + 1``. At
``k = 6``:

.. code-block:: text

   $ python3 model/datapath.py sweep -k 6
   k = 6: passes seed 1, seed square 2, step 4 (steps 1 and 2 from pass 2 and 2)
   divide interval ends       10800 cases  q=T      6962  q=T+1     3838  exact    2847  max|N3-x| 5.960e-18  failures 0
   divide random               7200 cases  q=T      3682  q=T+1     3518  exact       0  max|N3-x| 3.602e-18  failures 0
   divide exact                4085 cases  q=T      4051  q=T+1       34  exact    4026  max|N3-x| 6.000e-18  failures 0
   sqrt interval ends          5400 cases  q=T      2778  q=T+1     2622  exact      35  max|N3-x| 3.607e-18  failures 0
   sqrt random                 7200 cases  q=T      3637  q=T+1     3563  exact       0  max|N3-x| 3.688e-18  failures 0
   sqrt perfect squares       28578 cases  q=T     21533  q=T+1     7045  exact   14292  max|N3-x| 2.889e-18  failures 0
   sweep passes

No case gives ``q`` outside {T, T + 1}, and the largest error of N3 stays
at or below 6e-18, an order of magnitude inside half a unit. With the
corrupted seed above (``sweep -k 6 --corrupt 417=50000``) the sweep stops
on the model's own range check (``SWEEP FAILS``) and exits with 1. Many
exact quotients give ``q = T`` with N3 just below the quotient, and some give
``q = T + 1`` with N3 just above it, so both corrections are needed.

Remainder check
~~~~~~~~~~~~~~~

The multiply-back forms ``q D`` on the denominator multiplier: ``q`` times
``den`` for a divide and ``q`` times ``q`` for a square root, in ``P20``
passes with nothing chopped. The digits that each pass shifts out are
added by a ``k``-digit adder with a carry kept from pass to pass, giving
the exact low 20 digits of the product in ``product_low``. With ``Q`` and
the operands as integers, the remainder is

* divide: R = num x 10^16 - Q den, abs(R) < den x 1e-16 x 10^34 < 1e19
* square root: R = x x 10^14 - Q^2, abs(R) < 2e17

so its low 20 digits decide it. The slot's record holds the low 6 digits
of ``num`` in ``reference_0`` or ``reference_1``. When the last pass of the
multiply-back arrives, ``ddsu_rem`` loads them into ``a_reference`` already
placed for the operation: the last 4 digits of ``num`` as digits 16 to 19 of
the reference for a divide, the last 6 of ``x`` as digits 14 to 19 for a
square root. Digits 0 to 13 of the reference are zero, so the operation
bit is off the sign path.

The remainder modulo 1e20 is the reference less the low product. Its sign
is formed in stage a:

* The borrow out of digits 0 to 13 is 1 when any of those low product
  digits is not zero, a single OR.
* A 5-digit borrow lookahead over digits 14 to 18 gives the borrow into
  digit 19.
* Digit 19 of the difference is formed for both borrows and one is
  selected. A top digit of 5 or more means R < 0, because abs(R) stays
  below 1e19.

R = 0 when low product digits 0 to 13 are zero and digits 14 to 19 equal
``a_reference``. In the same stage each group of three digits of ``q``
(digits 0 to 2, 3 to 5 and so on) is decremented as if a borrow reached
it, and each group's all-zero bit is formed. Stage b registers these as
``b_quotient_less`` and ``b_group_zero`` with ``q``, the sign and the zero
bit. After stage b a group takes its digits from ``b_quotient_less`` when
R < 0 and every group below it is zero, otherwise from ``b_quotient``. So
neither stage holds the whole 17-digit borrow chain.

.. list-table:: remainder outcome
   :header-rows: 1
   :widths: 30 35 35

   * - remainder
     - ``rnd_coeff``
     - ``rnd_sticky``
   * - R < 0
     - ``q - 1``
     - 1
   * - R = 0
     - ``q``
     - 0
   * - R > 0
     - ``q``
     - 1

``q = 10.0`` is only possible with R < 0, so ``rnd_coeff`` always holds 17
digits and the top digit of ``q`` is never needed after stage a.

``tests/units/rem_tb.sv`` (``make unit-rem``) drives one ``ddsu_rem`` with
the grant, pass and record timing of the iteration unit, granting only
while ``back_allowed`` is high. Each of its 6,000 records takes a random
``q``, half of them with up to 16 trailing zeros, a remainder below, at or
above zero with a magnitude up to 1e19 - 1, and a low product that gives that
remainder, split into passes with a random carry of 0 to 3 into each of
digits 1 to ``k - 1``. The multiplier never drops a carry above 2 (a
dropped column adds at most 9 + 7 + 9 + 3), but the bench checks the whole
range that the two carry bits can hold. ``rnd_coeff``,
``rnd_sticky`` and the carried fields are compared with the table above,
under ``rnd_ready`` low in 30%, 0% and 70% of cycles, and a record must
not change while it waits. The bench fails unless every digit and carry
pair reached every pass position whose carry lands in the low 20 digits,
and ``q - 1`` borrowed into each of the five upper groups. It fails on
copies of ``ddsu_rem`` that never borrow into group 5 (155 records) or take
``at_least_7`` as 1 in the carry rule of digit 5 (900 records).

The iteration unit test (``make unit-iter``) also runs eleven directed
divides from ``tests/units/iter_directed.py``, with ``q`` checked on the
multiply-back against the model's ``q``: five whose ``q - 1`` borrows
through 3, 6, 9, 12 and 15 trailing zeros, and five by 1.000122, whose
``D0`` has digits 0 to 7 at zero and digit 8 at 4, with N3 one or two units
of 1e-18 below the rounding point of ``q``. A copy of ``ddsu_iter`` that
reads digit 8 without its bit 2 in the complement's zero chain adds 1e-10
to F1. The iteration absorbs that, so ``T`` stays exact, but ``q`` of all
five divides by 1.000122 comes out one too high and the run fails.

Column registers
~~~~~~~~~~~~~~~~

The slice script (``flow/slice.tcl``) places the registers below. Every one
is a vector of whole digits, digit 0 least significant, and digit ``i`` of
each is placed in column ``i``. The registers of ``ddsu_mul`` exist in both
``u_iter.u_mul_num`` and ``u_iter.u_mul_den``. Digit counts in parentheses
are for ``k = 6``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 12 26

   * - module
     - register
     - bits a digit
     - digits
     - contents
   * - ``ddsu_mul``
     - ``multiplicand``
     - 4
     - 20
     - stationary multiplicand
   * - ``ddsu_mul``
     - ``multiplicand_double``
     - 4
     - 21
     - twice the multiplicand, registered at load
   * - ``ddsu_mul``
     - ``partial_sum``, ``partial_carry``
     - 4
     - 20
     - multiple stage, columns ``k`` to ``k + 19``
   * - ``ddsu_mul``
     - ``partial_sum_low``
     - 4
     - k (6)
     - multiple stage, columns 0 to ``k - 1``
   * - ``ddsu_mul``
     - ``partial_carry_low``
     - 4
     - k - 1 (5)
     - tens into columns 1 to ``k - 1``
   * - ``ddsu_mul``
     - ``accumulator_sum``
     - 4
     - 20
     - accumulator
   * - ``ddsu_mul``
     - ``accumulator_carry_low``, ``accumulator_carry_high``
     - 1
     - 20
     - accumulator carry, weights 1 and 2
   * - ``ddsu_mul``
     - ``drop_sum``
     - 4
     - k (6)
     - digits shifted out
   * - ``ddsu_mul``
     - ``drop_carry_low``, ``drop_carry_high``
     - 1
     - k - 1 (5)
     - carries shifted out, into columns 1 to ``k - 1``
   * - ``ddsu_iter``
     - ``numerator_0``, ``numerator_1``
     - 4
     - 20
     - N of slots 0 and 1
   * - ``ddsu_iter``
     - ``denominator_0``, ``denominator_1``
     - 4
     - 20
     - D of slots 0 and 1
   * - ``ddsu_iter``
     - ``divisor_0``, ``divisor_1``
     - 4
     - 20
     - ``den`` for the multiply-back
   * - ``ddsu_iter``
     - ``factor_0``, ``factor_1``
     - 4
     - k P20 (24)
     - digit register: seed, seed square, F or ``q``
   * - ``ddsu_iter``
     - ``reference_0``, ``reference_1``
     - 4
     - 6
     - low digits of ``num``
   * - ``ddsu_rem``
     - ``product_low``
     - 4
     - k P20 (24)
     - exact low digits of ``q D``
   * - ``ddsu_rem``
     - ``a_quotient``
     - 4
     - 18
     - ``q``
   * - ``ddsu_rem``
     - ``a_reference``
     - 4
     - 6
     - low digits of ``num``, placed for divide or square root
   * - ``ddsu_rem``
     - ``b_quotient``, ``b_quotient_less``
     - 4
     - 17
     - ``q`` and ``q - 1`` in groups of three digits
   * - ``ddsu_rem``
     - ``rnd_coeff``
     - 4
     - 17
     - ``T``

Synthesis removes the bits that feed nothing, and the script places only
what the netlist holds. In ``u_iter.u_mul_num`` the dropped digits are not
used, so its drop registers go and only digit 5 of ``partial_sum_low`` and
digit 4 of ``partial_carry_low`` remain. The top digit of ``a_quotient``
goes as well. At ``k = 6`` the script placed 1,918 registers before the
doubled multiplicand joined its table (run 03). The select registers fan
out to every column, so they are not in the table and are left to the
placer.

The pass adder of ``ddsu_rem`` takes the ``k`` dropped digits from columns
0 to ``k - 1`` and writes them into digits ``k P20 - k`` and up of
``product_low``, which shifts them down by ``k`` digits a pass. That is
the only bundle that crosses the columns.
