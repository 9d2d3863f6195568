Physical design
---------------

The macro is one flat block, a 1.5:1 rectangle with its long side east-west.
The four seed SRAMs sit in a row along the north edge, the issue and result
ports on the west edge and the ring ports on the north edge west of the
SRAMs. The digit columns of both multipliers, the slot operands and the
remainder path fill the south of the core from west to east, digit 0 next
to the port band. The core clock enters at the south-east corner.

.. code-block:: text

    north: ring pins (west part)
    +------------------------------------------------------------+
    | ring node,   | u_ram0 |ch| u_ram1 | u_ram2 |ch| u_ram3 |    |
    | iteration    |  (MY)  |  |  (R0)  |  (MY)  |  |  (R0)  |    |
    | control      +------- selects, seed register --------------+
    |--------------| band 0  numerator multiplier                |
    | issue,       | band 1  slot operands N, D, F               |
    | unpack, pack | band 2  denominator multiplier              |
    |              | band 3  remainder path                      |
    |              | columns 0 (west) ... 19 (east)              |
    +------------------------------------------------------------+
    west: issue (north half), result (south half)   clk at SE corner

Outline
~~~~~~~

The outline is derived from the synthesized netlist when the floorplan is
made. The standard-cell area is taken with every ``DFFHQN`` flop already
replaced by its scan twin, and the SRAMs are added, at a starting
utilization of 54% over the core. The core height steps by rows (0.27 um)
and the width by sites (0.054 um). Of the heights near the ideal one, the
one whose core and die both come nearest 1.5:1 is taken. The die has a
margin of 1.08 um (four rows) around the core.

.. list-table:: outline at ``DIGITS_PER_PASS = 6`` (``floorplan_outline.txt``)
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - value
     - unit
   * - standard cells as synthesized
     - 3,531.1
     - um2
   * - scan swap, 4,412 flops to ``SDFH``
     - 321.6
     - um2
   * - four ``fakeram_256x64``
     - 2,809.0
     - um2
   * - core, frozen
     - 136.080 x 90.450 (1.504:1)
     - um
   * - die
     - 138.240 x 92.610 (1.493:1)
     - um
   * - utilization at start
     - 54.12
     - %

The netlist has 25,092 standard cells, under the planned 28,000 and half
the first estimate of 50,000, so the core is smaller than the 148 x 99 um
first drawn. The outline
followed the netlist until RTL freeze at commit 2d18a4c and is fixed
there by ``FLOOR_CORE_SIZE`` in ``flow/config.mk``. The reset fix of
design review R8 added six flops after the freeze, and the starting
utilization rose from 54.01% to 54.12%.

Macros
~~~~~~

Each ``fakeram_256x64`` is 16.72 x 42.0 um with all its signal pins on the
west edge on M4 and its supplies on M4 across its width. The four are placed
by name (``u_seed.u_ram0`` to ``u_ram3``) from west to east, as two pairs
whose pin edges face each other across a channel that opens south onto the
select logic.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - instance
     - orientation
     - place
   * - ``u_seed.u_ram0``
     - MY
     - pins on its east edge, facing ``u_ram1``
   * - ``u_seed.u_ram1``
     - R0
     - 10.8 um channel to the west
   * - ``u_seed.u_ram2``
     - MY
     - 0.864 um from the back of ``u_ram1``
   * - ``u_seed.u_ram3``
     - R0
     - 10.8 um channel to the west

The bank is 89.3 um wide and centred over the digit field, on a 0.432 um
step (eight sites, nine M5 tracks). Its top is flush with the core's top
edge, rounded down to the 0.048 um M4 pitch so that every SRAM pin lies on
an M4 track. Each SRAM has a 2.16 um halo, and the rows stop 1.08 um from
it. A channel carries the 139 signal wires of each SRAM of its pair south,
about 280 wires against some 500 free vertical tracks on M3 and M5 in 10.8
um, and a soft placement blockage keeps logic out of it. The backs of
``u_ram1`` and ``u_ram2`` are too close for a row, so no cell without a tap
can be placed between them.

Pins
~~~~

