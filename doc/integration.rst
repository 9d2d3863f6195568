Trenton-DDSU integration
========================

``ddsu`` is a flat ASAP7 hard macro of 138.240 x 92.610 um (12,802 um2),
with a core of 136.080 x 90.450 um whose edges lie 1.08 um inside the die.
Each of the processor's eight cores has one instance, placed with its west
edge toward the decimal FPU's register file and its north edge toward the
ring neighbours. Releases 1.0 and 1.1 close at 900 MHz at SS (0.63 V,
100 C), and release 1.2 is a 1.0 GHz grade of release 1.1 in the same
site (Release 1.2). Its
ports and their behaviour are specified in doc/interface.rst, and its
floorplan, grid and clocking in doc/plan.rst. Every figure on this page
comes from the release run named in the README unless it names another.

Hand-off set
------------

``make signoff`` from a clean checkout signs off every release and writes
the sets of releases 1.0 to 1.7 into ``build/handoff-1.0/``,
``build/handoff/`` (release 1.1) and ``build/handoff-1.2/`` to
``build/handoff-1.7/``, and compares those of releases 1.0 to 1.6 with the
sets that runs 15, 20, 25, 28, 33 and 36 released (Releases, below). Each copies what the flow and its views stage made from
that release's signed-off database and adds nothing of its own but the
manifest. It refuses to write the set unless the sign-off
report of the same build exists, is newer than the GDS and judged exactly
that GDS.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content and how it is made
   * - ``ddsu.gds``
     - layout, the flow's merged GDS after its final repair round (1.0)
       or after the single-issue ECO (1.1)
   * - ``ddsu.lef``
     - abstract from the routed database (``write_abstract_lef`` with the
       occupied layers bloated into obstructions), supply pins on M9
   * - ``ddsu_SS.lib``, ``ddsu_TT.lib``, ``ddsu_FF.lib``
     - timing models of the routed block on extracted wires, functional
       mode, each written in a session with only its own corner loaded and
       from the functional constraints without driving cells. The clock
       tree's latency is inside the arcs, so the source latency is zero.
   * - ``ddsu.v``
     - netlist of the routed block without physical-only cells
   * - ``ddsu_SS.spef``, ``ddsu_TT.spef``, ``ddsu_FF.spef``
     - extracted parasitics. The kit has one set of extraction rules, so
       the three differ only in their headers.
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints of the functional and scan shift modes; in
       release 1.1 each is written by make from the frozen file and the
       new crossing's constraints
   * - ``slice.tcl``, ``slice.txt``, ``slice_check.txt``
     - the slice placement script and its report on the routed database:
       each digit column's bounding box and each scripted register's
       distance from its site
   * - ``seed_table.hex``, ``seed_table.py``
     - the seed-table image that the ring loads at boot and its generator.
       The image is regenerated and compared with the committed one.
   * - ``MANIFEST.txt``
     - the release, every file's size and SHA-256, the commit, whether the
       checkout was clean, and the verdict of the sign-off run of that
       build

Releases
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - release
     - hand-off set
   * - 1.0
     - ``make handoff-1.0`` into ``build/handoff-1.0/``, from release
       1.0's routed database, which every later checkout still rebuilds;
       first built on commit a20adc4
   * - 1.1
     - ``make handoff`` into ``build/handoff/``, from the routed database
       of the release 1.1 ECO, which is release 1.0's database with the
       single-issue change made in metal
   * - 1.2
     - ``make handoff-1.2`` into ``build/handoff-1.2/``, from the grade's
       own routed database (``build/grade-1ghz``), with views written at
       1.000 ns
   * - 1.3
     - ``make handoff-1.3`` into ``build/handoff-1.3/``, from the compact
       derivative's own routed database (``build/grade-compact``), with
       constraint files that stand alone (Constraints of each set)
   * - 1.4
     - ``make handoff-1.4`` into ``build/handoff-1.4/``, from the
       low-power build's own routed database (``build/grade-lowpower``),
       with constraint files that stand alone
   * - 1.5
     - ``make handoff-1.5`` into ``build/handoff-1.5/``, from the
       wide-memory derivative's own routed database
       (``build/grade-widemem``), with constraint files that stand alone
       and its slice placement script as ``slice_placement.tcl``
   * - 1.6
     - ``make handoff-1.6`` into ``build/handoff-1.6/``, from the routed
       database of the release 1.6 ECO, which is release 1.5's database
       with the rounding modes 5 to 7 made in metal, with constraint files
       that stand alone and release 1.5's slice placement script
   * - 1.7
     - ``make handoff-1.7`` into ``build/handoff-1.7/``, from the routed
       database of the release 1.7 ECO, which is release 1.6's database
       with the select stage's age mended in metal, with constraint files
       that stand alone and release 1.5's slice placement script

