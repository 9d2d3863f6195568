Run 32: the wide-memory derivative signed off
=============================================

Run 31's build with two changes: the seed unit's spare cluster, whose
cells' centre fell on ``u_ram0``, now stands just west of its halo, and
sign-off reads the 256x64 view that release 1.0's routed DEF (the start of
``[frozen]``) places. ``make signoff-widemem WIDEMEM_SIGNOFF_ARGS=--record``
gave ``SIGNOFF PASS`` (29 checks; antenna, rebuilt, levels and faults not
applicable, record written) and every own check passed: the clock report,
SLVT share 4.1%, outline 54.60% against 54 +/- 1, the slice report
(2,086 registers, worst 0.000 um) and its column check, the shift
simulation through nine chains, and the four-state run of the routed
netlist. The hand-off constraints were written again from this tree.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure (SS unless named)
     - release 1.4 (run 28)
     - run 32
   * - power (mW)
     - 12.997
     - 12.659
   * - internal, switching, leakage (mW)
     - 3.821, 2.479, 0.696
     - 3.871, 2.351, 0.438
   * - clock, sequential, combinational (mW)
     - 0.931, 2.479, 2.940
     - 0.969, 2.541, 2.760
   * - SRAMs with the limits' 6.0 mW (mW)
     - 6.647
     - 6.389 (``u_ram0`` 0.204, ``u_ram1`` 0.184)
   * - SRAM clock edges in the window
     - 34, 38, 38, 15
     - 72, 53
   * - drop, VDD and VSS (%)
     - 0.37, 0.41
     - 0.38, 0.44
   * - most current at one M9 strap end, VDD and VSS (mA)
     - 1.293, 1.000
     - 1.398, 1.028
   * - setup, hold at FF (ps)
     - +32.9, +12.5
     - +30.0, +15.6
   * - wire (um), vias
     - 201,603, 311,823
     - 175,764, 306,553
   * - cell area (um2), SLVT share, synthesis cells
     - 4,242.2, 4.0%, 25,001
     - 4,274.7, 4.1%, 25,395
   * - global route: edges over after the first routes, at the end
     - 3,482, 1
     - 1,739, 1
   * - ``clk`` insertion, skew, port-register offset (ps)
     - 263.0, 21.1, 7.9
     - 250.5, 13.7, 5.8
   * - the same at FF (ps)
     - 155.2, 13.8, 3.3
     - 148.7, 11.8, 3.7
   * - SRAM clock pins, arrival at SS and at FF (ps)
     - 244.0 to 246.0, 142.7 to 144.3
     - 240.7 and 241.3, 143.1 and 143.6
   * - SRAM clock pins, rising slew at SS and at FF (ps)
     - 30.5 to 30.9, 18.7 to 19.0
     - 27.8 and 27.6, 15.7 and 15.5

Release 1.4's clock figures are run 28's, from the clock report of that
time; run 32's are from the clock report on sign-off's parasitics. Each
gate stands by its SRAM's clock pin at the south end (``u_ram0``'s at
111.348, 4.860 um, ``u_ram1``'s at 115.236, 7.830 um), so the gated nets
are a few microns long and the SRAM pins arrive 2.4 to 3.0 ps before the
registers' mean at SS.

Worst setup slack by path class on the placed design at SS, estimated
wires (``make path-classes``), against release 1.4's placement:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - class
     - release 1.4 (ps)
     - run 32 (ps)
   * - numerator multiplier
     - +5.2
     - -0.7
   * - denominator multiplier
     - +10.5
     - -13.9
   * - slot operands, iteration control
     - +56.0
     - +59.6
   * - issue, unpack, pack
     - +21.0
     - +34.8
   * - seed unit, ring node, remainder path
     - above +100
     - +91.0, +90.1, +96.2

The multipliers' bands lose some slack in the taller, narrower field
(band-to-band digit wires are longer), and repair after the tree recovers
it: global route closed at +15.3 ps and sign-off at +30.0 ps. The seed
unit's paths, through the new selects and merge, keep more than 90 ps.

Worst setup slack by part of the datapath on the routed designs, at SS on
sign-off's parasitics (``make report-paths``; excerpt in
``runs/r32-paths.txt``; release 1.4's from its routed database, whose DEF
sum equals run 28's):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - part
     - release 1.4 (ps)
     - run 32 (ps)
   * - numerator multiplier
     - +36.4
     - +33.2
   * - denominator multiplier
     - +34.6
     - +32.8
   * - select fan-out
     - +35.3
     - +35.3
   * - accumulate loop
     - +32.9
     - +30.0
   * - next factor
     - +39.0
     - +36.5
   * - remainder path
     - +78.9
     - +82.7
   * - final rounding and pack
     - +39.5
     - +32.2
   * - port inputs, port outputs
     - +213.0, +96.1
     - +73.2, +58.1
   * - into and out of the SRAMs (estimates)
     - +406.2, +377.7
     - +369.5, +422.6
   * - hold into the SRAMs at FF (estimates)
     - +19.7
     - +24.4

The port inputs lose most: their worst path, from ``iss_valid`` to the
issue unit's operand registers, keeps 73 ps against 213 ps. Why that path
is longer here was not traced.

The current at the M9 strap ends, from sign-off's drop analysis
(``scripts/strap_currents.py``), ``VDD``, east of x = 110 um:

.. list-table::
   :header-rows: 1

   * - x (um)
     - south end (mA)
     - north end (mA)
   * - 111.24
     - 0.581
     - 0.837
   * - 119.88
     - 0.603
     - 0.943
   * - 128.52
     - 0.662
     - 1.398
   * - 137.16
     - 0.524
     - 0.740

The 32 ends of a net carry 20.09 mA, 0.628 mA on average. One north end
of ``VDD``, over ``u_ram1``, carries 1.40 mA, above the 1.1 mA that the
parent's feed was derived for (design review W4); every other end carries
less than 1.03 mA. Drop and currents are estimates on the typical-only
SRAM view.

Correction, from the same analysis read again for release 1.6 (run 34):
the table above covers only x > 110 um, and the north end of ``VDD`` at x
= 102.60 um, over ``u_ram0``, also carries 1.262 mA (south end 0.628 mA).
The sentence "every other end carries less than 1.03 mA" is wrong for that
end.

Sign-off's mutant draw changed the new seed logic four times
(``write_pending`` and ``write_capture`` stuck at 0, ``ram_enable``
inverted in ``u_ram0``, ``read_valid`` stuck at 0); each was caught, and
30 of 30 and 20 of 20 mutants were caught in all. The project's
equivalence run proved the placed and the routed netlists equal to the
patched RTL with scan off, and failed with one gate of the placed copy
changed (``make grade-widemem-equiv``, with ``EQUIV_DB`` and
``EQUIV_FAULT``).
