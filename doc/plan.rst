Trenton-DDSU plan
=================

Trenton-DDSU is the decimal64 divide and square-root unit of a server core.
It is one flat ASAP7 hard macro, ``ddsu``, closed at 900 MHz (1.111 ns) at
the SS corner (0.63 V, 100 C), with four ``fakeram_256x64`` SRAMs that
hold the seed tables. The planned size is 28,000 cells. Trial synthesis
(``runs/r01-size.rst``) gave 28,310 cells before clock gating at
``DIGITS_PER_PASS = 6``, the value chosen there because it comes nearest
the first estimate of 50,000 cells while a lone divide and the loaded
interval still meet 56 and 28 cycles. That estimate had taken the decimal
multipliers to be about twice the size that they map to. With clock gating
and the reset fix, synthesis gives 25,092 standard cells. Each of the processor's
eight cores has one instance. Division uses Goldschmidt iteration from a
5-digit seed, and square root the same datapath with a reciprocal square
root seed. doc/interface.rst specifies the ports. This page specifies the
units, the number formats and their error bounds, the schedule, and the
floorplan, clocking, power and timing budgets. Release 1.1 adds the
single-issue mode, described under Single issue, release 1.2 is a second
implementation of release 1.1 at 1.0 GHz, described under 1.0 GHz grade,
and release 1.3 implements release 1.1 again in a smaller die, described
under Compact derivative.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - module
     - instance
     - function
   * - ``ddsu``
     -
     - top level, ``DIGITS_PER_PASS`` (2 to 6, set to 6)
   * - ``ddsu_issue``
     - ``u_issue``
     - input register, slot allocation, ``iss_ready``
   * - ``ddsu_unpack``
     - ``u_unpack``
     - declet decode, classification, special results, leading-zero count,
       normalization, exponents, seed index
   * - ``ddsu_seed``
     - ``u_seed``
     - seed index register, four ``ddsu_seed_ram``, output select register,
       ring table port
   * - ``ddsu_iter``
     - ``u_iter``
     - slot operands N, D, F, product resolve, factor, sequencing and
       multiplier arbitration
   * - ``ddsu_mul``
     - ``u_iter.u_mul_num``, ``u_iter.u_mul_den``
     - k digits per pass, 20-digit carry-save accumulator, one-cycle
       accumulate loop
   * - ``ddsu_rem``
     - ``u_rem``
     - exact low product digits, remainder sign and zero, correction
   * - ``ddsu_pack``
     - ``u_pack``
     - rounding at the digit that the exponent allows, preferred exponent,
       overflow, subnormal, clamp, DPD encode, flags, result buffer
   * - ``ddsu_ring``
     - ``u_ring``
     - ring node, packet decode, control register, read-back register,
       both ends of the table handshake
   * - ``ddsu_sync``
     - ``u_table_reset``, ``u_ring.u_request_sync``,
       ``u_ring.u_enable_sync``, ``u_ring.u_acknowledge_sync``
     - two-flop synchronizer
   * - ``ddsu_reset_sync``
     - ``u_core_reset``, ``u_ring_reset``
     - reset synchronizer, a direct output asserted asynchronously for the
       port gates and a clocked one for the registers
   * - ``ddsu_clock_gate``
     - 20, named ``u_gate_*`` (see Clocking)
     - ``ICGx1`` wrapper, SE on ``scan_en``
   * - ``ddsu_seed_ram``
     - ``u_seed.u_ram0`` to ``u_ram3``
     - ``fakeram_256x64`` wrapper

Resets
~~~~~~

Three reset signals run inside the macro. ``core_reset_n`` is ``rst_n``
through ``u_core_reset`` and ``ring_reset_n`` is ``ring_rst_n`` through
``u_ring_reset``. Each ``ddsu_reset_sync`` has two ``DFFASRHQNx1`` flops
that assert at once and release on the clock, and two plain flops behind
them on the same clock. The first pair's direct output falls at an
arbitrary point of the cycle, so it drives only the port gates, and the
registers take ``core_reset_n`` or ``ring_reset_n`` from the second pair,
which is asserted and released on clock edges only. The four
``DFFASRHQNx1`` flops are the only registers left off the scan chains.

``table_reset_n`` carries the ring reset into the ``clk`` domain. Both the
direct and the clocked ring reset pass through a bit of ``u_table_reset``
(a two-bit ``ddsu_sync``), and the table reset is their AND. The direct one
closes the table side within three ``clk`` edges of ``ring_rst_n``
falling, and the clocked one holds it closed until the ring node has
cleared the enable. It resets the ``clk`` end of the table handshake, the
SRAM write and read-back path and the enable's synchronizer, so a core
reset never cuts a table transfer or clears the enable. Every other
register takes a synchronous reset, because the kit's scan flops have no
asynchronous one. Datapath registers that are always written before they
are read have no reset.