Pins are placed by the floorplan script from the port names, evenly over
their stretch of edge, on M4 on the west edge and on M5 on the north and
south edges.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ports
     - edge
     - stretch and order
   * - ``iss_*`` (140)
     - west, north half
     - control at the top, then ``iss_op_a`` and ``iss_op_b`` toward the
       middle
   * - ``res_*`` (77)
     - west, south half
     - ``res_ready`` and ``res_valid`` at the bottom, ``res_data`` nearest
       the middle
   * - ``ring_*`` (22)
     - north
     - 2 um from the west core edge, 0.8 um apart, west of the SRAMs
   * - ``clk``
     - south
     - 1 to 3 um from the east core edge
   * - ``rst_n``, ``scan_en``
     - south
     - 2 to 4 um from the west core edge
   * - ``scan_in[i]``, ``scan_out[i]``
     - south
     - under the middle of the i-th eighth of the core, where chain i runs

Digit columns
~~~~~~~~~~~~~

The column registers of the Column registers table in Numerics are placed
before global placement and held there. The field runs from 22% of the core
width (the port band) to the east core edge, and from the bottom of the core
to 3 um under the SRAMs. It is cut into ``k P20`` columns, one per digit
of the longest register: 24 at ``k = 6``, where the factor registers and
the low product have 24 digits, 20 at ``k = 4`` and 5, and 21 at
``k = 3``. At ``k = 6`` columns 20 to 23 hold only digits of ``factor_0``,
``factor_1`` and ``product_low``. Digit ``i`` of every register goes to column ``i``: bits
``4i`` to ``4i + 3`` of a register with four bits a digit, bit ``i`` of one
with one bit a digit. The field is cut into four bands from north to south.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - band
     - instance
     - registers
   * - 0
     - ``u_iter.u_mul_num``
     - multiplicand, partial sums and carries, accumulator, dropped digits
   * - 1
     - ``u_iter``
     - numerator, denominator, divisor, factor, reference of both slots
   * - 2
     - ``u_iter.u_mul_den``
     - as band 0
   * - 3
     - ``u_rem``
     - low product, quotients, reference, rounded coefficient

In each column and band the registers stand two to a row, stacked around the
band's centre, in the table's order. A register that meets a tap cell moves
east to the next free site, never more than 4 um. The script writes each
register's site, and its report gives each column's bounding box and each
register's distance from its site. At ``k = 6`` it places 1,918 registers
in 24 columns about 4.37 um apart, and in the placed design every one lies
0.000 um from its site (``slice.txt``). Logic is placed around them.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 18 36

   * - layer
     - width (um)
     - pitch (um)
     - tracks taken
     - use
   * - M1, M2
     - 0.018
     - rows
     -
     - rails on the cell rows
   * - M5
     - 0.12
     - 1.92
     - 15%
     - vertical straps; over the SRAMs they cross the M4 supply pins
   * - M6
     - 0.288
     - 4.32
     - 15%
     - horizontal straps
   * - M7
     - 0.288
     - 4.32
     - 15%
     - vertical straps
   * - M8
     - 1.12
     - 4.32
     -
     - horizontal mesh, over the M6 straps
   * - M9
     - 1.6
     - 8.64
     -
     - vertical mesh, the block's VDD and VSS pins

The pitch is that of one net, and VDD and VSS straps alternate at half of it.
A strap of 0.12 um blocks three M5 tracks and one of 0.288 um five M6 or M7
tracks, so the straps of both nets take 6 of 40 M5 tracks and 10 of 67.5 on
M6 and M7. M8 lies over M6 at the same pitch, so that the current passes
through M7 at each crossing without running along it. M8 straps of 1 um or
wider need 1 um of spacing on long parallel runs, so at this pitch they are
1.12 um wide (run 04: 41 spacing markers with 1.6 um straps). Vias between M6 and M7
have square cuts at a pitch of 0.078 um and those between M8 and M9 a pitch
of 0.114 um, because the default arrays break the cut spacing rules there.
Every macro found in the netlist gets a grid that joins its M4 supply pins to
the block's M5 straps.

