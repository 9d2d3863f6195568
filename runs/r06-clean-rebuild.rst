Run 06: make signoff from a clean checkout
==========================================

``make signoff`` was run on a fresh clone of commit 675b5dc, with an empty
home folder and ``build/`` linked to an empty scratch folder. It rebuilt
synthesis, the layout to GDS with the ECO stage and the hand-off views,
then ran the sign-off command and every own check, in 20.5 minutes on 8
threads.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ddsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check held the main figures within 2% of ``runs/signoff.csv``
from run 05, and the clock report, slice report, outline, SLVT share, scan
shift and four-state checks gave the same figures as run 05 (for example
256.6 ps of insertion and 25.6 ps of skew at SS). The build repeats exactly
from committed files. The lock check is not applicable there, because the
locked limits are compared with a folder that a clone does not have.