The manifest of each set gives the commit it was built from and the
verdict of the sign-off run that judged its GDS. The sets of releases 1.0
to 1.6 keep the select stage's age fault that release 1.7 mends, so under
a stalled result port two operations of one kind can leave out of
acceptance order (Release 1.7, below).

Constraints of each set
~~~~~~~~~~~~~~~~~~~~~~~

Every set's port budgets count from the mean clock arrival at the block's
registers. The sets of releases 1.0 to 1.2 stay as they were released, and
their ``func.sdc`` and ``shift.sdc`` read files from outside the set:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - release
     - read from outside the set
     - in their place
   * - 1.0, 1.1
     - ``/opt/signoff/sdc.tcl``, the sign-off command's helper, whose
       ``at_mean_arrival`` gives ``-clock CLOCK -reference_pin PIN`` for
       the register nearest the mean arrival; and
       ``constraints/crossings.sdc``, the crossing bounds
     - the pins below, and release 1.0's ``constraints/crossings.sdc``
       (in every checkout); release 1.1's set already writes its own
       single-issue pair in
   * - 1.2
     - ``/opt/signoff/sdc.tcl`` only; the crossings are written in
     - the pins below

A parent without the sign-off tools replaces each ``[at_mean_arrival
CLOCK]`` with ``-clock CLOCK -reference_pin [get_pins {PIN}]``. The pins
are those that the mean-arrival rule picks on each release's routed tree
with SS and FF loaded together (``scripts/reference_pins.tcl`` on the
routed DEF and the flow's parasitics of run 20's build); each lies within
about 1 ps of the mean at both corners there, and sign-off, which loads one
corner at a time, may pick a neighbour of it:

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - release
     - mode
     - ``clk``
     - ``ring_clk``
   * - 1.0
     - func
     - ``u_pack.tail_data[39]$_DFF_P_/CLK``
     - ``u_ring.readback[57]$_DFF_P_/CLK``
   * - 1.0
     - shift
     - ``u_iter.u_mul_den.partial_carry[32]$_DFF_P_/CLK``
     - ``u_ring.packet_address[1]$_DFFE_PP_/CLK``
   * - 1.1
     - func
     - ``u_pack.tail_data[35]$_DFF_P_/CLK``
     - ``u_ring.readback[57]$_DFF_P_/CLK``
   * - 1.1
     - shift
     - ``u_unpack.unp_seed_index[5]$_DFF_P_/CLK``
     - ``u_ring.packet_word[30]$_DFFE_PP_/CLK``
   * - 1.2
     - func
     - ``u_iter.u_mul_num.partial_sum[48]$_DFF_P_/CLK``
     - ``u_ring.readback[57]$_DFF_P_/CLK``
   * - 1.2
     - shift
     - ``u_pack.stage2_special_data[36]$_DFF_P_/CLK``
     - ``u_ring.packet_word[33]$_DFFE_PP_/CLK``

Release 1.3's files stand alone (design review C3): every sourced file is
written in, and each port delay counts from one register clock pin of its
routed tree, picked by the same rule, so that the budgets hold at every
corner without a number taken at one of them. That register's clock lies
up to 2.5 ps from the mean at sign-off's corners, so every port delay in
these files is 5 ps stricter than its budget: maximum delays 5 ps longer,
minimum delays 5 ps shorter. Sign-off reads these files as shipped.

Release 1.1
-----------

Release 1.1 changes the function only. It adds single issue as bit 1 of
the control register and bit 6 of the status word (doc/interface.rst,
Control register). Only the wiring above the cells changes, so the
footprint, the pins and their order, the supplies, the clock pins and the
port budgets are those of release 1.0, and the parent needs no change to
its floorplan or its netlist.

The timing models, the netlist, the GDS and the parasitics are new files
under the same names, written from the ECO's database. The Liberty models
and the abstract keep every pin name of release 1.0. The constraints add
the bound and the hold exception for the single-issue bit's path into the
enable's synchronizer and are otherwise unchanged. Single issue is kept by
a core reset and cleared by a ring reset, like the enable.

The three flops that single issue adds are stitched into scan chains of
their own clocks: chain 3 grows by two flops and the ring chain by one,
so the ring chain's data now leaves inverted (Scan). The other figures on
this page are those of release 1.0. The ECO's sign-off measured clock
insertion, skew and the port budgets again against the same limits, and
they are unchanged but for the port registers' offset from the mean
arrival, 13.2 ps in place of 13.1 ps (run 13).

Release 1.2
-----------

Release 1.2 is release 1.1's function implemented again at 1.000 ns, the
1.0 GHz grade. Either grade drops into the same site: the die, the core,
the pins with their layers, places and order, the supply straps and their
ends on the north and south edges, and the boot, reset and scan procedures
are those of release 1.1. The sign-off command's frozen check compares the
grade's ports, pins, pin order and outline with release 1.0's routed
database. Inside the block everything is new: the netlist, the placement,
the clock tree and the routing, so the netlist, GDS, parasitics and timing
models of the two grades are not interchangeable.

