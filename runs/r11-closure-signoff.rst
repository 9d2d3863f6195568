Run 11: sign-off of the closure changes from a clean checkout
==============================================================

``make signoff SIGNOFF_ARGS=--record`` was run on a fresh clone of commit
44af698, with an empty home folder and ``build/`` linked to a scratch
folder. It rebuilt synthesis, the layout with the spare cells, the new
layer adjustments and the edge-fed grid, the ECO stage and the views,
then ran the sign-off command with ``--record`` and every own check, in
18.7 minutes on 8 threads. The command gave SIGNOFF PASS with 27 checks
(``runs/r11-signoff.txt``, whose lock line is left out), and
``runs/signoff.csv`` was renewed from it.
The lock check is not applicable in a clone outside the project folder,
and the record check not in a recording run. ``make report-paths`` and
``make picture`` then ran on the same build.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 824 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS ddsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures equal run 10's, and the own checks passed: clock insertion
257.5 ps, skew 30.5 ps and port registers 13.1 ps from the mean at SS
(``runs/r11-clock-report.txt``), SLVT 8.9%, die 1.493:1 and core 1.504:1 at
54.14%, 2,086 slice registers at 0.000 um, nine chains with 34 spare flops
set aside, and the four-state simulation.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 11
   * - worst setup slack, SS (ps)
     - +28.7
     - +31.6
   * - worst hold slack, FF (ps)
     - +17.1
     - +17.1
   * - global-route edges over the adjusted capacity
     - 306
     - 1
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - static drop (estimate)
     - 0.19%, fed along every M9 strap
     - 0.77%, fed at the strap ends
   * - power, SS (mW, estimate)
     - 22.9
     - 22.7
   * - placed cells (with taps, ties, buffers and spares)
     - 29,034
     - 29,462
   * - clock insertion, skew, port offset, SS (ps)
     - 259.7, 25.1, 9.7
     - 257.5, 30.5, 13.1

Worst paths
-----------

``runs/r11-paths.txt`` is the excerpt of ``make report-paths`` on this
build, on the parasitics that the sign-off command extracted, with the
script as committed beside this record (it gained the table by part after
commit 44af698). Its worst slacks equal the command's. The five worst setup paths at SS all lie in the denominator
multiplier (band 2), between columns 1 and 14:

.. code-block:: text

   1  slack +31.6  arrival 1236.9  depth 22 (buffers 0, inverters 4)
      from u_iter.u_mul_den.multiplicand[56]$_DFF_P_/QN at (93.80, 20.11) band 2 column 14
      to   u_iter.u_mul_den.partial_carry[52]$_DFF_P_/D at (89.45, 18.50) band 2 column 13
      cells in x 87.97 to 94.50, y 5.67 to 20.25
   3  slack +34.3  arrival 1238.7  depth 24 (buffers 0, inverters 4)
      from u_iter.u_mul_den.multiplicand_double[9]$_DFF_P_/QN at (42.63, 20.66) band 2 column 2
      to   u_iter.u_mul_den.partial_sum[6]$_DFF_P_/D at (36.91, 19.84) band 2 column 1

They belong to none of the listed risks but to the multiple stage of the
multiplier: from the held multiplicand, the quadruple and quintuple are
formed digit by digit, the selects pick up to 13 multiples a column, and
the column total is split into units and tens in 21 to 24 stages. The
paths start and end in band 2, but their cells reach down to y = 4 um, into
band 3, because the placer spreads the multiplier's column adders below its
registers. The script's table of the worst path into each part of the
datapath places the known risks:

.. list-table:: worst setup slack by part, SS
   :header-rows: 1

   * - part
     - risk
     - slack (ps)
   * - denominator multiplier, multiple stage
     - another: multiple forming and column sum
     - +31.6
   * - select registers into the columns
     - select fan-out to the columns
     - +32.7
   * - numerator multiplier, multiple stage
     - another: multiple forming and column sum
     - +36.9
   * - next factor from the accumulator
     - complement feeding the next factor
     - +65.7
   * - accumulator
     - accumulate loop
     - +67.3
   * - remainder path
     -
     - +176.0
   * - rounding into the pack unit
     - final rounding select
     - +177.7
   * - SRAM read data into the seed register (estimate)
     - seed read
     - +392.6

To gain margin there, the next steps to try are, in order: hold the
quadruple and quintuple in registers beside the multiplicand, which is held
for the whole operation, so that the multiple stage starts from registered
multiples (about 4 stages less, for 2 x 84 more flops a multiplier);
fence each multiplier's column logic to its own band, to shorten the
wires into band 3; and give each group of columns its own copy of the
select registers, which are only 1.1 ps behind. The first and the last
change the RTL, which is frozen, and the fence changes the floorplan, so
all three wait for the next change of the design.

The five worst hold paths at FF (+17.1 to +18.8 ps) are ring inputs into
``u_ring.transfer_address`` in the port band, a scan input (SI) fed
straight from a neighbour's output, and an unpack output into
``u_iter.special_data_1``. None belongs to a listed risk. They are met
with the flow's 20 ps hold margin, and more margin would come from a
higher ``HOLD_SLACK_MARGIN`` at the cost of hold buffers.

The SRAM paths are estimates, because the SRAM has a typical view only.
The worst setup path into each SRAM is its write enable from
``u_seed.lookup_valid`` (+460 to +468 ps), and out of each SRAM the read
data into ``u_seed.seed_value`` (+393 ps for ``u_ram0`` and ``u_ram1``,
+501 and +503 ps for ``u_ram2`` and ``u_ram3``): the seed read risk has
about a third of the period to spare. The worst hold into each SRAM is
+22.7 to +23.5 ps, from the ring's write data and address registers.

New scripts on bad inputs
-------------------------

Each new script was seen to fail once on a bad input, on scratch copies:
``scripts/worst_paths.tcl`` on a missing DEF, a missing SPEF and a DEF
without one SRAM (exit 2 each); ``scripts/layout_picture.py`` on a missing
DEF, a DEF without placed components and one without an SRAM;
``scripts/congestion_picture.py`` on a missing, an empty and a truncated
report; ``scripts/manifest.py`` on a missing report, a report older than
the GDS, a report that judged another GDS and a truncated one. The chain
tracer and ``scripts/edge_sources.py`` are covered in run 10.

Not checked here
----------------

The global router's own estimate puts its tightest area, just south of
the SRAM row at (67 to 70, 50 to 52) um, above what detailed routing can
fill, on 0.3% of the die (``tools/logs/r11-route.txt``). Detailed routing
ended with no violations there, so this was not pursued.
