Run 13: release 1.1 ECO, the single-issue bit in metal
======================================================

``eco/single_issue/eco.tcl`` ran on release 1.0's routed database (the
output of the flow's final repair round, the same DEF and netlist as run
12's) and wrote its own database, DEF, GDS and views in the flow variant
``single_issue``. ``make signoff-single_issue SIGNOFF_ARGS=--record`` then
ran the sign-off command on ``signoff/ddsu_single_issue.toml`` and the own
checks on the ECO's layout, at commit b42471c with the clock-report change
of 012c87f. The ECO itself takes about a minute.

First attempt
-------------

The first sign-off of the ECO (before b42471c) passed slack with +6.1 ps
of hold at FF, against +17.1 ps in release 1.0. The worst hold path was
the new shift path ``u_seed.table_read_data[27]/QN`` to
``spare_seed_sdfh_0/SI``: the script had stitched the synchronizer pair
after the nearest chain flop, which sits on another clock leaf, so the
margin rested on the skew between leaves. The script now takes the
nearest chain flop on the new flop's own clock net. The ring bit then
follows ``u_ring.enable`` and the pair follows ``u_unpack.unp_seed_index[0]``,
both on the clock net of the register extended, and the worst hold at a
new scan input rose to +24.2 ps. The same run failed the RTL check, since
two flops of the final netlist, the spare synchronizer stages, had no
partner of the same name in the patched RTL. The configuration now lists
the widened synchronizer under ``[[retimed]]``, with equivalence to the
patched RTL's synthesis as the proof. Its bench-based checks had run
while the bench patch was changing and were not judged.

Spares taken
------------

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - place (um)
     - function
   * - ``spare_ring_sdfh_0``
     - SDFHx1
     - 29.673, 77.355
     - control register bit 1 (ring domain)
   * - ``spare_seed_sdfh_0``, ``spare_seed_sdfh_1``
     - SDFHx1
     - 34.263 and 36.207, 54.675
     - synchronizer first and second stage
   * - ``spare_ring_ao22_0``
     - AO22x1
     - 28.053, 77.355
     - control write or hold
   * - ``spare_ring_nand2_1``, ``spare_ring_inv_3``
     - NAND2x1, INVx1
     - 29.106, 76.545 and 28.161, 77.085
     - ring data bit 1 and the ring reset
   * - ``spare_ring_inv_2``
     - INVx1
     - 27.837, 76.815
     - the stored bit fed back to the mux
   * - ``spare_seed_nor2_1``, ``spare_seed_nor2_2``
     - NOR2x1
     - 34.884 and 35.208, 54.135
     - table reset of each stage
   * - ``spare_ring_inv_1``
     - INVx1
     - 27.675, 76.815
     - single issue in the core domain
   * - ``spare_ring_nand2_0``
     - NAND2x1
     - 28.944, 76.815
     - either slot held
   * - ``spare_ring_aoi21_0``
     - AOI21x1
     - 30.780, 76.545
     - enable unless single issue and a slot held
   * - ``spare_seed_ao22_1``
     - AO22x1
     - 34.047, 55.215
     - status word bit 6

.. image:: r13-eco-cells.png
   :width: 480
   :alt: the spares taken in the ring and seed clusters, with the new nets as flylines

39 nets were routed again: the 13 new nets, the two clock leaves
``clknet_leaf_4_ring_clk`` and ``clknet_leaf_38_clk``, the two scan enable
nets and two chain links, the tie nets that lost the taken pins, and the
release 1.0 nets that gained loads (load and not-load of the enable's mux,
the ring reset, ring data bit 1, the table reset, both slot flags, the
synchronized enable, the status select and its complement, table data bit
6) or lost one (the old ``answer[6]`` gate's output). The detailed router
finished with no violation after three passes, and no antenna violation
was found.

Sign-off
--------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 232 s
   PASS  crossings    9 of 9 items passed, 246 s
   PASS  slack        42 of 42 items passed, 319 s
   PASS  equiv        6 of 6 items passed, 598 s
   PASS  constrained  19 of 19 items passed, 830 s
   PASS  drc          3 of 3 items passed, 964 s
   PASS  rtl          7 of 7 items passed, 1198 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS ddsu_single_issue: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change to ports, placement, base layers, pins,
pin order or outline: ``cells_added``, ``cells_removed``, ``cells_moved``
and ``cells_resized`` are 0, and ``nets_rerouted`` is 39. LVS traced the
GDS's metal to the cells' pins (the kit has no device deck) and DRC
passed, with only the rule classes that stock blocks break.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 12)
     - release 1.1 (this run)
   * - worst setup slack, SS
     - +31.6 ps
     - +31.6 ps, the same multiplier path
   * - worst hold slack, FF
     - +17.1 ps
     - +17.3 ps (``ring_in_data[5]`` to a transfer address flop)
   * - worst setup slack of a new path, SS
     -
     - +199.8 ps, synchronized single issue into the ready term
   * - worst hold slack of a new path, FF
     -
     - +24.2 ps, ``u_ring.enable`` to ``spare_ring_sdfh_0/SI``
   * - crossing into ``spare_seed_sdfh_0``, maximum delay 1,111 ps
     -
     - met with +869.9 ps
   * - clock insertion, skew, port offset, SS
     - 257.5, 30.5, 13.1 ps
     - 257.5, 30.5, 13.2 ps
   * - static drop, power (estimates)
     - 0.77%, 22.7 mW
     - 0.77%, 22.7 mW
   * - lone divide latency, divide interval
     - 39, 18.45 cycles
     - 39, 18.45 cycles (bit clear)
   * - single-issue interval
     -
     - 34 cycles (goal: exactly 34)
   * - coverage, mutants
     - 99.9%, 99.5%; 30 of 30, 20 of 20
     - 99.9%, 99.5%; 30 of 30, 20 of 20

