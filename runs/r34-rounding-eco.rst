Run 34: release 1.6's ECO, five attempts on release 1.5's routed database
==========================================================================

``make eco-rounding`` runs ``eco/rounding/eco.tcl`` on run 33's routed
database of release 1.5 in the flow variant ``rounding``; each attempt took
about 75 s with detailed routing, the final report and the GDS merge. The
decision path had been measured first (doc/plan.rst, Rounding modes 5 to
7): +81.6 ps at SS on the flow's extraction, from ``stage1_rm[2]`` to
``stage2_exponent[8]``, with every decision input between +81.6 and
+150.9 ps. The script found one net carrying the released decision's
complement (``_05255_``, ``OR5x1`` ``_28270_``), its inverted copy taken
from it, and the overflow term ``_27514_``; the mode reaches no other
register. Every attempt below routed with 0 violations, and hold at FF on
``acc_rm`` to ``stage_rm`` stayed between +39 and +44 ps.

.. list-table::
   :header-rows: 1
   :widths: 6 46 16 16 16

   * - attempt
     - change
     - decision setup at SS, routed (ps)
     - the same on global routes (ps)
     - limiting start point
   * - 1
     - one AO22 join for all six loads; the mode 6 and 7 term reuses
       ``exact`` (the ``AND5x1`` of the decision)
     - -6.8
     - -35.6
     - ``round_digit[0]``
   * - 2
     - a NAND2 pair for the one slow load, an AO22 for the other five;
       inexact built from the registers, round-digit bit 1 taken in both
       polarities
     - -14.0
     - -40.6
     - ``round_digit[1]``
   * - 3
     - one tap on each register net, the round-digit terms in ``b3c03``
       and the last-digit terms by the decision
     - +13.3
     - -21.2
     - ``round_digit[1]``
   * - 4
     - the mode 6 and 7 term without a second tap on round-digit bit 1
     - +8.9
     - -16.6
     - ``rm[2]``
   * - 5
     - mode bits 1 and 2 and sticky taken from their scan-path hold
       buffers; the ``VDD`` strap change of ``flow/strap_respin.tcl``
       added later left the routed result's timing unchanged
     - +16.5
     - -20.2
     - ``round_digit[3]``

Attempt 1 lost 62.6 ps in the AO22 and 50 ps in loading: the new tap on
``round_digit[0]``'s QN added 17.6 ps, and the 17 um wire from ``exact`` to
``b3c03`` added 25 ps to the ``AND5x1`` and 7 ps to the ``OA211`` behind
it. Attempt 2 took the faster NAND2 pair (31.0 and 20.7 ps) for the slow
load, but two taps on round-digit bit 1 (its QN and its inverter) cost more
than the join saved. Attempts 3 to 5 put each register net's new pins in
one cluster and moved the taps of the three inputs that have a buffered copy
off the decision's own nets. Attempt 5 is kept.

The estimates before detailed routing overstate the new nets. On the
placement estimate the released decision reads +77.2 ps and attempt 5
-19.1 ps, and on global routes attempt 5 reads -20.2 ps, against +16.5 ps
routed. The new nets run 10 to 25 um between clusters, which detailed
routing puts on M4 and M5, while the estimates take the average layer.
Because the ECO routes only the changed nets, each attempt was judged
routed.

The kept attempt, beside release 1.5 (flow's extraction; ``make
rounding-paths``, one corner a session):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - path class
     - release 1.5
     - release 1.6
   * - setup at SS, decision inputs to stage 2 (ps)
     - +81.6
     - +16.5
   * - setup at SS, mode to ``stage2_infinity`` (ps)
     - +804.0
     - +710.9
   * - hold at FF, ``acc_rm`` to ``stage_rm`` (ps)
     - +39.0
     - +41.8
   * - hold at FF, decision inputs to stage 2 (ps)
     - +31.7
     - +32.9
   * - worst setup at SS, worst hold at FF, whole design (ps)
     - +18.6, +16.4
     - +16.5, +16.4