For the parent the grade differs in these figures only (run 17):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.1
     - release 1.2
   * - ``clk`` period in ``func``
     - 1.111 ns
     - 1.000 ns
   * - issue input budget after the 440 ps external delay
     - 638 ps
     - 527 ps
   * - result output budget after the 560 ps external delay
     - 518 ps
     - 407 ps
   * - ``clk`` insertion at SS, mean and latest
     - 241.8, 257.5 ps
     - 250.7, 267.2 ps
   * - ``clk`` insertion at FF, mean and latest
     - 142.7, 152.2 ps
     - 146.7, 155.1 ps
   * - power on the workload at SS (estimate)
     - 22.7 mW
     - 25.0 mW
   * - static drop in the block, edge-fed (estimate)
     - 0.77%
     - 0.83%

The external delays, the ring budgets and the shift clocks are unchanged.
The crossing bounds inside the block are one core period, so they are
1.000 ns in the grade. The grade's ``func.sdc`` and ``shift.sdc`` are each
one file, with the crossings written in. In release 1.2 the single-issue
bit is the register ``u_ring.single_issue``, whose crossing those files
bound by name. The scan chains are the same nine, with lengths of the grade's
own (Scan).

Release 1.3
-----------

Release 1.3 is release 1.1's function at 900 MHz in a smaller site, the
compact derivative: the same ports on the same edges in the same order,
in a die of 130.680 x 87.750 um (11,467 um2, 10.4% below releases 1.0 to
1.2), with a core of 128.520 x 85.590 um at the same 1.08 um margin.
Clocks, budgets, resets, boot and scan procedures and the supply layers
are release 1.1's; the netlist, placement, clock tree, routing and every
view are its own. The sign-off command's frozen check compares its ports
and pin order with release 1.0's routed database, and its die goal holds
the outline exactly.

Pins of release 1.3, by edge, placed by ``flow/pins.tcl`` on the new die
(positions of the pin centres from the die's south-west corner, routed
DEF of run 24):

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - ports
     - edge
     - layer
     - positions
   * - ``iss_*`` (140)
     - west
     - M4
     - y = 45.036 to 85.548 um at a pitch of 0.291 um (six M4 tracks);
       ``iss_valid`` at the top, ``iss_op_b[0]`` at 63.372 um
   * - ``res_*`` (77)
     - west
     - M4
     - y = 2.364 to 42.588 um at 0.529 um; ``res_ready`` at the bottom,
       ``res_data[63]`` at 9.228 um
   * - ``ring_*`` (22)
     - north
     - M5
     - x = 3.468 to 20.268 um at 0.800 um, ``ring_in_valid`` first,
       ``ring_out_data[7]`` last
   * - ``clk``
     - south
     - M5
     - x = 127.596 um
   * - ``rst_n``, ``scan_en``
     - south
     - M5
     - x = 3.564 and 4.572 um
   * - ``scan_in[i]``, ``scan_out[i]``
     - south
     - M5
     - x = 8.604 + 16.066 i and 9.612 + 16.066 i um, under the i-th
       eighth of the core

Supplies of release 1.3: 15 M9 straps of each net, 1.6 um wide at a pitch
of 8.64 um (``VDD`` at x = 7.56 um, ``VSS`` at x = 3.24 um, then every
8.64 um, the last ``VDD`` at 128.52 um and the last ``VSS`` at 124.20
um), running from the south die edge to the north one, where the parent
feeds them. At the workload's 23.4 mW at SS (37.2 mA at 0.63 V) each of
the 30 strap ends of a net carries 1.24 mA on average, against 1.13 mA at
the 32 ends of release 1.1; the largest current in one segment of the
block's grid is 1.9 mA (``VSS``). The block's own drop, fed only at the
strap ends, is 0.95% (``VSS``; ``VDD`` 0.78%), within its 1% share, and
the parent keeps 2% between its bumps and the strap ends. The power, the
currents and the drop rest on the SRAMs' typical-only view and are
estimates.

For the parent release 1.3 differs from release 1.1 in these figures (run
24; the insertion delays by ``scripts/clock_report.tcl``, SRAM clock pins
included):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.1
     - release 1.3
   * - die
     - 138.240 x 92.610 um
     - 130.680 x 87.750 um
   * - ``clk`` insertion at SS, mean and latest
     - 241.8, 257.5 ps
     - 246.4, 255.3 ps
   * - ``clk`` insertion at FF, mean and latest
     - 142.7, 152.2 ps
     - 145.3, 151.5 ps
   * - power on the workload at SS (estimate)
     - 22.7 mW
     - 23.4 mW
   * - static drop in the block, edge-fed (estimate)
     - 0.77%
     - 0.95%
   * - register clock pins that the port delays count from (func)
     - the mean, by the sign-off helper
     - ``u_rem.a_special_data[57]$_DFF_P_/CLK``,
       ``u_ring.readback[16]$_DFF_P_/CLK``
   * - the same in shift
     - the mean, by the sign-off helper
     - ``u_unpack.unp_special_data[20]$_DFF_P_/CLK``,
       ``u_ring.packet_word[15]$_DFFE_PP_/CLK``

