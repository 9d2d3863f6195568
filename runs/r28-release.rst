Run 28: release 1.4
===================

``make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release
COMPACT_SIGNOFF_ARGS=--release LOWPOWER_SIGNOFF_ARGS=--release`` on a clean
clone of 3730aee beside the project, so the lock check ran, followed by
``make handoff-1.4 SIGNOFF_RUN="run 28"``. ``make signoff`` built and
signed off releases 1.0 to 1.3 and the low-power build one after the
other, each with its own checks, and after each of releases 1.0 to 1.3
wrote its hand-off set and compared it with its release manifest. The run
took 114 minutes (03:55 to 05:49 UTC); a CI run of the same commit shared
the machine for its first 22 minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - configuration
     - verdict, release bars
     - hand-off set
   * - ``ddsu`` (1.0)
     - SIGNOFF PASS, 29 checks
     - all 16 files equal to ``runs/r15-manifest-1.0.txt``, the GDS
       through its routed DEF
   * - ``ddsu_single_issue`` (1.1)
     - SIGNOFF PASS, 31 checks
     - all 16 files equal to ``runs/r15-manifest-1.1.txt``
   * - ``ddsu_1ghz`` (1.2)
     - SIGNOFF PASS, 30 checks
     - all 16 files equal to ``runs/r20-manifest-1.2.txt``, the GDS
       through the routed DEF sum of run 21
   * - ``ddsu_compact`` (1.3)
     - SIGNOFF PASS, 30 checks
     - all 16 files equal to ``runs/r25-manifest-1.3.txt``, the GDS
       through the routed DEF sum of run 24
   * - ``ddsu_lowpower`` (1.4)
     - SIGNOFF PASS, 30 checks (``record`` included)
     - written by ``make handoff-1.4``: ``runs/r28-manifest-1.4.txt``

Every own check passed on each configuration (``runs/r28-signoff.txt``):
the clock report, SLVT share, outline (54% for releases 1.0 to 1.2 and
1.4, 60.6% for release 1.3), slice, the shift simulation through nine
chains and the four-state run. The figures of releases 1.0 to 1.3 are
those of their release runs.

The low-power build's routed DEF has run 27's sum (``40d7e7f9...``), and
its figures equal run 27's: 12.997 mW at SS on the workload (estimate),
setup +32.9 ps at SS, hold +12.5 ps at FF, drop 0.41%, SLVT 4.0%, cell
area 4,242.2 um2, wire 201,603 um, 25,001 synthesized cells; clock
insertion 263.0 ps and skew 21.1 ps at SS, port registers 7.9 ps from the
mean; the SRAM clock pins at 244.0 to 246.0 ps with 30.5 to 30.9 ps of
rising slew at SS.

The set holds the GDS, the LEF, Liberty for SS, TT and FF (each written in
a session with its corner alone), the netlist, SPEF for each corner, the
stand-alone ``func.sdc`` and ``shift.sdc`` (equal to
``grade/lowpower/handoff``), the slice script, report and check, the seed
table's generator and image, and the manifest, which names release 1.4,
run 28, commit 3730aee, a clean tree and ``SIGNOFF PASS``.