The limit is 3% of 0.63 V, 18.9 mV, on each of VDD and VSS, and the grid
aims at 2% to leave room for the sign-off model. The supply current is taken as 150 mW at SS, the top of the
expected range, which is 238 mA, or 19.7 uA/um2 spread over the core. The
logic is not spread evenly. The vectorless power map of the routed design
(default activity, 116 mW) reaches 60 to 75 uA/um2 over 10 um squares of the
digit columns and 160 uA/um2 over 5 um squares, four to eight times the
mean. At 150 mW the grid above M5 is therefore sized for 100 uA/um2 and the
rails, the via stacks and M5 for 200 uA/um2. A strap of one net at pitch p,
fed every L by the layer above, drops J p R L\ :sup:`2` / 8 at its middle,
where R is its resistance per um. The sheet resistances are those of the
platform's wire figures: M1 1.27, M2 0.83, M5 0.46, M6 0.38, M7 0.40 ohm per
square, and 0.40 for M8 and M9. A via cut has 17.2 ohm on V1 to V3,
11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7 and 6.3 ohm on V8. The stack
from an M2 rail to an M5 strap has three, two and two cuts, 20 ohm in all.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - stage
     - J (uA/um2)
     - p (um)
     - L (um)
     - R (ohm/um)
     - drop (mV)
   * - M1 and M2 rails to the M5 straps
     - 200
     - 0.54
     - 1.92
     - 27.9
     - 1.4
   * - via stack M2 to M5, 207 uA a stack
     - 200
     -
     -
     - 20 a stack
     - 4.2
   * - M5 to the M6 straps
     - 200
     - 1.92
     - 4.32
     - 3.86
     - 3.5
   * - M6 to the M7 straps
     - 100
     - 4.32
     - 4.32
     - 1.32
     - 1.3
   * - vias M6 to M7, 16 cuts a crossing
     - 100
     -
     -
     -
     - 1.0
   * - M8 to the M9 straps
     - 100
     - 4.32
     - 8.64
     - 0.25
     - 1.0
   * - V5, V7 and V8 arrays
     -
     -
     -
     -
     - about 1
   * - total
     -
     -
     -
     -
     - 13.4 (2.1%)

This sum takes M9 as fed along its whole length. Most of the drop lies in the rails, the
via stacks and M5, which carry the local current of the digit columns. Each
halving of the M5 pitch would halve the stack drop, but the straps already
take 15% of the M5 tracks, which is the most that signal routing can give up.
The 2% aim is therefore met only up to about 110 mW, and the solver below
finds somewhat more than this sum, because the column current peaks over
areas smaller than 5 um.

The grid was analyzed with the static solver on the routed design at
``k = 4`` and on the routed ``k = 6`` design, with the grid rebuilt by this
script, fed over the full M9 pins, with the platform's resistances (0.01 ohm
per um of minimum-width wire on M8 and M9) and vectorless SS power from the
extracted parasitics. The SRAMs drew their Liberty power, 2.6 mW each, more
than the 1.5 mW that sign-off takes. The worst drop lies in the digit
columns in every case.

.. list-table::
   :header-rows: 1
   :widths: 28 14 29 29

   * - design
     - power (mW)
     - VDD drop, mV (%)
     - VSS drop, mV (%)
   * - ``k = 4``, previous grid
     - 116
     - 43.9 (7.0)
     - 43.5 (6.9)
   * - ``k = 4``, this grid
     - 116
     - 11.8 (1.9)
     - 10.8 (1.7)
   * - ``k = 6``, previous grid
     - 122
     - 48.6 (7.7)
     - 51.0 (8.1)
   * - ``k = 6``, this grid
     - 122
     - 12.1 (1.9)
     - 13.5 (2.1)

These figures are estimates, because the activity is the solver's default
and the SRAM model is typical only. Scaled to 150 mW with the same spread,
the drop on this grid is 15.3 mV (2.4%) at ``k = 4`` and 16.6 mV (2.6%) at
``k = 6``. The previous grid, with M5 at 5.4 um and M7, M8 and M9 at 10.8,
10.8 and 21.6 um, lost about 13 mV in the rails and stacks, 7 mV in M5 and
12 mV in M6 between M7 straps 10.8 um apart. Sign-off measures the drop with
the workload's activity.

Feed and drop budget
~~~~~~~~~~~~~~~~~~~~

Above M9 the kit has only its pad layer, and the parent must not route over
the block on M8 or M9, so the parent can reach the block's M9 straps in only
two ways: through bumps or pad-layer connections at its bump pitch, or through
its own M9 where the straps meet the block's north and south edges. No bump
map exists for the block, so the grid is designed for the worse of the two,
the edge feed. The M9 straps run out to the die edges, and sign-off feeds
each net at the two ends of its 16 straps and nowhere else (``power.sources``
in ``signoff/ddsu.toml``).

