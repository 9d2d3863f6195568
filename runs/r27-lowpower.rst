Run 27: the low-power build with its closure settings
=====================================================

Commit dd0d911 adds the two changes that run 26 justified to
``grade/lowpower/config.mk``: the placer judges routes with the router's
layer adjustments and aims its swelling of cells at 0.85 of capacity, and
the ECO stage moves cells with setup slack to spare to a higher threshold
voltage (``ECO_RECOVER_MARGIN = 25``, in ``flow/eco.tcl``). ``make
grade-lowpower-eco`` rebuilt the design from the floorplan; the hand-off
constraints were written again from the routed tree (commit 2337c4e);
sign-off ran once without and once with ``--record``, the second through
``make grade-lowpower-signoff-base`` with every own check.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - figures
   * - placement (own report)
     - SLVT 12.3%; setup WNS +5.2 ps, TNS 0; hold +2.3 ps
   * - clock tree
     - latency 240.4 to 252.8 ps, skew 12.4 ps; setup +35.5 ps, hold
       +20.0 ps after its repair
   * - global route
     - 12 gcell edges over the adjusted capacity after the first routes,
       6 after the repair of slews and 1, by one track, at the end (run
       26: 32 and 18), all with free tracks; wire 258,846 um;
       setup +15.3 ps, hold +20.0 ps; SLVT 18.8% after the repair
   * - detailed route
     - no violation
   * - ECO stage
     - before: setup +21.22 ps, hold +12.04 ps; recovery: 4,307 of 5,471
       SLVT cells to LVT, then 4,219 of 9,293 LVT cells to RVT, setup
       +18.66 ps; hold repair and a setup repair on global-route wires;
       after: setup +18.65 ps, hold +18.37 ps; 102 cells placed anew, 189
       nets routed again
   * - sign-off
     - setup +32.9 ps at SS, hold +12.5 ps at FF; cell area 4,242.2 um2;
       wire 201,603 um; SLVT 4.0%; drop 0.41%

The recovery swapped 8,526 cells in about six minutes. A swap keeps the
cell's footprint and pins, so the ECO stage leaves those cells in place
with their wires, and only the cells of its own repairs move. The same
``flow/eco.tcl`` with ``ECO_RECOVER_MARGIN`` unset rebuilt release 1.0's
routed DEF with its released sum (``16b2c1d1...``) and the compact
derivative's with run 24's (``20e7cc91...``).

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 25)
     - run 26
     - run 27
   * - power
     - 22.746 mW
     - 13.375 mW
     - 12.997 mW
   * - internal, switching, leakage
     - 13.442, 2.526, 0.778
     - 3.985, 2.484, 0.906
     - 3.821, 2.479, 0.696
   * - clock, sequential, combinational
     - 0.901, 2.516, 3.126
     - 0.857, 2.519, 3.351
     - 0.931, 2.479, 2.940
   * - macros (with 1.5 mW for each SRAM)
     - 16.204
     - 6.647
     - 6.647
   * - each SRAM, before the 1.5 mW
     - 2.551, 2.551, 2.551, 2.550
     - 0.165, 0.169, 0.169, 0.145
     - 0.165, 0.169, 0.169, 0.145
   * - clock gates (20 in the logic, 4 at the SRAMs)
     - 0.008
     - 0.010
     - 0.011
   * - SRAM clock rising edges in the window
     - 2,343 each
     - 34, 38, 38, 15
     - 34, 38, 38, 15
   * - logic (all but the SRAMs)
     - 6.543
     - 6.728
     - 6.350
   * - standard-cell leakage
     - 0.263
     - 0.390
     - 0.181
   * - SLVT share
     - 8.9%
     - 16.3%
     - 4.0%
   * - static drop, VSS
     - 0.77%
     - 0.43%
     - 0.41%
   * - cell area
     - 4,262.3 um2
     - 4,205.7 um2
     - 4,242.2 um2
   * - wire
     - 199,532 um
     - 201,002 um
     - 201,603 um

The logic now draws 0.19 mW less than release 1.1's: the SLVT cells draw
0.45 mW (0.71 in release 1.1), and standard-cell leakage fell to 0.18 mW.
The clock tree draws 0.03 mW more, with its skew at 12.4 ps against 24.9
ps in run 26. The block draws 13.0 mW against the 14.0 mW goal, 42.9%
below release 1.1; the figures rest on the typical-only SRAM view and are
estimates.

With the unit idle (the 32 cycles at the end of the workload run with no
operation in flight and no ring packet, ``make idle-power``), the estimate
is 9.39 mW for this build and 19.17 mW for release 1.1, of which 6.00 mW
is the limits' allowance for the SRAMs in both. The same script over the
workload window gave 22.739 mW for release 1.1 and 12.985 mW for this
build, against sign-off's 22.746 and 12.997 mW. With ``IDLE_WINDOW`` set
to a stretch with two operations in flight it stopped (``the unit is not
idle from 55000.000 ns``), and with no SPEF it stopped before simulating.

Clock
-----

From ``scripts/clock_report.tcl`` on the routed design:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean arrival, latest, skew
     - 251.7, 263.0, 21.1 ps
     - 147.3, 155.2, 13.8 ps
   * - port registers from the mean
     - 7.9 ps
     - 3.3 ps
   * - SRAM clock pins, arrival
     - 244.0 to 246.0 ps
     - 142.7 to 144.3 ps
   * - SRAM clock pins, rising slew
     - 30.8 to 31.4 ps
     - 19.0 ps

The four SRAM clock pins arrive 6 to 8 ps before the mean, within the
tree's skew: the builder tapped each gate's clock pin earlier by the time
behind it.

Checks of the change
--------------------

- ``make unit-seed-lowpower`` counts each SRAM's clock edges against its
  accesses, cycle by cycle, in nine cases (both slots, back-to-back
  lookups, table writes and reads, a lookup meeting a waiting transfer,
  each reset alone in mid-traffic with an access in the first cycle
  after it, shift and the return to ``func``, 1,500 cycles of mixed
  traffic): 253, 276, 283 and 221 edges, each equal to the accesses. With
  the gate's enable tied high in a copy it failed (7,937 mismatches, 30
  edges in shift on each SRAM); tied low, 1,921 mismatches.
- The top-level testbench on a copy with the enable tied low printed
  ``BENCH FAIL`` (200 mismatches, ``test=random``); on the patched copy
  it passed.
- Sign-off's bench, gate simulation (24 runs), coverage and mutants
  passed on the patched RTL and the build's netlists. The mutant draw
  caught 30 of 30 and 20 of 20, with 13 set aside by rule and redrawn and
  no survivor; it included the changed wrapper twice (``ram_enable``
  inverted in ``u_seed.u_ram0``, and the enable inverted at the gate of
  ``u_seed.u_ram2``), both caught by ``test=ring_reset``.
- The project's equivalence run proved the placed and the routed netlists
  equal to the patched RTL with scan off (``make grade-lowpower-equiv``,
  22 s and 55 s), and failed with one gate of the placed copy changed.
- ``scripts/release_sums.py`` passed run 25's 1.3 set against its
  manifest and failed on a copy with one changed line in ``func.sdc``
  (``DIFFERENT func.sdc: differs from the released file``).

Sign-off
--------

The first run failed only ``record``, which has no row for a new
configuration; the second, with ``--record``, wrote the row into
``runs/signoff.csv``. Excerpts are in ``runs/r27-signoff.txt``.
