Run 04: tighter power grid, M8 spacing markers
==============================================

The grid was tightened over the digit columns (commit 7fe84f1) after a
vectorless static analysis of the routed run 03 build put the old grid at
7.7% on VDD and 8.1% on VSS at 122 mW. That analysis is an estimate: its
activity is the solver's default, not the workload's, and the SRAMs draw
their typical-only Liberty power. On the same build the sign-off command
measured 0.81% at the workload's 23 mW (``--only parasitics,power,ir``),
so the old grid met the 3% limit at the measured activity and failed it
only at the assumed one.

The rebuild with the new grid (``make eco``) met timing as before but left
41 router markers, all metal spacing on M8 between VDD and VSS straps, the
first from (4.18, 2.96) to (136.22, 3.52) um. The router's lines are in
``tools/logs/r04-route.txt``.

Cause: M8 straps 1.6 um wide at a pitch of 4.32 um leave 0.56 um between
the two nets, and the technology's spacing table asks 1.0 um between
metal of 1 um or wider on parallel runs of 1.8 um or more. Fix: M8 straps
of 1.12 um, which leave 1.04 um.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03 grid
     - run 04 grid
   * - worst setup slack after the ECO stage, flow (ps)
     - +25.4
     - +29.4
   * - worst hold slack after the ECO stage, flow (ps)
     - +17.0
     - +12.8
   * - router violations
     - 0
     - 41 (M8 spacing)
   * - vectorless drop VDD / VSS, estimate
     - 7.7% / 8.1%
     - 1.9% / 2.2% (with 1.6 um M8)

The global router's final overflow of this run was not kept; its log was
replaced by the rebuild that followed.
