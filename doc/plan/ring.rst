Ring node and table transfers
-----------------------------

``ddsu_ring`` is the macro's node on the byte-wide register ring. Its
``ring_clk`` half decodes packets, forwards every byte one cycle after it
arrives, holds the control and read-back registers, and starts table
transfers. Its ``clk`` half answers status requests and passes table
accesses to ``ddsu_seed``, which owns the four SRAMs. The two halves meet in
a four-phase request and acknowledge with held bundles, each line crossing
through a ``ddsu_sync``.

Packet decode
~~~~~~~~~~~~~

The node registers ``ring_in_valid`` and ``ring_in_data`` once, so the
header decrement and the read packet's data replacement sit between the
input pins and the output register. A byte is a header when
``ring_in_valid`` is high and was low in the cycle before. Only a packet
that began with such a header is decoded and forwarded, which gives the
rule that a node leaving reset waits for an idle cycle. The register that
holds the previous cycle's valid has no reset, so it samples the ring
during reset as well, and a header sampled at the first edge after the
node's registers leave reset (edge 5 after ``ring_rst_n`` rises) is
recognised.

A byte counter gives each byte's position in the packet, saturating at 15.
An action takes place at the edge that samples the last byte of its
opcode's length, so a packet whose valid falls earlier never reaches it and
is discarded without further logic.

.. list-table:: ring domain registers
   :header-rows: 1
   :widths: 25 10 15 50

   * - register
     - width
     - reset
     - function
   * - ``previous_valid``
     - 1
     - none
     - ``ring_in_valid`` of the last cycle
   * - ``packet_active``, ``packet_act``, ``packet_opcode``, ``byte_index``
     - 1, 1, 3, 4
     - ``ring_reset_n``
     - packet under decode, node acts on it, its opcode, position of the
       next byte
   * - ``packet_address``, ``packet_word``
     - 10, 56
     - none
     - address and word bytes as they arrive
   * - ``enable``
     - 1
     - ``ring_reset_n``
     - bit 0 of the last control write
   * - ``request``
     - 1
     - ``ring_reset_n``
     - handshake request
   * - ``transfer_write``, ``transfer_status``, ``transfer_address``, ``transfer_data``
     - 1, 1, 10, 64
     - none
     - request bundle, loaded when a transfer starts
   * - ``readback``, ``readback_valid``
     - 64, 1
     - ``ring_reset_n``
     - read-back register and its flag
   * - ``request_lost``
     - 1
     - ``ring_reset_n``
     - the latest request was lost to an overrun
   * - ``overrun``
     - 1
     - ``ring_reset_n``
     - status bit 5
   * - ``out_valid``, ``out_data``
     - 1, 8
     - ``ring_reset_n``, none
     - output register

``ring_out_valid`` is ``out_valid`` ANDed with ``ring_open`` after the
register, so it falls as soon as ``ring_rst_n`` falls.

Control bits 7:1 have no function and are not stored. The flag byte of a
read packet is taken from ``readback_valid`` as byte 1 passes, and the data
bytes from ``readback`` as bytes 2 to 9 pass.

Table handshake
~~~~~~~~~~~~~~~

A transfer starts at the last byte of a table write, a table read request
or a status request addressed to the node, provided ``request`` and the
synchronized acknowledge are both low. The node then loads the request
bundle and raises ``request`` at the same edge. A transfer packet whose
last byte comes while either line is high is ignored and sets ``overrun``.

The ``clk`` half sees ``request`` through ``u_request_sync``. In the first
cycle that it is high, with ``acknowledge`` low and no table access under
way, the bundle is captured into ``table_write``, ``table_address`` and
``table_write_data``. A status request is answered at that edge: the status
word is loaded into ``answer`` and ``acknowledge`` rises. A table access
raises ``table_request`` for one cycle and waits for ``table_done``, which
loads the read word into ``answer`` and raises ``acknowledge``.
``acknowledge`` falls once the synchronized request is low.

The ring half sees ``acknowledge`` through ``u_acknowledge_sync``. In the
first cycle that it is high, the answer to a table read or status request
is loaded into the read-back register, and ``request`` falls. The status
word's bit 5 is inserted there from ``overrun``. Each bundle is stable
from before its line rises until the other end has seen the line, so
neither bundle needs a reset or a synchronizer.

Each table read request or status request clears ``readback_valid``, and
its answer sets it again. A request lost to an overrun also clears it and
sets ``request_lost``, which stops the answer to the request before it from
setting the flag, because the register would not hold the answer to the
latest request.

