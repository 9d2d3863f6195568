Trenton-DDSU interface
======================

The ``ddsu`` macro divides and takes square roots of DPD-encoded decimal64
numbers. It takes operations from the decimal FPU on a valid/ready issue
port and returns results on a valid/ready result port. A byte-wide register
ring on its own clock loads the seed tables at boot, writes the control
register and reads status. This page gives everything that can be seen at
the ports, fully enough to build a testbench from. It describes release 1.1.
Release 1.1 differs from release 1.0 only in bit 1 of the control register
(single issue) and bit 6 of the status word. Where a rule holds for one
release only, the release is named.

Releases 1.2 to 1.4 are release 1.1 implemented again, and everything on
this page holds for them as for release 1.1. Release 1.4, the low-power
build, clocks each seed SRAM only in the cycles that access it. No port,
register, cycle figure or reset behaviour changes, and the SRAMs' clocking
cannot be seen at the ports.

Release 1.5 holds the seed table in two 256x128 SRAMs and is otherwise
release 1.4. Nothing changes at the pins, in the ring protocol, in the
registers or in the seed image, and every entry is still addressed as one
64-bit word. Inside the block a table write is a read-modify-write of the
SRAM word that holds the entry and its neighbour, and takes two more core
cycles than in release 1.4. A transfer still completes within the
transfer bound below, and a ring reset during a table write still leaves
the entry written whole or not at all, with its neighbour unchanged.

Ports
-----

All ports are active high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``iss_valid``
     - in
     - 1
     - ``clk``
     - operation offered
   * - ``iss_ready``
     - out
     - 1
     - ``clk``
     - unit accepts an operation in this cycle
   * - ``iss_op_a``
     - in
     - 64
     - ``clk``
     - dividend or radicand, DPD decimal64
   * - ``iss_op_b``
     - in
     - 64
     - ``clk``
     - divisor, ignored for square root
   * - ``iss_sqrt``
     - in
     - 1
     - ``clk``
     - 1 selects the square root of ``iss_op_a``
   * - ``iss_rm``
     - in
     - 3
     - ``clk``
     - rounding mode (table below)
   * - ``iss_tag``
     - in
     - 6
     - ``clk``
     - returned with the result
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - consumer takes the result in this cycle
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - DPD decimal64 result, canonical
   * - ``res_flags``
     - out
     - 5
     - ``clk``
     - {invalid, division by zero, overflow, underflow, inexact}, bit 4 first
   * - ``res_tag``
     - out
     - 6
     - ``clk``
     - tag of the operation
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 5.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - byte on ``ring_in_data`` is part of a packet
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the previous core
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - byte on ``ring_out_data`` is part of a packet
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte to the next core
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - core-domain scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - core-domain scan chain outputs
   * - ``ring_scan_in``
     - in
     - 1
     - ``ring_clk``
     - ring-domain scan chain input
   * - ``ring_scan_out``
     - out
     - 1
     - ``ring_clk``
     - ring-domain scan chain output

The scan ports exist in the RTL so that the RTL and the abstract have the
same pins. In the RTL the scan outputs are driven low and the scan inputs
are not read. The chains are stitched in the layout.

Rounding modes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``iss_rm``
     - mode
   * - 0
     - round to nearest, ties to even
   * - 1
     - toward zero
   * - 2
     - toward positive infinity
   * - 3
     - toward negative infinity
   * - 4
     - round to nearest, ties away from zero
   * - 5
     - round to nearest, ties toward zero (round half down)
   * - 6
     - away from zero (round up)
   * - 7
     - round 05up: toward zero, unless the last kept digit would be 0 or 5,
       which is then incremented

Modes 5 to 7 are the General Decimal Arithmetic's round-half-down, round-up
and round-05up, and apply from release 1.6. Releases 1.0 to 1.5 round
encodings 5, 6 and 7 as 0. Every mode rounds normal, subnormal and clamped
divide results and square roots alike, and flags follow the rules below
whatever the mode. Overflow gives an infinity in modes 0, 4, 5 and 6, the
largest finite number in modes 1 and 7, and depends on the sign in modes 2
and 3. A round-05up increment never carries, because it turns a last digit
of 0 or 5 into 1 or 6.