``core_open`` (the core's direct reset AND ``core_reset_n``) gates
``iss_ready`` and ``res_valid``, and ``ring_open`` gates
``ring_out_valid``, so no port transfers from the moment its reset pin
falls until the registers behind it leave reset. In the two or three
cycles between the pin falling and the clocked reset, the logic runs on
behind closed ports, and the reset then clears whatever it did.

Unit interfaces
~~~~~~~~~~~~~~~

All signals below are in the ``clk`` domain and registered at their
source unless the table says otherwise. BCD fields hold one digit per
nibble, most significant digit in the top nibble.

.. list-table:: issue to unpack
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - width
     - meaning
   * - ``acc_valid``
     - 1
     - an operation was accepted at the last edge
   * - ``acc_slot``
     - 1
     - slot allocated to it
   * - ``acc_op_a``, ``acc_op_b``
     - 64
     - operands as accepted
   * - ``acc_sqrt``, ``acc_rm``, ``acc_tag``
     - 1, 3, 6
     - as accepted

.. list-table:: unpack to iteration, and to the seed unit
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - width
     - meaning
   * - ``unp_valid``
     - 1
     - record valid, two cycles after ``acc_valid``
   * - ``unp_slot``
     - 1
     - slot
   * - ``unp_sqrt``, ``unp_rm``, ``unp_tag``
     - 1, 3, 6
     - operation, rounding mode with 5 to 7 already mapped to 0, tag
   * - ``unp_sign``
     - 1
     - sign of a finite result
   * - ``unp_special``
     - 1
     - the result is fixed without iteration (NaN, infinity, zero
       operand or result, invalid, division by zero)
   * - ``unp_special_data``, ``unp_special_flags``
     - 64, 5
     - that result, DPD, and its flags
   * - ``unp_num``
     - 80
     - 20 BCD digits, value ``num x 10^-18``: the numerator. Divide: the
       dividend's significand ``ma`` in [1, 10), times 10 where ``ma < mb``.
       Square root: ``x`` = ``m``, or ``10 m`` for an odd exponent
   * - ``unp_den``
     - 80
     - 20 BCD digits, value ``den x 10^-18``: the divisor's significand
       ``mb`` in [1, 10), or ``x`` again for a square root
   * - ``unp_exp``
     - 12
     - signed: the result is ``q x 10^unp_exp`` with ``q`` in [1, 10)
   * - ``unp_pref_exp``
     - 12
     - signed: the preferred exponent, as the exponent of the last
       coefficient digit
   * - ``unp_seed_index``
     - 10
     - the three leading digits of ``mb`` (or of ``m`` for a square root)
       less 100, 0 to 899
   * - ``unp_seed_field``
     - 2
     - 0 reciprocal, 1 reciprocal square root for an even exponent, 2 for
       an odd one

The seed unit takes ``unp_valid``, ``unp_slot``, ``unp_seed_index`` and
``unp_seed_field``. The iteration takes every signal except
``unp_seed_index``, and uses bit 1 of ``unp_seed_field`` as the odd
exponent of a square root. For a special operation ``unp_num`` and
``unp_den`` both hold 1.0 and the index 0, so it iterates like any other
and its result is replaced in the pack unit.

.. list-table:: seed unit to iteration
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - width
     - meaning
   * - ``seed_valid``
     - 1
     - exactly three cycles after ``unp_valid``
   * - ``seed_slot``
     - 1
     - ``unp_slot`` of that request
   * - ``seed_value``
     - 20
     - 5 BCD digits, value ``seed x 10^-5``

.. list-table:: iteration to issue
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - width
     - meaning
   * - ``slot_release``
     - 2
     - one-cycle pulse per slot: the slot's multiply-back has ended and its
       record has entered ``u_rem``

.. list-table:: iteration and remainder unit (``back_*``)
   :header-rows: 1
   :widths: 25 8 12 55

   * - signal
     - width
     - direction
     - meaning
   * - ``back_allowed``
     - 1
     - to iteration
     - fewer than two records are held between the multiply-back grant
       and the pack unit, so a multiply-back may be granted; decoded from
       the ``record_count`` register
   * - ``back_grant``
     - 1
     - to remainder
     - the first pass of a multiply-back is in the select stage; decoded
       from the select stage registers, and counted into ``record_count``
   * - ``back_valid``
     - 1
     - to remainder
     - a multiply-back pass's shifted-out digits are on ``back_drop_*``
   * - ``back_first``, ``back_last``
     - 1, 1
     - to remainder
     - first and last pass of the multiply (``back_first`` is set for the
       first pass of every multiply and is used only with ``back_valid``)
   * - ``back_drop_sum``
     - 4k (24)
     - to remainder
     - ``k`` digits shifted out of ``u_mul_den`` in this pass
   * - ``back_drop_carry_low``, ``back_drop_carry_high``
     - k - 1 (5), k - 1 (5)
     - to remainder
     - carries shifted out, weights 1 and 2, into digits 1 to ``k - 1``
   * - ``back_sqrt``, ``back_rm``, ``back_tag``, ``back_sign``
     - 1, 3, 6, 1
     - to remainder
     - slot record of the slot in the loop stage
   * - ``back_special``, ``back_special_data``, ``back_special_flags``
     - 1, 64, 5
     - to remainder
     - slot record, as above
   * - ``back_exp``, ``back_pref_exp``
     - 12, 12
     - to remainder
     - slot record, as above
   * - ``back_quotient``
     - 72
     - to remainder
     - ``q``, 18 BCD digits, from the slot's digit register
   * - ``back_reference``
     - 24
     - to remainder
     - the low 6 digits of ``num`` (``reference_0`` or ``reference_1``)

``back_allowed`` and ``back_grant`` are decoded from registers without a
register of their own. The record fields, ``back_quotient`` and
``back_reference`` are the slot registers selected by the loop stage's slot
and are sampled by ``ddsu_rem`` with the last pass. ``back_drop_*`` are the
drop registers of ``u_mul_den``.

.. list-table:: remainder unit to pack unit
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - width
     - meaning
   * - ``rnd_valid``, ``rnd_ready``
     - 1, 1
     - record offered, and taken when both are high (``rnd_ready`` from
       pack, decoded from its valid bits)
   * - ``rnd_sqrt``, ``rnd_rm``, ``rnd_tag``, ``rnd_sign``
     - 1, 3, 6, 1
     - carried from unpack; ``rnd_sqrt`` is not used by pack
   * - ``rnd_special``, ``rnd_special_data``, ``rnd_special_flags``
     - 1, 64, 5
     - carried from unpack
   * - ``rnd_coeff``
     - 68
     - 17 BCD digits, ``T x 10^16``: the true result truncated to 17
       digits, in [1, 10)
   * - ``rnd_sticky``
     - 1
     - the true result is above ``T``
   * - ``rnd_exp``, ``rnd_pref_exp``
     - 12, 12
     - carried from unpack

Core status to the ring unit is ``slot_held[1:0]``, ``result_pending``
and ``core_reset_n``, unregistered, sampled in the ``clk`` domain when a
status request arrives. The ring unit gives ``unit_enable`` to issue.

.. include:: plan/model.rst

.. include:: plan/numerics.rst

.. include:: plan/schedule.rst

.. include:: plan/edges.rst

.. include:: plan/ring.rst

.. include:: plan/physical.rst

.. include:: plan/clocking.rst

Single issue
------------

Release 1.1 adds a single-issue mode to the unit of release 1.0. Bit 1 of
the control register, ``single_issue``, is a defeature switch. While it
is set, an operation is accepted only when both slots are free, so at most
one operation iterates at a time. Operations already accepted finish whatever
the bit, and clearing it gives back both slots. With the bit clear every
figure of release 1.0 holds, and a lone operation's latency is the same in
either setting. doc/interface.rst, Single issue, specifies the mode as seen
at the ports.

Interval
~~~~~~~~

In single issue the interval between back-to-back operations is the time
for which an operation holds its slot, from its acceptance until the slot
is released, plus the gap from the release to the next acceptance. For a
divide at ``k = 6`` the edges follow from Schedule, Lone operations, and
from the acceptance rule below:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - first divide accepted into slot 0
   * - 28
     - its multiply-back granted, 4 passes
   * - 32
     - ``slot_release[0]`` (cycle 32)
   * - 33
     - ``slot_taken[0]`` cleared, ``iss_ready`` high in cycle 33
   * - 34
     - second divide accepted into slot 0
   * - 36, 39
     - first divide's ``rnd_valid`` and ``res_valid``
   * - 41
     - second divide's seed multiply granted
   * - 68
     - third divide accepted

The interval is therefore 34 cycles, the 33 cycles for which the slot is
held and the cycle in which ``iss_ready`` is high. In general a multiply-back
granted at edge G with P passes lets the next operation in at edge
G + P + 2, which gives 28 + 4 + 2 = 34 for a divide and 43 + 4 + 2 = 49 for
a square root. Every result follows its acceptance by the lone latency, so
results also leave 34 cycles apart. The interval is above the
specification's bound of 28 cycles, which applies to the unit with the bit
clear.

The interval is not the lone latency plus the gap (39 + 2 = 41 cycles).
That sum assumes that the next operation waits for the previous result,
but the slot is released when the multiply-back's last pass leaves the
select stage. The first divide's remainder check, rounding and packing
(cycles 33 to 39) then run in their own pipeline while the second divide
passes through the input register, unpack and seed lookup. The second
divide reaches the multipliers at edge 41 and the remainder unit at edge
62, after the first has left both, so the overlap costs nothing. As an
exact goal 41 would fail on a correct design, and as a bound it would be 7
cycles loose (design review E2).

``eco/single_issue/schedule.py`` runs the cycle model of Schedule with the
single-issue term added to its acceptance rule, over 128 back-to-back
operations. At ``k = 6`` it accepts divides exactly 34 cycles apart and
square roots 49 apart, with every result at the lone latency (39 and 54
cycles). ``make model-check`` runs it and fails if the divide interval is
not 34. The testbench's single-issue run prints the interval between
acceptances as ``FIGURE single_issue_interval_cycles``, and the sign-off of
release 1.1 holds the goal ``bench_single_issue_interval_cycles`` at exactly
34.

Control path
~~~~~~~~~~~~

``single_issue`` is a ring-domain register beside ``enable`` in
``u_ring``. The same control write stores both, and only the ring reset
clears them, so a core reset keeps single issue as it keeps the enable.
``u_enable_sync`` is widened to two bits and carries ``{single_issue,
enable}`` into ``clk`` with the same two flops per bit and the same reset,
``table_reset_n``. Both bits therefore take effect 2 to 4 ``clk`` cycles
after the ``ring_clk`` edge that stores them, and they form one
synchronizer crossing. The second output, ``single_issue_core``, adds one
term to the ready of ``u_issue``:

.. code-block:: verilog

   ready = core_reset_n & unit_enable & ~(slot_taken[0] & slot_taken[1])
         & ~(single_issue_core & (slot_taken[0] | slot_taken[1]));

The issue unit allocates slot 0 whenever both slots are free, so in single
issue every new operation takes slot 0. ``single_issue_core`` is also bit 6
of the status word, which is formed in the ``clk`` domain.

ECO
~~~

Release 1.1 is made on release 1.0's routed database, the output of the
flow's final repair round, by ``eco/single_issue/eco.tcl``. Only wiring
changes: every cell that the change needs is a spare cell placed at
release 1.0, and no cell is added, removed, moved or resized. Release 1.0's
RTL, scripts and database stay as they are, and the RTL and bench changes
are patches in ``eco/single_issue`` that make applies to a copy. The copy's
RTL is synthesized only as the reference for the equivalence check of the
ECO's netlist.

The script finds every object from a register of the RTL or a port, and
checks that the gates around it are those of release 1.0's netlist, so it
stops on any other database. The change needs three flops and ten gates:

.. list-table::
   :header-rows: 1

   * - function
     - cells
     - cluster
   * - control register bit 1 and its load-or-hold mux
     - SDFHx1, AO22x1, NAND2x1 and two INVx1
     - ring
   * - second bit of the enable's synchronizer, with the table reset
     - two SDFHx1, two NOR2x1
     - seed
   * - ready term: enable unless single issue and a slot is held
     - INVx1, NAND2x1, AOI21x1
     - ring
   * - status word bit 6
     - AO22x1
     - seed

Spares are found by name (``spare_<cluster>_<kind>_<n>``) and taken by
distance: the nearest free spare of the kind to the logic that it joins.
The two synchronizer stages come as a pair from the nearest cluster with
two free flops, so they sit side by side and the wire between them is
short. The seed cluster is nearer to the enable's synchronizer than the
issue cluster, so the pair comes from there. The control bit's mux reuses
the load and not-load nets of the enable's own mux, so a control write
stores both bits at the same edge and the ring reset clears both. The
status bit's AO22 takes the status select and its complement from the
gate that drives ``answer[6]`` today, and the old gate is left without a
load.

Each new flop's clock pin is joined to the clock net that drives the
register whose function it extends, found from that register's clock pin:
``u_ring.enable`` for the control bit and the enable synchronizer's two
stages for the new stages. The nearest clock leaf is not used, because in
the ring domain it can be a branch behind the transfer or read-back clock
gate, which gives no edge during a control write or a ring reset (design
review E3). No buffer is added to the tree.

Scan stays full. Each new flop is stitched into the chain of its own clock
by rewiring its SI and SE and the next flop's SI. It follows the nearest
chain flop on its own clock net that is no synchronizer stage, so the
shift path's hold margin does not rest on the skew between two leaves: the
control bit follows ``u_ring.enable``, and the pair follows a seed-index
register of the unpack unit. The two synchronizer stages go in as a pair,
first stage first, so no chain ends on a first stage. The ring chain grows
by one flop and chain 3 by two.

Only the nets whose pins changed are routed again: their wires are
removed, the global router routes them incrementally, and the detailed
router completes them. A timing or electrical fix may use only rerouting
or a placed spare buffer.

The new crossing is constrained in ``eco/single_issue/crossings.sdc``,
which the ECO's functional and shift constraints source after the frozen
ones. It repeats the enable crossing's pair, a maximum delay of one core
period without clock latency and no hold check, for the spare flops, whose
names the frozen constraints do not match (design review E4).

1.0 GHz grade
-------------

Release 1.2 is a second speed grade of release 1.1: the same function,
implemented again from synthesis to GDS at 1.000 ns, in release 1.0's die
and core and with the same pins, so that the parent can place either grade
in the same site. The RTL and the testbench are release 1.1's patched copy,
and every cycle figure is release 1.1's (a lone divide in 39 cycles, the
loaded interval 18.45 cycles and 34 cycles in single issue), each 10% shorter
in ns. The grade's limits are ``signoff/ddsu_1ghz.limits.toml``.

