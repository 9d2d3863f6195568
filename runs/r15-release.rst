Run 15: release 1.1
===================

Commit 30eec45 was cloned into a fresh folder beside the project, with
``build/`` linked to an empty scratch folder. On it, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt release 1.0 from synthesis to GDS and its
views and ran the sign-off command on ``signoff/ddsu.toml`` with the
release bars and every own check; it then ran the ECO on that routed
database, its views and the patched copy's reference synthesis, the
sign-off command on ``signoff/ddsu_single_issue.toml`` with the release
bars and every own check on the ECO's layout. The ECO, its views and the
reference synthesis were started by ``make eco-views eco-synth`` in the
same checkout once release 1.0's views were built, so that they ran beside
release 1.0's sign-off; ``make signoff`` found them built. ``make handoff
SIGNOFF_RUN="run 15"`` and ``make handoff-1.0 SIGNOFF_RUN="run 15"`` then
wrote both sets.

Run 14 had done the same on commit 0705572 and passed (39 minutes). The
four faults in the single-issue logic were added to the ECO's
configuration after it, so the release was run again on 30eec45. Of the
build's and the sign-off's inputs, only that configuration and one role
label in the ECO script's report changed between the two commits; the
other changes were run records and documents. Every figure below is the
same in both runs.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 39 min
     - release 1.0: SIGNOFF PASS with the release bars, 29 checks;
       release 1.1: SIGNOFF PASS with the release bars, 31 checks, faults
       and frozen included; every own check passed on both layouts
   * - ``make handoff SIGNOFF_RUN="run 15"``
     - 2 s
     - the 1.1 set, 16 files and the manifest, work tree clean
       (``runs/r15-manifest-1.1.txt``)
   * - ``make handoff-1.0 SIGNOFF_RUN="run 15"``
     - 2 s
     - the 1.0 set, 16 files and the manifest, work tree clean
       (``runs/r15-manifest-1.0.txt``)

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ddsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 240 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       4 of 4 items passed, 118 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ddsu_single_issue: 31 passed; not applicable: antenna, rebuilt, levels

Both reports have ``release`` true and nothing left unrun
(``runs/r15-signoff.txt``). Release 1.0's figures equal run 12's, and
release 1.1's equal run 13's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - worst setup slack, SS
     - +31.6 ps
     - +31.6 ps
   * - worst hold slack, FF
     - +17.1 ps
     - +17.3 ps
   * - clock insertion, skew, port offset, SS
     - 257.5, 30.5, 13.1 ps
     - 257.5, 30.5, 13.2 ps
   * - lone divide latency, divide interval
     - 39, 18.45 cycles
     - 39, 18.45 cycles, bit 1 clear
   * - single-issue interval
     -
     - 34 cycles
   * - static drop, power, SS (estimates)
     - 0.77%, 22.7 mW
     - 0.77%, 22.7 mW
   * - coverage, mutants
     - 99.9%, 99.5%; 30 of 30, 20 of 20
     - 99.9%, 99.5%; 30 of 30, 20 of 20
   * - cells added, removed, moved, resized; nets routed again
     -
     - 0, 0, 0, 0; 39
   * - faults caught by the bench
     -
     - 4 of 4
   * - SLVT, slice, scan chains, four-state run
     - 8.9%, 0.000 um, 9 pass, pass
     - 8.9%, 0.000 um, 9 pass, pass

The port offset of release 1.1 counts one more port register: the
synchronizer's new second stage drives ``iss_ready`` through the ready
term, so the clock report takes it as a port register.

The four faults and the bench run that caught each:

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - ``single_issue_ignores_slot_1``
     - ``test=ring``: ``iss_ready`` high 33 cycles after an acceptance
   * - ``single_issue_bit_from_data_0``
     - ``test=workload``: divides accepted 34 cycles apart, not 4
   * - ``single_issue_kept_by_ring_reset``
     - ``test=ring_reset``: status 0x40 after a ring reset
   * - ``single_issue_missing_from_status``
     - ``test=workload``: status 0x01 with single issue set

Run 16: the same after the shared-code commits
----------------------------------------------

The commits after 30eec45 share code that release 1.1 had written twice
(the crossing pair in the ECO script, the views recipe, the timing
reports' loading, the netlist simulations' cell models, the picture
scripts' inputs). ``make signoff SIGNOFF_ARGS=--release`` on a clean clone
of 72c48f1, this time with nothing started beside it, gave SIGNOFF PASS
with the release bars for both configurations (29 and 31 checks) and every
own check in 42 minutes, with the figures above. The ECO's new-path report
gave +199.8 ps of worst setup slack, the corrected figure of
``runs/r13-eco.rst``.
