Run 02: first placement at six digits a pass
=============================================

The first placement at k = 6 (``make place``, RTL before clock gating)
missed by 70 ps in the remainder unit. All other groups met.

.. code-block:: text

   worst slack max -70.4
   tns max -70.4
   Startpoint: u_rem.a_sqrt
   Endpoint: u_rem.b_negative
      274.1 ^ rebuffer663/Y (INVx1_ASAP7_75t_L)     16 loads
     1108.3   data arrival time
     1037.9   data required time

Cause: at six digits a pass, the sign of the remainder came from a 6-digit
decimal addition of the resolved low product digits against the
numerator's low digits, selected by divide or square root in the same
cycle. The select register ``a_sqrt`` drove 38 loads ahead of the adder.

Fix (commit "Shorten the remainder, multiple and pack paths"): the
reference digits are loaded already aligned for divide or square root, the
borrow out of the known-zero low digits is a single OR, and a 5-digit
borrow lookahead gives the sign. The q - 1 correction is formed in groups
of three digits. In the same change the doubled multiplicand is registered
at load and the denominator multiplier has its own copy of the selects.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst path ending in ``u_rem``, synthesis estimate (ps)
     - +11
     - +136
   * - worst setup slack, placed (ps)
     - -70.4
     - see run 03
   * - cells, synthesis
     - 26,255
     - 24,872