.. list-table:: ring table port (``clk`` domain, ``ddsu_ring`` to ``ddsu_seed``)
   :header-rows: 1
   :widths: 25 10 65

   * - signal
     - width
     - meaning
   * - ``table_request``
     - 1
     - one-cycle pulse: access the word at ``table_address``
   * - ``table_write``
     - 1
     - the access writes ``table_write_data``
   * - ``table_address``
     - 10
     - table address, held until the next request
   * - ``table_write_data``
     - 64
     - word to write, held until the next request
   * - ``table_done``
     - 1
     - one-cycle pulse from ``ddsu_seed``: the access has been made
   * - ``table_read_data``
     - 64
     - from ``ddsu_seed``: the word read, valid with ``table_done`` of a read

Seed unit
~~~~~~~~~

``ddsu_seed`` registers ``unp_seed_index`` with the slot and field. In the
next cycle the index register addresses the SRAM given by ``index[9:8]``,
in the cycle after that ``rd_out`` is selected by SRAM and field, and the
output select register drives ``seed_valid``, ``seed_slot`` and
``seed_value`` three cycles after ``unp_valid``.

A ring access uses the SRAMs in a cycle in which the index register holds
no valid lookup. A request that meets a lookup is kept in
``table_pending`` and made in the next free cycle. The two slots allow at
most two seed reads in consecutive cycles, so a ring access waits at most
two cycles. The word read is captured in the cycle after the access, and
``table_done`` follows in the cycle after that. The SRAM output is
undefined after a cycle without a read, so the output registers load only
after a read.

The lookup valid bits are reset by ``core_reset_n``. ``table_pending`` and
the two registers that track a ring access are reset by
``table_reset_n``.

Transfer bound
~~~~~~~~~~~~~~

The bound is derived at the nominal clocks, 1.111 ns for ``clk`` and
5.0 ns for ``ring_clk``. Each crossing is taken as the first edge after
the line changes plus one further edge for a first flop that resolves late,
and the ring access as waiting two cycles for seed reads. Cycle counts are
ring edges after R0, the edge that samples the last byte of the packet.

.. list-table::
   :header-rows: 1
   :widths: 45 27 28

   * - step
     - nominal
     - worst
   * - ``request`` rises
     - R0
     - R0
   * - synchronized request high (two ``clk`` edges, three if late)
     - R0 + 2.22 ns
     - R0 + 3.33 ns
   * - capture, SRAM access, read capture, ``table_done``, ``acknowledge``
       (five ``clk`` edges, seven with two seed reads)
     - R0 + 6.67 ns
     - R0 + 10.0 ns
   * - read-back loaded and ``request`` falls (third ring edge after
       ``acknowledge`` is first sampled, fourth if late)
     - R4
     - R6
   * - ``acknowledge`` falls (three ``clk`` edges, four if late)
     - R4 + 3.33 ns
     - R6 + 4.44 ns
   * - synchronized acknowledge low, a new transfer can start
     - R7
     - R10

The worst case needs the falling ``acknowledge`` to reach the ring
synchronizer 0.56 ns before R7, less its clock-to-output and setup times.
A new transfer can therefore start at the tenth ring edge after the last
byte of the previous one, and table writes sent with one idle cycle
between them (12 cycles apart) never overrun. The read-back register is
loaded by R6, so a read packet whose header comes at R10 carries the
answer with the flag set.

Enable
~~~~~~

``enable`` passes into ``clk`` through ``u_enable_sync``, which is reset by
``table_reset_n``. ``unit_enable`` is its output ANDed with
``table_reset_n``. It rises after the second ``clk`` edge that follows the
``ring_clk`` edge storing the control write (the third if the first flop
resolves late), and it falls with ``table_reset_n``, two or three ``clk``
edges after ``ring_rst_n`` falls. The issue unit gates ``iss_ready`` with
``unit_enable`` directly and adds no register, so ``iss_ready`` rises
between 2 and 4 ``clk`` cycles after the write and falls within four
cycles of the ring reset.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - source
     - resets here
   * - ``ring_reset_n``
     - ``u_ring_reset`` (``ddsu_reset_sync`` on ``ring_clk``), clocked
       output
     - ring half of the node, ``u_acknowledge_sync``
   * - ``ring_open``
     - ``u_ring_reset``, direct output AND clocked output
     - gates ``ring_out_valid``
   * - ``table_reset_n``
     - ``u_table_reset`` (two-bit ``ddsu_sync`` on ``clk`` of the direct
       and the clocked ring reset), both bits high
     - ``clk`` half of the node, ``u_request_sync``, ``u_enable_sync``,
       the ring access path of ``ddsu_seed``
   * - ``core_reset_n``
     - ``u_core_reset`` (``ddsu_reset_sync`` on ``clk``), clocked output
     - lookup valid bits of ``ddsu_seed``, read as status bit 4

A core reset reaches neither half of the handshake nor the enable, so a
transfer under way completes and the enable is kept. A status request made
while the core's registers are held in reset reports bit 4 set.

