Run 31: the wide-memory derivative's first routed build
=======================================================

The first build of release 1.5 with its final RTL (one holding register
and write merge in ``ddsu_seed``) and the facing pair of run 30, on the
low-power build's closure settings unchanged, from synthesis through the
ECO stage's threshold-voltage recovery, then a full sign-off run without
``--release`` and the project's own clock report. Power and drop were
measured here first (design review W4).

Sign-off passed 28 checks and failed two: ``record``, since
``runs/signoff.csv`` has no row for the new configuration yet, and
``frozen``, which stopped reading release 1.0's routed DEF on an unknown
cell (``fakeram_256x64``). The configuration now names that view as a
macro too, and ``frozen`` then passed its 4 items.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure (SS unless named)
     - release 1.4 (run 28)
     - run 31
   * - power (mW)
     - 12.997
     - 12.629
   * - internal, switching, leakage (mW)
     - 3.821, 2.479, 0.696
     - 3.856, 2.335, 0.437
   * - clock, sequential, combinational (mW)
     - 0.931, 2.479, 2.940
     - 0.944, 2.540, 2.755
   * - SRAMs, with the limits' 6.0 mW (mW)
     - 6.647
     - 6.389 (``u_ram0`` 0.204, ``u_ram1`` 0.184)
   * - SRAM clock edges in the window
     - 34, 38, 38, 15
     - 72, 53
   * - drop, VSS and VDD (%)
     - 0.41, 0.37
     - 0.41, 0.39
   * - most current at one M9 strap end (mA)
     - 1.293 (VDD), 1.000 (VSS)
     - 1.395 (VDD, north end at x 128.52 um), 1.026 (VSS)
   * - setup, hold at FF (ps)
     - +32.9, +12.5
     - +30.4, +15.0
   * - wire (um), vias
     - 201,603, 311,823
     - 175,601, 306,914
   * - cell area (um2), SLVT share
     - 4,242.2, 4.0%
     - 4,262.3, 4.2%
   * - global route: edges over after the first routes, at the end
     - 3,482, 1
     - 1,885, 1
   * - ``clk`` insertion, skew, port-register offset (ps)
     - 263.0, 21.1, 7.9
     - 254.6, 14.6, 4.3
   * - SRAM clock pins: arrival at SS and FF, slew at SS (ps)
     - 244.0 to 246.0, 142.7 to 144.3, 31
     - 241.9 and 242.6, 142.0 and 142.5, 27.8

The clock figures of run 31 are from the new clock report on sign-off's
parasitics; release 1.4's are run 28's. The SRAMs' 0.26 mW less leakage
is most of the 0.37 mW saved, and the logic draws about what release 1.4's
did. The two SRAMs see 125 clock edges in the window, as release 1.4's four
did: every access is a lookup. The drop peaks in the middle of the die
(59.6, 44.0 um), not by the SRAMs. The east strap ends carry more than in
release 1.4 (``scripts/strap_currents.py``): on ``VDD`` 0.52 to 1.40 mA
from x = 111.24 um east, against 0.26 to 1.10 mA, and the north ends carry
more than the south ones, since the SRAMs' supply stripes reach the north
end. One north ``VDD`` end exceeds the 1.1 mA that the parent's feed was
derived for; doc/integration.rst gives every end's current.

The floorplan check found 320 cells "inside a halo": the row ends beside
the SRAMs stop exactly at the halo's edge, and the check counted a shared
edge as overlap. It now allows a touching edge. The layout picture showed
the seed unit's spare cluster split across ``u_ram0``, because its cells'
centre falls on the SRAM; the spare script now moves such a cluster just
outside the halo (run 32).