The specification allows 3% of 0.63 V (18.9 mV) per rail, and the drops of
the block and the parent add. The parent's share must carry the block's
whole current from its bumps to the strap ends. On an M9 strap of the
block's width (0.25 ohm/um) each end carries about 1.1 mA at the workload's
36 mA, so 2% (12.6 mV) lets the parent place its nearest feed up to about
44 um from the block's edge, which is half the block's height. The block's
share is the remaining 1% (6.3 mV), and a goal in ``signoff/ddsu.toml``
holds the sign-off figure ``ir_drop_pct`` to it.

.. list-table:: static drop at the workload's power, SS (estimates)
   :header-rows: 1
   :widths: 40 14 23 23

   * - feed
     - power (mW)
     - worst drop, mV (%)
     - where
   * - every M9 strap along its length (run 07)
     - 22.9
     - 1.2 (0.19)
     - digit columns
   * - strap ends only, straps stopping 1.08 um inside the die (run 09)
     - 22.9
     - 4.3 (0.68)
     -
   * - strap ends at the die edges, with the spare cells (run 11)
     - 22.7
     - 4.9 (0.77)
     - VSS at ``u_ram2``; VDD 3.5 mV at (66, 42) um, mid-height in band 0

The edge feed meets the block's 1% share with 23% to spare. The worst point
of VDD lies at mid-height, furthest from both edges, and that of VSS at the
SRAM row, where the four SRAMs take their 1.5 mW each through the M5 straps.
The drop grows in proportion to the power, so a workload that drew 30% more
than the estimate would use up the block's share.

Clocks
~~~~~~

Each clock has one tree, built from its pin by the tree builder, gated
branches included (see Clocking). ``clk`` enters at the south-east corner
and reaches every core register and the four SRAM clock pins, about 125 um
from the far corner. The tree uses LVT buffers, and its wires are estimated
as M5 (19 ohm/um) rather than by the platform's clock figure of 51 ohm/um.
Insertion must stay within 350 ps and skew within 80 ps at every register
and SRAM clock pin, and the registers on port paths within 30 ps of the
mean arrival. The port budgets count from that mean, so after the tree is
built the constraints are read again with the tree counted and timing is
repaired. ``ring_clk`` enters on the north edge next to the ring node.

Scan
~~~~

Once the floorplan is made, every ``DFFHQNx1`` to ``x3`` is replaced by the
``SDFHx1`` to ``x3`` of its flavour under its own name, with SE on
``scan_en``. After global placement the scan flops are stitched by place. The
core flops are cut from west to east into eight shares of equal count, and
each chain runs up the west half of its share and down the east half, from
``scan_in[i]`` to ``scan_out[i]``. The ``ring_clk`` flops form one chain from
``ring_scan_in`` to ``ring_scan_out``. A synchronizer's first stage is
always followed by its second, so that it feeds nothing else and no chain
ends on one. The four ``DFFASRHQNx1`` flops of the reset synchronizers are
the only ones off the chains. ``SDFH`` has only an inverted output, so the
data inverts at every stage of a chain.

.. list-table:: chains at ``k = 6`` (``scan_chains.txt``)
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - ``scan_in[0]`` to ``scan_in[2]``, ``scan_in[4]`` to ``scan_in[6]``
     - ``clk``
     - 522 each
   * - ``scan_in[3]``, ``scan_in[7]``
     - ``clk``
     - 523 each
   * - ``ring_scan_in``
     - ``ring_clk``
     - 234

The nine chains hold 4,412 flops. The four ``DFFASRHQNx1`` flops of the
reset synchronizers are the only ones of the 4,416 registers left off
them. The two clocked flops behind each synchronizer are ordinary scan
flops.

Spare cells
~~~~~~~~~~~

Spare cells let a logic fix after tape-out change only the metal layers.
``flow/spares.tcl`` adds them after detailed placement and before the clock
tree, in 17 clusters of 21 cells. Twelve clusters sit in the digit field,
in each of the four bands at columns 3, 11 and 19. The other five sit at
the centre of the placed cells of ``u_issue``, ``u_unpack``, ``u_pack``,
``u_ring`` and ``u_seed``, which puts them in the port band, next to the
ring node and next to the seed select logic. The placer then legalizes them
next to those points.

