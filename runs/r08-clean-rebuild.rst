Run 08: make signoff from a clean checkout after the reset fix
============================================================

``make signoff`` was run on a fresh clone of commit 8848484, with an empty
home folder and ``build/`` linked to a scratch folder. It rebuilt
synthesis, the layout to GDS with the ECO stage and the hand-off views,
then ran the sign-off command and every own check, in 20.3 minutes on 8
threads.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ddsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure of the command's report equalled run 07's (setup +28.7 ps,
hold +17.1 ps, 25,092 cells, 22.9 mW), so the record check held them
within 2% of ``runs/signoff.csv``. The clock report, slice report,
outline, SLVT share, scan shift and four-state checks gave the same
figures as run 07 (259.7 ps of insertion and 25.1 ps of skew at SS, 11.5%
SLVT). The lock check is not applicable there, because the locked limits
are compared with a folder that a clone does not have.
