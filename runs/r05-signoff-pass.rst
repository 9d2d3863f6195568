Run 05: first SIGNOFF PASS
==========================

The k = 6 design with the M8 straps at 1.12 um (commit 2d18a4c) was built
from synthesis to GDS and the ECO stage with ``make eco``, then judged by
one whole run of the sign-off command with ``--record`` (14 minutes) and
by the project's own checks (``make check-slvt-share check-outline
check-slice check-scan-sim check-fourstate-sim check-clock-report``). The
command's lines are in ``r05-signoff.txt``, the clock report's in
``r05-clock-report.txt`` and the slice report's column boxes in
``r05-slice.txt``.

.. code-block:: text

   SIGNOFF PASS ddsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 05
   * - worst setup slack, sign-off, func SS (ps)
     - +38.2
     - +31.3
   * - worst hold slack, sign-off, FF (ps)
     - +6.8
     - +16.1
   * - worst setup slack, flow after the ECO stage (ps)
     - +25.4
     - +15.3
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
     - 0, 0
   * - static drop, workload, SS (estimate)
     - 0.81% (``--only`` run)
     - 0.19%
   * - power, workload window, SS (estimate)
     - 23.0 mW
     - 22.8 mW
   * - clock latency, skew, port registers from the mean (sign-off)
     - 225 ps, 23.6 ps, 13.4 ps
     - 224 ps, 22.6 ps, 11.4 ps
   * - coverage, lines and branches
     - not recorded
     - 99.9%, 99.5%
   * - mutants caught, all and control logic
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20

The own checks all passed: SLVT 13.0% of cells, die 1.493:1 and core
1.504:1 at 54.01% starting utilization, 2,086 scripted registers with the
worst 0.000 um from its site on the routed database, nine scan chains of
521, 522 and 232 flops shifted without a mismatch, no control output
unknown after reset, and at SS 257 ps of insertion, 25.6 ps of skew and
9.9 ps for the port registers (FF: 153, 16.4 and 5.8 ps).

The power and drop rest on the SRAMs' typical-only Liberty and the fixed
1.5 mW each, so they are estimates. Paths that touch the SRAMs are timed on
a typical-only view, so their slack is an estimate too. The global router
ended with no gcell edge short of tracks, and 297 edges over the capacity
that its layer adjustments leave (303 tracks, all with free tracks);
detailed routing ended with no violations. The router's lines are in
``tools/logs/r05-route.txt``.
