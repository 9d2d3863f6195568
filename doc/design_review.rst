Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each failing case below was worked through the
plan step by step, and the plan was changed as the fix column says. The
last column names the test or run that covers the case now.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 6/3 with every product truncated leaves N3 = 2 - 1e-19, so the
       17-digit truncation is one unit short and the result came out
       inexact as 2.000000000000000. Overshoot also occurs
       (3.236360995016268 / 1.078786998338756 = 3).
     - high
     - q is N3 rounded to 17 digits, which is T or T + 1 while
       abs(N3 - N/D) stays below half a unit of digit 17. The remainder of
       the multiply-back corrects q down by one where it is negative and
       sets sticky where it is not zero. doc/plan.rst, Numerics, proves
       the bound over every table interval.
     - ``model/datapath.py sweep`` over the 900 intervals; bench run
       ``test=exact`` (x/x in every interval, b*m/b, 6/3, 1/8, powers of
       two, near-ties at digit 17, in five modes); bench run
       ``test=sqrt`` (perfect squares in five modes)
   * - R2
     - The square root of 3 toward positive infinity must give
       1.732050807568878, but the General Decimal Arithmetic rules round
       a square root half-even whatever the mode and give
       1.732050807568877.
     - high
     - The unit and the model round the square root in the requested
       mode. The model takes the integer square root of the scaled
       coefficient with its remainder. doc/interface.rst names this as
       the one departure from the rules.
     - ``model/test_model.py``; bench run ``test=sqrt`` (2, 3, 5, 10 in
       all modes, random radicands)
   * - R3
     - A core reset held during the table load leaves the ring end
       waiting for an acknowledge that the reset core end never sends,
       and every later table access is lost.
     - high
     - The core end of the handshake, the SRAM write and read-back path
       and the enable synchronizer are reset by the ring reset carried
       into the core clock, never by ``rst_n``. Held bundles have no
       reset, the receiver captures in the first cycle it sees the
       request, and each end waits for the other's line to be low after
       its reset.
     - bench run ``test=core_reset`` (reset at 61 core-cycle offsets
       after a table write and after a read request, held across three
       broadcast writes, then the table read back); bench run
       ``test=ring_reset`` (ring reset during write and read transfers);
       ``tests/units/ring_tb.sv``
   * - R4
     - A ring reset in bytes 2 to 5 of an 11-byte table write lets the
       node take seed byte 8 as a header, which can set the enable or
       corrupt an entry.
     - high
     - A node leaving reset neither decodes nor forwards until
       ``ring_in_valid`` has been low for a cycle. A packet shorter than
       its opcode's length is discarded.
     - bench run ``test=ring_reset`` (reset at each byte offset of a
       table write and a control write, whole packets after)
   * - R5
     - With synchronous resets behind a two-flop synchronizer,
       ``iss_ready`` stayed high for two or three edges after ``rst_n``
       fell, and the enable restarted at 0 after a core reset.
     - medium
     - Each reset synchronizer asserts asynchronously and its output
       gates ``iss_ready``, ``res_valid`` and ``ring_out_valid``. The
       enable is on the ring's reset. doc/interface.rst gives the first
       acceptance edge after ``rst_n`` rises (edge 3, edge 5 since R8).
     - bench run ``test=core_reset`` (``iss_valid`` held through reset,
       acceptance checked at edge 5); four-state simulation after reset
       (``tests/fourstate/fourstate_tb.sv``, ``make check-fourstate-sim``)
   * - R6
     - A slot held until its result was taken gives an interval of at
       least 28.5 cycles at a latency of 56, and the shared selects make
       both multipliers one resource busy 22 passes a divide.
     - high
     - A slot is released when its multiply-back ends, and rounding and
       pack run in their own pipeline into a two-entry result buffer.
       ``model/schedule.py`` gives the lone latency and the loaded
       interval, and a stage added at closure is accepted only where it
       shows both bounds still met.
     - ``model/schedule.py``; bench run ``test=workload``, figures
       ``bench_divide_latency_cycles`` and
       ``bench_divide_interval_cycles`` (39 and 18.45 at ``k = 6``)
   * - R7
     - A hand-built trunk from the south-east pin left gated branches
       unbalanced (84 ps of skew with 72 gates), and the platform's RVT
       clock cells and clock wire resistance gave up to 480 ps of
       insertion.
     - medium
     - The tree builder builds the whole tree from the ``clk`` pin,
       gated branches included, with LVT clock cells and M5 clock wire
       RC. Port registers are held within 30 ps of the mean arrival.
     - ``scripts/clock_report.tcl`` (``make check-clock-report``) on the
       routed design at SS and FF; sign-off figures ``clock_skew_ns`` and
       ``port_skew_ns``
   * - R8
     - A core reset's synchronizer output falls the moment ``rst_n``
       falls and is the synchronous reset of every register. Falling just
       before a ``clk`` edge, it can catch the seed read's valid flag in
       its setup window. The flag selects the SRAM address and holds off a
       waiting ring write, so a late-settling flag can let the SRAM sample
       a changing address or write enable. The tables survive a core
       reset, so later operations use the corrupted seed. The ring
       domain's registers meet the ring reset the same way. Neither static
       timing nor RTL simulation shows it.
     - high
     - Each reset synchronizer has two further plain flops on its clock,
       and the registers take their reset from them, so it is asserted
       and released on clock edges only. The direct output drives only
       the port gates, which open when both are high. The table reset is
       the AND of the direct and the clocked ring reset, each through a
       two-flop synchronizer into ``clk``. doc/interface.rst moves the
       first acceptance after ``rst_n`` rises to edge 5 and the first
       packet after ``ring_rst_n`` rises to the cycle after edge 4.
     - ``tests/units/reset_tb.sv`` (``make unit-reset``: the registers'
       resets change only at their clock's edges under pins that fall
       and rise at random phases, with late resolution of the first
       clocked flop emulated; its first version failed on the design
       before the fix);
       bench runs ``test=core_reset`` and ``test=ring_reset`` (resets at
       several phases with a table write waiting and seed reads running,
       the tables read back)
   * - R9
     - The grid's M9 straps, the block's supply pins, stopped 1.08 um inside
       the die, and the drop was analyzed with every strap fed along its
       whole length. The parent cannot route M8 or M9 over the block and
       has no layer above M9 but the pad layer, so without a bump map it
       can reach the straps only at the north and south edges, which they
       did not reach. Fed at their ends, the drop rose from 0.19% to 0.68%.
     - medium
     - The M9 straps run out to the die edges, sign-off feeds each net only
       at the 32 strap ends, and the 3% budget is split into 2% for the
       parent up to the strap ends and 1% for the block
       (doc/plan.rst, Feed and drop budget; doc/integration.rst,
       Supplies).
     - sign-off check ``ir`` with ``power.sources`` at the strap ends and
       a goal of at most 1% (0.77% in run 11)

