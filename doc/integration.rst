Trenton-DDSU integration
========================

``ddsu`` is a flat ASAP7 hard macro of 138.240 x 92.610 um (12,802 um2)
with a core of 136.080 x 90.450 um, at ``DIGITS_PER_PASS = 6``. Each of the
processor's eight cores has one instance, placed with its west edge toward
the decimal FPU's register file and its north edge toward the ring
neighbours. Signals use M1 to M7, and M8 and M9 carry the supplies. The
ports and their behaviour are specified in doc/interface.rst, and the
floorplan, grid and clocking in doc/plan.rst.

Views
-----

``make views`` builds the hand-off views from the database after the ECO
stage into ``build/views/``. Each timing corner is written in a session of
its own, because with several corners loaded the fast model would take the
slow clock-to-output. The Liberty models are written from the functional
constraints without the driving cells, which would otherwise count into
every arc.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``ddsu.gds``
     - layout, the flow's merged GDS after the ECO stage
   * - ``ddsu.lef``
     - abstract, with the occupied layers bloated into obstructions
   * - ``ddsu_SS.lib``, ``ddsu_TT.lib``, ``ddsu_FF.lib``
     - timing models of the routed block on extracted wires, functional
       mode. The clock tree's own latency is inside the arcs, so the
       source latency is zero.
   * - ``ddsu.v``
     - netlist of the routed block without physical-only cells (taps,
       fill)
   * - ``ddsu_SS.spef``, ``ddsu_TT.spef``, ``ddsu_FF.spef``
     - extracted parasitics
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints of the functional and scan shift modes
   * - ``model/func.sdc``
     - the functional constraints without driving cells, from which the
       models are written

The seed table image is ``model/seed_table.hex`` and the slice report is
``slice.txt`` in the flow's reports. The views stage has not been run on
the current design, so no views of it exist yet.

The SRAM has a typical view only, which the flow uses at every corner with
a 10% derate on its own delays. Every timing figure and timing model that
includes an SRAM path or SRAM clock pin is therefore an estimate.

Pins
----

Pins are placed by ``flow/pins.tcl`` from the port names, evenly over their
stretch of edge. Positions are measured from the core edges, which lie
1.08 um inside the die.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 56

   * - ports
     - edge
     - layer
     - stretch
   * - ``iss_*`` (140 pins)
     - west
     - M4
     - north half, from 1 um above the core's middle to 1 um below its
       top; ``iss_valid`` at the top, ``iss_op_b`` nearest the middle
   * - ``res_*`` (77 pins)
     - west
     - M4
     - south half, from 1 um above the core's bottom to 1 um below its
       middle; ``res_ready`` at the bottom, ``res_data`` nearest the
       middle
   * - ``ring_*`` (22 pins)
     - north
     - M5
     - from 2 um east of the core's west edge, 0.8 um apart, west of the
       SRAMs
   * - ``clk``
     - south
     - M5
     - 1 to 3 um west of the core's east edge
   * - ``rst_n``, ``scan_en``
     - south
     - M5
     - 2 to 4 um east of the core's west edge
   * - ``scan_in[i]``, ``scan_out[i]``
     - south
     - M5
     - within 2 um of the middle of the i-th eighth of the core, where
       chain i runs

The 22 ring pins include ``ring_clk``, ``ring_rst_n`` and the ring scan
pins.

Supplies
--------

``VDD`` and ``VSS`` are the M9 straps of the block's grid, 1.6 um wide at a
pitch of 21.6 um for each net, running north-south over the whole block.
The parent must feed them along their length and must not route signals
on M8 or M9 over the block. The grid below M9 (rails on M1 and M2, straps
on M5, M6 and M7, an M8 mesh) and its drop budget are in doc/plan.rst,
Physical design. The specification's 3% static drop per rail is shared
between the block and the parent, since their drops add, and the block
takes no share of the drop along M9. Static IR drop and power have not yet
been measured by sign-off.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - setup uncertainty 33 ps, hold 8 ps; enters at the south-east
       corner
   * - ``ring_clk``
     - 5.0 ns
     - 10 ns
     - setup uncertainty 150 ps, hold 8 ps; asynchronous to ``clk``

The two clocks are asynchronous. Every crossing inside the block goes
through a two-flop synchronizer or a held bundle, and each has a bound of
one core period with no hold check. The block sets no clock group, and
every other path between the clocks stays timed.

Each clock has its own tree inside the block, and the tree builder balances
it from the pin. The sign-off run recorded in ``runs/r03-first-signoff.rst``
measured a mean ``clk`` arrival of 225 ps at SS, a skew of 23.6 ps and port
registers within 13.4 ps of the mean. These are estimates, for the reason
given under Views.

