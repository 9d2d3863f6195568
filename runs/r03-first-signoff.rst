Run 03: first routed build and first full sign-off
==================================================

The k = 6 design with clock gates and the remainder fix was taken from
synthesis to GDS and the ECO stage with ``make eco`` (commit bc90763, 10
minutes on 8 threads), then through one whole run of the sign-off command
(``signoff run signoff/ddsu.toml``, 16 minutes). The report's lines are in
``r03-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 24,868
   * - die, core
     - 12,802 um2, 12,308 um2
   * - worst setup slack, flow, after the ECO stage
     - +25.4 ps
   * - worst setup slack, sign-off (all modes and corners)
     - +38.2 ps
   * - worst hold slack, sign-off
     - +6.8 ps
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
   * - lone divide, back-to-back interval (workload run)
     - 39 cycles, 18.45 cycles

Twenty-four checks passed, including slack, clocks, electrical, drc, lvs,
equiv, rtl, gatesim, coverage and mutants. Five failed:

* ``parasitics``, then ``power`` and ``ir``: 32 nets had no parasitics and
  the power run stopped at ``instance scan_buffer_scan_in\[0\]:A not
  found``. The scan script named the buffers it adds at the scan ports
  after the port, brackets included, and the escaped names did not match
  between the netlist and the parasitics. Fix: the scan script now names
  them ``scan_buffer_scan_in_0`` and so on.
* ``crossings``: the ring reset's crossing into the core clock was listed
  by a net name that matches no register, and the crossing itself was
  unlisted. Fix: it is listed by the flop that drives it,
  ``u_ring_reset.u_stage1``. A ``--only crossings`` run then passed 9 of 9.
* ``record``: ``runs/signoff.csv`` did not exist yet. It is written by the
  first clean run with ``--record``.

The mutant check passed with two survivors: ``u_rem.local_below[5]`` stuck
at 0, and bit 27 of a signalling NaN payload in the divisor. Both get
better tests. The routed logs of this run were replaced by the rebuild
that followed, so the global-route overflow of this run is not recorded.
