Run 23: closure of the compact derivative at global route
=========================================================

Each change below was made for a cause read in the trial's maps and paths
(``runs/r22-compact-trial.rst``) or in the run before it, and judged by
``make grade-compact-grt`` (placement, tree and global route with their
repairs, about three minutes). Runs in one row with two figures are the
same settings over two placement draws (``-random_seed`` 1 and 2), made to
tell a change from the spread between draws; the kept settings use the
placer's default draw. Overflow is the router's count of gcell edges over
the adjusted capacity after its last pass; every such edge in these runs
was one track over on the horizontal layers, with free tracks left, and
none was short of tracks. Slack is the flow's setup WNS after global
route; TNS was 0 and hold +20.0 ps in every run.

.. list-table::
   :header-rows: 1
   :widths: 6 54 14 14 12

   * - step
     - change, and its cause
     - overflow
     - setup (ps)
     - kept
   * - 22
     - the trial: release 1.0's settings on the new die
     - 40
     - +14.2
     - base
   * - 23a
     - floorplan from the density map: the bank flush east, so that the
       rows beside it join the west region; the port band narrowed to
       0.16 so that it and the field are equally dense; the field up to
       the SRAMs' halo, with band heights in proportion to the cells that
       the trial placed in each
     - 91
     - +13.8
     - no: band 1 filled across every column
   * - 23b
     - the placer judges routes with the router's layer adjustments (it
       had judged them on the full M2, while the router holds back 56% of
       M2 for pin access), on the trial's floorplan and on 23a's
     - 35; 51 on 23a's
     - +13.0; +16.4
     - yes, on the trial's floorplan
   * - 23c
     - the placer aims its swelling of cells at 0.9 of capacity, since
       repair adds about 7% of area after placement, most of it in the
       multipliers' bands
     - 19
     - +18.4
     - yes
   * - 23d
     - the port band at 0.20, from the trial's 58.9% against 66.9% in the
       field
     - 41
     - +14.6
     - no: a wider field gave more overflow, as in 23a
   * - 23e
     - M6 straps at twice the pitch (8.64 um): each strap row had some 13
       of 20 horizontal tracks, and about 1,280 nets cross the middle of
       the field against some 1,330 tracks
     - 10 / 20
     - +22.4 / +17.9
     - yes
   * - 23f
     - 23e with M5 straps at twice the pitch too (their via stacks take
       12% of M4)
     - 23
     - +26.4
     - no: M4 gained 6.6% of its tracks, the overflow did not fall
   * - 23g
     - 23e with the port band at 0.24 (a narrower field, the other way
       from 23a and 23d)
     - 16
     - +23.5
     - no: within the spread between draws
   * - 23h
     - a one-site pad either side of the movable full adders and scan
       flops, which hold 2.8 and 1.7 times their share of the cells in
       the gcells over capacity
     - 12 / 9
     - +19.2 / +16.7
     - yes
   * - 23i
     - 23h with M5 straps at twice the pitch
     - 7 / 14
     - +21.5 / +14.9
     - no: no change beyond the spread
   * - 23j
     - 23h with M6 straps 0.160 um wide in place of 0.288
     - 14 / 9
     - +17.2 / +15.7
     - no: no change beyond the spread
   * - 23k
     - 23h with synthesis at high effort (2.6% fewer cells, 1.3% less
       area)
     - 8
     - +16.1
     - no: within the spread
   * - 23l
     - 23h with the placer aiming at 0.8 of capacity: its three rounds of
       swelling had ended 11% above 0.9
     - 4 / 2
     - +21.6 / +20.5
     - step
   * - 23m
     - 23h with the placer aiming at 0.7
     - 1 / 4
     - +25.8 / +24.6
     - yes
   * - 23n
     - 23l with the M6 straps moved off the middle of band 0's register
       stacks (offset 0.43 in place of 1.08 um)
     - 7 / 7
     - +17.9 / +18.1
     - no

Kept: 23b, 23c in the form of 23m, 23e and 23h, on the trial's floorplan.
The draws spread by a factor of about two at every setting, so single runs
within that spread were not taken as gains. The placer's aim was lowered
in two steps of 0.1 on one measured cause, repair's growth after placement,
and stopped where a further step no longer lowered the overflow over two
draws; its cost is wire: 297,036 um at global route against 269,035 um in
the trial.

What stays over
---------------

With the kept settings the router leaves 1 gcell edge (the other draw 4)
one track over the adjusted capacity in band 3, with free tracks. The
reason is the one that C1 foresaw: at 62% density the field's horizontal
tracks are about nine tenths used on average, so local peaks of a track
remain at the spread of one placement draw. The router ends its rounds
there because every such edge still has free tracks; detailed routing of
run 24 then routed the design with no violation. Lifting it fully would
take more horizontal room in the field (a taller field, which the SRAM
row and die do not leave) or fewer nets across it (the datapath's select
and digit-to-digit wiring, an RTL matter), not another placement setting.
The same cause, at a lower density, leaves release 1.2's ten edges.