Budgets
~~~~~~~

Only the core clock changes. ``clk`` is 1.000 ns with the same 33 ps of setup
and 8 ps of hold uncertainty and 5% of derate; ``ring_clk`` (5 ns) and the
10 ns shift clocks are unchanged. The parent keeps its delays in ns, so the
port paths lose the whole 111 ps, counted from the mean clock arrival as in
release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - path
     - 1.111 ns
     - 1.000 ns
     - basis
   * - issue input to its first register
     - 638 ps
     - 527 ps
     - period - 440 - 33
   * - result output from its last register
     - 518 ps
     - 407 ps
     - period - 560 - 33
   * - ring ports
     - 2250 ps
     - 2250 ps
     - ``ring_clk`` unchanged
   * - each ring-to-core and core-to-ring crossing, and each reset pin
     - 1111 ps
     - 1000 ps
     - one core period, clock latency ignored
   * - clock insertion, skew, port-register offset
     - 350, 80, 30 ps
     - 350, 80, 30 ps
     - the tree's own budget of 250, 30 and 30 ps stands
   * - hold at FF, kept by repair
     - 20 ps
     - 20 ps
     - as Clocking, Budgets

The grade's constraints are in ``grade/1ghz``: ``func.sdc``, ``shift.sdc``
and ``flow.sdc`` as in release 1.0 with the new period and bounds, and
``crossings.sdc``, which adds the single-issue crossing. In release 1.1's
patched RTL the bit is the register ``u_ring.single_issue``, which enters bit
1 of ``u_ring.u_enable_sync``, so the pair names those registers with a
maximum delay of 1.000 ns and no hold check (design review G1).

Gap by path class
~~~~~~~~~~~~~~~~~

Moved to 1.000 ns with nothing else changed, release 1.0's worst paths by
part (run 11) would miss as follows. The SRAM figures rest on the
typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - class
     - run 11 at 1.111 ns
     - at 1.000 ns
   * - multiplier multiple stage (denominator)
     - +31.6 ps
     - -79.4 ps
   * - select fan-out
     - +32.7 ps
     - -78.3 ps
   * - numerator multiplier
     - +36.9 ps
     - -74.1 ps
   * - next factor
     - +65.7 ps
     - -45.3 ps
   * - accumulate loop
     - +67.3 ps
     - -43.7 ps
   * - remainder
     - +176 ps
     - +65 ps
   * - rounding into pack
     - +177.7 ps
     - +66.7 ps
   * - seed read (estimate)
     - +393 ps
     - +282 ps

The first three classes are the digit columns' multiple stage: 21 to 24
cells inside one column band, four of them inverters and none a buffer, so
their wires are short and the cells decide. Release 1.0 was synthesized for
1.111 ns with SLVT weighed down (8.9% of the cells), which leaves the
faster flavour and the stronger sizes as the first means, both inside each
cell's footprint. A fence cannot shorten paths that already lie inside one
band.

Implementation
~~~~~~~~~~~~~~

The grade is built by the same flow as release 1.0, with ``GRADE=1ghz``
(``grade/1ghz/settings.mk`` and ``config.mk``). The changes, each for the
class that needs it:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - change
     - reason
     - class
   * - synthesis to 1.000 ns from the grade's constraints, with the same
       effort and the same price on SLVT leakage
     - the mapper rebuilds the multiple and select cones for the shorter
       period, taking SLVT and stronger cells where the cones need them
     - multiple stage, select fan-out, numerator multiplier, next factor,
       accumulate loop
   * - repair against the 1.000 ns constraints after placement, after the
       tree and after routing (the ECO round)
     - repair swaps threshold and size in place, and holds the port paths
       to their shorter budgets
     - every class, ports included
   * - floorplan, pins, grid, slice sites, spare clusters, scan chains and
       tree settings of release 1.0
     - the worst paths lie inside one column band, so the floorplan is not
       what limits them, and the outline, pins, strap ends and slice rule
       must stay
     - none

The area budget is that of design review G4: a starting utilization of at
most 55.0%, about 3,960 um2 of standard cells after the scan swap. The tree
keeps the builder's skew bound of 30 ps, and no register is skewed on
purpose. SLVT is held to 35% of the cells, measured by
``scripts/slvt_share.py`` after synthesis, after placement and on the
routed design.

