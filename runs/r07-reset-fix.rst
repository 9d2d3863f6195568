Run 07: clocked reset assertion
===============================

Design review R8 found that each reset synchronizer's output, which fell
the moment its pin fell, was the synchronous reset of every register. The
fix (commit 80a5012) puts two plain flops behind each synchronizer for the
registers' reset and keeps the direct output on the port gates. It adds
six flops: two behind each synchronizer and a second bit in
``u_table_reset``. Synthesis then gave 25,092 cells against 24,868, and
the floorplan, which sized the core from the netlist, widened the die by
0.324 um. Commit 98acbfb holds the core at the 136.080 x 90.450 um frozen
with the RTL at 2d18a4c, so the footprint is unchanged and the starting
utilization rose to 54.12% (54.14% by ``scripts/outline_check.py``).

The layout was rebuilt with ``make views`` from commit 98acbfb in 3.5
minutes on 8 threads, then judged by one whole run of the sign-off
command with ``--record`` (15.5 minutes) and by the project's own checks.
The command's lines are in ``r07-signoff.txt`` and the clock report's in
``r07-clock-report.txt``. The router's lines are in
``tools/logs/r07-route.txt``.

.. code-block:: text

   SIGNOFF PASS ddsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 07
   * - worst setup slack, sign-off, func SS (ps)
     - +31.3
     - +28.7
   * - worst hold slack, sign-off, FF (ps)
     - +16.1
     - +17.1
   * - cells, synthesized
     - 24,868
     - 25,092
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
     - 0, 0
   * - gcell edges over the adjusted capacity, short of tracks
     - 297, 0
     - 306, 0
   * - static drop, workload, SS (estimate)
     - 0.19%
     - 0.19%
   * - power, workload window, SS (estimate)
     - 22.8 mW
     - 22.9 mW
   * - insertion, skew, port registers from the mean, SS (clock report)
     - 257, 25.6, 9.9 ps
     - 260, 25.1, 9.7 ps
   * - SLVT share of cells
     - 13.0%
     - 11.5%
   * - coverage, lines and branches
     - 99.9%, 99.5%
     - 99.9%, 99.5%
   * - mutants caught, all and control logic
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - lone divide, interval, lone square root (cycles)
     - 39, 18.45, 54
     - 39, 18.45, 54

The own checks passed: the clock report, SLVT share, outline (die 1.493:1,
core 1.504:1), slice (2,086 registers, worst 0.000 um from their sites),
scan shift through nine chains of 522, 523 and 234 flops, and the
four-state simulation. The scan check first failed on this layout because
timing repair had put a ``CKINVDCx20`` into a chain's data path and the
chain tracer knew only ``BUF``, ``HB`` and ``INV`` cells; commit 444b679
taught it clock inverters, and all nine chains then traced whole.

``runs/signoff.csv`` was rewritten by this run. The workload window moved
by 143 ns because the bench's boot waits the two extra edges of each
reset, and the figures of the timing and power checks moved as above.
Power, drop and every path that touches an SRAM rest on the SRAMs'
typical-only view, so they are estimates.
