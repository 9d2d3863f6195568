Runs 19 and 20: release 1.2
===========================

Both runs were ``make signoff SIGNOFF_ARGS=--release
GRADE_SIGNOFF_ARGS=--release`` on a clean clone beside the project, so the
lock check ran, followed by ``make handoff-1.2``. ``make signoff`` built and
signed off releases 1.0, 1.1 and the 1.0 GHz grade one after the other,
each with its own checks, and after releases 1.0 and 1.1 wrote their
hand-off sets and compared them with run 15's manifests.

Run 19 (589a0fc)
----------------

Release 1.0's sign-off passed with its release bars and every own check,
but its hand-off set failed the comparison:

.. code-block:: text

   DIFFERENT  ddsu.gds: differs from the released file
   release_sums: 1 of 16 files differ from runs/r15-manifest-1.0.txt

The routed DEF had the same sum as in runs 15 and 16
(``16b2c1d1...``), and with the date fields of the GDS's library and
structure headers set to zero the GDS of runs 15, 16 and 19 had one sum. The
GDS of release 1.0 therefore carries the date of its merge, as release
1.1's does, and the comparison had been wrong to expect it unchanged. The
run was stopped there. ``make signoff`` now judges release 1.0's GDS
through its routed DEF too (57cb7b3, design review G2). The failure also
shows the comparison failing on a real difference in a ``make signoff``
run.

Run 20 (57cb7b3)
----------------

``make signoff`` passed in 64 minutes and ``make handoff-1.2`` then wrote
the grade's set (``runs/r20-signoff.txt``, ``runs/r20-manifest-1.2.txt``).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict, with the release bars
     - setup SS
     - hold FF
     - own checks
   * - ``ddsu`` (release 1.0)
     - PASS, 29 checks
     - +31.6 ps
     - +17.1 ps
     - all pass
   * - ``ddsu_single_issue`` (release 1.1)
     - PASS, 31 checks
     - +31.6 ps
     - +17.3 ps
     - all pass
   * - ``ddsu_1ghz`` (release 1.2)
     - PASS, 30 checks
     - +30.5 ps
     - +16.9 ps
     - all pass

Releases 1.0 and 1.1 rebuilt their hand-off sets equal to run 15's in
every file, the GDS of each judged through its routed DEF. Every figure of
the grade equals runs 17 and 18: 25,652 cells synthesized, 4,272.4 um2 of
cells, 204,370 um of wire, 25.0 mW and a drop of 0.83% (estimates), clock
insertion 267.2 ps, skew 26.7 ps and port-register offset 8.7 ps at SS,
17.9% SLVT, a starting utilization of 54.56%, the slice registers at
0.000 um from their sites, nine chains shifted, and the four-state run on
the routed netlist passing.

The grade's routed DEF has the same sum as that of run 17's build
(``da1f9a93...``), so the grade rebuilds exactly from its sources too.

The grade's manifest names release 1.2, run 20, commit 57cb7b3 with a clean
tree and ``SIGNOFF PASS``. Its ``func.sdc`` and ``shift.sdc`` are written by
make from the grade's files with the crossings in them, so they source no
other project file; they still source the sign-off command's ``sdc.tcl``
for the mean clock arrival, as every release's do.

Not run here: the hand-off sets of releases 1.0 and 1.1 were compared only
by sums, and no parent-level timing was run with any set.