Operations
----------

An operation is accepted at a rising edge of ``clk`` at which ``iss_valid``
and ``iss_ready`` are both high. ``iss_ready`` never depends on
``iss_valid`` in the same cycle, and the operands are sampled only at the
accepting edge. ``iss_valid`` may fall, and the operation offered may
change, in any cycle without a transfer.

A result is transferred at a rising edge at which ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high it stays high, with
``res_data``, ``res_flags`` and ``res_tag`` unchanged, until the transfer,
unless ``rst_n`` falls. ``res_valid`` never depends on ``res_ready`` in the
same cycle. Every accepted operation returns exactly one result, unless a
core reset removes it (see Resets).

Results
~~~~~~~

A divide returns ``iss_op_a / iss_op_b`` and a square root returns the
square root of ``iss_op_a``, both correctly rounded to 16 digits in the mode
that ``iss_rm`` gives. Results, flags, special values and exponents follow
the General Decimal Arithmetic specification with precision 16, Emax 384,
Emin -383 and clamping on, as the decimal64 format requires:

* NaN operands propagate with their payload, signalling NaNs become quiet
  and raise invalid. A signalling NaN in either operand wins over a quiet
  one, and between two NaNs of the same kind the one in ``iss_op_a`` wins.
  The NaN of an invalid operation is positive with a zero payload.
* 0/0, inf/inf and the square root of a number below zero give a quiet NaN
  and raise invalid. A finite number over zero gives an infinity and raises
  division by zero.
* An exact result takes the exponent nearest to the preferred exponent,
  which is the dividend's exponent minus the divisor's for a divide and
  half the radicand's exponent, rounded toward negative infinity, for a
  square root.
* Overflow gives an infinity or the largest finite number as the rounding
  mode requires, with overflow and inexact. A tiny inexact result raises
  underflow and inexact and is rounded once, at the digit that the
  subnormal exponent allows. Tininess is detected before rounding, so a
  result that rounds up to 1E-383 still raises underflow.
* A finite number over an infinity gives a zero with exponent -398, and a
  zero dividend gives a zero whose exponent is the preferred one, clamped
  into range without a flag.
* Non-canonical declets in an operand are decoded as the specification
  says and results are always canonical.

The one departure from the General Decimal Arithmetic specification is the
square root's rounding. That specification rounds a square root half-even
whatever the context's mode. The unit rounds it in the mode that
``iss_rm`` gives, as IEEE 754-2008 requires. For example, the square root
of 3 toward positive infinity is ``1.732050807568878``.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted from the accepting edge to the first cycle in which
``res_valid`` is high for that operation, with ``res_ready`` held high.
The interval is the mean number of cycles between results, from the first
result to the last.

.. list-table::
   :header-rows: 1

   * - traffic
     - cycles
     - limit
   * - lone divide
     - 39
     - at most 56
   * - back-to-back divides, both slots iterating
     - 18.45 between results, mean over the 128 divides of the workload
     - at most 28, over 64 or more
   * - lone square root
     - 54
     -
   * - back-to-back divides with single issue set (release 1.1)
     - 34 between acceptances
     -

The figures hold at ``DIGITS_PER_PASS = 6``. Those of release 1.0 are
measured by the testbench in the sign-off run recorded in
``runs/r03-first-signoff.rst``:
the workload run gives the divide figures and the runs over the vector
files give the square root. The lone latencies equal those of the cycle
model in doc/plan.rst, Schedule, which gives 18.48 cycles for the interval
over a longer run. Special operands take the same path and latency as any other
operation. With single issue set, an operation is accepted two cycles
after its predecessor releases its slot, which gives the 34 cycles of
doc/plan.rst, Single issue. The lone latencies do not change.

Ordering
~~~~~~~~