The scan chains are the same nine, 522 and 523 flops in the core chains
and 235 in the ring chain (Scan).

Release 1.4
-----------

Release 1.4 is release 1.1's function at 900 MHz in release 1.1's site,
the low-power build: each seed SRAM is clocked only in the cycles that
access it. It drops into release 1.1's place with no change to the
parent: the die, the core, the pins with their layers, places and order,
the supply straps and their ends on the north and south edges, the port
budgets, the cycle figures and the boot, reset and scan procedures are
release 1.1's. The sign-off command's frozen check compares its ports,
pins, pin order and outline with release 1.0's routed database. Inside
the block the netlist, placement, clock tree and routing are its own, so
its netlist, GDS, parasitics and timing models replace release 1.1's
whole. Its constraints stand alone, as release 1.3's, with every port
delay counted from one register clock pin of its routed tree and 5 ps
stricter than the budget (Constraints of each set).

Power at SS, with 1.5 mW for each SRAM as the limits take it (run 27;
estimates on the SRAMs' typical-only view). The workload is the
back-to-back divides of the workload run; idle is the same analysis over
32 cycles of that run with the tables loaded, no operation in flight and
both clocks running (``make idle-power``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - release 1.1
     - release 1.4
     - eight of 1.1
     - eight of 1.4
   * - workload
     - 22.7 mW
     - 13.0 mW
     - 182.0 mW
     - 104.0 mW
   * - idle (estimate)
     - 19.2 mW
     - 9.4 mW
     - 153.3 mW
     - 75.1 mW
   * - of which the SRAMs' allowance
     - 6.0 mW
     - 6.0 mW
     - 48.0 mW
     - 48.0 mW

At the workload's 13.0 mW (20.6 mA at 0.63 V) each of the 32 strap ends
of a net carries 0.64 mA on average, against 1.13 mA in release 1.1, and
the block's own drop is 0.41% on ``VSS`` and 0.37% on ``VDD``, against
0.77%.

For the parent release 1.4 differs from release 1.1 in these figures only
(run 27; the insertion delays by ``scripts/clock_report.tcl``, SRAM clock
pins included):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.1
     - release 1.4
   * - ``clk`` insertion at SS, mean and latest
     - 241.8, 257.5 ps
     - 251.7, 263.0 ps
   * - ``clk`` insertion at FF, mean and latest
     - 142.7, 152.2 ps
     - 147.3, 155.2 ps
   * - power on the workload at SS (estimate)
     - 22.7 mW
     - 13.0 mW
   * - static drop in the block, edge-fed (estimate)
     - 0.77%
     - 0.41%
   * - register clock pins that the port delays count from (func)
     - the mean, by the sign-off helper
     - ``u_iter.special_data_1[43]$_DFF_P_/CLK``,
       ``u_ring.readback[18]$_DFF_P_/CLK``
   * - the same in shift
     - the mean, by the sign-off helper
     - ``u_unpack.unp_den[63]$_DFF_P_/CLK``,
       ``u_ring.readback_valid$_DFFE_PP_/CLK``

The SRAMs' clock gates are closed while ``scan_en`` is high, unlike the
other clock gates, so shifting does not clock the SRAMs (Scan). The scan
chains are nine, 522 and 523 flops in the core chains and 235 in the ring
chain.

Release 1.5
-----------

Release 1.5 is release 1.4's function and clocking with the seed table in
two 256x128 SRAMs, the wide-memory derivative. It drops into release 1.4's
place with no change to the parent: the die, the core, the pins with their
layers, places and order, the supply straps and their ends on the north
and south edges, the port budgets, the cycle figures and the boot, reset
and scan procedures are release 1.4's, and the seed image loads as before.
The sign-off command's frozen check compares its ports, pins, pin order
and outline with release 1.0's routed database. Inside the block the
netlist, floorplan, placement, clock tree and routing are its own, so its
netlist, GDS, parasitics and timing models replace release 1.4's whole,
and its constraints stand alone as release 1.4's.

The two SRAMs stand north-south at the east edge of the core, flush with
its north edge (x = 92.448 to 109.168 um and 120.096 to 136.816 um, y =
7.512 to 91.512 um), in place of release 1.4's row of four along the north
edge; the footprint's obstructions change accordingly and nothing else in
the abstract does. A table write inside the block is a read-modify-write
and takes two more core cycles; the ring's transfers still complete within
the transfer bound, so boot is unchanged.

Power at SS with 3.0 mW for each SRAM as the limits take it (run 32;
estimates on the SRAMs' typical-only view), on the workload's back-to-back
divides: 12.7 mW for release 1.5 against 13.0 mW for release 1.4, 101.3
mW for eight against 104.0 mW, of which 6.0 mW a block is the SRAMs'
allowance in both. The SRAMs leak 0.26 mW less, and the logic draws what
release 1.4's did. With the unit idle (the same 32-cycle analysis as
release 1.4's, ``make idle-power`` on run 33's build) the estimate is 9.2
mW against 9.4 mW, 73.8 mW for eight against 75.1 mW.

The SRAMs' current now enters at the east edge. At the workload's 12.7
mW (20.1 mA at 0.63 V) the 32 strap ends of a net carry 0.63 mA on
average. ``VDD``'s ends over the SRAMs carry more than in release 1.4
(run 32, ``scripts/strap_currents.py`` on sign-off's drop analysis):

.. list-table::
   :header-rows: 1

   * - ``VDD`` strap at x (um)
     - south end (mA)
     - north end (mA)
   * - 102.60
     - 0.63
     - 1.26
   * - 111.24
     - 0.58
     - 0.84
   * - 119.88
     - 0.60
     - 0.94
   * - 128.52
     - 0.66
     - 1.40
   * - 137.16
     - 0.52
     - 0.74

The north end at x = 128.52 um, over the east SRAM, carries 1.40 mA, and
the one at x = 102.60 um, over the west SRAM, 1.26 mA, more than the 1.1
mA for which the parent's feed was derived; every other end of either net
carries at most 1.03 mA. An earlier issue of these notes gave the end at
x = 128.52 um alone; the same drop analysis gives both. The parent should
size its feed at those two strap ends for 1.4 mA, or accept the extra drop
there. Release 1.6 brings every end under 1.1 mA in metal (Release 1.6). The block's own drop
is 0.44% on ``VSS`` and 0.38% on ``VDD``, within its 1% share.

For the parent release 1.5 differs from release 1.4 in these figures only
(run 32; the clock figures by ``scripts/clock_report.tcl`` on sign-off's
parasitics, SRAM clock pins included):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.4
     - release 1.5
   * - ``clk`` insertion at SS, mean and latest
     - 251.7, 263.0 ps
     - 243.7, 250.5 ps
   * - ``clk`` insertion at FF, mean and latest
     - 147.3, 155.2 ps
     - 144.1, 148.7 ps
   * - power on the workload at SS (estimate)
     - 13.0 mW
     - 12.7 mW
   * - static drop in the block, edge-fed (estimate)
     - 0.41%
     - 0.44%
   * - most current at one strap end
     - 1.29 mA
     - 1.40 mA
   * - register clock pins that the port delays count from (func)
     - ``u_iter.special_data_1[43]$_DFF_P_/CLK``,
       ``u_ring.readback[18]$_DFF_P_/CLK``
     - ``u_iter.u_mul_den.accumulator_sum[13]$_DFF_P_/CLK``,
       ``u_ring.packet_address[8]$_DFFE_PP_/CLK``
   * - the same in shift
     - ``u_unpack.unp_den[63]$_DFF_P_/CLK``,
       ``u_ring.readback_valid$_DFFE_PP_/CLK``
     - ``u_seed.hold_data[51]$_DFFE_PP_/CLK``,
       ``u_ring.packet_word[20]$_DFFE_PP_/CLK``

The SRAMs' clock gates are closed while ``scan_en`` is high, as in release
1.4. The scan chains are nine, 530 and 531 flops in the core chains and
235 in the ring chain.

Release 1.6
-----------

Release 1.6 is release 1.5 with ``iss_rm`` encodings 5, 6 and 7 given the
General Decimal Arithmetic's round-half-down, round-up and round-05up
(doc/interface.rst, Rounding modes). Release 1.5 rounds these encodings as
0, so the core's decode may send them only to a release 1.6 macro; on an
earlier release they must still be emulated. Modes 0 to 4, the flags, the
cycle figures, the ring, the control and status registers and the seed
image are unchanged.

The change is made in metal on release 1.5's routed database, so nothing
changes at the pins: the die, the pins with their layers, places and order,
the SRAM places, the footprint's obstructions and the M9 strap ends where
the parent feeds the block are release 1.5's. The sign-off command's frozen
check finds ports, placement, base layers, pins, pin order and outline
equal to release 1.5's routed DEF. Metal changes on M1 to M7 for 53 nets
(23 spare cells join the logic), and 34 ``VDD`` vias from M5 to M6 over the
two SRAMs, within 8.64 um of the north edge, are removed so that every M9
strap end carries at most 1.1 mA. The netlist, GDS, LEF, parasitics and
timing models replace release 1.5's. The hand-off constraints are release
1.5's written again from the ECO's routed tree: ``func.sdc`` is identical,
and ``shift.sdc`` counts the core clock's port delays from
``u_seed.hold_data[31]$_DFFE_PP_/CLK`` in place of ``hold_data[51]``,
whose arrivals are equal at SS and differ by 0.03 ps at FF.

For the parent release 1.6 differs from release 1.5 in these figures only
(run 35, repeated by the release run 36; power, drop and currents are
estimates on the SRAMs' typical-only view):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.5
     - release 1.6
   * - worst setup slack at SS
     - +30.0 ps
     - +27.1 ps (the rounding decision)
   * - power on the workload at SS
     - 12.659 mW
     - 12.660 mW
   * - ``VDD`` static drop in the block, edge-fed
     - 0.38%
     - 0.41% (``VSS`` 0.44%, unchanged)
   * - most current at one ``VDD`` strap end
     - 1.40 mA (x = 128.52 um, north)
     - 0.85 mA (x = 128.52 um, south)
   * - register clock pins that the port delays count from (shift)
     - ``u_seed.hold_data[51]$_DFFE_PP_/CLK``,
       ``u_ring.packet_word[20]$_DFFE_PP_/CLK``
     - ``u_seed.hold_data[31]$_DFFE_PP_/CLK``,
       ``u_ring.packet_word[20]$_DFFE_PP_/CLK``

Every strap end of either net now carries at most 1.03 mA (``VSS``, as in
release 1.5), within the 1.1 mA for which the parent's feed was derived.
The clock insertion, skew and SRAM clock pins, the hold slack and the scan
chains are release 1.5's, and the estimate with the unit idle is 9.2 mW
as for release 1.5 (9.232 against 9.231 mW, run 35's build).

Release 1.7
-----------

Release 1.7 is release 1.6 with the select stage's age register mended
(doc/plan.rst, Select-stage age). When both slots wait for the select
stage, the operation accepted first is now granted first, so two
operations of the same kind leave in the order they were accepted and no
operation can be passed without bound (doc/interface.rst, Ordering).
Ports, encodings, flags, the ring, the control and status registers, the
seed image and the cycle figures (lone divide 39 cycles, square root 54,
loaded interval 18.45, single issue 34) are release 1.6's.

Releases 1.0 to 1.6 set the age only when an operation enters beside an
empty slot. After the older operation releases its slot, the next
operation taken into that slot is granted ahead of the one still held.
When the result port stalls long enough that both slots wait for their
multiply-backs, the younger operation leaves first, and under a steady
stream with ``res_ready`` rarely high one operation can wait for as long
as the traffic lasts. Their sets stay in the hand-off with this fault. A
parent that stalls ``res_ready`` should take release 1.7, or run releases
1.1 to 1.6 with single issue set (control bit 1), which holds one
operation at a time at the cost of the 34-cycle interval.

The change is made in metal on release 1.6's routed database, so nothing
changes at the pins, and the sign-off command's frozen check finds ports,
placement, base layers, pins, pin order and outline equal to release
1.6's routed DEF. Metal changes on M1 to M7 for six nets, where two spare
NAND2 cells join the logic. The netlist, GDS, LEF, parasitics and timing
models replace release 1.6's, and the hand-off constraints, written again
from the ECO's routed tree, are identical to release 1.6's.

For the parent release 1.7 differs from release 1.6 in power alone:
12.671 mW on the workload at SS against 12.660 mW (run 37; an estimate on
the SRAMs' typical-only view). Setup (+27.1 ps at SS) and hold (+15.6 ps
at FF), the clock insertion, skew and SRAM clock pins, the drop (``VDD``
0.41%, ``VSS`` 0.44%) and the strap-end currents (at most 0.85 mA on
``VDD`` and 1.03 mA on ``VSS``) are release 1.6's figures, and the scan
chains are unchanged.

Footprint and keep-outs
-----------------------

The abstract obstructs M1 to M9 wherever the block uses them and carries
the supply pins on M9. The parent must not route signals
on M8 or M9 over the block, where the block's supply mesh lies. The four SRAMs lie in a row
along the north edge, and the pins are on M4 (west edge) and M5 (north and
south edges).

Pins
----

Pins are placed by ``flow/pins.tcl`` from the port names, evenly over their
stretch of edge. Positions are measured from the core edges.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 56

   * - ports
     - edge
     - layer
     - stretch
   * - ``iss_*`` (140 pins)
     - west
     - M4
     - north half, from 1 um above the core's middle to 1 um below its
       top; ``iss_valid`` at the top, ``iss_op_b`` nearest the middle
   * - ``res_*`` (77 pins)
     - west
     - M4
     - south half, from 1 um above the core's bottom to 1 um below its
       middle; ``res_ready`` at the bottom, ``res_data`` nearest the
       middle
   * - ``ring_*`` (22 pins)
     - north
     - M5
     - from 2 um east of the core's west edge, 0.8 um apart, west of the
       SRAMs
   * - ``clk``
     - south
     - M5
     - 1 to 3 um west of the core's east edge
   * - ``rst_n``, ``scan_en``
     - south
     - M5
     - 2 to 4 um east of the core's west edge
   * - ``scan_in[i]``, ``scan_out[i]``
     - south
     - M5
     - within 2 um of the middle of the i-th eighth of the core, where
       chain i runs

The 22 ring pins include ``ring_clk``, ``ring_rst_n`` and the ring scan
pins.

Supplies
--------

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide, 16 of each net
at a pitch of 8.64 um (``VDD`` at x = 7.56 um, ``VSS`` at x = 3.24 um,
then every 8.64 um), running north-south from the south die edge to the
north one. Below them lie an M8 mesh, M7, M6 and M5 straps and the M1 and
M2 rails (doc/plan.rst, Power grid).

The parent must feed both nets through its own M9 where the straps meet
the north and south die edges, or through bumps or pad-layer connections
on the straps. The specification's 3% static drop per rail (18.9 mV at
0.63 V) is split between the levels, whose drops add:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - share
     - measured by
   * - parent, bumps to the strap ends
     - 2% (12.6 mV)
     - the parent's own analysis, with the block's current of 36 mA at
       SS (about 1.1 mA at each of the 32 strap ends of a net)
   * - block, strap ends to the cells
     - 1% (6.3 mV)
     - sign-off, fed only at the 32 strap ends of each net: 0.77%

The block's figures rest on the workload's power of 22.7 mW at SS and on
the SRAMs' typical-only view with 1.5 mW each, so they are estimates.
With a bump map that feeds the straps from above, the block's drop would
be lower (0.19% when fed along the whole length).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - setup uncertainty 33 ps, hold 8 ps; enters at the south-east
       corner
   * - ``ring_clk``
     - 5.0 ns
     - 10 ns
     - setup uncertainty 150 ps, hold 8 ps; asynchronous to ``clk``

Each clock has its own tree inside the block, built from its pin. The
parent balances its clock to the block against the insertion delay below,
measured from the ``clk`` pin to the 4,184 register and SRAM clock pins by
``scripts/clock_report.tcl`` on the routed design with extracted wires.
The figures include SRAM clock pins, so they are estimates.

.. list-table:: ``clk`` insertion delay
   :header-rows: 1

   * - corner
     - mean (ps)
     - latest (ps)
     - skew (ps)
   * - SS
     - 241.8
     - 257.5
     - 30.5
   * - FF
     - 142.7
     - 152.2
     - 16.8

The two clocks are asynchronous. Every crossing inside the block goes
through a two-flop synchronizer or a held bundle, and each has a bound of
one core period with no hold check. The block sets no clock group, and
every other path between the clocks stays timed.

Port budgets
~~~~~~~~~~~~

All budgets count from the mean clock arrival at the block's registers,
not from the pin, so the tree's insertion delay does not shorten them.
Every input is taken as driven by ``BUFx2_ASAP7_75t_L`` and every output as
loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - external delay
     - covers
   * - ``iss_*`` and ``res_ready`` inputs
     - 440 ps
     - the issue queue's register to the pin
   * - ``iss_ready`` and ``res_*`` outputs
     - 560 ps
     - the pin to the consumer's register, across the FPU
   * - ``ring_in_*``, ``ring_out_*``
     - 2.25 ns
     - the neighbour node's register to the pin, and back
   * - ``scan_in``, ``scan_out``
     - 440 ps, 560 ps
     - idle in ``func``
   * - ``ring_scan_in``, ``ring_scan_out``
     - 2.25 ns
     - idle in ``func``

``iss_ready`` and ``res_valid`` are gated by the core reset without a
clock, and ``ring_out_valid`` by the ring reset. The path from each reset
pin is bounded to one core period.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
may be asserted asynchronously, for any length and in any order, and each
closes its domain's ports at once. A domain's registers take the reset at
the third or fourth edge of its clock after the pin falls and leave it
after the fourth edge at which the pin is high. doc/interface.rst, Resets,
states what each reset does alone.

At power-up the parent must start both clocks with both resets low, then
release them in either order. The ring may send the first packet in the
cycle after the fourth ``ring_clk`` edge at which ``ring_rst_n`` is high,
and the core can accept its first operation at the fifth ``clk`` edge at
which ``rst_n`` is high, once the enable is set. A later core reset keeps
the table and the enable. A later ring reset keeps the table but clears
the enable, which must then be set again. A table write under way when
``ring_rst_n`` falls may be lost at the node and may be cut for the nodes
downstream, so it must be sent again before the enable is set.

Boot
----

After power-up the unit accepts no operation until the seed table is
loaded and the enable is set over the ring. Until then ``iss_ready`` stays
low, so the core may present an operation on ``iss_valid`` and hold it,
but none is accepted. The image is ``seed_table.hex`` of the hand-off set:
a comment line, then 1,024 lines of 16 hexadecimal digits, one 64-bit word
for each table address from 0. Only addresses 0 to 899 are used, and the
words at 900 to 1,023 are zero and need not be sent. Ring packets are
specified in doc/interface.rst, Ring.

.. list-table:: boot sequence
   :header-rows: 1
   :widths: 8 92

   * - step
     - action
   * - 1
     - Release both resets as above.
   * - 2
     - Send one broadcast table write (opcode 1, broadcast bit set, 11
       bytes) for each address 0 to 899, in any order, with the word of
       that address. All eight units take each broadcast. With one idle
       cycle between packets (12 ``ring_clk`` cycles apart) no transfer is
       overrun, so the load takes 900 x 12 = 10,800 ring cycles, 54 us at
       200 MHz.
   * - 3
     - Optionally read words back with a table read request (opcode 3)
       followed at least 10 ring cycles later by a read packet (opcode 5),
       and read the status word (opcode 4) for overruns.
   * - 4
     - Send a control write (opcode 2) with the control byte 0x01,
       broadcast or to each node. ``iss_ready`` rises 2 to 4 ``clk``
       cycles after the node stores it.

Bit 0 of the control byte is the enable. In release 1.1 bit 1 set selects
single issue (doc/interface.rst, Single issue), and bits 7:2 are ignored.
Release 1.0 ignored bits 7:1, so boot code written for it that sets bit 1
(for example by writing 0xFF) selects single issue in release 1.1, and the
unit then iterates one operation at a time.

Scan
----

Every register except the four asynchronous flops of the reset
synchronizers is a scan flop, stitched by place into nine chains. No chain
crosses a clock. The tester holds both reset pins high and ``scan_en``
high while shifting at 100 MHz on both clocks (the ``shift`` mode). The
clock gates are open while ``scan_en`` is high and the SRAM chip enables
are forced low, so shifting neither reads nor writes the tables. In
release 1.4 the SRAMs' own clock gates take those chip enables, so they
stay closed and the SRAMs see no clock edge while shifting. The scan
flop has only an inverted output, so the data inverts at every stage.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, release 1.0
     - flops, release 1.1
     - flops, release 1.2
     - flops, release 1.3
     - flops, release 1.4
   * - ``scan_in[i]`` to ``scan_out[i]``, i = 0, 2, 4 and 6
     - ``clk``
     - 522 each
     - 522 each
     - 522 each
     - 522 each
     - 522 each
   * - ``scan_in[i]`` to ``scan_out[i]``, i = 1 and 5
     - ``clk``
     - 522 each
     - 522 each
     - 523 each
     - 523 each
     - 523 each
   * - ``scan_in[3]`` to ``scan_out[3]``
     - ``clk``
     - 523
     - 525
     - 523
     - 523
     - 523
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``clk``
     - 523
     - 523
     - 523
     - 523
     - 523
   * - ``ring_scan_in`` to ``ring_scan_out``
     - ``ring_clk``
     - 234
     - 235
     - 235
     - 235
     - 235

Data leaves a chain of odd length inverted: chains 3 and 7 in every
release, chains 1 and 5 in releases 1.2 to 1.4, and the ring chain in
releases 1.1 to 1.4.

``make check-scan-sim`` shifts a pattern through every chain of the routed
netlist, ``make grade-1ghz-check-scan-sim`` through the grade's, ``make
grade-compact-check-scan-sim`` through the compact derivative's and ``make
grade-lowpower-check-scan-sim`` through the low-power build's.

Spare cells
-----------

The block holds 357 spare cells for metal-only fixes, in 17 clusters of 21:
four inverters, two buffers, three NAND2, three NOR2, two AOI21, two OAI21,
one AOI22, two AO22 (each a 2-input mux with an inverter on its select) and
two scan flops. Twelve clusters lie in the digit field, one in each band
at digit columns 3, 11 and 19, and five next to the issue, unpack, pack,
ring and seed logic. Every input is tied low by a ``TIELOx1`` of its
cluster and every output is open. They are named ``spare_<cluster>_<kind>_<index>``,
so a script can find them in the netlist and the DEF. doc/plan.rst,
Spare cells, lists the clusters and how sign-off treats them.

Estimates
---------

The SRAM model has a typical view only, which the flow and sign-off use at
every corner with a 10% derate on its own delays. These figures rest on it
and are estimates:

* every timing path into or out of an SRAM, and the Liberty models'
  arcs that pass one
* the clock insertion delay and skew, which include the SRAM clock pins
* the power of 22.7 mW and the static drop, with each SRAM taken as
  1.5 mW
