Run 36: release 1.6
===================

``make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release
COMPACT_SIGNOFF_ARGS=--release LOWPOWER_SIGNOFF_ARGS=--release
WIDEMEM_SIGNOFF_ARGS=--release ROUNDING_SIGNOFF_ARGS=--release`` on a clean
clone of d9a94dd beside the project, so the lock check ran, followed by
``make handoff-1.6 SIGNOFF_RUN="run 36"``. ``make signoff`` built and signed
off releases 1.0 to 1.5 one after the other, each with its own checks,
wrote each of their hand-off sets and compared it with its release
manifest, then made release 1.6's ECO on the rebuilt release 1.5 database
and signed it off. The run took 110 minutes (19:01 to 20:52 UTC) with the
machine to itself. Commit d9a94dd is the commit of runs 34 and 35's build
inputs with a README change after them.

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
     - all 16 files equal to ``runs/r20-manifest-1.2.txt``
   * - ``ddsu_compact`` (1.3)
     - SIGNOFF PASS, 30 checks
     - all 16 files equal to ``runs/r25-manifest-1.3.txt``
   * - ``ddsu_lowpower`` (1.4)
     - SIGNOFF PASS, 30 checks
     - all 16 files equal to ``runs/r28-manifest-1.4.txt``
   * - ``ddsu_widemem`` (1.5)
     - SIGNOFF PASS, 30 checks
     - all 17 files equal to ``runs/r33-manifest-1.5.txt``
   * - ``ddsu_rounding`` (1.6)
     - SIGNOFF PASS, 30 checks (record included)
     - written by ``make handoff-1.6``: ``runs/r36-manifest-1.6.txt``

Every own check passed for all seven configurations. Release 1.6's ECO
rebuilt the routed DEF of runs 34 and 35 (sha256 927ba4ad...), and every
figure of its sign-off report equals run 35's but the simulator's run
time: +27.1 ps of setup at SS, +15.6 ps of hold at FF, 12.660 mW, 0.44% of
drop, 176,251 um of wire, 306,878 vias, 53 nets routed again, no cell
added, removed, moved or resized. The own checks on its layout gave
insertion 250.5 ps, skew 13.7 ps and port registers 5.8 ps from the mean at
SS (148.7, 11.9 and 3.7 ps at FF), 4.1% SLVT, the outline at 54.60%, the
slice report (2,086 registers, worst 0.000 um), the shift simulation
through nine chains and the four-state run.

The set holds the GDS, the abstract LEF, Liberty for SS, TT and FF (one
corner a session), the netlist, the SPEF of each corner, the stand-alone
``func.sdc`` and ``shift.sdc`` (``eco/rounding/handoff``), the slice script,
report and check, release 1.5's slice placement script, the seed table
generator and image, and the manifest, which names release 1.6, run 36,
commit d9a94dd, a clean tree and ``SIGNOFF PASS``.

After the run, ``make signoff`` compares a rebuilt 1.6 set with this
manifest too, the GDS through the routed DEF sum above
(``RELEASE_1_6_DEF_SHA256``). ``scripts/release_sums.py`` found run 36's set
equal to the manifest, and a copy with one line added to ``shift.sdc``
different (exit 1).

Excerpts: ``runs/r36-signoff.txt``; manifest: ``runs/r36-manifest-1.6.txt``.
