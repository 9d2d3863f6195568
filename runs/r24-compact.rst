Run 24: the compact derivative routed and signed off
====================================================

The build of the kept settings of run 23 (step 23m), from synthesis to the
ECO stage's GDS with ``make grade-compact-eco PNR_THREADS=8`` in about three
minutes, then ``make signoff-compact`` twice on the working tree of commits
5382654 and 0fc410a. The routed DEF's sum was
``20e7cc9136cb7d247fb2199704c0ef11aadd3fca65cde31534ac85d13e05ec19`` in both
runs; its build was made twice from scratch and came out the same.

First sign-off: failed on the shipped constraints
-------------------------------------------------

The first run read the stand-alone hand-off constraints with each port
delay counted, unchanged, from the reference register's clock pin. Every
other check passed, but ``sdc`` failed: at sign-off's corners that
register's clock lay up to 2.5 ps from the mean arrival (shift, SS), so
some budgets came out [0.0025, 0.5625] ns where the limits ask for a
minimum of at most 0 and a maximum of at least 0.56 ns. On the flow's own
parasitics the same register lay within 0.6 ps of the mean. ``record``
failed too, since the configuration had no row yet.

The hand-off constraints now make every port delay on such a clock 5 ps
stricter than its budget (0fc410a), twice the largest offset seen, so that
each budget holds at every corner; the second run read those files.

Second sign-off: PASS
---------------------

``make signoff-compact COMPACT_SIGNOFF_ARGS=--record`` gave ``SIGNOFF PASS
ddsu_compact: 29 passed`` (``record`` not applicable in a recording run),
and every own check passed: clock report, SLVT share, outline at 60.6%,
slice, the shift simulation through nine chains and the four-state run of
the routed netlist (``runs/r24-signoff.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3, run 24
     - release 1.1, run 15
   * - die, core
     - 130.680 x 87.750 um, 128.520 x 85.590 um
     - 138.240 x 92.610 um, 136.080 x 90.450 um
   * - die area (locked goal 11,467 to 11,468 um2)
     - 11,467.2 um2
     - 12,802 um2
   * - starting utilization
     - 60.52%
     - 54.14%
   * - cells' density over the core less the SRAM row, routed
     - 63.3%
     - 53.0%
   * - final utilization (sign-off)
     - 65.0%
     - 
   * - cell area, routed
     - 4,282.1 um2
     - 
   * - cells: synthesized, placed
     - 25,009; 30,079
     - 24,906 (reference synthesis)
   * - worst setup, SS
     - +48.1 ps (``u_unpack``, within the port band)
     - +31.6 ps
   * - worst hold, FF
     - +13.0 ps (``scan_in[4]``, 5 ps stricter input delay); +18.3 ps
       inside the block
     - +17.3 ps
   * - clock insertion, skew, port-register offset, SS
     - 255.3, 17.9, 6.2 ps
     - 257.5, 30.5, 13.2 ps
   * - SLVT share, routed
     - 19.6%
     - 8.9%
   * - wire, vias
     - 235,815 um, 324,806
     - 
   * - static drop, edge-fed (estimate)
     - 0.95% (VSS), 0.78% (VDD)
     - 0.77%
   * - power, leakage on the workload at SS (estimate)
     - 23.4 mW, 0.98 mW
     - 22.7 mW
   * - router and DRC violations
     - 0, 0
     - 0, 0

The flow's scripted ECO stage (``flow/eco.tcl``) then ran its repair round
on the routed database, as for releases 1.0 and 1.2: on the flow's own
extraction, setup went from +32.19 to +32.26 ps and hold from +14.22 to
+17.15 ps, with no slew or capacitance miss left.

Global route left one gcell edge one track over the adjusted capacity in
the remainder path's band, with free tracks (``runs/r24-congestion.png``);
detailed routing ended with no violation and sign-off's DRC found none.
The cells' density map of the routed design is ``runs/r24-density.png``:
63.3% of the room, with 14.5% of the bins at 80% or more, and the densest
bin beside the issue pins. The layout picture is
``runs/layout-compact.png``.

Worst paths by part
-------------------

``make grade-compact-report-paths`` on sign-off's parasitics at SS
(``runs/r24-paths.txt``); the SRAM figures rest on the typical-only view:

.. list-table::
   :header-rows: 1

   * - part
     - run 22 (placement wires)
     - run 24 (sign-off)
   * - unpack, within the port band
     - 
     - +48.1 ps
   * - numerator multiplier (multiple stage)
     - +47.8 ps
     - +63.1 ps
   * - denominator multiplier (multiple stage)
     - +38.3 ps
     - +66.5 ps
   * - select fan-out
     - +40.4 ps
     - +70.4 ps
   * - next factor
     - +23.8 ps
     - +86.8 ps
   * - final rounding and pack
     - +219.7 ps
     - +134.5 ps
   * - accumulate loop
     - +143.2 ps
     - +142.7 ps
   * - remainder path
     - +156.5 ps
     - +165.5 ps
   * - port outputs
     - +135.8 ps
     - +194.1 ps
   * - port inputs
     - +237.8 ps
     - +203.8 ps
   * - SRAM read into the seed registers (estimate)
     - +361.5 ps
     - +365.9 ps

The digit columns are shorter than in release 1.1, and the multiple stage
gained about 30 ps over release 1.1's +31.6 ps. The worst path is now
unpack's exponent, which runs 36 um north-south inside the port band.

The drop
--------

The plan expected about 0.78% from the straps' share of the current and
their length; ``VDD`` came out at 0.78% and ``VSS`` at 0.95%, both within
the block's 1% share. The M6 straps at twice the pitch carry the current
between M7 and M5 over twice the distance, and that part of the grid
accounts for the rest; it was not measured alone.
