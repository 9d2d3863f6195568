Run 01: trial synthesis and the size parameter
===============================================

The first syntheses of the whole top, before clock gating, were placed at
three values of ``DIGITS_PER_PASS`` to see the area that each gives, as the
requirements ask before the size is set. Every figure is from
``make place DIGITS_PER_PASS=k`` at SS with estimated wires and ideal
clocks. The cycle counts are from ``model/schedule.py`` and agree with the
workload run of the testbench.

.. list-table::
   :header-rows: 1

   * - k
     - cells, synthesis
     - registers
     - cells, placed
     - worst setup slack, placed (ps)
     - lone divide (cycles)
     - divide interval (cycles)
   * - 3
     - 23,699
     - 4,093
     - 24,933
     - +2.1
     - 49
     - 26.97
   * - 4
     - 25,483
     - 4,101
     - 26,801
     - +6.2
     - 43
     - 21.43
   * - 5
     - 27,137
     - 4,121
     - 28,574
     - +16.7
     - 40
     - 19.48
   * - 6
     - 28,310
     - 4,189
     - (run 02)
     - (run 02)
     - 39
     - 18.48

The design is about half the 50,000-cell estimate at every k, because the
decimal multipliers map to fewer cells than planned. Each extra digit a
pass adds about 1,600 cells. At k = 2 the lone divide takes 59 cycles and
misses the 56-cycle bound, so k = 2 was not synthesized.

Decision: ``DIGITS_PER_PASS`` = 6, the value that comes nearest the
planned cell count while both cycle bounds hold with margin. The outline
follows the netlist until RTL freeze, so the core shrinks with the cell
count and the 54% starting utilization is kept.