The unit holds two operations in iteration at a time. Results leave in
completion order, each with its tag, so a later operation can return before
an earlier one (a divide accepted behind a square root, for example). Two
operations of the same kind leave in the order they were accepted, and when
two operations complete in the same cycle, the one accepted first leaves
first. Both rules hold from release 1.7 (doc/integration.rst, Release 1.7).
``iss_ready`` is low while both slots are held, and with single issue set
it is low while either slot is held. A slot is released when its operation
leaves the iteration, so under back-pressure the two-entry result buffer
and the post-processing pipeline fill, both slots stay held and
``iss_ready`` stays low. No operation or result is ever dropped.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
pin is synchronized into its own clock by two flops that assert at once
and release on the clock. That direct output closes the domain's output
ports the moment the pin falls. It drives no register, because it falls at
an arbitrary point of the cycle. The registers take their synchronous reset
from two further flops, so it is asserted and released on clock edges
only, and a port opens only when both signals are high. The two resets are
independent and may be asserted in any order and for any length, while the
other domain keeps running.

Core reset
~~~~~~~~~~

While ``rst_n`` is low, ``iss_ready`` and ``res_valid`` are low, from the
moment ``rst_n`` falls and without waiting for a clock edge. The core's
registers take the reset at the third or fourth rising edge of ``clk``
after ``rst_n`` falls. Until then the core runs on with both ports closed,
and what it does in those cycles is cleared by the reset and never reaches
a port. A core reset empties both slots, the post-processing pipeline and
the result buffer, so every operation accepted before it is lost and
returns no result. The seed tables and the control register, with the
enable and single issue, are kept, and a table transfer in progress
completes.

After ``rst_n`` rises, the first rising edge of ``clk`` at which ``rst_n``
is high is edge 1. The core's registers are held in reset up to and
including edge 4, ``iss_ready`` rises after edge 4 (when the enable is
set), so the first operation can be accepted at edge 5.

Ring reset
~~~~~~~~~~

While ``ring_rst_n`` is low, ``ring_out_valid`` is low, from the moment
``ring_rst_n`` falls. The node's registers take the reset at the third or
fourth rising edge of ``ring_clk`` after ``ring_rst_n`` falls. Until then
the node runs on with ``ring_out_valid`` closed, so a packet whose last
byte arrives in those cycles may still act, as if it had ended just before
the reset, while the nodes downstream see it cut. A ring reset
clears the ring node, the read-back register and the control register, so
the enable falls and single issue is cleared. Operations in flight finish and their results are
delivered, but ``iss_ready`` falls within four ``clk`` cycles of
``ring_rst_n`` falling, and no operation is accepted until a control write
sets the enable again. The core end of the table handshake stays in reset
until two ``clk`` edges after the node's registers leave reset, so it never
sees the enable from before the reset again. The seed tables keep their
contents. A table write in progress when ``ring_rst_n`` falls either
writes its whole word or nothing; which of the two is free.

After ``ring_rst_n`` rises, the first rising edge of ``ring_clk`` at which
``ring_rst_n`` is high is edge 1, and the node's registers are held in
reset up to and including edge 4. The node then neither decodes nor
forwards any byte until it has seen ``ring_in_valid`` low for one
``ring_clk`` cycle. A packet that is already under way when the node
leaves reset is therefore ignored and not forwarded. The first packet that
starts after that idle cycle is decoded and forwarded normally. A packet
can start in the cycle after edge 4 (sampled at edge 5), if
``ring_in_valid`` was low in the cycle before edge 4.

Control register
~~~~~~~~~~~~~~~~

The control register is written by a control write and lives in the ring
domain. Its bits are passed into the core domain together, through one
two-flop synchronizer that belongs to the ring's reset. A ring reset clears
the register; a core reset keeps it.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - reset
     - function
   * - 0
     - enable
     - 0
     - operations are accepted only while it is set
   * - 1
     - single issue
     - 0
     - release 1.1: operations are accepted only while both slots are
       free; release 1.0: ignored
   * - 7:2
     -
     - 0
     - ignored

