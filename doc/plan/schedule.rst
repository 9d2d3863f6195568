Schedule
--------

An operation holds one of the two slots from its acceptance until its
multiply-back has issued its last pass. Both multipliers take their
selects from one select stage, which loads the same values into each
multiplier's copy of the select registers, so they work as one resource
that serves one multiply of one slot at a time. From release 1.7, when
both slots wait for it, the slot accepted first goes first. Compare,
correction and pack follow in their own pipeline after the slot is
released. ``model/schedule.py`` is a cycle model of this control path,
register by register, and the RTL matches its cycle counts exactly. Cycle
``n`` below is the cycle that starts at rising edge ``n``, and an
operation is accepted at edge 0.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - cycles
     - work
   * - ``ddsu_issue``
     - 1
     - input register, ``acc_valid`` in cycle 0
   * - ``ddsu_unpack``
     - 2
     - ``unp_valid`` in cycle 2, taken into the slot at edge 3
   * - ``ddsu_seed``
     - 3
     - ``seed_valid`` in cycle 5, written to the digit register at edge 6
   * - ``ddsu_iter``
     - per multiply P + 2
     - select stage, multiple stage, accumulate loop (one pass a cycle),
       then resolve
   * - ``ddsu_rem``
     - 3 after the last pass
     - low product complete, remainder sign and zero, corrected ``T``
   * - ``ddsu_pack``
     - 3
     - ``res_valid`` three cycles after ``rnd_valid`` and ``rnd_ready``

A multiply of P passes granted at edge G loads the multiplicands and the
first selects at edge G. Its passes leave the select stage at edges G to
G + P - 1, the multiple stage one edge later and the accumulator two edges
later. The resolve writes N, D or the digit register at edge G + P + 2,
and the slot may be granted again in that cycle, for edge G + P + 3. The
factor is formed in that same cycle from the resolved D and written to
the digit register at edge G + P + 3, and a grant in that cycle takes its
first selects straight from the factor logic. A new multiply may be
granted for edge G + P whenever the select stage finishes an operation.

A multiply-back granted at edge G pulses ``slot_release`` in cycle G + P.
The issue unit frees the slot at the next edge, so a new operation can be
accepted at edge G + P + 2. The low product is complete at edge G + P + 2,
the remainder sign and zero are registered at G + P + 3, and ``rnd_valid``
rises in cycle G + P + 4. A multiply-back is granted only while fewer than
two records are in ``ddsu_rem``, so its three stages never overrun when
``rnd_ready`` is held low.

Operations
~~~~~~~~~~

With P5 = ceil(5/k), P10 = ceil(10/k) and P20 = ceil(20/k), a divide
makes these multiplies in order. Steps 1 and 2 start at a later pass
because their factors are chopped (see Numerics).

.. list-table::
   :header-rows: 1
   :widths: 26 26 16 32

   * - multiply
     - multipliers
     - passes at k = 6
     - result
   * - seed
     - both
     - 1 (0)
     - N0, D0, then F1
   * - step 1
     - both
     - 2 (2 to 3)
     - N1, D1, then F2
   * - step 2
     - both
     - 2 (2 to 3)
     - N2, D2, then F3
   * - step 3
     - numerator
     - 4 (0 to 3)
     - ``q`` = N3 rounded
   * - multiply-back
     - denominator
     - 4 (0 to 3)
     - exact low digits of ``q den``

A square root makes ten multiplies in eight grants: the seed multiply
(x Y and Y Y, 1 pass), the seed square (x Y^2, 2 passes), then for steps 1
and 2 the pair N F with D F and then (D F) F (2 and 2 passes each), step 3
(4 passes) and the multiply-back ``q q`` (4 passes). At ``k = 6`` the
multipliers are busy 13 passes for a divide and 19 for a square root.

Lone operations
~~~~~~~~~~~~~~~

A lone divide at ``k = 6`` runs as follows. The edges follow from the
rules above and give the model's lone latency.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - accepted
   * - 6
     - seed written
   * - 7, 10
     - seed multiply granted, resolved
   * - 11, 15
     - step 1 granted, resolved
   * - 16, 20
     - step 2 granted, resolved
   * - 21, 27
     - step 3 granted, ``q`` written
   * - 28
     - multiply-back granted
   * - 32
     - ``slot_release`` (cycle 32)
   * - 36
     - ``rnd_valid``
   * - 39
     - ``res_valid``

A lone divide therefore takes 39 cycles, 17 inside the bound of 56. A lone
square root grants its multiplies at edges 7, 11, 16, 21, 26, 31, 36 and
43, raises ``rnd_valid`` in cycle 51 and ``res_valid`` in cycle 54.