The new flops' clock arrivals, beside the registers whose clock nets they
joined (``make check-single_issue-clock-report``):

.. code-block:: text

   SS spare_ring_sdfh_0       134.8 ps   u_ring.enable$_DFFE_PP_                     134.8 ps   clknet_leaf_4_ring_clk
   SS spare_seed_sdfh_0       235.9 ps   u_ring.u_enable_sync.stage0$_DFF_P_         234.4 ps   clknet_leaf_38_clk
   SS spare_seed_sdfh_1       235.9 ps   u_ring.u_enable_sync.stage1$_DFF_P_         234.7 ps   clknet_leaf_38_clk
   FF spare_ring_sdfh_0        74.8 ps   u_ring.enable$_DFFE_PP_                      74.8 ps   clknet_leaf_4_ring_clk
   FF spare_seed_sdfh_0       140.9 ps   u_ring.u_enable_sync.stage0$_DFF_P_         139.3 ps   clknet_leaf_38_clk
   FF spare_seed_sdfh_1       140.9 ps   u_ring.u_enable_sync.stage1$_DFF_P_         139.7 ps   clknet_leaf_38_clk

The new-path figures first read +206.0 ps of worst setup slack. The
report had read the constraints before the parasitics, so the port
budgets of ``iss_ready`` came from mean clock arrivals without wires. It
now loads the design as the worst-path report does, parasitics first and
again after the constraints, and gives +199.8 ps (commit 56b3c14). The
worst new hold path and the clock arrivals did not change.

Own checks
----------

Every own check passed on the ECO's layout: the clock report (insertion
257.5 ps, skew 30.5 ps, port offset 13.2 ps at SS), SLVT 8.9%, the outline
of release 1.0's floorplan, which the frozen check shows unchanged, the
slice registers at 0.000 um, the scan shift through all nine chains (chain
3 now 525 flops, the ring chain 235), and the four-state simulation of the
ECO's routed netlist.

Checks seen to fail
-------------------

* The release 1.0 bench on the patched RTL (the failing case of design
  review E1): the workload, mixed and ring runs failed, with acceptances 34
  cycles apart where 4 were expected and status 0x41 where 0x01 was.
* The four-state simulation of the ECO's netlist with the control bit's
  clock pin tied low, as on a gated leaf that never toggles (design review
  E3): ten operations were never accepted, and none of the first nine
  returned a result.
* ``eco/single_issue/schedule.py --expect 41``, the interval of design
  review E2's failing case: FAIL, since the model accepts divides 34
  cycles apart.
* ``eco/single_issue/new_sinks.tcl`` on a report that names a flop that is
  not in the layout stops with exit status 2.
* The bench patch's new checks on the release 1.0 RTL, which ignores bit
  1: the 34-cycle rule, the order check, status bit 6, the two-in-flight
  test and the interval figure (18.43) all failed.

Not run or not judged
---------------------

The SRAMs' typical-only view makes the power, the drop and every SRAM path
estimates, as in release 1.0. The mutant draws of the sign-off check and
of ``--seed 2`` placed no mutant in the single-issue logic itself, so the
mutant figures do not exercise the new tests. The ``--seed 2`` draw left
one survivor in the release 1.0 multiplier datapath
(``u_mul_num.multiple_total[204]`` stuck at 0), which was not followed up.
