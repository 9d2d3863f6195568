Run 22: trial of the compact derivative on its die
==================================================

Release 1.1's function synthesized at 1.111 ns and placed in the new die
(130.680 x 87.750 um, core 128.520 x 85.590 um) with release 1.0's
settings moved onto it by query: the same floorplan, pin, grid, slice,
spare, scan and tree scripts and settings, with only the core size changed
(``grade/compact/config.mk`` without its closure settings). ``make
grade-compact-grt PNR_THREADS=8`` ran synthesis, floorplan, placement, the
clock tree and global route with its repairs, in about two minutes; the
grid's strap ends were the 60 points now in ``signoff/ddsu_compact.toml``.
Nothing else was changed before this record (design review C1).

Size and timing by stage
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - figures
   * - synthesis
     - 25,013 cells, 4,419 registers, SLVT 5.8%
   * - floorplan
     - 3,523.9 um2 of cells, 321.9 um2 of scan swap, 2,809.0 um2 of SRAM:
       starting utilization 60.50%
   * - placement (own report, placement wires)
     - 26,700 cells, 3,979.1 um2; SLVT 14.8%; setup WNS +11.1 ps, TNS 0;
       hold +1.8 ps
   * - after the tree and its repair (the flow's report)
     - setup WNS +32.2 ps, TNS 0; hold +20.0 ps
   * - global route and its repairs (the flow's report)
     - setup WNS +14.2 ps, TNS 0; hold +20.0 ps; wire 269,035 um

Congestion
----------

The first routes overflowed 14,392 tracks on 5,558 gcell edges; after the
router's rounds and the repairs 40 gcell edges stayed one track over the
adjusted capacity, all horizontal (reported on M2), all in the digit field:
16 in band 0 (numerator multiplier, y 37 to 42 um), 4 in band 1, 1 in band 2
and 19 in band 3 (remainder path, y 3 to 11 um). The router put its
tightest area at (62.7, 45.6) to (65.0, 47.9) um, at the bottom of the
second SRAM's pin edge, at 111% of what detailed routing can fill, and 2.1%
of the die above 100%. ``runs/r22-congestion.png`` is the map.

.. list-table:: use by layer after global route
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - use
     - 39.8%
     - 34.6%
     - 39.3%
     - 8.3%
     - 28.5%
     - 10.4%
   * - edges over
     - 40
     - 0
     - 0
     - 0
     - 0
     - 0

Only the horizontal layers were short. Counted over the placed nets, about
1,280 nets cross each north-south line in the middle of the digit field
(x = 75 to 90 um) below the SRAM row, against some 1,330 horizontal tracks
over the field's 40 um of height, so the field's horizontal tracks are
about nine tenths used on average before any local peak.

Density
-------

``scripts/density_map.py`` counts the standard cells over the core less the
SRAM row with its channels and halos (6,861 um2 of room):

.. list-table::
   :header-rows: 1

   * - stage
     - density
     - bins below 50%
     - 50 to 70%
     - 70 to 90%
     - 90% and above
     - median, 90th percentile
   * - placement
     - 58.9%
     - 29.5%
     - 50.8%
     - 19.4%
     - 0.3%
     - 60.6%, 77.9%
   * - global route
     - 62.8%
     - 29.5%
     - 39.3%
     - 30.1%
     - 1.2%
     - 63.8%, 82.1%

(bins of 4.94 x 4.86 um). At global route the port band's rows were at
58.9% and the digit field at 66.0%; by band, over the field 3 um below the
SRAMs, 68.2%, 71.5%, 63.7% and 63.9% from north to south. The east part of
the port band, x 17 to 29 um, stayed below 50% for most of its height
(``runs/r22-density.png``). The layout picture is ``runs/r22-layout.png``.

Worst paths by part
-------------------

``scripts/worst_paths.tcl`` on the global-route DEF, with wires estimated
from the placement (``PARASITICS=placement``), at SS; these are not the
flow's own figures above, and the SRAM figures rest on the typical-only
view:

.. list-table::
   :header-rows: 1

   * - part
     - slack
   * - next factor
     - +23.8 ps
   * - denominator multiplier (multiple stage)
     - +38.3 ps
   * - select fan-out
     - +40.4 ps
   * - numerator multiplier
     - +47.8 ps
   * - port outputs
     - +135.8 ps
   * - accumulate loop
     - +143.2 ps
   * - remainder path
     - +156.5 ps
   * - final rounding and pack
     - +219.7 ps
   * - port inputs
     - +237.8 ps
   * - SRAM read into the seed registers (estimate)
     - +361.5 ps

Timing was nearly met from the first placement; what the die took away was
horizontal routing room in the digit field. The changes that followed
(``runs/r23-compact-closure.rst``) were each judged at global route.
