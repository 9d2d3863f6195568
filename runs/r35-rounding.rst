Run 35: release 1.6 signed off
===============================

``make signoff-rounding ROUNDING_SIGNOFF_ARGS=--record`` on run 34's ECO
(main at 4f06351) gave ``SIGNOFF PASS`` (29 checks; antenna, rebuilt,
levels and faults not applicable, record written to ``runs/signoff.csv``)
in 12 minutes, and every own check passed on the ECO's layout: the clock
report, SLVT share 4.1%, outline 54.60% (release 1.5's floorplan), the
slice report (2,086 registers, worst 0.000 um), the shift simulation
through nine chains and the four-state run of the routed netlist. The
frozen check found ports, placement, base layers, pins, pin order and
outline equal to release 1.5's routed DEF, and the goals hold
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
at 0 and the single-issue interval at 34 cycles. A first run of the same
build (before the record was written) failed on the record check alone.

Sign-off's bench ran release 1.5's bench on release 1.6's vector sets on
the patched RTL (16 of 16), its gate simulation ran them on the synthesized
and the ECO's netlists (24 of 24), its equivalence check passed with scan
off, and its rtl check notes that 388 of 13,821 compare points rest on
20,000 random cycles, as in earlier releases. Its mutant draw caught 30 of
30 and 20 of 20; twelve mutants fell in the pack and unpack units (eleven
caught, one proved equivalent), none on the changed lines. The bench was also seen to fail on four faulty copies of
the patched RTL, each run through sign-off's bench check alone:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - fault
     - bench items passed
     - mismatches
   * - round-05up tests a last digit of 4 in place of 5
     - 7 of 16
     - random 64, range 62, sqrt 54, exact 16
   * - round-half-down rounds a tie up
     - 13 of 16
     - range 72, exact 52, mixed 36 (random has no exact tie)
   * - mode 7 overflows to infinity
     - 7 of 16
     - range 40, random 14, special 6
   * - the unpack mapping left in place
     - 5 of 16
     - random and range at the bench's cap of 200

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure (SS unless named)
     - release 1.5 (run 33)
     - release 1.6 (run 35)
   * - power (mW)
     - 12.659
     - 12.660
   * - internal, switching, leakage (mW)
     - 3.871, 2.351, 0.438
     - 3.871, 2.352, 0.438
   * - clock, sequential, combinational, SRAMs (mW)
     - 0.969, 2.541, 2.760, 6.389
     - 0.969, 2.542, 2.761, 6.389
   * - setup, hold at FF (ps)
     - +30.0, +15.6
     - +27.1, +15.6
   * - decision path setup at SS (ps)
     - +87.7
     - +27.1
   * - hold at FF, ``acc_rm`` to ``stage_rm`` (ps)
     - +38.8
     - +41.4
   * - drop, VDD and VSS (%)
     - 0.38, 0.44
     - 0.41, 0.44
   * - most current at one M9 strap end, VDD and VSS (mA)
     - 1.398, 1.028
     - 0.852, 1.028
   * - wire (um), vias
     - 175,764, 306,553
     - 176,251, 306,878
   * - nets routed again
     - (whole design)
     - 53
   * - cell area (um2), SLVT share
     - 4,274.7, 4.1%
     - 4,274.7, 4.1%
   * - ``clk`` insertion, skew, port-register offset (ps)
     - 250.5, 13.7, 5.8
     - 250.5, 13.7, 5.8
   * - the same at FF (ps)
     - 148.7, 11.8, 3.7
     - 148.7, 11.9, 3.7
   * - SRAM clock pins at SS, arrival and slew (ps)
     - 240.7, 241.3; 27.6, 27.8
     - 240.7, 241.3; 27.6, 27.8
   * - DRC, router violations
     - 0, 0
     - 0, 0

The decision path and the mode register path are timed with sign-off's
parasitics of each build (``eco/rounding/paths.tcl``, one corner a
session); the whole design's worst setup path is now the decision path.
The synthesized netlist of the patched RTL, which sign-off reads as
``files.synth``, has 25,658 cells against release 1.5's 25,395, since
synthesis of the new decision is not the ECO's.

The ``VDD`` M9 strap ends over the SRAMs, from sign-off's drop analysis
(``scripts/strap_currents.py``), before and after the strap change:

.. list-table::
   :header-rows: 1

   * - x (um)
     - south, release 1.5 (mA)
     - south, release 1.6 (mA)
     - north, release 1.5 (mA)
     - north, release 1.6 (mA)
   * - 93.96
     - 0.572
     - 0.702
     - 0.986
     - 0.716
   * - 102.60
     - 0.628
     - 0.784
     - 1.262
     - 0.768
   * - 111.24
     - 0.581
     - 0.733
     - 0.837
     - 0.799
   * - 119.88
     - 0.603
     - 0.771
     - 0.943
     - 0.811
   * - 128.52
     - 0.662
     - 0.852
     - 1.398
     - 0.841
   * - 137.16
     - 0.524
     - 0.675
     - 0.740
     - 0.668

The 32 ends of ``VDD`` carry 20.10 mA, 0.628 mA on average, as before; the
SRAMs now draw more from the south ends, and every end of either net
carries at most 1.028 mA (``VSS``, unchanged). ``VDD``'s worst drop rises
from 2.41 to 2.56 mV (0.41%), within the block's 1% share. Drop and
currents are estimates on the typical-only SRAM view.

After the run, ``make idle-power GRADE=widemem`` on this build (the ECO's
routed netlist and DEF, sign-off's SS parasitics, release 1.6's
``func.sdc`` and limits) gave an estimated 9.232 mW at SS over the same 32
idle cycles as release 1.5's 9.231 mW (57,071.2 to 57,106.8 ns), of which
6.000 mW is the limits' allowance for the two SRAMs and 0.883 mW the clock
group.

Excerpts: ``runs/r35-signoff.txt``. Layout of the change:
``runs/layout-rounding.png``.