Bit 1 must be written as 0 for normal operation. Release 1.0 ignored bits
7:1, so boot code written for it that sets bit 1 selects single issue in
release 1.1. The boot step in doc/integration.rst writes 0x01.

``iss_ready`` is high only while the synchronized enable is set, so
``iss_ready`` rises between 2 and 4 ``clk`` cycles after the ``ring_clk``
edge that stores a control write with bit 0 set. Clearing the enable stops
acceptance in the same way. Operations already accepted finish.

Single issue
~~~~~~~~~~~~

Release 1.1 only. While the synchronized single-issue bit is set,
``iss_ready`` is high only when both slots are free, so at most one
operation iterates at a time:

.. code-block:: text

   iss_ready = rst_n & core reset released & enable & (neither slot held,
               or one slot held and single issue clear)

A change of bit 1 takes effect between 2 and 4 ``clk`` cycles after the
``ring_clk`` edge that stores it, as the enable does. Operations already
accepted finish whatever the bit, so setting it with two operations in
flight stops acceptance until both have released their slots, and clearing
it with one in flight lets a second be accepted at once. While the bit is
in effect, two acceptances are at least 34 ``clk`` cycles apart: exactly 34
for back-to-back divides with ``res_ready`` held high, and more for a
square root or under back-pressure. Results keep the
order rules of Ordering, and every accepted operation still returns
exactly one result. Single issue is meant as a defeature switch: it lets
the unit run without two operations sharing the iteration, at the
throughput given under Latency and throughput.

Ring
----

The ring carries one byte per ``ring_clk`` cycle, with ``ring_in_valid``
high for every byte of a packet. Packets are separated by at least one
cycle with ``ring_in_valid`` low. Each node registers ``ring_in_valid`` and
``ring_in_data`` and drives them on ``ring_out_valid`` and
``ring_out_data`` one cycle later. A node changes only the header of every
packet (the hop count) and the flag and data bytes of a read packet
addressed to it.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:5
     - opcode
   * - 4
     - broadcast
   * - 3:0
     - hop count

A node acts on a packet whose hop count is 0 when it arrives, or on a
broadcast table or control write whatever its hop count. It forwards every
header with the hop count decremented by one modulo 16, and the broadcast
bit and opcode unchanged.

Packets
~~~~~~~

Multi-byte fields are sent most significant byte first.

.. list-table::
   :header-rows: 1

   * - opcode
     - packet
     - bytes
     - action at the node
   * - 1
     - table write
     - 11: header, address (2), word (8)
     - writes the 64-bit word at the table address. The read-back register
       and its flag are unchanged, also when the write is ignored.
   * - 2
     - control write
     - 2: header, control
     - stores the control byte (bit 0 is the enable, bit 1 single issue,
       bits 7:2 are ignored; release 1.0 ignores bits 7:1)
   * - 3
     - table read request
     - 3: header, address (2)
     - reads the table word into the read-back register
   * - 4
     - status read request
     - 1: header
     - copies the status word into the read-back register
   * - 5
     - read
     - 10: header, flag byte, data (8)
     - replaces the flag byte and the data with the read-back register
   * - 0, 6, 7
     - reserved
     - any
     - none, forwarded with the hop count decremented

The table address is 10 bits in the low bits of its two bytes; the upper
six bits are ignored. Read packets and read requests act only at hop count
0, even with the broadcast bit set. The sender of a read packet fills the
flag and data bytes with any value. The node returns a flag byte whose bit
0 is 1 when the read-back register holds the answer to the latest request,
and 0 otherwise; its other bits are 0.

A packet whose ``ring_in_valid`` falls before the length that its opcode
gives is discarded: it changes no table word, control register or
read-back register, and starts no transfer. Its bytes are still forwarded,
with the hop count decremented and, in a read packet addressed to the node,
the bytes before the cut replaced. Bytes beyond the stated length in a longer packet are
forwarded unchanged and ignored.

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - enable, as seen in the core domain
   * - 2:1
     - slot 1 and slot 0 held
   * - 3
     - result buffer not empty
   * - 4
     - core registers held in reset
   * - 5
     - transfer overrun, since the last ring reset
   * - 6
     - single issue, as seen in the core domain (release 1.1; 0 in 1.0)
   * - 63:7
     - 0