A ring reset resets both halves. The ``clk`` half takes it two or three
``clk`` edges after ``ring_rst_n`` falls, through the direct bit of
``u_table_reset``. The ring half takes it at the third or fourth ring
edge, from the clocked output, and runs on until then behind a closed
``ring_out_valid``. A transfer that it starts in those cycles reaches a
``clk`` half that is already in reset, or one that completes the single
cycle SRAM write before its reset, so the word is written whole or not at
all. The ring half leaves reset after edge 4 of the release, and the
``clk`` half two or three ``clk`` edges after that, through the clocked
bit. ``request`` is cleared at every ring edge of the ring half's reset,
so the ``clk`` half never finds a stale request, and ``acknowledge`` is
cleared within four ``clk`` cycles of ``ring_rst_n`` falling, long before
the ring half leaves reset. Each end therefore finds the other's line low
when it starts again. The enable is cleared by the ring half's reset
before the ``clk`` half leaves its own, so ``u_enable_sync`` never passes
the enable from before the reset.

A packet cut by a ring reset of this node loses its tail, because the node
waits for an idle cycle. A node downstream sees the packet's valid fall
and discards it.

Unit test
~~~~~~~~~

``tests/units/ring_tb.sv`` drives the ring and the lookup port of a
``ddsu_ring`` and ``ddsu_seed`` pair, wired with the three reset
synchronizers as in the top level, at the nominal clocks. It checks table
writes and reads at both ends of every SRAM, a read packet at exactly the
transfer bound and one too early, status words, the enable's timing,
broadcast and addressed packets, the hop count and one-cycle forwarding of
every byte, packets cut by a falling valid after each byte, a ring reset at
each byte offset of a table write and of a control write with whole
packets behind it, a ring reset at each of 13 ring cycles after a table
write's last byte, a core reset at every ``clk`` offset from 0 to 60 after
a table write's and a table read's request rises, and seed reads that meet
ring accesses. Every transfer is timed against the bound, and the longest
seen was 7 ring cycles. It runs in the simulator from the kit's cell models
and in Verilator, which needs ``tests/units/ring_cells.v`` in place of the
kit's model of the reset synchronizer's flop.

``tests/units/reset_tb.sv`` (``make unit-reset``) runs the whole RTL top,
first for 60 us with both reset pins pulsed at random phases under traffic,
many pulses shorter than a clock period, and then in directed table writes.
It requires ``u_core_reset.reset_n`` and ``table_reset_n`` to change only at
a ``clk`` edge and ``u_ring_reset.reset_n`` only at a ``ring_clk`` edge.
``iss_ready``, ``res_valid`` and ``ring_out_valid`` must be low from the
time step after a pin falls until the registers behind them leave reset.

The simulator never resolves a flop late, so the testbench emulates it.
When the input of a first clocked flop (``clocked_stage0`` of a
``ddsu_reset_sync``, or a bit of ``u_table_reset.stage0``) changes within
30 ps before an edge of its clock, the testbench deposits the flop's old
value 1 ps after that edge in about half of the cases. Some of the random
falls are aimed into that window. A fall from an idle synchronizer must be
taken by the registers at exactly the third edge, or the fourth after a late
resolution, and the run fails unless each of the three resets shows both.
After a rise the registers must be in reset at edge 4 and out of it at
edge 5, where ``iss_ready`` must equal the enable, and ``table_reset_n``
must rise two ``clk`` edges after the ring registers leave reset, or three
after a late resolution. After a ring reset, ``iss_ready`` and
``unit_enable`` must be low four ``clk`` cycles after the fall and stay low
until a control write sets the enable.

In the directed part two seed reads fill the cycles in which a table write
reaches ``ddsu_seed``. ``rst_n`` falls at 60 phases 37 ps apart while the
write waits, and at 60 more that make the core registers take the reset
while it waits. Each time the wait (``lookup_valid`` and ``table_waiting``
high) is asserted from the hierarchy, and the word must then be in the SRAM
model, with the rest of the table and the enable unchanged. ``ring_rst_n``
falls at 487 phases 37 ps apart, from 10 ns before the edge that samples a
table write's last byte to 8 ns after it, and the SRAM model must then hold
either the new word or the old one, with the rest of the table unchanged.
Both outcomes occur. The run takes about 8 s. It fails on copies of the RTL
that feed the registers from ``clocked_stage0``, take the table reset from
either bit alone, gate the ports with the direct output alone, make a ring
access in a seed read's cycle, delay ``table_request`` by a cycle, clear
``table_pending`` or the enable with the core reset, or mask the SRAM write
data with the table reset, and it fails when the emulation is turned off. Its
first version, without the emulation and the directed part, failed on the
design of commit a67260f, where the registers' reset fell between edges.
