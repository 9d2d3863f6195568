Run 37: release 1.7, the select stage's age in metal
====================================================

Releases 1.0 to 1.6 wrote the select stage's age register ``older`` only
when an operation entered a slot beside an empty one. Once the older
operation released its slot, ``older`` still named that slot, so the next
operation taken into it was granted ahead of the one still held, and with
the result port stalled long enough for both slots to wait for their
multiply-backs, the younger operation always won. The bench's new test
(``eco/ordering/bench.patch``, after the back-pressure run of seed 2)
stalls ``res_ready`` from the start, offers six divides 45 cycles apart,
then opens the port one cycle in 150 while eight more divides follow. On
release 1.6 the divide accepted at edge 225 left 14th, after all eight
later ones (its ``res_valid`` from cycle 2216); with the mend it leaves
6th, from cycle 1016, and all 14 leave in acceptance order.

The change was made as an ECO on release 1.6's routed database, rebuilt
on main at 13b6426 and equal to run 36's (routed DEF SHA-256
``927ba4ad...``, as ``RELEASE_1_6_DEF_SHA256``). ``eco/ordering/eco.tcl``
found the released rule on ``u_iter.older``'s input, an ``AO32x1``
(``_48517_``) whose B1 takes the held age from the inverter ``_48514_``,
and the two complemented release terms, ``_27110_`` and ``_27112_``
(``OR4x1`` ``_48006_`` and ``_48008_``, which feed the ``slot_release``
registers). Two NAND2 spares of cluster ``b2c19``, 11.8 and 12.8 um from
the ``AO32``, give the mended hold term on B1, and the script found the
edited input equal to the mended rule over the twelve registers (4,096
combinations). Six nets were routed again (``_27110_``, ``_27112_``,
``_27635_``, the two new nets and the spares' tie net), with no router
violation and no antenna violation, in about one minute.

.. list-table:: paths at and from the age register, release 1.6 and 1.7 on the flow's extraction (``make ordering-paths``)
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - release 1.6 (ps)
     - release 1.7 (ps)
   * - setup into ``older``, SS
     - +532.1
     - +532.1
   * - setup, select stage to ``older``, SS
     - no path
     - +685.0
   * - setup from ``older``, SS (multiplier operand registers)
     - +143.5
     - +143.5
   * - worst setup of the clock, SS (the rounding decision)
     - +16.5
     - +16.5
   * - hold into ``older``'s D, FF
     - +47.8
     - +48.0
   * - worst hold of the clock, FF
     - +16.4
     - +16.4

The estimates before detailed routing agreed with the routed paths at the
age register (+514.7 ps placed and +509.9 ps on global routes); the
global-route estimate put the rounding decision at -20.2 ps, which is the
estimate's known pessimism on those nets (run 34), and that path is not
touched here.

Sign-off
--------

The first ``make signoff-ordering`` with ``--record`` ran the new test as a
thirteenth bench run, and sign-off's design check failed it (``bench/runs:
13 runs (at most 12)``); every other check passed. The test now follows
the back-pressure run of seed 2 in the same simulation (``+ordering``),
after pulsing both resets, and the configuration names
``eco/ordering/released_age.patch`` as a ``[[fault]]``: release 1.6's age
rule in release 1.7's copy must fail that bench run.

The second run on the same build gave ``SIGNOFF PASS`` (30 checks;
antenna, rebuilt and levels not applicable, the record written to
``runs/signoff.csv``) in 11 minutes, and every own check passed on the
ECO's layout: the clock report, SLVT share 4.1%, outline 54.60% (release
1.5's floorplan), the slice report (2,086 registers, worst 0.000 um), the
shift simulation through nine chains and the four-state run of the routed
netlist. The frozen check found ports, placement, base layers, pins, pin
order and outline equal to release 1.6's routed DEF, and the goals hold
the four cell counts at 0 and the single-issue interval at 34 cycles. The
faults check planted ``released_age.patch`` in a copy and the ordering run
failed there (``divide accepted at edge 225 left after the one accepted at
edge 424``). The bench passed its twelve runs on the patched RTL, the gate
simulation on the synthesized and the ECO's netlists (24 of 24), the
mutant draw caught 30 of 30 and 20 of 20, none on the changed lines, and
the rtl check again notes 395 of 13,821 compare points on 20,000 random
cycles. While the own checks ran, the ECO stage ran once more, because the
ECO script's three pairs of path reports had just become one procedure;
its routed DEF has the same SHA-256 as the one that sign-off judged
(``c52f186f...``).