Run 17 (``runs/r17-grade.rst``) built the grade this way, and it closed at
sign-off, so no further change was made. The gap above did not appear.
Synthesis at 1.000 ns gave 25,652 standard cells with 10.2% of them SLVT,
where the same RTL at 1.111 ns (release 1.1's reference synthesis) gives
24,906 with 5.1%, and the starting utilization is 54.56%. Repair during placement took the SLVT share to 21.3%, and 17.9%
remains after the tree and the final repair round. On sign-off's extracted
wires the classes close as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - class (run 17, SS)
     - slack
   * - multiplier multiple stage (denominator)
     - +30.5 ps
   * - numerator multiplier
     - +30.6 ps
   * - select fan-out
     - +33.2 ps
   * - accumulate loop
     - +54.4 ps
   * - next factor
     - +57.3 ps
   * - rounding into pack
     - +130.1 ps
   * - remainder
     - +184.2 ps
   * - issue and result port inputs
     - +127.4 ps
   * - issue and result port outputs
     - +165.5 ps
   * - SRAM read into the seed registers (estimate)
     - +272.4 ps
   * - worst hold, FF
     - +16.9 ps

The margin at the multiple stage is that of release 1.0 at 1.111 ns. Should
a later change of the grade lose it, the next means are, in order: a lower
price on SLVT leakage in synthesis, the 35% limit allowing about twice
today's share; then the select registers replicated by synthesis for each
multiplier; and last registering the x4 and x5 multiples, which is an RTL
change with its own review.

Compact derivative
------------------

Release 1.3 is an area-recovery derivative of release 1.1 for a parent with
a smaller site: release 1.1's function at 900 MHz, implemented again from
synthesis to GDS in a die 10.4% smaller, with the same ports on the same
edges in the same order. The RTL and the testbench are release 1.1's patched
copy, and every cycle figure and timing limit is release 1.1's: ``clk``
1.111 ns, ``ring_clk`` 5.0 ns, shift 10 ns, the same uncertainties, derates
and port budgets. Releases 1.0 to 1.2 keep their die. The derivative's
limits are ``signoff/ddsu_compact.limits.toml``, release 1.1's with the die
held exactly; its files are in ``grade/compact`` and it builds with
``GRADE=compact`` (``make grade-compact-TARGET``).

Outline
~~~~~~~

The SRAM row does not shrink with the die: four SRAMs of 16.72 x 42 um in
two facing pairs with a 10.8 um channel each make a row 89.3 um wide, and
93.7 x 44.2 um (4,139 um2) with halos. The standard cells' density is
therefore counted over the core less that footprint (design review C1).
Release 1.1 starts with 2,809 um2 of SRAM and 3,855 um2 of standard cells,
which grow to 4,262 um2 after repair, the tree and spares; over release
1.0's core less the SRAM row that is 47% at start and 52% after repair.

The derivative is sized for 62% after repair: core = 4,139 + 4,262 / 0.62
= 11,013 um2. Snapped to 2,380 sites and 317 rows, the core is 128.520 x
85.590 um (11,000 um2, aspect 1.502); with release 1.0's margin of 1.08 um
the die is 130.680 x 87.750 um (11,467 um2, aspect 1.489), 10.4% below
release 1.0's 12,802 um2. The starting utilization is 60.6% (60.50%
measured on the floorplan), and the cells' density is 56% at start and 62%
after repair (52% and 57% were the channels counted as room). The die is
locked exactly (design review C5), and the outline check holds the
derivative to 60.6% within one point while releases 1.0 to 1.2 keep 54%
(design review C2).

Floorplan
~~~~~~~~~

Every placement of the floorplan is made by query from release 1.0's
scripts on the new core, as for releases 1.0 to 1.2:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - on the compact die
   * - SRAM sites
     - the two facing pairs flush with the core's north edge, the bank
       centred over the digit columns, x 34.99 to 124.34 um; halos 2.16
       um, channels 10.8 um, each under a soft blockage that keeps logic
       out and lets repair place buffers
   * - west region
     - the port band, 0.22 of the core (28.3 um), and the rows west of the
       bank (31.8 um wide to its halo, above the digit field): ring node,
       handshake, unpack, pack, seed control and iteration control
   * - digit field
     - from the port band to 1 um inside the east core edge, and from 1 um
       above the south core edge to 3 um below the SRAMs: 99.3 x 39.6 um
   * - bands
     - four equal bands of 9.89 um from north to south: numerator
       multiplier, slot operands, denominator multiplier, remainder path
       (46 um of height became 39.6 um)
   * - column sites
     - 24 columns at a pitch of 4.14 um, digit 0 at the west, each band's
       registers of a column in a stack two a row at the band's middle
   * - pins
     - as release 1.0, spaced by ``flow/pins.tcl`` on the shorter edges:
       the 140 issue pins in the north half of the west edge at 0.291 um,
       six M4 tracks; the 77 result pins in its south half; the ring's 22
       on the north edge west of the SRAMs; ``clk`` at the south-east
       corner
   * - spares
     - 357 cells in 17 clusters, placed by the same rules

The die's 30 M9 straps, where release 1.0 has 32, each carry more current,
and the digit field loses 14% of its height while keeping its width, so
the select lines and the digit-to-digit wires of each pass, which run
east-west across every column of both multipliers, meet fewer horizontal
tracks. Congestion was expected there, on the horizontal layers in the
multipliers' and slot operands' bands, and the trial (below) found it.

Grid and drop
~~~~~~~~~~~~~

The grid keeps its layers and its edge feed: M1 and M2 rails, M5 straps at
1.92 um, M6, M7 and M8 straps, and M9 straps of 1.6 um at 8.64 um that run
out to the north and south die edges, where the parent's M9 meets them.
The macro grid's M5 straps cross each SRAM's M4 supply pins at its new
site. The drop of release 1.0 (0.77%, an estimate) is almost all in the M9
straps between their ends and the middle of the die: fed along their whole
length, the block drops 0.19%. A strap fed at both ends with an even load
drops in proportion to its current and its length. The derivative has 15
straps of each net where release 1.0 has 16, so each carries 7% more of the
same current (36 mA at SS over 30 strap ends, 1.2 mA each), over a length
5% shorter; the drop was expected near 0.78%, within the block's 1% share
of the 3% budget. Run 24 measured 0.78% on ``VDD`` and 0.95% on ``VSS``
(estimates, on the typical-only SRAM view), after the M6 change below.

The M6 straps are the one pitch derived again. In the trial each M6 strap
left its gcell row some 13 of about 20 horizontal tracks, and horizontal
tracks are what the digit field lacks (Closure, below). M6 only joins M7
to M5 where they cross, so its straps go to twice the pitch, 8.64 um, and
take 7% of M6 in place of 13%; the M7 straps above and the M5 straps
below keep theirs. The strap ends are written again from the routed DEF
by ``scripts/edge_sources.py`` for the sign-off configuration's sources:
15 of each net, at both die edges.

Clock and test
~~~~~~~~~~~~~~

The clock enters at the south-east corner; the tree keeps release 1.0's
settings and budget (insertion at most 350 ps, skew 80 ps, port registers
within 30 ps of the mean arrival), with no useful skew. Full scan keeps
the chain count: eight core chains and the ring chain, stitched by
location, with the shift simulation through every chain. The slice rule
(every scripted register within 2 um of its site, on the routed design)
and signals on M1 to M7 hold as in release 1.0.

Constraints
~~~~~~~~~~~

The derivative's constraint files in ``grade/compact`` source release
1.0's, whose clocks, budgets, exceptions and crossings are release 1.1's
too, and add ``single_issue.sdc``: the single-issue bit bounded from the
RTL register ``u_ring.single_issue`` to ``u_ring.u_enable_sync.stage0*`` by
one core period, 1.111 ns, with no hold check, as in the 1.0 GHz grade
(design review G1). No file is a copy of another.

The hand-off constraints stand alone (design review C3):
``scripts/handoff_sdc.py`` writes every sourced file in, and replaces each
mean-arrival call by the clock pin of the register that the rule picks on
the routed tree with SS and FF loaded together
(``scripts/reference_pins.tcl``), so that every port delay counts from the
same register at every corner. The derivative's sign-off reads these files
(``grade/compact/handoff``), and make fails where the routed tree gives
others.

Closure
~~~~~~~

The trial (run 22, ``runs/r22-compact-trial.rst``) placed, clocked and
routed release 1.1's netlist on the new die with release 1.0's settings.
Timing was nearly met at every stage (setup +14.2 ps after global route,
TNS 0, hold +20.0 ps); the cells' density was 62.8% of the room at global
route; and 40 gcell edges were left one track over the horizontal
capacity, all in the digit field, in the numerator multiplier's band (16)
and the remainder path's (19). About 1,280 nets cross each north-south line
in the middle of the field against some 1,330 horizontal tracks over its
40 um: the field's horizontal tracks are about nine tenths used on average,
so every local peak of pins or wires shows.