Loaded traffic
~~~~~~~~~~~~~~

With operations offered back to back, both slots iterate at once and
their multiplies interleave on the multipliers. At ``k = 6`` the slot is
held 34 cycles from acceptance to the next acceptance, so two slots could
give one result every 17 cycles, and the 13 passes a divide take the rest
through contention. The model offers 128 operations back to back from
edge 0, the mixed stream starting with a divide, and gives
(t127 - t8) / 119 over the results in time order. The mixed column
alternates divides and square roots.

.. code-block:: text

   $ python3 model/schedule.py
    k   lone divide     lone sqrt divide interval  mixed interval   sqrt interval
    2            59            83           35.97           42.20           50.84  misses
    3            49            69           26.97           31.69           37.88  meets 56 and 28
    4            43            60           21.43           25.67           29.86  meets 56 and 28
    5            40            56           19.48           23.43           27.41  meets 56 and 28
    6            39            54           18.48           22.67           25.92  meets 56 and 28

At ``k = 6`` back-to-back divides come out every 18.48 cycles against the
bound of 28, and in the model's run of 128 divides none takes more than
46 cycles from acceptance to result. At ``k = 2`` both bounds are missed,
and ``k = 3`` meets them with one cycle of interval margin. The workload run of the top-level
testbench measured 39 cycles for a lone divide, 18.45 cycles between
back-to-back divides over its 128 divides (from the first result to the
last), and 54 cycles for a lone square root, in the sign-off run recorded in
``runs/r03-first-signoff.rst``.

Model and RTL
~~~~~~~~~~~~~

``python3 model/schedule.py --vectors FILE -k K`` replays the operations
of a unit test vector file back to back, as the unit testbench
(``tests/units/iter_tb.sv``) offers them, and prints the mean interval from
the first to the last result and the latency of the last divide and square
root. The unit testbench gave the same figures for every ``k`` on
release 1.7's ``ddsu_iter``, the patched copy that ``make unit-iter-ordering``
runs:

.. list-table::
   :header-rows: 1

   * - traffic
     - k
     - model
     - simulation
   * - lone divide, lone square root
     - 2, 3, 4, 5, 6
     - 59/83, 49/69, 43/60, 40/56, 39/54
     - 59/83, 49/69, 43/60, 40/56, 39/54
   * - 3,000 mixed operations (``tests/units/iter_vectors.hex``), mean
       interval
     - 2, 3, 4, 5, 6
     - 42.30, 31.69, 25.55, 23.38, 22.43
     - 42.30, 31.69, 25.55, 23.38, 22.43
   * - 400 divides back to back, mean interval
     - 4, 6
     - 21.47, 18.48
     - 21.47, 18.48

Under back-pressure (``rnd_ready`` low 40% or 60% of cycles, the
testbench's default seed) the mean interval of the mixed traffic did not
change at ``k`` = 3 to 6, because the remainder stages and the slot release
absorb the stalls. At ``k = 2`` it rose to 42.31 with ``rnd_ready`` low 60%
of cycles.

The select stage grants the slot that ``older`` names when both are
eligible. ``older`` is set to the slot that an operation is taken into
when the other slot is empty or is released in the same cycle, and it
passes to the other slot when its own slot is released, so it always names
the operation accepted first. Releases 1.0 to 1.6 set ``older`` only when
an operation is taken into a slot beside an empty one, so an operation
taken into the slot that the older one left is granted ahead of the
operation still held in the other slot. ``model/schedule.py --age entry``
follows that rule, and with it the mixed operations give 42.27, 31.69,
25.55, 23.30 and 22.40 in model and simulation alike.

The model also takes ``rnd_ready`` as a function of the cycle. ``make
unit-iter`` writes the testbench's ``rnd_ready`` of every cycle and the
acceptance and result cycles of every operation while it runs the 3,000
mixed operations with ``rnd_ready`` low in 40% of cycles, and
``tests/units/iter_timing.py`` replays the model with the same
``rnd_ready``. It fails unless every operation is accepted and gives
``res_valid`` in exactly the cycles of the model. ``make unit-iter`` runs
the frozen ``ddsu_iter`` against the model's ``entry`` rule, and ``make
unit-iter-ordering`` runs release 1.7's against the default rule. At
``k = 6`` either copy run against the other rule differs in 2,872
operations. At ``k`` = 3 and 4 both rules give the same cycles for these
operations, so there the replay cannot tell them apart. A copy of the
frozen ``ddsu_iter`` whose arbitration always prefers slot 0 differs in
2,875 operations, and one that holds every multiply of slot 1 for
``back_allowed`` differs in 2,492.