The spares taken, from the ECO report (23 of the 38 spare gates of the
two clusters):

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - spare
     - kind
     - role
   * - ``spare_pack_nand2_0`` to ``_2``
     - NAND2x1
     - join of ``_05255_``'s slow load ``remap2443/B`` (11.1 to 11.7 um
       from the decision's driver)
   * - ``spare_pack_ao22_1``
     - AO22x1
     - join of the other five loads (12.1 um)
   * - ``spare_pack_ao22_0``
     - AO22x1
     - overflow to infinity on modes 5 and 6
   * - ``spare_pack_nor2_2``, ``spare_pack_inv_3``
     - NOR2x1, INVx1
     - modes 5 to 7 and its complement
   * - ``spare_pack_inv_2``, ``spare_pack_inv_1``
     - INVx1
     - mode bit 1, true and complement
   * - ``spare_pack_aoi22_0``, ``spare_pack_oai21_0`` and ``_1``,
       ``spare_b3c03_inv_0``
     - AOI22x1, OAI21x1, INVx1
     - last digit 0 or 5, and mode 7 with another last digit
   * - ``spare_b3c03_oai21_0`` and ``_1``, ``spare_b3c03_inv_1``
     - OAI21x1, INVx1
     - half down
   * - ``spare_b3c03_nand2_0`` and ``_2``, ``spare_b3c03_nor2_0``,
       ``spare_b3c03_aoi21_0``, ``spare_b3c03_inv_2``
     - NAND2x1, NOR2x1, AOI21x1, INVx1
     - inexact, unless mode 7 with another last digit
   * - ``spare_b3c03_aoi22_0``
     - AOI22x1
     - the new decision's complement
   * - ``spare_b3c03_nand2_1``
     - NAND2x1
     - not mode 7, for the overflow term (16.9 um from
       ``stage2_infinity``)

The unpack stage register takes each ``acc_rm`` bit from the inverter that
already stood on the register's QN (``_47603_``, ``_47605_``, ``_47607_``),
and the released mapping's ``_47604_`` (AND2), ``_47606_`` (AND2) and
``_47608_`` (AND3) are left without a load. 53 nets were routed again
(sign-off's ``nets_rerouted``).

The script was seen to stop on other databases: on release 1.0's routed
database it found that release's decision and overflow term and stopped
because no net there carries a buffered complement of mode bit 1; on its
own output it stopped because ``stage2_infinity`` no longer takes the
released overflow term.

The project's equivalence run (``make rounding-equiv``) proved the ECO's
routed netlist equal to the patched RTL with ``scan_en`` at 0 (EQUIVALENT,
14 s), and failed with ``spare_pack_nand2_0`` swapped for a NOR2
(``EQUIV_FAULT_INSTANCE``). The equivalence run compares registers and
outputs, so the three unloaded gates are outside what it proves; sign-off's
mutants are drawn from the RTL and do not reach them either.

The release 1.5 drop analysis, read again for the strap change: the ``VDD``
north ends at x = 128.52 um (1.398 mA) and x = 102.60 um (1.262 mA) were
both over 1.1 mA; run 32's record gave only the first. With each SRAM's
supply pins joined in one node, removing ``VDD`` vias or widening M8 at x =
128.52 um only moved the excess to the neighbouring ends (up to 1.36 mA),
and a change over the east SRAM alone left x = 102.60 um at 1.31 to 1.36 mA.
Removing the ``VDD`` M5 to M6 vias over both SRAMs within 8.64 um of the
north edge, two rows, brought every end under 1.1 mA in that analysis;
one row left 1.06 mA and three rows pushed current south. Those variants
were judged with the same power-grid analysis on copies of the database,
the router's DRC check and the grid's connectivity check; sign-off's own
run of the kept change is run 35.

Layout: ``runs/layout-rounding.png`` (the spares taken in red, the released
cells joined in blue, the new nets as flylines).