.. list-table:: one cluster
   :header-rows: 1
   :widths: 22 12 66

   * - cell
     - count
     - use
   * - ``INVx1``
     - 4
     - inverter, or the select inverter of a mux
   * - ``BUFx2``
     - 2
     - buffer, delay
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - gating, small decodes
   * - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - and-or terms
   * - ``AOI22x1``
     - 1
     - and-or terms
   * - ``AO22x1``
     - 2
     - 2-input mux with an inverter on the select (the kit has no mux cell)
   * - ``SDFHx1``
     - 2
     - scan flop

The 357 cells are 1.4% of the 25,092 synthesized cells. Every input,
clock and scan pins included, is tied low by ``TIELOx1`` cells of the same
cluster (at most 12 inputs each, 85 in all), and every output is left
open. Instances are named ``spare_<cluster>_<kind>_<index>`` (for example
``spare_b2c11_nand2_0`` or ``spare_ring_sdfh_1``), the tie cells
``spare_<cluster>_tie_<index>`` and their nets ``spare_<cluster>_low_<index>``.
The gates and the tie nets are marked dont-touch so that no repair removes
or resizes them. The scan flops are not, because a dont-touch flop stops
the clock tree builder, so repair can change their threshold voltage. The
spare flops stay off the scan chains, and the chain tracer accepts a scan
flop off the chains only under a ``spare_`` name with its clock, scan
input and scan enable tied low.

The sign-off command needs no entry for them. Its structure, equivalence,
crossing, constraint and power checks pass with the spare flops in place,
since their outputs drive nothing.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis maps to LVT, RVT and SLVT cells at SS, with leakage priced so that
SLVT is used on late paths only. Clock-tree cells are LVT. SLVT must stay
at or below 35% of the standard cells. The share is measured on the
synthesized netlist and on every placed DEF, and the build stops above the
limit. At ``k = 6`` it is 5.1% after synthesis, 13.5% after placement and
14.2% in the final routed design (``scripts/slvt_share.py``). If
repair ever brought it near the limit, SLVT would be barred from repair
before any target is relaxed.

Timing budgets
~~~~~~~~~~~~~~

Constraints are kept by mode in ``constraints/``: ``func.sdc`` (functional,
``scan_en`` held at 0), ``shift.sdc`` (both clocks at 10 ns, ``scan_en``
held at 1) and ``flow.sdc``, the layout's copy of the functional
constraints, in which ``scan_en`` stays free so that the shift paths are
repaired for hold. All three read the clock crossings from
``crossings.sdc``. Times are in ps and loads in fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - item
     - ``func``
     - ``shift``
     - note
   * - ``clk`` period
     - 1111
     - 10000
     - setup uncertainty 33, hold 8
   * - ``ring_clk`` period
     - 5000
     - 10000
     - setup uncertainty 150, hold 8
   * - ``iss_*`` and ``res_*`` inputs, outputs
     - 440, 560
     - 440, 560
     - from the mean arrival of ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 2250
     - 2250
     - from the mean arrival of ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - 440, 560
     - 440, 560
     - idle in ``func``
   * - ``ring_scan_in``, ``ring_scan_out``
     - 2250
     - 2250
     - idle in ``func``
   * - derates
     - 5%
     - 5%
     - early and late, cells and nets; 10% on the SRAM's cell delays,
       whose view is typical only

Every port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF. The
clocks are asynchronous, but no clock group is set: each crossing below has
its own bound of one core period (1111 ps, clock latency ignored) and no hold
check, and every other path between the clocks stays timed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - crossing
     - why one core period is enough
   * - ``u_ring.request`` to ``u_ring.u_request_sync``
     - two-flop synchronizer into ``clk``
   * - ``u_ring.enable`` to ``u_ring.u_enable_sync``
     - two-flop synchronizer into ``clk``
   * - ``u_ring.transfer_*`` to ``clk``
     - the bundle is held from request to acknowledge and read two core
       edges after request rises
   * - ``u_ring_reset.u_stage1`` and ``u_ring_reset.clocked_stage1`` to
       ``u_table_reset``
     - a two-flop synchronizer for each, whose outputs together make the
       table reset
   * - ``u_ring.acknowledge`` to ``u_ring.u_acknowledge_sync``
     - two-flop synchronizer into ``ring_clk``
   * - ``u_ring.answer*`` to ``ring_clk``
     - the word is held from acknowledge until request falls and loaded
       after the synchronized acknowledge
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous pins that reach only their reset synchronizers, whose
       direct outputs also close ``iss_ready``, ``res_valid`` and
       ``ring_out_valid``

