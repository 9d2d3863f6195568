Run 26: first routed build of the low-power build
=================================================

Release 1.1's patched RTL with the SRAM clock gates (``grade/lowpower/rtl.patch``,
commit f5051db), synthesized at 1.111 ns and built to GDS in release 1.0's
die with release 1.0's settings: the same floorplan, pin, grid, slice,
spare, scan and tree scripts, with the four gates fixed beside their SRAMs
by ``flow/ram_gates.tcl``. ``make grade-lowpower-eco`` took about five
minutes; the hand-off constraints were written from the routed tree
(``make grade-lowpower-update-handoff-sdc``) and sign-off ran once, as
``signoff run signoff/ddsu_lowpower.toml``, before any closure work
(design review P2).

Size and timing by stage
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - figures
   * - synthesis
     - 25,005 cells, 4,419 registers, SLVT 5.8%; the four ICGx8DC kept
   * - placement (own report)
     - SLVT 12.3%; setup WNS +11.2 ps, TNS 0; hold +2.3 ps
   * - clock tree
     - latency 231.5 to 256.4 ps, skew 24.9 ps; the builder reached the
       clock gates up to 123.7 ps before the last register, the SRAM
       gates' share of that being the time behind them
   * - global route
     - 32 gcell edges over the adjusted capacity on M2 after the first
       routes (at most 2 tracks each), 18 at the end, all with free tracks;
       wire 260,259 um
   * - detailed route
     - no violation
   * - ECO stage
     - setup +25.29 ps and hold +17.18 ps before; 57 hold buffers; +25.29
       and +17.88 ps after
   * - sign-off
     - setup +34.4 ps, hold +12.3 ps; cell area 4,205.7 um2; wire
       201,002 um; SLVT 16.3%

The gates sit on the first row below the SRAM row at each channel's mouth
(x = 58.212, 62.046, 103.302 and 107.136 um, y = 46.980 um), since the
rows stop at the SRAM row and the clock pins lie at the top of the
channels. With the routed wires and SS and FF loaded, the clock report
put the four SRAM clock pins at 231.7 to 237.0 ps at SS (mean 253.3 ps,
latest 269.2 ps, skew 37.5 ps) and 137.8 to 139.5 ps at FF (skew 17.4 ps),
with a rising slew of 31 ps at SS and 19 ps at FF.

Sign-off
--------

Every check passed but two: ``frozen``, because release 1.0's routed DEF
had not been built in this build folder, and ``record``, which has no row
for the new configuration until a run with ``--record``. Both are
procedure; run 27 passes them.

Power by group and by SRAM, against release 1.1 (run 25's sign-off), with
the limits' 1.5 mW for each SRAM in the totals and macro figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - run 26
   * - power
     - 22.746 mW
     - 13.375 mW
   * - internal, switching, leakage
     - 13.442, 2.526, 0.778
     - 3.985, 2.484, 0.906
   * - clock, sequential, combinational
     - 0.901, 2.516, 3.126
     - 0.857, 2.519, 3.351
   * - macros
     - 16.204
     - 6.647
   * - each SRAM, before the 1.5 mW
     - 2.551, 2.551, 2.551, 2.550
     - 0.165, 0.169, 0.169, 0.145
   * - SRAM clock rising edges in the window
     - 2,343 each
     - 34, 38, 38, 15
   * - standard-cell leakage
     - 0.263
     - 0.390
   * - static drop
     - 0.77%
     - 0.43%

Gating removed 9.56 mW from the SRAMs, as derived in doc/plan.rst
(Expected power): their 125 clock edges in the window match the workload's
lookups, and the four gates draw a few microwatts. The power goal is met
on the first routed build with 0.63 mW to spare.

Logic power
-----------

The logic drew 6.73 mW against release 1.1's 6.54 mW. By flavour, from the
report by instance:

.. list-table::
   :header-rows: 1

   * - cells
     - release 1.1
     - run 26
   * - SLVT (count, mW, leakage mW)
     - 2,609, 0.71, 0.14
     - 4,738, 1.58, 0.29
   * - LVT
     - 7,637, 2.54, 0.09
     - 6,226, 2.04, 0.07
   * - RVT
     - 19,216, 3.30, 0.03
     - 18,178, 3.11, 0.03

Release 1.1's layout is release 1.0's, whose repair at global route left
8.9% of the cells SLVT; here the same repair left 16.3%, most of them on
paths with slack to spare. The wire and the clock tree drew no more than
in release 1.1. The cause is therefore the threshold voltages, and run 27
recovers them on the routed database by slack.

Congestion, judged at global route
----------------------------------

Each setting ran to global route on its own placement, with the
placement draw changed where one run could not tell a change from the
spread (``-random_seed 2``). Edges are counted after the first routes,
before repair:

.. list-table::
   :header-rows: 1

   * - placement
     - edges over
     - wire at global route
   * - release 1.0's
     - 32
     - 260,259 um
   * - the placer judges routes with the router's adjustments
     - 28
     - 259,741 um
   * - and a one-site pad at full adders and scan flops
     - 38
     - 265,140 um
   * - adjustments, aim at 0.85 of capacity
     - 12; 11 (draw 2)
     - 258,846; 259,219 um
   * - adjustments, aim at 0.8
     - 5; 7 (draw 2)
     - 269,216; 267,097 um
   * - adjustments, aim at 0.75
     - 8
     - 281,168 um
   * - adjustments, aim at 0.7
     - 0
     - 300,010 um

The aim at 0.85 halves the overflow for no wire; clearing it took 15% more
wire, whose switching power the goal counts, so 0.85 was kept. Every edge
left over has free tracks, and detailed routing ended with no violation in
run 26 and in run 27.

Power recovery tried first
--------------------------

The stock flow's power recovery after global route (``RECOVER_POWER``)
stopped on its own power report, which needs a corner named when both are
loaded. The router's ``repair_timing -recover_power`` on the routed
database, with and without ``-skip_size_down``, changed no cell. A swap of
every cell above a slack threshold in one batch took setup to -37 ps at
the 140 ps threshold. The recovery kept in run 27 swaps one cell at a time,
most slack first, and takes back any swap that leaves less than the margin
at that cell's output.

Not checked in this run: the own checks of ``make signoff`` (run 27 has
them).