The project's equivalence run (``make ordering-equiv``) proved the ECO's
netlist equal to the patched RTL with scan off in 13 s, and failed with
``EQUIV_FAULT_INSTANCE=spare_b2c19_nand2_2`` (swapped to NOR2). Two
copies of release 1.7's ``ddsu_iter`` were also run through the unit
replay by hand: without the pass of the age to the other slot, 2,872 of
3,000 operations differ from the cycle model; without the release term in
the rule's first row, none differ, since that term changes nothing in a
reachable state (doc/plan.rst, Select-stage age).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure (SS unless named)
     - release 1.6 (runs 35, 36)
     - release 1.7 (run 37)
   * - power (mW)
     - 12.660
     - 12.671
   * - internal, switching, leakage (mW)
     - 3.871, 2.352, 0.438
     - 3.875, 2.359, 0.438
   * - clock, sequential, combinational, SRAMs (mW)
     - 0.969, 2.542, 2.761, 6.389
     - 0.969, 2.543, 2.771, 6.389
   * - setup, hold at FF (ps)
     - +27.1, +15.6
     - +27.1, +15.6
   * - setup from the select stage into ``older`` (ps)
     - no path
     - +692.7
   * - setup into ``older``, hold into its D at FF (ps)
     - +535.3, +47.5
     - +535.4, +47.6
   * - drop, VDD and VSS (%)
     - 0.41, 0.44
     - 0.41, 0.44
   * - most current at one M9 strap end, VDD and VSS (mA)
     - 0.852, 1.028
     - 0.853, 1.029
   * - wire (um)
     - 176,251
     - 176,312
   * - nets routed again
     - 53
     - 6
   * - cell area (um2), SLVT share
     - 4,274.7, 4.1%
     - 4,274.7, 4.1%
   * - ``clk`` insertion, skew, port-register offset at SS (ps)
     - 250.5, 13.7, 5.8
     - 250.5, 13.7, 5.8
   * - SRAM clock rising edges in the window
     - 72 and 53
     - 72 and 53
   * - DRC, router violations
     - 0, 0
     - 0, 0

The paths at the age register are timed on sign-off's parasitics
(``eco/ordering/paths.tcl``, one corner a session): release 1.7's from run
37, release 1.6's from its sign-off in run 38. The workload run's power rose by 0.011 mW, in switching
and combinational power, with the same window and the same SRAM edges.
The synthesized netlist of the patched RTL, which sign-off reads as
``files.synth``, has 25,502 cells; it is not the ECO's netlist.

After the run, ``make idle-power GRADE=widemem`` on this build (the ECO's
routed netlist and DEF, run 37's SS parasitics, release 1.7's
``func.sdc`` and release 1.6's limits) gave an estimated 9.232 mW at SS over
the same 32 idle cycles as release 1.6 (57,071.2 to 57,106.8 ns), of
which 6.000 mW is the limits' allowance for the two SRAMs and 0.883 mW the
clock group; release 1.6 gave 9.232 mW on run 35's build.

The test's fourteen divides are the first inexact mode-0 divides of two
16-digit operands in the workload vectors, moved to exponent 0 with their
quotients' exponents moved to match; the model gives each moved answer
exactly. Its check that the divides of edges 225 and 424 are in flight
together is indirect: the later one must be accepted before the earlier
one offers its result. No mutant draw beyond sign-off's seed was made.

After the release runs, ``signoff run signoff/ddsu_ordering.toml --only
mutants`` at seeds 2, 3 and 4 passed each draw (29 of 30 and 20 of 20, 29
of 30 and 19 of 20, 28 of 30 and 17 of 20). Seed 4 put
two mutants on the changed line, ``'!active[~unp_slot] ||
release_now[~unp_slot]'`` stuck at 1 and ``active[~unp_slot]`` stuck at 0,
both caught by the workload run. The survivors are those of release 1.0 at
the same seeds (the top column total's bit 4, ``trailing_zeros``'s default,
``lead_b``'s digit test, the top group's borrow, ``unit_enable``'s AND,
``back_valid``'s reset and a transfer starting while busy), and at seed 4
the wide-memory seed unit's ``write_pending & lookup_valid`` stuck at 0,
which drops a pending table write when a lookup takes its cycle;
``make unit-seed-widemem`` failed on that mutant with 1,867 mismatches.

Excerpts: ``runs/r37-signoff.txt``. Layout of the change:
``runs/layout-ordering.png``.
