Run 09: rebuild on the new locked limits, and the drop with an edge feed
=======================================================================

The locked limits changed to a cell ceiling of 56,000 (twice the 28,000
cells of trial synthesis at six digits a pass) and a goal that holds the die
area between 12,802 and 12,803 um2. ``make signoff`` was run on commit
0b74f57, which takes those limits and changes nothing that the flow reads,
in the working tree with a fresh build folder. It gave SIGNOFF PASS with 29
checks, the goals included, and every figure equal to run 07's (setup
+28.7 ps, hold +17.1 ps, 22.9 mW, 0.19% drop). The own checks passed with
run 07's figures.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ddsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 0.19% of run 07 feeds every M9 strap over its whole length, which is
what the sign-off command does when ``[power]`` has no sources. A parent
without a bump map can reach the straps only where they meet the north and
south edges. A copy of the configuration (not committed) listed one source
at each end of the 16 straps of each net, 1.2 um inside the die because
the straps stopped at the core edge, 1.08 um inside it, and
``signoff run --only power,ir`` on this layout gave:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 430 s
           note: static, with ideal supplies: VDD at the 32 points of power.sources; VSS at the 32 points of power.sources
   ir_drop_pct 0.678, ir_drop_mv 4.27

.. list-table::
   :header-rows: 1

   * - feed
     - drop, mV (%)
   * - every M9 strap along its length
     - 1.21 (0.19)
   * - both ends of each strap only
     - 4.27 (0.68)

The straps' ends did not reach the die edge, where the parent's M9 would
meet them, so run 10 extends them (design review R9).

The global router's last pass left 306 gcell edges over the capacity that
its layer adjustments leave, on 274 gcells, all in the horizontal
direction and all but three in the digit field
(``runs/r10-congestion-before.png``). The cause is taken up in run 10.
