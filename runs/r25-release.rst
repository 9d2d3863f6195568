Run 25: release 1.3
===================

``make signoff SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release
COMPACT_SIGNOFF_ARGS=--release PNR_THREADS=8`` on a clean clone of be5046c
beside the project, so the lock check ran, followed by ``make handoff-1.3
SIGNOFF_RUN="run 25"``. ``make signoff`` built and signed off releases 1.0,
1.1 and 1.2 and the compact derivative one after the other, each with its
own checks, and after each release wrote its hand-off set and compared it
with its release manifest. The run took 82 minutes (21:57 to 23:19 UTC).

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
     - SIGNOFF PASS, 30 checks (``record`` included)
     - written by ``make handoff-1.3``: ``runs/r25-manifest-1.3.txt``

Every own check passed on each configuration (``runs/r25-signoff.txt``):
the clock report, SLVT share, outline (54% for the releases, 60.6% for the
derivative), slice, the shift simulation through nine chains and the
four-state run.

The derivative's figures equal run 24's: setup +48.1 ps at SS, hold +13.0
ps at FF, drop 0.95%, power 23.4 mW (estimates), die 11,467.2 um2, 25,009
synthesized cells; its routed DEF had run 24's sum (``20e7cc91...``). The
releases' figures equal runs 15 and 20: setup +31.6, +31.6 and +30.5 ps,
hold +17.1, +17.3 and +16.9 ps, drop 0.77, 0.77 and 0.83%.

The set of release 1.3 ships ``func.sdc`` and ``shift.sdc`` equal to
``grade/compact/handoff``, which the derivative's sign-off read; its
manifest names release 1.3, run 25, commit be5046c, a clean work tree and
SIGNOFF PASS.