Each change was then judged at global route (run 23,
``runs/r23-compact-closure.rst``), over two placement draws where one run
could not tell it from the spread. Kept, by class:

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - change
     - cause
     - class
   * - the placer judges routes with the router's layer adjustments
       (``flow/placement.tcl`` as the placement hooks)
     - it had judged them on the whole of M2, while the router holds back
       56% of M2 for pin access
     - horizontal overflow
   * - the placer aims its swelling of cells at 0.7 of the routes'
       capacity (``GLOBAL_PLACEMENT_ARGS``)
     - repair adds about 7% of area after placement, most of it in the
       multipliers' bands, and the placer's three rounds end some 10%
       above their aim
     - horizontal overflow
   * - M6 straps at twice the pitch (``PDN_M6_PITCH``)
     - each M6 strap left its gcell row some 13 of 20 horizontal tracks
     - horizontal capacity
   * - a one-site pad either side of the movable full adders and scan
       flops (``PLACE_PAD_MASTERS``)
     - the gcells over capacity held 2.8 and 1.7 times their share of
       the cells, five signal pins each on a small footprint
     - pin access on M2

Tried and not kept, each recorded with its figures: a floorplan from the
density map (bank flush east, narrower port band, bands sized by their
cells), which filled the slot operands' band across every column; a wider
or narrower digit field; M5 straps at twice the pitch; narrower M6 straps;
M6 straps moved off the register stacks; synthesis at high effort. None
moved the overflow beyond the spread between placement draws.

With the kept settings the router leaves one gcell edge one track over the
adjusted capacity in the remainder path's band, with free tracks, where the
trial left 40, and ends its rounds because every such edge has free
tracks. Detailed routing of run 24 routed it with no violation. Lifting the
last edge needs more horizontal room in the field than this die leaves
under the SRAM row, or fewer nets across it, which is the datapath's own
wiring. Release 1.2's ten edges on M2 have the same cause at a lower
density (52% after repair), with more cells in the multiple stage at 1.000
ns. The first two kept changes above act on that cause, at some cost in
wire; they were not tried on release 1.2, whose layout stays as released.

Low-power build
---------------

Release 1.4 is release 1.1's function at 900 MHz in release 1.1's site,
with each seed SRAM clocked only in the cycles that access it. It is a
drop-in replacement for release 1.1: the same ports, pins, pin order,
outline, grid feed, timing limits and cycle figures. The RTL and the
testbench are release 1.1's patched copy with one further patch
(``grade/lowpower/rtl.patch``), which make applies to a copy, so that
``rtl/`` and the single-issue patch stay as released. The build's limits
are ``signoff/ddsu_lowpower.limits.toml``, release 1.1's with ``power_mw``
at most 14.0; its files are in ``grade/lowpower`` and it builds with
``GRADE=lowpower`` (``make grade-lowpower-TARGET``).

Power of release 1.1
~~~~~~~~~~~~~~~~~~~~

Sign-off takes power at SS on the workload's back-to-back divides, 2,343
cycles (2,603 ns), with the activity of the routed netlist's simulation and
1.5 mW added for each SRAM by the limits. Release 1.1's figures, from the
sign-off of run 25 and its report by instance:

.. list-table::
   :header-rows: 1

   * - group
     - mW
   * - SRAMs, four at 4.05 mW
     - 16.20
   * - registers (4,450 flops)
     - 2.52
   * - clock tree buffers
     - 0.89
   * - clock gates (20)
     - 0.01
   * - combinational cells
     - 3.13
   * - total
     - 22.75

Each SRAM's 4.05 mW is 2.42 mW of internal power on its clock pin, 0.13 mW
of leakage and the 1.5 mW of the limits. The SRAM view charges 1.345 pJ on
every edge of ``clk``, rising and falling, whatever ``ce_in`` holds, and
each SRAM's clock pin saw all 2,343 rising edges of the window, while the
window holds 127 seed lookups (each reads one SRAM) and no table transfer.
The SRAMs' clock pins alone take 9.69 mW, 43% of the block. Standard
cells leak 0.26 mW of the 0.78 mW of leakage.

The change
~~~~~~~~~~

The power report is the reason for an RTL change after freeze.
``ddsu_seed_ram`` puts a clock gate (``ddsu_ram_clock_gate``) in front of
the macro's ``clk``, enabled by the wrapper's existing ``ram_enable``, which
is the unit's chip enable for that SRAM with ``scan_en`` low. The SRAM then
sees exactly one rising edge for each access to it and none otherwise.
Nothing else in the RTL changes.

The gate's latch passes ``ram_enable`` while ``clk`` is low, so an access
set up by the registers at one edge clocks the SRAM at the next, as the
chip enable alone did. The enable comes from ``lookup_valid``, which the
core reset clears, and from the table access, whose registers the table
reset clears, so a reset of either domain stops the SRAM clock exactly as
it stopped the accesses. The test input of the gate is tied low: the SRAMs
are on no scan chain, ``ram_enable`` is low while ``scan_en`` is high, and
shift therefore neither clocks the SRAMs nor charges their clock power.
Unlike the other clock gates, these stay closed in shift.

The gate drives the SRAM's 25 fF clock pin alone, and the tree builder
buffers no net with one sink, so the gate needs the drive itself (design
review P1). ICGx1 gives about 220 ps of rising slew at TT there, ICGx4
about 64 ps, both over the 60 ps that sign-off allows at clock pins.
ICGx8DC gives 33 ps at TT and 53 ps at SS into 27 fF, with 50 ps of delay
at SS. Synthesis and repair keep it as instantiated, since every ICG cell
is on the dont-use list.

Clock branch
~~~~~~~~~~~~

Each SRAM's clock pin lies at the top of its channel, and the rows stop at
the SRAM row, so the closest sites are at the channel's mouth, on the first
row below the SRAM's halo. ``flow/ram_gates.tcl`` finds each SRAM and the
gate that drives its clock pin by query, and fixes the gate there, on the
pin's side of the channel, before global placement. The gated net runs
about 44 um up the channel.

The tree builder takes each gate's clock pin as a leaf and balances the
time behind it, the gate's delay and its net, with the registers, so the
gate's clock pin is tapped earlier by that delay. The SRAM clock pins join
the clock report, which gives each one's arrival and slew at SS and FF.

Timing
~~~~~~

The gate's enable starts at ``lookup_valid``, ``lookup_index[9:8]``,
``table_request``, ``table_pending`` and ``table_address[9:8]``, and passes
a few gates to the latch. Its setup is checked at the
gate's clock pin, which the tree reaches one gate delay before the
registers, and it keeps most of a period. The SRAM read paths keep the
slack of release 1.1 within the few picoseconds by which the SRAM pins
arrive early (estimates on the typical-only view). Hold at the SRAM
inputs is checked against the SRAM clock as built and repaired as usual.

Expected power
~~~~~~~~~~~~~~

Gating removes the 9.69 mW of SRAM clock power and keeps one rising and
one falling edge for each access: 127 accesses in the window give 0.13 mW.
The four gates, clocked every cycle, draw about 5 uW in all, and the SRAM
clock nets no longer switch every cycle. With release 1.1's logic at 6.54
mW this gives 22.75 - 9.69 + 0.13 = 13.2 mW. Release 1.3, the same RTL
implemented again, drew 0.67 mW more in its logic, which would give 13.9
mW (design review P2). The estimate is 13.2 to 13.9 mW against the limit of
14.0 mW, so power is measured on the first routed build, before the rest
of the closure, and logic power above release 1.1's is recovered where the
report by instance shows it. Static drop falls with the current; the goal
stays at the block's 1% share.

Closure
~~~~~~~

