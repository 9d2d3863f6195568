Run 12: release 1.0
===================

Commit a20adc4 was cloned into a fresh folder beside the project, with an
empty home folder and ``build/`` linked to a scratch folder. On it,
``make signoff SIGNOFF_ARGS=--release`` rebuilt synthesis, the layout to
GDS with the ECO stage and the views, ran the sign-off command with the
release bars and then every own check. ``make handoff SIGNOFF_RUN="run 12"``
then wrote the hand-off set. The commits between run 11 and a20adc4
changed documents, run records, the worst-path script and one comment in
``flow/spares.tcl``.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 19.9 min
     - SIGNOFF PASS with the release bars, 29 checks, lock and record
       included; every own check passed
   * - ``make handoff SIGNOFF_RUN="run 12"``
     - 2 s
     - 16 files and the manifest, work tree clean
       (``runs/r12-manifest.txt``)

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ddsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report's ``release`` field is true and nothing was left unrun
(``runs/r12-signoff.txt``). Every figure equals run 11's, so the README's
figures now cite this run:

.. list-table::
   :header-rows: 1

   * - README figure
     - run 11
     - run 12
   * - worst setup slack, SS
     - +31.6 ps
     - +31.6 ps
   * - worst hold slack, FF
     - +17.1 ps
     - +17.1 ps
   * - clock insertion, skew, port offset, SS
     - 257.5, 30.5, 13.1 ps
     - 257.5, 30.5, 13.1 ps
   * - lone divide latency, divide interval
     - 39, 18.45 cycles
     - 39, 18.45 cycles
   * - static drop, edge feed (estimate)
     - 0.77%
     - 0.77%
   * - power, SS (estimate)
     - 22.7 mW
     - 22.7 mW
   * - SLVT share
     - 8.9%
     - 8.9%
   * - die and core aspect, starting utilization
     - 1.493, 1.504, 54.14%
     - 1.493, 1.504, 54.14%
   * - slice registers from their sites
     - 0.000 um (2,086)
     - 0.000 um (2,086)
   * - scan chains
     - 9 pass
     - 9 pass
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - line and branch coverage
     - 99.9%, 99.5%
     - 99.9%, 99.5%
   * - mutants, all and control logic
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - synthesized cells
     - 25,092
     - 25,092
   * - spare cells
     - 357
     - 357

The test command (``.ci/run``) also passed on a clean clone of a20adc4
with an empty home folder, in 10.6 minutes. ``make report-paths`` and
``make picture`` were not rerun here: the routed DEF equals run 11's
apart from its header comments, so the excerpt and the picture committed
with run 11 stand for it.
