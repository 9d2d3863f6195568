Run 21: the full sum of release 1.2's routed DEF
================================================

Release 1.2's manifest (``runs/r20-manifest-1.2.txt``) holds the sum of its
GDS, which carries the date of its merge, and run 20 recorded only the first
digits of the routed DEF's sum, so a rebuilt set could not be compared with
it (design review C4). Run 21 rebuilt the grade from release 1.2's commit
and recorded the full sum.

What was run
------------

On a clean clone of 57cb7b3 beside the project, ``make grade-1ghz-eco
PNR_THREADS=4`` built the grade from synthesis to its ECO stage's GDS, in
about four minutes. Its routed DEF and GDS were compared with run 20's
build and hand-off set, the GDS by ``scripts/gds_sum.py``, which sums a
stream with the dates of its library and structure headers set to zero.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - sha256
   * - routed DEF, run 21 and run 20
     - ``da1f9a93a14009a06b0c393c4e05c6d7812b7207d0d06aa8248114f24a41d85e``
   * - GDS, run 21
     - ``132ce78c...`` (merge date of run 21)
   * - GDS, run 20's hand-off set (the manifest's sum)
     - ``1251fb6e...``
   * - either GDS with the header dates zeroed
     - ``474ab340bc87c5389a7fb47e1c2c06c75c7818d3b21907888d3af26ac7f0d8d0``

The DEF sum equals the prefix that run 20 recorded (``da1f9a93``). ``make
signoff`` now judges release 1.2's GDS through this DEF sum
(``RELEASE_1_2_DEF_SHA256`` in the Makefile), as it does for releases 1.0
and 1.1.

Checks seen to fail
-------------------

On copies of run 20's hand-off set, with run 20's routed DEF and the sum
above:

- the unchanged set: all 16 files equal (exit 0); with run 21's GDS in
  place of run 20's, all 16 equal through the DEF (exit 0);
- one line added to ``func.sdc``: ``DIFFERENT func.sdc``, exit 1;
- run 21's GDS compared without ``--through``: ``DIFFERENT ddsu.gds``,
  exit 1.

``scripts/gds_sum.py`` exits 2 on a stream cut after 1,000 bytes (a record
that runs past the end), on a text file, and on a missing file.