The first routed build (run 26, ``runs/r26-lowpower-first.rst``) used
release 1.0's settings unchanged and drew 13.375 mW, within the goal. Its
logic drew 6.73 mW against release 1.1's 6.54 mW, and the report by
instance put the difference in the threshold voltages: the repair at
global route left 16.3% of the cells SLVT, where release 1.0 has 8.9%,
while the wire and the clock tree drew no more. Two changes were kept
(run 27, ``runs/r27-lowpower.rst``):

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - change
     - cause
     - class
   * - the ECO stage moves each SLVT cell, then each LVT cell, whose
       output keeps 25 ps of setup slack on the extracted wires to the next
       higher threshold voltage, most slack first
       (``ECO_RECOVER_MARGIN``)
     - 16.3% SLVT, most of it on paths with slack to spare; the swap keeps
       each cell's footprint and pins, so no wire changes
     - logic power
   * - the placer judges routes with the router's layer adjustments and
       aims at 0.85 of their capacity
     - 32 gcell edges over the adjusted capacity on M2 at global route;
       12 with this aim, for the same wire, where clearing them all took
       15% more wire
     - horizontal overflow

With them the block draws 12.997 mW, its logic 6.35 mW with 4.0% SLVT,
and sign-off passes with +32.9 ps of setup at SS and +12.5 ps of hold at
FF. One gcell edge stays one track over the adjusted capacity at the end
of global route, with free tracks, and detailed routing is clean. No further
RTL gate was needed: the registers' power is release 1.1's.

Wide-memory derivative
----------------------

Release 1.5 is release 1.4's function and clocking with the seed table in
two ``fakeram_256x128`` SRAMs in place of four ``fakeram_256x64``. It is a
drop-in replacement for release 1.4 in the same site: the same ports, pins,
pin order, outline, edge feed, timing limits, ring protocol, seed image and
cycle figures (lone divide 39 cycles, loaded interval 18.45, single issue
34). The RTL is release 1.4's patched copy with one more patch
(``grade/widemem/rtl.patch``), which make applies to a copy, so that
``rtl/`` and the earlier patches stay as released; the reason for a change
after freeze is the memory change itself. The build's limits are
``signoff/ddsu_widemem.limits.toml``, release 1.4's with each new SRAM taken
as 3.0 mW; its files are in ``grade/widemem`` and it builds with
``GRADE=widemem`` (``make grade-widemem-TARGET``).

Table organisation
~~~~~~~~~~~~~~~~~~

The table keeps its 1,024 entries of 64 bits, and each 128-bit SRAM word
holds two of them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - entry index bits
     - pick
   * - 9
     - the SRAM: ``u_ram0`` for 0, ``u_ram1`` for 1
   * - 8
     - the half: 0 for word bits 63:0, 1 for bits 127:64
   * - 7:0
     - the SRAM word

Release 1.4's SRAM ``n`` (``index[9:8] = n``) is therefore half ``n % 2``
of SRAM ``n / 2`` at the same word address. The ring still addresses one
64-bit entry, so the seed image, the boot sequence and the ring's read-back
do not change.

A lookup keeps its three stages. The index register addresses the SRAM
given by ``index[9]``; in the next cycle the SRAM's word is selected by
the registered SRAM bit, then its half by the registered half bit, then the
field; the output register follows as before. Each SRAM keeps release
1.4's wrapper, ``ddsu_seed_ram``, with its clock gate and ``ram_enable``;
the half select, the holding register and the write merge are in
``ddsu_seed`` and serve both SRAMs.

Table write
~~~~~~~~~~~

Neither SRAM has a write mask, so a table write of one entry is a
read-modify-write:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - action
   * - read
     - the first cycle in which the index register holds no valid lookup,
       as for a table read: the addressed word is read (``we_in`` low)
   * - capture
     - the next cycle: the half that the write keeps is loaded from the
       SRAM's output into ``hold_data``. The table makes no SRAM access in
       this cycle, so a lookup may use either SRAM.
   * - write
     - the first cycle from the next one in which the index register holds
       no valid lookup: the merged word (the new entry in its half,
       ``hold_data`` in the other) is written
   * - finish, done
     - ``table_finish`` and then ``table_done``, as for a read

A lookup keeps priority in the read and in the write cycle: the read waits
in ``table_pending`` and the write in ``write_pending``. Only one transfer
is ever in flight and the ring holds the bundle until ``table_done``, so
nothing writes the word between the read and the write. With no lookup
the write's ``table_done`` comes two cycles later than in release 1.4, four
cycles after ``table_request``. A table read is unchanged and returns the
addressed half.

The read-modify-write state (``write_capture``, ``write_pending``) is reset
by ``table_reset_n`` with the rest of the table path, so a core reset never
cuts a write in half. A table reset drops a write that has not reached its
write cycle, and the entry keeps its old value. ``hold_data`` has no reset:
it is loaded in every capture cycle before the write that uses it. In shift
``ram_enable`` is low in both wrappers, so neither SRAM is read, written or
clocked, and the read-modify-write registers are on the chains like any
core register.

Each SRAM sees one rising clock edge for a lookup or a table read that
addresses it, and two for a table write (the read and the write).

Transfer bound
~~~~~~~~~~~~~~

The two extra ``clk`` cycles of a write move the acknowledge of the worst
transfer of doc/plan/ring.rst, Transfer bound, from R0 + 10.0 ns to
R0 + 12.2 ns, and that of the nominal one from R0 + 6.7 ns to R0 + 8.9 ns.
Both are still first sampled at the same ring edges as before (R2
nominal, R3 worst), so every later row of that table, and the bound of 10
ring cycles between transfers, holds unchanged.

Floorplan
~~~~~~~~~

The SRAMs are 16.72 x 84 um with all their 267 signal pins on one long edge
on M4, a horizontal layer, so they stand north-south and are never turned
by 90 degrees. The core is 90.45 um tall, which leaves 6.45 um beside an
SRAM's height. The clock pin is at one end of the pin edge (83.6 um up in
R0).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - value
   * - SRAM sites
     - flush with the core's north edge at y 7.512 um (pins on M4 tracks),
       at the east edge: ``u_ram1`` in MX at x 120.096 um, 0.344 um from the
       core edge; ``u_ram0`` in R180 at x 92.448 um. Both orientations put
       the clock pin at the south end, 0.41 um above the SRAM's edge.
   * - channel
     - the pins face one channel of 10.93 um (10.8 um, rounded to the
       0.432 um grid of sites and M5 tracks), with halos of 2.16 um, so
       6.6 um of rows between the halos
   * - south rows
     - 6.43 um under the SRAMs, 4.27 um of it outside the halos (15 rows),
       across the whole core
   * - digit field
     - from the port band (0.22 of the core, x 31.018 um) to 1 um west of
       ``u_ram0``'s halo (x 89.288 um), and from 1 um inside the south to
       1 um inside the north core edge: 58.3 x 88.5 um
   * - bands
     - four of 22.1 um from north to south in release 1.0's order
   * - columns
     - 24 at a pitch of 2.428 um, digit 0 at the west
   * - slice stack
     - one register a row, since an ``SDFHx1`` pair needs 2.70 um; the
       largest band's 40 registers of a column take 10.8 um of its 22.1 um
   * - gates
     - each by its SRAM's clock pin on the channel side, on the nearest
       row at or below the pin that reaches there
   * - ``clk`` pin
     - released at x 135.16 um on the south edge, under ``u_ram1``; the
       root's route runs west through the south rows

The SRAMs stand at the east edge because the issue and result ports are on
the west edge with the unpack and pack logic beside them, the operands
enter the digit field from the west, and the seed value, one multiplier
operand broadcast to every column, has slack to spare. SRAMs between the
port band and the field would put the operand buses over them.

Two arrangements were tried at global route with the congestion map (run
30, ``runs/r30-widemem-arrangement.rst``): both in MX with a strip of rows
between them, so that ``u_ram0``'s pins face the field and only
``u_ram1``'s selected and merged signals cross ``u_ram0``; and the facing
pair kept here, whose channel holds the select, merge and holding register
of both. In the facing pair some 140 signals cross ``u_ram0`` to the field
(a 64-bit half each way, the address and the controls). They cross on M6,
since M4 is the SRAM's own and M5 and M7 run north-south. Over the SRAM's
84 um M6 has 1,312 tracks, and the grid's M6 straps at 4.32 um take about
one in six, so about 1,090 are free; the crossing needs one in eight of
them. The channel's width is therefore set by its cells, not by M6: the
merge, select and holding register (about 90 um2) and the hold buffers
that the SRAM inputs take (about five an input, about 40 um2) fill about a
quarter of its 550 um2 of rows.