Table transfers
~~~~~~~~~~~~~~~

Table writes and table and status read requests are passed to the core
domain as a held bundle qualified by a four-phase request and acknowledge.
A transfer starts at the last byte of its packet. It completes within 10
``ring_clk`` cycles at the nominal clocks, so table writes may be sent with
one idle cycle between them. A transfer packet whose last byte arrives
within 10 ``ring_clk`` cycles of the previous transfer's last byte may be
ignored, and then sets the overrun bit of the status word. A request
ignored in this way clears the read-back flag, which stays clear until the
answer to a later request arrives.

A read packet that starts 10 or more ``ring_clk`` cycles after the last
byte of its request carries the requested word with flag bit 0 set. An
earlier read packet may carry flag bit 0 clear, with undefined data. Each
new request clears the flag until its own answer has arrived.

Table
~~~~~

The table holds 1,024 words of 64 bits, of which the 900 at addresses 0 to
899 are used. The word at address ``i`` serves operands whose three
leading significant digits are ``100 + i``. Each word holds three 5-digit
BCD fields, each read as ``0.ddddd``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - reciprocal of the divisor's significand
   * - 39:20
     - reciprocal square root, even exponent
   * - 59:40
     - reciprocal square root, odd exponent
   * - 63:60
     - 0

The contents, the formula that gives them and the image ``model/seed_table.hex``
are described in doc/plan.rst, Seed table. Results are correct only with
that image loaded at every used address.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 58 12

   * - case
     - outcome
     - release
   * - two operations complete in one cycle
     - the one accepted first leaves first
     - 1.7
   * - two operations of the same kind in flight, ``res_ready`` low for any
       time
     - they leave in the order they were accepted
     - 1.7
   * - seed read and ring table access in one cycle
     - the seed read goes first; the ring access waits while seed reads use
       the SRAMs, at most two cycles, and still completes within the
       transfer bound
     - 1.0, 1.1
   * - ring table write to a word that an operation in flight reads
     - an operation whose seed read comes after the write's cycle uses the
       new word, one whose read came before uses the old; which of the two
       applies to an operation accepted while the write is in flight is
       free, so a table must not be changed under traffic that uses the
       changed words
     - 1.0, 1.1
   * - ring read during traffic
     - answered within the transfer bound, with no effect on operations
     - 1.0, 1.1
   * - core reset during a table transfer
     - the transfer completes; the table and the control register are kept
     - 1.0, 1.1
   * - ring reset during a table transfer
     - the word is written whole or not at all; which is free
     - 1.0, 1.1
   * - packet cut by ``ring_in_valid`` falling or by a ring reset
     - discarded, as above; the next whole packet acts normally
     - 1.0, 1.1
   * - ``iss_valid`` held through a core reset
     - nothing is accepted from the moment ``rst_n`` falls; the first
       acceptance is at edge 5 after release
     - 1.0, 1.1
   * - ``res_ready`` low for any time
     - results wait in the buffer; none is dropped or reordered
     - 1.0, 1.1
   * - single issue set with two operations in flight
     - both finish and return their results; ``iss_ready`` stays low
       until both slots are free
     - 1.1
   * - single issue cleared with one operation in flight
     - ``iss_ready`` rises once the cleared bit has passed the
       synchronizer, and a second operation can be accepted beside the
       first
     - 1.1
   * - ``iss_valid`` held while the single-issue bit changes
     - an operation accepted between the storing ``ring_clk`` edge and the
       end of the 2 to 4 ``clk`` cycles that the bit takes to pass the
       synchronizer follows either the old or the new rule, so whether it
       is the second operation in flight is free; no operation or result
       is lost, duplicated or reordered
     - 1.1
   * - status read while the bit changes
     - bit 6 of the status word gives the old or the new value; which is
       free. Bit 6 of a status read that starts after the bit has passed
       the synchronizer gives the new value
     - 1.1
