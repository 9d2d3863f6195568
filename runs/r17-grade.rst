Run 17: the 1.0 GHz grade on release 1.0's settings
===================================================

The grade's first build: release 1.1's patched RTL synthesized at 1.000 ns
from ``grade/1ghz/flow.sdc`` and laid out with release 1.0's floorplan,
grid, placement, tree, repair and ECO settings (``make grade-1ghz-eco``, at
the content of commit c1800bd). The sign-off command then ran on
``signoff/ddsu_1ghz.toml`` with ``-j 4``, and the own checks on the grade's
layout. It was meant as the baseline from which the closure changes would
be chosen, and it closed.

Stage by stage
--------------

Slack is the worst over the functional constraints at SS, in ps. Up to the
routed row they are the flow's own figures on estimated or flow-extracted
wires; the last row is the sign-off command's.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold
     - SLVT share
   * - synthesis (its own estimate)
     - +3
     - 0
     - not timed
     - 10.2%
   * - detailed placement
     - +8.5
     - 0
     - +3.1
     - 21.3%
   * - clock tree and repair
     - +20.4
     - 0
     - +20.0
     - 20.3%
   * - global route, in the ECO round
     - +11.0
     - 0
     - +18.4
     -
   * - routed, after the ECO round
     - +17.7
     - 0
     - +17.1
     - 17.9%
   * - sign-off, extracted
     - +30.5
     - 0
     - +16.9 (FF)
     - 17.9%

Global routing left no gcell edge short of tracks. Its first pass ended
with 22 edges one track over the adjusted capacity (on M2), and the last,
after the repairs, with 10, against 1 in release 1.0. The router's own
estimate puts 0.7% of the die above what detailed routing can fill (release
1.0: 0.3%). Detailed routing ended with 0 violations
(``tools/logs/r17-route.txt``).

Paths by part
-------------

Run 11's figures are release 1.0 at 1.111 ns; the middle column moves
them to 1.000 ns with nothing else changed. Run 17's come from ``make
grade-1ghz-report-paths`` on the sign-off run's parasitics
(``runs/r17-paths.txt``). SRAM figures are estimates on the typical-only
view.

.. list-table::
   :header-rows: 1

   * - part
     - run 11
     - at 1.000 ns
     - run 17
   * - denominator multiplier (multiple stage)
     - +31.6
     - -79.4
     - +30.5
   * - numerator multiplier
     - +36.9
     - -74.1
     - +30.6
   * - select fan-out
     - +32.7
     - -78.3
     - +33.2
   * - accumulate loop
     - +67.3
     - -43.7
     - +54.4
   * - next factor
     - +65.7
     - -45.3
     - +57.3
   * - remainder
     - +176
     - +65
     - +184.2
   * - rounding into pack
     - +177.7
     - +66.7
     - +130.1
   * - port inputs, port outputs
     - not recorded
     -
     - +127.4, +165.5
   * - seed read (SRAM out)
     - +393
     - +282
     - +272.4

The five worst setup paths are again the multiple stage of both
multipliers, 20 to 22 cells deep with three or four inverters and no
buffer, each inside one column band (band 0 columns 7 to 18, band 2
columns 0 to 13). The worst hold paths are one-cell paths at FF with
+16.9 ps.

Cause
-----

The gap of about 80 ps did not appear because the netlist is not release
1.0's. Synthesized for 1.000 ns, the multiple and select cones come out
with 10.2% SLVT against 5.1% for the same RTL at 1.111 ns, for 746 more
cells (25,652 against 24,906), and placement's repair then takes SLVT to
21.3% on the paths that still miss. The cells grew by 3.0%, but the
starting utilization stays in the outline check's band (54.56%, limit
55.0%, design review G4). Since the worst paths lie inside one column band
and have no buffers, neither the floorplan nor the tree was what limited
them, and no change was made to either.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - release 1.1 (run 15)
   * - clock insertion, skew, port-register offset at SS (ps)
     - 267.2, 26.7, 8.7
     - 257.5, 30.5, 13.2
   * - the same at FF (ps)
     - 155.1, 15.6, 3.5
     -
   * - SLVT share (``scripts/slvt_share.py``)
     - 17.9%
     - 8.9%
   * - cell area after routing (um2)
     - 4,272.4
     - 4,262.3
   * - wire length (um)
     - 204,370
     - 199,532
   * - static drop, edge-fed, worst rail (estimate)
     - 0.83% (VSS, 5.25 mV)
     - 0.77%
   * - power on the workload at SS (estimate)
     - 25.0 mW
     - 22.7 mW
   * - leakage of the standard cells at SS (estimate)
     - 0.44 mW, 0.32 of it SLVT
     - 0.26 mW, 0.14 of it SLVT
   * - leakage of the four SRAMs at SS (estimate)
     - 0.52 mW
     - 0.52 mW

Power and drop include the SRAMs at 1.5 mW each, as the limits take
them, and rest on the typical-only SRAM view. The leakage rows are summed
over the instances in the report by instance (``power/instances.tsv``) of
run 25's sign-off, which rebuilt both configurations with the figures of
runs 18 and 15. The sign-off report's own leakage figure (0.96 and
0.78 mW) also counts the SRAMs.

The grid's strap ends are those of release 1.0: ``scripts/edge_sources.py``
on the grade's routed DEF writes the same 64 points as on release 1.0's,
so the configuration's power sources stand.

Own checks
----------

Every own check passed on the grade's layout: the clock report above,
SLVT share, the outline (54.56%), the slice report (2,086 registers in 24
columns, worst distance 0.000 um), the scan shift simulation through nine
chains (8 of 522 or 523 flops and the ring chain of 235) and the four-state
run on the grade's routed netlist.

Verdict
-------

29 checks passed and one failed: ``record``, because ``runs/signoff.csv``
had no row for ``ddsu_1ghz`` yet (``runs/r17-signoff.txt``).

Run 18 was ``make signoff-1ghz GRADE_SIGNOFF_ARGS=--record`` on the same
build: ``SIGNOFF PASS`` with 29 checks, the same figures, and the grade's
19 figures written to ``runs/signoff.csv``. Every own check passed again
(``runs/r18-signoff.txt``). Equivalence passed with 417 of 13,643 compare points resting
on 20,000 random cycles, as the command's note says.

The rebuild check of releases 1.0 and 1.1 (``scripts/release_sums.py``) was
seen to fail on a copy of run 15's 1.0 set with one line added to
``func.sdc`` (1 of 16 files differ) and on 1.1's set judged through release
1.0's DEF in place of 1.1's, and to pass on run 15's own sets.