The column registers are placed by ``grade/widemem/slice.tcl``, which
takes the new field and keeps release 1.0's 2 um rule. It finds the
registers and writes its report with the released ``flow/slice.tcl``,
which sign-off's slice report also runs. The taps stand every other row;
where one falls in the middle of a 2.428 um slot no register fits beside
it, so in such a column the registers take the free rows of their band,
never leaving the column's slot. The slice check fails where a column's
registers leave its slot or two columns' boxes overlap (design review W5).

Grid and drop
~~~~~~~~~~~~~

The grid keeps release 1.0's layers, pitches and edge feed: M5 straps
cross each SRAM's M4 supply stripes in a macro grid for the MX and R180
orientations, and the M9 strap ends stay where the parent feeds them. The
SRAMs' current now enters at the east edge. A sheet estimate gives 0.55 to
0.7% of drop, inside the block's 1% share, and about 1.3 mA on each east
strap end where the parent's feed was derived for 1.1 mA (design review
W4), so the drop and each strap end's current are measured on the first
routed build, and doc/integration.rst gives them.

Clock
~~~~~

The tree drives the two gates as it drove release 1.4's four, and each
gate's clock pin is tapped earlier by the gate's own delay. The gates stand
within a few microns of the clock pins at the south end, close to the
root's entry, and the clock report gives each SRAM pin's arrival and slew
at SS and FF. The budgets are release 1.0's: insertion within 350 ps, skew
within 80 ps, port registers within 30 ps of the mean arrival.

Constraints
~~~~~~~~~~~

The derivative's constraint files in ``grade/widemem`` source the compact
derivative's, which source release 1.0's, and add ``sram.sdc``: the
typical-only SRAM view's doubled derate, on ``fakeram_256x128``. The
release files' derate names ``fakeram_256x64``, which the flow therefore
reads as well, though no instance uses it; the stand-alone hand-off
constraints, which sign-off reads, leave that derate out. Crossings are
the compact derivative's, named by RTL registers; the table bundle stays
qualified and now feeds the merge.

Expected power
~~~~~~~~~~~~~~

The SRAMs' allowance stays 6.0 mW (two at 3.0 mW), the view's leakage is per
instance, so the SRAMs leak 0.26 mW less, and a table write costs two edges
where a lookup costs one. The workload window has lookups only. With
release 1.4's 13.0 mW, the holding register and the selects, about 12.8 to
13.0 mW is expected, against the goal of 14.0 mW.

Closure
~~~~~~~

The first routed build (run 31, ``runs/r31-widemem-first.rst``) used the
low-power build's closure settings unchanged (the placer's aim at 0.85 of
the router's capacity and the ECO stage's threshold-voltage recovery) and
met every limit: 12.629 mW, +30.4 ps of setup at SS, +15.0 ps of hold at
FF and 0.41% of drop, with 13% less wire than release 1.4. Global route
ended with one gcell edge over its adjusted capacity, as in release 1.4,
after 1,885 edges over at its first routes against 3,482. The placed
multipliers read 14 to 16 ps below release 1.4's, which repair after the
tree recovered. Two things changed for run 32, ``runs/r32-widemem.rst``:
the seed unit's spare cluster, whose cells' centre fell on ``u_ram0``, now
stands just outside the SRAM's halo, and sign-off reads the 256x64 view
that ``[frozen]``'s start database places. No timing, power or routing
setting was changed.

Rounding modes 5 to 7
---------------------

Release 1.6 is release 1.5 with the three reserved encodings of ``iss_rm``
given the General Decimal Arithmetic's further rounding modes:
round-half-down (5), round-up (6) and round-05up (7). Release 1.5's base
layers are kept. The change is made in metal on release 1.5's spare cells,
on its routed database, as release 1.1's was on release 1.0's, and nothing
changes at the pins, in the ring, in the registers, in the seed image or in
the cycle figures (lone divide 39 cycles, loaded interval 18.45, single
issue 34). The RTL is release 1.5's patched copy with one more patch
(``eco/rounding/rtl.patch``), which make applies to a copy
(``build/eco/rounding/tree``), so that ``rtl/`` and the released patches
stay as released; the reason for a change after freeze is the new
function. The limits are ``signoff/ddsu_rounding.limits.toml``, release
1.5's. The files are in ``eco/rounding``, and the stages run in release
1.5's flow (``make eco-rounding``, ``make signoff-rounding``, ``make
handoff-1.6``).

Decision
~~~~~~~~

Every input of the increment decision is a stage-1 register of the pack
unit: ``stage1_rm``, ``stage1_sign``, ``stage1_round_digit``,
``stage1_sticky`` and ``stage1_kept``, whose low digit is the last kept
digit. The result is inexact when the round digit or the sticky bit is not
zero (Pack, Rounding position).

.. list-table:: increment of the kept digits in the new modes
   :header-rows: 1
   :widths: 10 25 65

   * - ``rm``
     - mode
     - increment when
   * - 5
     - round half down
     - ``r > 5``, or ``r = 5`` and sticky
   * - 6
     - round up
     - inexact
   * - 7
     - round 05up
     - inexact, and the last kept digit is 0 or 5

The new decision stands beside the released one and is joined to it by a
select on modes 5 to 7, ``rm[2] & (rm[1] | rm[0])``. A select on ``rm[2]``
alone would also take mode 4 (design review, Release 1.6, R2). In modes 5
to 7 the released decision is the half-even term, so no released term has
to be forced off. Every copy of the decision's output gets its own join.

Overflow gives an infinity in modes 5 and 6 and the largest finite number,
with the result's sign, in mode 7. The released overflow-to-infinity term
(modes 0 and 4, mode 2 when positive, mode 3 when negative) is therefore
joined with modes 5 and 6, which is ``select & ~(rm[1] & rm[0])``.

A subnormal result is rounded at the digit that its exponent allows, from
the same stage-1 registers, so the new modes need nothing of their own
there, and a clamped result is exact. A round-05up increment never
carries, because it turns a last digit of 0 or 5 into 1 or 6. Flags follow
the released rules in every mode: inexact whenever the discarded part is
not zero, overflow and underflow as before.

A square root passes through the same pack unit and is rounded by the same
decision. Because a root is never exactly halfway, mode 5 rounds a root as
mode 4 does. The model rounds its own roots in the new modes from the
integer square root and its remainder (doc/plan/model.rst), and the model
takes a mode-set switch: the released set, in which 5 to 7 round as 0, for
releases 1.0 to 1.5, and the eight-mode set for release 1.6.

Unpack stage register
~~~~~~~~~~~~~~~~~~~~~

The unpack unit's stage-1 register ``stage_rm`` took ``acc_rm`` with 5 to 7
mapped to 0. It now takes ``acc_rm`` as it is. The three mode bits already
travel on to the pack unit, so nothing else in the pipeline changes.

ECO
~~~

``eco/rounding/eco.tcl`` runs on release 1.5's routed database. It finds
the registers by their RTL names and every net that it reuses by its logic
function over the 13 stage-1 bits above, evaluated for all 8,192 input
combinations from the cells' Liberty functions, so that it stops on any
other database. No cell is placed, moved or resized. A spare is used as
placed, with its tie connections removed, only the changed nets are routed
again, and every other cell is left as it is.

One net carries the complement of the released decision, ``_05255_`` from
the ``OR5x1`` ``_28270_``, with six loads. The only other net with the
decision's function, ``_05256_``, is its inverter's output, so it follows
the join. The rounding mode reaches no register but through these two and
the overflow-to-infinity term ``_27514_`` (``AO331x1`` ``_48396_``, into
``stage2_infinity``), which the script also checks.

