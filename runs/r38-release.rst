Runs 38 and 39: release 1.7
===========================

Run 38 was ``make signoff SIGNOFF_ARGS=--release
GRADE_SIGNOFF_ARGS=--release COMPACT_SIGNOFF_ARGS=--release
LOWPOWER_SIGNOFF_ARGS=--release WIDEMEM_SIGNOFF_ARGS=--release
ROUNDING_SIGNOFF_ARGS=--release ORDERING_SIGNOFF_ARGS=--release`` on a
clean clone of b1fe07c beside the project, so the lock check ran. It built
and signed off releases 1.0 to 1.6 one after the other, each with its own
checks, wrote each of their hand-off sets and compared it with its release
manifest, then made release 1.6's ECO on the rebuilt release 1.5 database,
release 1.7's ECO on that, and signed release 1.7 off. It took 107 minutes
(03:13 to 05:00 UTC); an idle-power estimate and two short timing runs of
release 1.7 ran beside it.

Release 1.7's sign-off failed its record check alone (``runs/signoff.csv
has no row for ddsu_ordering``): run 37's rows were committed after b1fe07c.
Every other check of it passed. Run 39 was therefore ``make
signoff-ordering ORDERING_SIGNOFF_ARGS=--release`` on the same clone moved
to bb79b38, which adds the rows, the run records, the tools' README and
the integration notes to b1fe07c and no other change; make rebuilt
nothing, and the command judged the same layout. ``make handoff-1.7
SIGNOFF_RUN="run 39"`` then wrote the set. Run 39 took 13 minutes (05:00
to 05:13 UTC).

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - configuration
     - verdict, release bars
     - hand-off set
   * - ``ddsu`` (1.0)
     - SIGNOFF PASS, 29 checks (run 38)
     - all 16 files equal to ``runs/r15-manifest-1.0.txt``, the GDS
       through its routed DEF
   * - ``ddsu_single_issue`` (1.1)
     - SIGNOFF PASS, 31 checks (run 38)
     - all 16 files equal to ``runs/r15-manifest-1.1.txt``
   * - ``ddsu_1ghz`` (1.2)
     - SIGNOFF PASS, 30 checks (run 38)
     - all 16 files equal to ``runs/r20-manifest-1.2.txt``
   * - ``ddsu_compact`` (1.3)
     - SIGNOFF PASS, 30 checks (run 38)
     - all 16 files equal to ``runs/r25-manifest-1.3.txt``
   * - ``ddsu_lowpower`` (1.4)
     - SIGNOFF PASS, 30 checks (run 38)
     - all 16 files equal to ``runs/r28-manifest-1.4.txt``
   * - ``ddsu_widemem`` (1.5)
     - SIGNOFF PASS, 30 checks (run 38)
     - all 17 files equal to ``runs/r33-manifest-1.5.txt``
   * - ``ddsu_rounding`` (1.6)
     - SIGNOFF PASS, 30 checks (run 38)
     - all 17 files equal to ``runs/r36-manifest-1.6.txt``
   * - ``ddsu_ordering`` (1.7)
     - SIGNOFF FAIL, record alone (run 38); SIGNOFF PASS, 31 checks,
       record and the planted fault included (run 39)
     - written by ``make handoff-1.7``: ``runs/r39-manifest-1.7.txt``

Every own check passed for all eight configurations. Release 1.7's ECO
rebuilt the routed DEF of run 37 (SHA-256 ``c52f186f...``), and every figure
of its sign-off report equals run 37's: +27.1 ps of setup at SS, +15.6 ps
of hold at FF, 12.671 mW, 0.44% of drop, 176,312 um of wire, 25,502 cells
in the patched RTL's synthesis, no cell added, removed, moved or resized.
The faults check again found release 1.6's age rule caught by the
ordering run. The own checks on its layout gave insertion 250.5 ps, skew
13.7 ps and port registers 5.8 ps from the mean at SS (148.7, 11.9 and 3.7
ps at FF), 4.1% SLVT, the outline at 54.60%, the slice report (2,086
registers, worst 0.000 um), the shift simulation through nine chains and
the four-state run.

The set holds the GDS, the abstract LEF, Liberty for SS, TT and FF (one
corner a session), the netlist, the SPEF of each corner, the stand-alone
``func.sdc`` and ``shift.sdc`` (``eco/ordering/handoff``, equal to release
1.6's), the slice script, report and check, release 1.5's slice placement
script, the seed table generator and image, and the manifest, which names
release 1.7, run 39, commit bb79b38, a clean tree and ``SIGNOFF PASS``.

After the run, ``make signoff`` compares a rebuilt 1.7 set with this
manifest too, the GDS through the routed DEF sum above
(``RELEASE_1_7_DEF_SHA256``). ``scripts/release_sums.py`` found run 39's set
equal to the manifest, and a copy with one line added to ``func.sdc``
different (exit 1).

Excerpts: ``runs/r38-signoff.txt``; manifest: ``runs/r39-manifest-1.7.txt``.
