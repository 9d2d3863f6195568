Run 29: the full sum of release 1.4's routed DEF
================================================

Release 1.4's manifest (``runs/r28-manifest-1.4.txt``) holds the sum of its
GDS, which carries the date of its merge, and run 28 recorded only the first
digits of the routed DEF's sum, so a rebuilt set could not be compared with
it. Run 29 rebuilt the low-power build from release 1.4's commit and
recorded the full sum.

What was run
------------

On a clean clone of 3730aee beside the project, ``make grade-lowpower-eco
PNR_THREADS=4`` built the low-power build from synthesis to its ECO stage's
GDS, in 9.5 minutes. Run 28 had built it with 8 threads. The routed DEF and
GDS were compared with run 28's build and hand-off set, the GDS by
``scripts/gds_sum.py``, which sums a stream with the dates of its library
and structure headers set to zero.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - sha256
   * - routed DEF, run 29 and run 28
     - ``40d7e7f9a0480e4efebd033f30807c5e99b2a828acc03d03ec86691a37044345``
   * - GDS, run 29
     - ``47416910...`` (merged 2026-12-21 08:40:56)
   * - GDS, run 28's build and hand-off set (the manifest's sum)
     - ``e4c92b69...`` (merged 2026-12-21 05:32:35)
   * - either GDS with the header dates zeroed
     - ``4f246a3fb2fe33821eaf5064a065222bb828841de1d6194a050408eccc61fdc8``

The two routed DEF files are identical, and their sum begins with the
digits that run 28 recorded (``40d7e7f9``). Both streams are 44,956,342
bytes long. They differ in 1,542 bytes, all of them in the dates of their
257 library and structure headers.

Checks seen to fail
-------------------

``scripts/release_sums.py`` was run on copies of run 28's hand-off set,
with run 29's routed DEF and the sum above:

- the unchanged set: all 16 files equal (exit 0); with run 29's GDS in
  place of run 28's, all 16 equal through the DEF (exit 0);
- one line added to ``func.sdc``: ``DIFFERENT func.sdc``, exit 1;
- run 29's GDS compared without ``--through``: ``DIFFERENT ddsu.gds``,
  exit 1;
- a sum with its last digit changed: ``DIFFERENT ddsu.gds``, exit 1.

No sign-off run was made on the rebuilt database.

The Makefile keeps the full sum as ``RELEASE_1_4_DEF_SHA256``, and ``make
signoff`` judges release 1.4's rebuilt set against run 28's manifest with
it. A GDS judged through its routed DEF is not itself read by
``release_sums.py``, so a damaged GDS beside an equal DEF would pass that
comparison; the sign-off run reads the same GDS and judges it.