The decision's own worst setup slack in release 1.5, at SS on run 33's
build, is +81.6 ps on the flow's extraction and +87.7 ps on sign-off's,
from ``stage1_rm[2]`` to ``stage2_exponent[8]``. The +32.2 ps of the final
rounding stage (sign-off's parasitics) is another path, into
``stage1_room``. By start point, the decision's paths keep, on the flow's
extraction:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - stage-1 register
     - worst setup slack at SS (ps)
   * - ``rm[2]``, ``rm[1]``, ``rm[0]``
     - +81.6, +84.4, +125.4
   * - ``round_digit[1]``, ``[2]``, ``[0]``, ``[3]``
     - +93.4, +95.5, +96.0, +101.9
   * - ``sticky``, ``sign``
     - +98.5, +127.7
   * - ``kept[1]``, ``[0]``, ``[3]``, ``[2]``
     - +120.3, +128.8, +148.4, +150.9

Of the decision's six loads only one, ``remap2443/B``, is on these worst
paths; the others keep at least +174.5 ps. The join therefore has two
parts: a NAND2 pair, the faster form, drives the slow load, and an AO22
drives the other five.

The new logic takes 23 spares, 12 in the pack unit's cluster (``pack``, 8
to 13 um from the decision's driver and the mode registers) and 11 in
``b3c03``, 8 to 13 um from the round-digit and sticky registers (the
overflow term's NAND2, 17 um from ``stage2_infinity``, is the farthest):

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - kind (cluster holds)
     - ``pack``
     - ``b3c03``
     - use
   * - ``NAND2x1`` (3)
     - 3
     - 3
     - the join of the slow load; sticky or digit bit 0, digit bits 2 or
       3, not mode 7
   * - ``AO22x1`` (2)
     - 2
     -
     - the join of the other loads; overflow to infinity
   * - ``AOI22x1`` (1)
     - 1
     - 1
     - last digit bits 2 and 0 differ; the new decision's complement
   * - ``OAI21x1`` (2)
     - 2
     - 2
     - last digit bit 3 or 1; mode 7 with another last digit; digit bit 1
       or bit 0 with sticky; half down
   * - ``AOI21x1`` (2)
     -
     - 1
     - inexact unless mode 7 with another last digit
   * - ``NOR2x1`` (3)
     - 1
     - 1
     - modes 5 to 7; none of sticky and digit bits 0, 2 and 3
   * - ``INVx1`` (4)
     - 3
     - 3
     - not modes 5 to 7, mode bit 1 in both polarities; last digit bit 2,
       and two complements

Existing nets reused, each found by its function: mode bit 0 (``_05252_``),
modes 1 and 0 both low (``_05240_``), last digit bit 0 (``net1637``), and
the complements of mode bits 1 and 2 and of sticky from their scan-path hold
buffers (``net3519``, ``net3798``, ``net3256``). These buffers feed only a
scan input, so the new loads stay off the decision's own inputs.

The mode registers drive QN only (design review, Release 1.6, R4). Each
``acc_rm`` QN already has an inverter (``_47603_``, ``_47605_``,
``_47607_``), whose output is the true bit and now drives ``stage_rm``'s D.
The released mapping's gates ``_47604_``, ``_47606_`` and ``_47608_`` are
left without a load; the equivalence run compares outputs and registers,
so it does not see them, and sign-off's mutants are drawn from the RTL.

The detour was budgeted against the +81.6 ps: the decision runs about 12 um
to the pack cluster and back, the NAND2 pair adds about 52 ps, and the new
loads on the round-digit registers, which run 10 to 13 um to ``b3c03``,
cost 15 to 25 ps on their paths. Three different attempts are recorded in
``runs/r34-rounding-eco.rst``; the kept one leaves +16.5 ps on the flow's
extraction and +27.1 ps on sign-off's, with hold at FF on ``acc_rm`` to
``stage_rm`` at +39 ps.

Supply straps
~~~~~~~~~~~~~

Release 1.5's drop analysis put 1.40 mA into the north end of the ``VDD``
M9 strap at x = 128.52 um, over the east SRAM, and 1.26 mA into the one at
x = 102.60 um, over the west SRAM, where the parent's feed was derived for
1.1 mA. The analysis joins each SRAM's supply pins in one node, so an SRAM
draws from the stiffest part of the grid: ``VDD``'s top M6 and M8 rows lie
almost under the north feed points, while ``VSS``'s top M8 row is 3.5 um
further in, which balances ``VSS`` north to south. ``flow/strap_respin.tcl``
removes the ``VDD`` vias from M5 to M6 over each SRAM within 8.64 um of the
north edge (34 vias, rows at y = 86.26 and 90.58 um), so that the top pins
are fed along the M5 straps from the row below. It runs in the ECO stage
before detailed routing; it changes metal only, and the feed points, the
M9 straps and every cell stay. Over the east SRAM alone the change only
moves the excess to the end at x = 102.60 um.

Select-stage age
----------------

Release 1.7 is release 1.6 with the select stage's age register mended, so
that when both slots wait for the select stage the operation accepted
first is granted first (doc/plan/schedule.rst). Release 1.6's base layers
are kept, and the change is made in metal on release 1.5's spare cells, on
release 1.6's routed database. Nothing changes at the pins, in the ring or
in the seed image, and the lone latencies (39 and 54 cycles), the loaded
interval of 18.45 cycles and the single-issue interval of 34 stay. The RTL
is release 1.6's patched copy with one more patch
(``eco/ordering/rtl.patch``), applied by make to
``build/eco/ordering/tree``; the reason for a change after freeze is a
fault in the released function. The bench is release 1.1's with one more
test (``eco/ordering/bench.patch``), which follows the back-pressure run
of seed 2 (``+ordering``). The limits are
``signoff/ddsu_rounding.limits.toml``, release 1.6's. The files are in
``eco/ordering``, and the stages run in release 1.5's flow (``make
eco-ordering``, ``make signoff-ordering``, ``make handoff-1.7``).

Age rule
~~~~~~~~

``older`` names the slot whose operation was accepted first. It is
written at each edge as the table gives, in order of priority, and set
to slot 0 by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - in the cycle before the edge
     - ``older`` after the edge
   * - an operation enters slot ``s`` while the other slot is empty or is
       released in the same cycle
     - ``s``
   * - the multiply-back of slot ``older`` issues its last pass
       (``release_now[older]``)
     - the other slot
   * - otherwise
     - unchanged

An operation that enters the slot that the older one has left is younger
than the one still held, so after a release the age always names the slot
that was not released. That is also true when the younger slot releases
first (a divide accepted behind a square root), since the age then
already names the other slot. Whenever one slot is held, ``older`` names
it, so the first row's release term changes nothing in any state that the
unit reaches; it keeps the table exact in every state, which the ECO's
check and the equivalence run compare.

ECO
~~~

Synthesis wrote the age register's input as one ``AO32``: the entering
slot where the other is free, or the held age where no operation enters.
The held age enters on one pin, from an inverter on the register's QN.
With ``R`` the last pass of a multiply-back and ``select_slot`` its slot,
the mended hold term is ``R ? ~select_slot : older``, which is the release
of slot 0, or the held age without a release of slot 1. Both release
terms exist in complement (``OR4x1`` outputs that feed the
``slot_release`` registers), so two NAND2 spares make the term:
``NAND2(no release of slot 0, NAND2(older, no release of slot 1))``.

``eco/ordering/eco.tcl`` runs on release 1.6's routed database. It finds
the registers by their RTL names and every net that it reuses by its
logic function over the twelve registers of the age rule (``older``, the
core reset's stage, ``unp_valid``, ``unp_slot``, ``active``, and the
select stage's valid, last, slot and kind), evaluated for all 4,096
combinations from the cells' Liberty functions. It stops unless the
register's input is the released rule, unless the held age enters on
exactly one pin of a gate that drives only that input, and unless the
input it leaves is the mended rule. No cell is placed, moved or resized;
the two spares are used as placed, with their tie connections removed,
and only the six changed nets are routed again.

The new term adds two gates to paths with room to spare. On the flow's
extraction of the routed ECO (run 37), setup into ``older`` keeps
+532.1 ps at SS, the new path from the select stage has +685.0 ps, and
hold into its D input is +48.0 ps at FF against release 1.6's +47.8 ps.
On sign-off's parasitics the design's worst setup path stays the
rounding decision, +27.1 ps at SS, and the worst hold slack stays +15.6 ps
at FF.