The port inputs' worst path runs from ``iss_valid`` through its input
buffer to the accept gate (``iss_valid`` and ready), whose buffer tree
drives the load enables of the issue unit's 140 operand, tag and mode
registers. In release 1.5 it keeps +73.2 ps at SS against release 1.4's
+213.0 ps on sign-off's extraction (run 33). The pin and the operand
registers stand where they stood (the registers' centroids within 4 um of
release 1.4's, near the west edge). The difference is the buffer
tree: in release 1.4 one level of buffers, fanout 46 to 48, reached every
enable, and in release 1.5 the enables of ``acc_op_b`` are three buffers
deep behind nets of 74 and 96 um with slews of 118 and 98 ps, 156 ps more
from the accept gate to the enable's AO32. Those two nets are long because
they also carry four far loads: the handshake registers ``acc_valid``,
``acc_slot`` and ``slot_taken[1:0]``, which stand near x = 72 um in release
1.5 against x = 25 to 28 um in release 1.4, beside their partners in the
iteration, unpack, seed and ring units, which the east SRAM arrangement
draws east. The path meets its budget, so release 1.5 and the metal-only
release 1.6 keep this placement. A later placed build should keep the four
handshake registers beside the operand registers, or give their loads a
buffer of their own off the accept gate, which returns the operand enables
to one buffer level. This was traced on run 33's routed databases of both
releases; no trial placement was made.

Placement results
~~~~~~~~~~~~~~~~~

Timing is at SS with estimated wires and ideal clocks, after detailed
placement. Congestion is from a trial global route on M2 to M7. These are
early figures, resting on the SRAM's typical-only model, so they are
estimates. The columns for ``k`` = 3, 4 and 5 are the trial runs of the RTL
before clock gating (``runs/r01-size.rst``). The ``k = 6`` column is the
current design, with clock gates and the shortened remainder path
(``3_place_timing.txt``).

.. list-table::
   :header-rows: 1

   * - ``DIGITS_PER_PASS``
     - 3
     - 4
     - 5
     - 6
   * - cells after synthesis
     - 23,699
     - 25,483
     - 27,137
     - 24,868
   * - cells after placement
     - 24,933
     - 26,801
     - 28,574
     - 26,394
   * - worst setup slack (ps)
     - 2.1
     - 6.2
     - 16.7
     - 17.4
   * - total negative slack (ps)
     - 0
     - 0
     - 0
     - 0
   * - global route usage, M2 to M7
     - 19.0%
     - 19.8%
     - 21.2%
     - not measured

At ``k = 6`` no trial global route was made after placement. The global
route of the routed build, after the clock tree, reports 24.33% usage over
the routing layers. The placed cell count at ``k = 6`` leaves out tap
cells.

Flow
~~~~

``make synth``, ``make floorplan``, ``make global`` and ``make place`` run
the stages in order. Each saves its database and a DEF, and each is keyed on
the content of its inputs and of the stage before, so a change reruns only
the stages behind it. ``DIGITS_PER_PASS`` selects the size parameter,
6 by default, with its own build folder for other values. ``make ci-flow`` checks after global
placement that every endpoint is constrained, that every name in the
constraints matches, that the SRAMs are fixed, inside the core, on the
manufacturing grid and apart, and that the grid of both supplies is joined.
It then goes on through detailed placement, where the same checks are
repeated with every cell on its rail, and runs ``scripts/check_floorplan.py``
on the placed DEF. Global placement still leaves a few cells in the SRAMs'
halos, which detailed placement moves out. That script holds the
layout to this page: outline and utilization, macro places, orientations,
halos and channels, pin edges, routing layers, and the scan chains with
their count, length, clock and ends. ``make early`` runs the sign-off
command's early checks on the placed DEF.
