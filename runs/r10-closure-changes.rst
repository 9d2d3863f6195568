Run 10: spare cells, layer adjustments from the pins, edge-fed grid
====================================================================

Three layout changes were built together on run 09's synthesis and
placement, in a second checkout with its own build folder, and judged by
``signoff run --only logic,timing,layout`` and ``--only power,ir`` and by
the own checks. The flow inputs are those of commit af1547b.

Global-route overflow
---------------------

Run 09's 306 edges over the adjusted capacity were all horizontal, in the
digit field (``runs/r10-congestion-before.png``), while M5 and M7 were 10
to 12% used. The router already takes the grid out of its capacity. Global
routing of run 09's clock-tree database with every adjustment at zero,
with and without the grid's shapes, gave:

.. list-table:: router capacity, gcell-edge tracks
   :header-rows: 1

   * - layer
     - without the grid
     - with the grid
     - taken by the grid
     - old adjustment
   * - M2
     - 381,253
     - 323,409
     - 15%
     - 0.50
   * - M3
     - 478,515
     - 414,515
     - 13%
     - 0.35
   * - M4
     - 359,483
     - 317,805
     - 12%
     - 0.25
   * - M5
     - 463,680
     - 328,236
     - 29%
     - 0.25
   * - M6
     - 348,727
     - 276,442
     - 21%
     - 0.25
   * - M7
     - 347,760
     - 277,382
     - 20%
     - 0.15

So the adjustments on M4 to M7 took the straps out a second time. What the
router does not see is the access to the cells' M1 pins: the placed design
has a median of 7 signal pins a gcell (90th percentile 14), reached from M2,
where the rails leave 12.4 of 14.7 tracks a gcell, and about half of them
go on to M3, which keeps 13.8 of 15.9. ``flow/route.tcl`` now sets 0.56 on
M2, 0.25 on M3 and nothing above. On run 09's database the first global
route then left 8 edges over capacity in place of 1,287.

Spare cells
-----------

``flow/spares.tcl`` placed 357 spare cells and 85 tie cells in 17 clusters
before the clock tree, moving no cell more than 2.5 um. The first sign-off
run stopped at once in every netlist check, because a tie cell and its net
had the same name, which the command's netlist reader refuses. The nets are
now named ``spare_<cluster>_low_<index>``. The scan shift check then failed:
the chain tracer counted the 34 spare scan flops as flops on no chain. It
now sets aside a scan flop off the chains only if it is named ``spare_``
and its clock, scan input and scan enable are tied low; a copy of the
netlist with one spare flop's clock on ``clk`` fails it again.

Edge-fed grid
-------------

The M9 straps now run to the die edges, and ``signoff/ddsu.toml`` feeds
each net at the 32 strap ends, written by ``scripts/edge_sources.py``,
which fails on run 09's DEF with a margin under 1.071 um because those
straps stop short.

Results
-------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 546 s
   PASS  rtl          7 of 7 items passed, 849 s
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 32 points of power.sources; VSS at the 32 points of power.sources
   SIGNOFF PARTIAL ddsu (not signed off): 19 passed

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - worst setup slack, SS (ps)
     - +28.7
     - +31.6
   * - worst hold slack, FF (ps)
     - +17.1
     - +17.1
   * - global-route edges over the adjusted capacity, last pass
     - 306
     - 1
   * - router violations
     - 0
     - 0
   * - signal wire (um)
     - 198,452
     - 199,291
   * - placed cells
     - 29,034
     - 29,462
   * - power, SS (mW, estimate)
     - 22.9
     - 22.7
   * - static drop, edge feed (estimate)
     - 4.27 mV (0.68%)
     - 4.86 mV (0.77%)
   * - clock insertion and skew, SS (ps)
     - 259.7, 25.1
     - 257.5, 30.5
   * - port registers from the mean, SS (ps)
     - 9.7
     - 13.1

The one remaining edge is one track over on M2 at (90.1, 27.4) um in band
1, with free tracks (``runs/r10-congestion-after.png``). The worst drop of
VSS is at ``u_ram2`` and that of VDD (3.5 mV) at mid-height in band 0.
The structure, equivalence, crossing, constraint and power checks passed
with the spare scan flops in place, so none needs an entry. Detailed
routing took 11 s against 7 s and ended clean. The function checks (bench,
coverage, mutants, gate simulation), the decks and the record were not run
here; run 11 runs everything on a clean checkout.