Port budgets
~~~~~~~~~~~~

All budgets count from the mean clock arrival at the block's registers,
not from the pin, so the tree's insertion delay does not shorten them.
Every input is taken as driven by ``BUFx2_ASAP7_75t_L`` and every output as
loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - external delay
     - covers
   * - ``iss_*`` and ``res_ready`` inputs
     - 440 ps
     - the issue queue's register to the pin
   * - ``iss_ready`` and ``res_*`` outputs
     - 560 ps
     - the pin to the consumer's register, across the FPU
   * - ``ring_in_*``, ``ring_out_*``
     - 2.25 ns
     - the neighbour node's register to the pin, and back
   * - ``scan_in``, ``scan_out``
     - 440 ps, 560 ps
     - idle in ``func``
   * - ``ring_scan_in``, ``ring_scan_out``
     - 2.25 ns
     - idle in ``func``

``iss_ready`` and ``res_valid`` are gated by the core reset without a
clock, and ``ring_out_valid`` by the ring reset. ``rst_n`` and
``ring_rst_n`` reach only their reset synchronizers, whose direct outputs
drive only these gates and, for the ring, the table reset's synchronizer.
The path from each pin is bounded to one core period.

Resets and boot
---------------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
closes its ports at once. Its registers take the reset at the third or
fourth clock edge after the pin falls and leave it after the fourth edge
at which the pin is high. They are
independent, and doc/interface.rst, Resets, states what each does alone.
After power-up the unit accepts no operation until its seed table is
loaded and its enable is set over the ring.

.. list-table:: boot sequence
   :header-rows: 1
   :widths: 8 92

   * - step
     - action
   * - 1
     - Start both clocks with ``rst_n`` and ``ring_rst_n`` low, then
       release them in either order.
   * - 2
     - From the cycle after the fourth ``ring_clk`` edge at which
       ``ring_rst_n`` is high, with ``ring_in_valid`` low in the cycle
       before, send one broadcast table write (opcode 1) for each address
       0 to 899 with the word of ``model/seed_table.hex``. All eight units take
       each broadcast. Writes sent with one idle cycle between them (12
       ``ring_clk`` cycles apart) never overrun, so the load takes
       900 x 12 ring cycles, 54 us at 5 ns.
   * - 3
     - If wanted, read words back with a table read request (opcode 3)
       and a read packet (opcode 5) at least 10 ring cycles later, and
       read the status word (opcode 4) for overruns.
   * - 4
     - Send a control write (opcode 2) with bit 0 set, broadcast or to
       each node. ``iss_ready`` rises 2 to 4 ``clk`` cycles after the
       node stores it.

A later core reset keeps the table and the enable, and the first
operation can be accepted at the fifth ``clk`` edge at which ``rst_n`` is
high.
A later ring reset keeps the table but clears the enable, so step 4 must
be repeated.

Scan
----

Every register except the four asynchronous flops of the reset
synchronizers is a scan flop.
The flops are stitched by place into eight ``clk`` chains and one
``ring_clk`` chain, so no chain crosses a clock. The tester holds both
reset pins high and ``scan_en`` high while shifting at 100 MHz. The clock
gates are open while ``scan_en`` is high, and the SRAM chip enables are
forced low, so shifting neither reads nor writes the tables. The scan flop
has only an inverted output, so the data inverts at every stage.

.. list-table:: chains at ``k = 6`` (``scan_chains.txt``)
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - ``scan_in[i]`` to ``scan_out[i]``, i = 0 to 2 and 4 to 6
     - ``clk``
     - 522 each
   * - ``scan_in[3]`` to ``scan_out[3]``, ``scan_in[7]`` to ``scan_out[7]``
     - ``clk``
     - 523 each
   * - ``ring_scan_in`` to ``ring_scan_out``
     - ``ring_clk``
     - 234

``make check-scan-sim`` simulates a shift through every chain of the
routed netlist.

Open items
----------

The design is not signed off. The one full sign-off run so far
(``runs/r03-first-signoff.rst``) passed 24 checks and failed five:
parasitics, power, IR drop, crossings and the run record. The scan buffer
names and the listing of the ring reset crossing were fixed after it, but
no full run has been recorded since. Until one passes, these remain open:

* static IR drop and power at the workload's activity, not measured yet
* the hand-off views of the current design, not built yet
* the timing figures and models, which are estimates because the SRAM
  model is typical only