A second review of the plan also asked whether a zero remainder is taken
as an exact result although the final rounding can still drop digits (a
quotient of 17 digits such as 2000000000000001 / 2.0, or 3E-398 / 2). The
plan already takes inexact from the round digit and the sticky bit after
the rounding position is known, and drops trailing zeros only from a
result that is exact in that sense (doc/plan/edges.rst, Pack). Directed
vectors for both examples and their families were added to ``test=exact``
and pass.

Release 1.1
-----------

The single-issue change of release 1.1 was reviewed in the same way before
the ECO was designed, by reviewers who had only the requirements and the
plan of the change. The bench runs named below are those of the ECO,
listed in ``eco/single_issue/design.json``, and the sign-off checks are
those of its configuration, ``signoff/ddsu_single_issue.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Release 1.0 ignored control bits 7:1, and the bench's enable write
       sent them random. Its ring test writes 0xAB and expects status
       0x1, but under release 1.1 that write sets single issue, so the
       status read returns 0x41 and the workload's interval becomes 34
       cycles against the bound of 28. Boot code that writes 0xFF runs
       single issue without notice.
     - high
     - An unchanged boot sequence is no longer taken to keep release
       1.0's behaviour. doc/interface.rst requires bit 1 to be written as
       0 for normal operation and ignores bits 7:2, the boot step of
       doc/integration.rst writes 0x01, and the bench keeps bit 1 clear
       in every enable write except those of the single-issue runs.
     - the ring test and the workload on the ECO's RTL and netlist, with
       bits 7:2 random and bit 1 clear, giving release 1.0's figures; the
       single-issue runs (a status read after a write with bit 1 set
       returns bit 6 set)
   * - E2
     - At six digits a pass the slot is released in cycle 32 and the next
       operation is accepted at edge 34, while the first result arrives
       in cycle 39. The plan of the change took the interval as the lone
       latency plus the gap, 41 cycles, which fails as an exact goal on a
       correct design and is 7 cycles loose as a bound.
     - medium
     - The interval is the slot's hold time from the schedule, 34 cycles
       (doc/plan.rst, Single issue), and the ECO's goal holds it at
       exactly that figure.
     - the single-issue runs (``FIGURE single_issue_interval_cycles``);
       sign-off check ``goals``, goal
       ``bench_single_issue_interval_cycles`` exactly 34
   * - E3
     - About 140 of the 236 ``ring_clk`` registers sit behind the
       transfer and read-back clock gates, and the ring spare cluster
       lies among them. A control-bit flop joined to the nearest leaf can
       be on a gated branch that has no edge during a control write or
       the ring reset, so it never takes the bit or its reset. That gives
       an unknown ``iss_ready`` and an equivalence failure. Core-side
       stages on a slot record's gated clock would advance only when that
       record is written.
     - high
     - Each new flop joins the clock net of the register whose function
       it extends, found by query from that register's clock pin
       (``u_ring.enable`` for the control bit, the stages of
       ``u_ring.u_enable_sync`` for the two new stages).
     - sign-off check ``equiv``; ``make check-fourstate-sim`` on the
       ECO's netlist; the clock report on the ECO's database, which lists
       the new sinks with their arrivals; the single-issue runs (bit set
       and cleared under traffic)
   * - E4
     - The frozen constraints bound the enable crossing from
       ``u_ring.enable*`` to the synchronizer's first stage by RTL names,
       which the spare instances do not match. The new path is then timed
       edge to edge, and at FF (about 75 ps launch, 30 ps of data, 140 to
       150 ps capture) it misses hold by roughly 40 to 65 ps, more than
       two spare buffers can mend.
     - medium
     - The ECO has its own func and shift constraints, which source the
       frozen ones and add ``set_max_delay -ignore_clock_latency`` and
       ``set_false_path -hold`` for the new flops by their names in the
       ECO's netlist. The ECO configuration's modes name them.
     - sign-off checks ``constrained``, ``crossings`` and ``slack``
   * - E5
     - A configuration named ``ddsu_single_issue`` that includes
       ``signoff/ddsu.limits.toml`` was taken to fail the lock check, and
       naming it ``ddsu`` instead would make both configurations share
       one build folder and one record.
     - none
     - None, because it is not a fault. A configuration file
       ``signoff/ddsu_single_issue.toml`` that includes the locked
       ``signoff/ddsu.limits.toml`` passes the lock check, and
       ``runs/signoff.csv`` keys its rows by configuration name, so the
       two configurations keep separate build folders and records.
     - sign-off check ``lock``
   * - G1
     - The grade synthesizes release 1.1's patched RTL, in which the
       single-issue bit is the register ``u_ring.single_issue`` and enters
       bit 1 of ``u_ring.u_enable_sync.stage0``. Release 1.0's crossing
       pair starts from ``u_ring.enable`` only, and release 1.1's pair
       names spare flops that the grade places again unused, so the real
       path is timed edge to edge. With FF arrivals of about 75 ps at
       launch and 141 ps at capture it misses hold, and the reused pair
       matches no path, which fails ``exceptions``.
     - high
     - ``grade/1ghz/crossings.sdc`` bounds ``u_ring.single_issue`` to
       ``u_ring.u_enable_sync.stage0*`` by a maximum delay of one core
       period (1.000 ns) without clock latency and drops its hold check,
       in both modes. The grade's ``[[crossing]]`` entry names
       ``u_ring.single_issue``, and the ECO's file and entry are not
       reused.
     - sign-off checks ``crossings``, ``constrained``, ``exceptions`` and
       ``slack`` (hold at FF) on ``ddsu_1ghz``
   * - G2
     - The grade changes a script that release 1.0 also runs, and release
       1.0's worst setup slack moves from +31.6 to +12.0 ps and its cells
       from 25,092 to 25,492. Every limit passes, the record check passes
       (both moves are within 2% of the period), and release 1.1's frozen
       check compares the ECO with the changed base, so both releases
       read as signed off while their netlist, SPEF and GDS differ from
       what was handed over.
     - high
     - Every shared setting is a make variable whose default is release
       1.0's, and ``make signoff`` builds the hand-off sets of releases
       1.0 and 1.1 after their sign-off runs and compares them with run
       15's manifests (``scripts/release_sums.py``). Each GDS carries the
       date of its merge, so its routed DEF is compared with run 15's
       instead (run 19 found that release 1.0's GDS does too). Any
       difference fails ``make signoff``.
     - ``make signoff``; ``scripts/release_sums.py`` failed on a set
       whose ``func.sdc`` had one added line, and on a wrong DEF
   * - G3
     - Under ``--release`` nothing may be open, so while the grade is open
       the release run fails although releases 1.0 and 1.1 pass. Without
       it all three configurations read one ``tb/pending``, and a row
       keyed ``ddsu*:slack:*`` would also let a regression of either
       release pass as open.
     - medium
     - The grade's run takes ``--release`` only through
       ``GRADE_SIGNOFF_ARGS``, once it passes, and may end open on its
       listed rows while releases 1.0 and 1.1 keep their release runs.
       Every row of the grade is keyed ``ddsu_1ghz``.
     - ``make signoff``
   * - G4
     - The core stays 136.080 x 90.450 um and the outline check holds the
       starting utilization to 54% within one point. Release 1.0 measured
       54.14% and the SRAMs take 2,809 um2, so 55.0% leaves about 3,960
       um2 of standard cells, 106 um2 more than release 1.0. Synthesis at
       1.000 ns that grows the area by more fails the outline check.
     - medium
     - Synthesis has an area budget of about 3,960 um2 of standard cells
       after the scan swap. The rest of the speed comes from threshold
       swaps, which keep each cell's footprint, and from repair after
       placement, which the outline check does not count.
     - ``make grade-1ghz-check-outline``
   * - G5
     - The plan quoted the SRAM paths' margin of +392 ps at 1.111 ns beside
       figures moved to 1.000 ns.
     - low
     - Corrected to about +282 ps at 1.000 ns, an estimate on the
       typical-only SRAM view.
     - none needed

The plan of the compact derivative (doc/plan.rst, Compact derivative) was
reviewed before implementation, against the requirements, the plan, the
proposed limits and the built design's flow settings, floorplan scripts and
run records, without running anything. Five faults were shown: four were
taken into the plan, and one was answered without a change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A first draft sized the die to 64% starting utilization (10,870
       um2) and quoted the cells' density as 54% at start and 60% after
       repair. The SRAM row keeps its 93.7 x 44.2 um footprint with halos
       (4,139 um2), so in that die the cells would stand at 61% at start
       and 68% after repair, against 47% and 52% in release 1.0, where M2
       is already at capacity on one gcell edge (ten in release 1.2), and
       placement density 0.62 would be reached before repair.
     - high
     - The die is derived from a stated density after repair over the
       core less the SRAM row's footprint: 62%, which gives a core of
       128.520 x 85.590 um and a die of 130.680 x 87.750 um (11,467 um2,
       10.4% below release 1.0).
     - the trial placement and global route on this die with its
       congestion map, recorded before any other change (run 22), and
       the derivative's routed run with no overflow
   * - C2
     - The requirements size the outline at 54% starting utilization,
       fixed at RTL freeze, and the outline check holds 54% within one
       point; the derivative's 60.6% fails it, and moving the band for it
       would relax the rule.
     - none
     - None, because it is not a fault. The rule sizes the mission block,
       whose releases 1.0 to 1.2 keep it and are still signed off by
       ``make signoff``. The derivative is another product, for a smaller
       site, with an outline of its own that makes it harder, not easier,
       to close. Its band of 60.6% within one point is its own figure
       (``OUTLINE_ARGS`` in ``grade/compact/settings.mk``), and the three
       releases keep 54%.
     - the outline check in ``make signoff``: 54% for releases 1.0 to
       1.2, 60.6% for the derivative
   * - C3
     - The mean clock arrival of release 1.1 is 241.8 ps at SS and 142.7
       ps at FF. A hand-off constraint file that writes the SS figure into
       the port delays leaves every input hold check at FF 99 ps
       optimistic against a worst hold slack of +17.1 ps, and the FF
       figure leaves the issue inputs' setup 99 ps optimistic. The mean
       also moves with each tree.
     - high
     - The derivative's hand-off constraints count each port delay from
       the clock pin of the register that the mean-arrival rule picks on
       the routed tree (``-reference_pin``), which holds at every corner.
       ``scripts/reference_pins.tcl`` finds the pin with SS and FF loaded
       together, ``scripts/handoff_sdc.py`` writes every sourced file in,
       and make fails where the result differs from the committed copies
       in ``grade/compact/handoff``, which are the files that the
       derivative's sign-off reads and the set ships. The register lies up
       to 2.5 ps from the mean at sign-off's corners, which first failed
       sign-off's ``sdc`` check (run 24), so every port delay in these
       files is 5 ps stricter than its budget.
     - the derivative's sign-off on the shipped constraints (runs 24 and
       25); the comparison in make's views step, which failed while the
       committed copies were missing
   * - C4
     - A rebuilt GDS carries its merge date (run 19), so releases 1.0
       and 1.1 are judged through the full sums of their routed DEFs.
       Release 1.2's manifest holds the GDS sum only, and run 20 recorded
       only the first digits of its DEF's sum, so comparing its rebuilt
       set either fails on every rebuild or judges the GDS through
       nothing. The plan's wording also dropped the rule that ``make
       signoff`` fails when the open configuration fails beyond its
       listed rows.
     - medium
     - A rebuild of release 1.2's commit records the full sum of its
       routed DEF, with its GDS equal to run 20's once the header dates
       are zeroed (``scripts/gds_sum.py``, run 21), and ``make signoff``
       judges release 1.2's GDS through that sum. The derivative's run
       takes no ``--release`` until it passes, may end open only on rows
       keyed ``ddsu_compact:`` in ``tb/pending``, and any other failure
       fails the target.
     - ``make signoff``; ``scripts/release_sums.py`` failing on a
       changed release 1.2 file (run 21)
   * - C5
     - With only a ceiling on the die locked, a first placed run could
       fix one die for the parent's site and a later attempt build a
       slightly smaller one; the die goal, the aspect, a band that
       follows the core and a ``[frozen]`` table that keeps only ports
       and pin order would all pass while a different site ships.
     - medium
     - The die is fixed in the plan and locked exactly: ``die_area_um2``
       from 11,467 to 11,468 for 130.680 x 87.750 um.
     - the sign-off goal on ``die_area_um2`` in every run of the
       derivative
   * - P1
     - The plan gated each SRAM's clock with ``ddsu_clock_gate``'s ICGx1.
       The tree builder buffers no net with one sink, so the ICGx1 drives
       the 25 fF clock pin alone: about 220 ps of rising slew at TT against
       the 60 ps that sign-off allows, and 357 ps of slew and 179 ps of
       delay at SS, beyond the 227 ps where the SRAM view's tables end.
       With the gate's clock pin balanced to the mean arrival, the SRAM pin
       arrives some 180 ps late: insertion and skew both fail, the SRAM
       read paths lose that much and hold worsens on the SRAM inputs.
     - high
     - The SRAM gate is an ICGx8DC behind its own wrapper
       (``ddsu_ram_clock_gate``), kept as instantiated, placed at the SRAM
       by query; the tree builder taps its clock pin earlier by the time
       behind it; the SRAM clock pins are in the clock report with their
       arrival and slew at SS and FF.
     - the clock report of every build of release 1.4 and sign-off's
       slew and clock checks (runs 26 and 27)
   * - P2
     - The plan expected 13.2 mW from a logic spread of a few percent
       between implementations. Release 1.3, the same RTL implemented
       again at 900 MHz, drew 23.41 mW against release 1.1's 22.74 mW; the
       SRAMs' share is fixed, so its logic drew 0.67 mW (10%) more, which
       on the gated design gives 13.9 mW against the 14.0 mW goal.
     - medium
     - The goal stays at 14.0 mW, and the estimate is stated as 13.2 to
       13.9 mW. Power is measured on the first routed build, before the
       rest of the closure; logic power above release 1.1's is recovered
       where the report by instance shows it, and any further RTL gate is
       read by one reviewer before it goes in.
     - sign-off's power figure on the first routed build (run 26) and on
       the release run
   * - W1
     - The slice rule stacks a column's registers two a row. Beside the
       two 256x128 SRAMs the digit field is about 58 um wide, so 24
       columns get 2.43 um each, and a pair of ``SDFHx1`` needs 2.70 um:
       each pair overlaps the last, the push adds up past the released
       script's 4 um search, and the floorplan stage stops with no free
       site.
     - high
     - The derivative's slice placement (``grade/widemem/slice.tcl``)
       puts one register a row where a pair does not fit the pitch and
       keeps every register inside its column's slot; the 2 um rule
       stays.
     - the slice report and check on the derivative's placed and routed
       designs, every register within 2 um, and the placed timing by
       path class against release 1.4's (runs 30 and 31)
   * - W2
     - Only a prefix of release 1.4's routed DEF sum was recorded and its
       GDS carries its merge date, so a rebuilt 1.4 set had nothing full
       to be compared with.
     - medium
     - Release 1.4's commit was rebuilt once; its routed DEF equals run
       28's and its GDS equals run 28's with the header dates zeroed. The
       full sum is ``RELEASE_1_4_DEF_SHA256`` in the Makefile, and ``make
       signoff`` compares release 1.4's set with run 28's manifest.
     - run 29, where the comparison also failed on a set with one line
       added to ``func.sdc``; the release run of release 1.5
   * - W3
     - SRAMs flush with the core's north edge leave no rows above them and
       about 5 um below, and the released gate script looks for a row
       beside the clock pin: with the pins at the north end it would put
       each gate about 87 um away, below the SRAM.
     - medium
     - The SRAMs stand in R180 and MX, which put the clock pins at the
       south end, by the south rows and the ``clk`` pin. The gate script
       finds the nearest row at or below each pin on the channel side.
     - the floorplan check, the gate positions in the placement log, and
       the clock report with each SRAM pin's arrival and slew at SS and
       FF
   * - W4
     - With both SRAMs' current at the east edge a sheet estimate gives
       0.55 to 0.7% of drop and about 1.3 mA on each east M9 strap end,
       where the parent's feed was derived for 1.1 mA.
     - low
     - The drop is measured on the first routed build, and the
       integration notes give each strap end's current from the sign-off
       report.
     - sign-off's drop and strap-end currents on the first routed build
       (run 31)
   * - W5
     - The slice check measured each register from the site recorded where
       it landed, and never compared the columns' boxes, so a register
       pushed into the next column passed.
     - medium
     - The check also fails where two columns' boxes overlap, a column is
       out of digit order, or a column's box leaves its pitch slot, which
       is fitted through the boxes' centres. Its output for a passing
       report is unchanged, so the released sets keep their sums.
     - the check on the 25 slice reports of releases 1.0 to 1.4 (all pass,
       output identical), and on reports with a register moved into the
       next column and a box wider than its slot (both fail)

Release 1.6
-----------

The plan of release 1.6 (doc/plan.rst, Rounding modes 5 to 7) was reviewed
before the ECO was designed, against the requirements, the released unpack
and pack RTL, the reference model and its vector generator, release 1.5's
patch, build files and routed timing, the spare-cell script and release
1.1's ECO script and configuration, without running anything. Four faults
(R1 to R4) and some lesser points (R5) were shown, and all were taken into
the plan. The ids are those of this review, not of the first table above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The released vector sets cycle the mode through all eight encodings
       (a quarter of their lines are at 5 to 7) and expect the mode 0
       result, so a correct release 1.6 fails them: 1 / 3 at ``iss_rm`` 6
       expects 0.3333333333333333 where 0.3333333333333334 is right.
       Changing the model in place also breaks its own root check and the
       benches of releases 1.0 to 1.5.
     - high
     - The model takes a mode-set switch whose default is the released
       set. Release 1.6 has its own vector sets in ``eco/rounding/cases``,
       written by ``eco/rounding/vectors.py``: the released operands with
       every line at 5 to 7 computed again, and directed cases.
       ``tests/cases`` and the model's released checks stay.
     - ``make model-check`` (tests/cases regenerate unchanged) and
       ``make rounding-model-check``; the release run's benches of
       releases 1.0 to 1.5 on the released vectors and of release 1.6 on
       its own (run 36)
   * - R2
     - 3000000000000001 / 2 at ``iss_rm`` 4 is an exact tie. Ties away gives
       1500000000000001, but a join for modes 5 to 7 selected by ``rm[2]``
       alone also takes mode 4 and gives 1500000000000000.
     - high
     - The join selects on ``rm[2] & (rm[1] | rm[0])``.
     - the directed ties in modes 0, 4, 5, 6 and 7 with an even and an
       odd last digit in release 1.6's ``range.hex``; the equivalence of
       the ECO netlist with the patched RTL (runs 34 and 35)
   * - R3
     - The new decision takes about 25 cells, more than one spare cluster
       holds of some kinds, and synthesis may have written the decision
       out more than once, so one join would leave a copy on the old
       function.
     - high
     - Before the first attempt the decision was mapped onto the spare
       kinds, existing nets that carry a needed term were found by their
       function and reused, and every net that carries the decision was
       found by its function. The script joins each one not taken from
       another, and stops if the mode reaches a register by another path.
     - the ECO record's table of spares by kind and cluster; the
       equivalence of the ECO netlist with the patched RTL, and its
       failure with one ECO gate swapped (run 34)
   * - R4
     - The mode registers drive QN only, so wiring the ``acc_rm`` register
       outputs straight to the unpack stage register's inputs inverts the
       mode. Inverters put in that path sit where the worst hold at FF is
       +15.6 ps.
     - high
     - The script takes a true net of each bit: each ``acc_rm`` QN has an
       existing inverter, whose output now drives the stage register. The
       path is read for hold at FF before detailed routing.
     - hold at FF on ``acc_rm`` to ``stage_rm`` in the ECO record (+39 ps
       routed); the bench's modes 0 to 7 on the ECO netlist in sign-off's
       gate simulation (run 35)
   * - R5
     - Lesser points: the +32.2 ps quoted for the final rounding stage is
       another path, so the decision's own slack is measured first; "the
       join is placed" contradicted "no cell is placed"; the all-layer
       fallback must keep ``cells_removed``, ``cells_moved`` and
       ``cells_resized`` at 0.
     - low
     - The decision's own slack in release 1.5 (+81.6 ps at SS) is in the
       plan and the ECO was budgeted against it; each join uses the spare
       nearest its driver; the configuration holds all four cell counts
       at 0, since no fallback was needed.
     - the ECO record (run 34); sign-off's goals on the four cell counts
       (run 35)
