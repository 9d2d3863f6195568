Issue, unpack and pack
----------------------

Three units sit between the ports and the iteration. ``ddsu_issue`` takes
operations from the issue port and hands out the two slots,
``ddsu_unpack`` turns the two DPD words into the operands and exponents
that the iteration uses and settles every special case, and
``ddsu_pack`` rounds the 17-digit result once, encodes it and holds it
in the result buffer until the consumer takes it. All three run on
``clk``. Their control registers take the synchronous ``core_reset_n``
and their data registers have no reset.

Issue
~~~~~

An operation is accepted at an edge where ``iss_valid`` and
``iss_ready`` are high. The operands, ``iss_sqrt``, ``iss_rm`` and
``iss_tag`` are loaded into the ``acc_*`` register at that edge, and
``acc_valid`` is high for the one following cycle.

``iss_ready`` is ``core_open & core_reset_n & unit_enable`` and at least
one slot free. It is a gate on register outputs only, so it never depends
on ``iss_valid`` or ``res_ready``, and it falls as soon as ``rst_n`` falls
because ``core_open`` is asserted asynchronously by the reset
synchronizer. The slots are allocated on ``iss_valid`` and the same terms
without ``core_open``, so the asynchronous signal reaches no register.

.. list-table:: issue registers
   :header-rows: 1
   :widths: 25 10 65

   * - register
     - reset
     - function
   * - ``slot_taken[1:0]``
     - 0
     - set at the acceptance that allocates the slot and cleared by the
       slot's ``slot_release`` pulse, read out as ``slot_held``
   * - ``acc_valid``
     - 0
     - an operation was accepted at the last edge
   * - ``acc_slot``, ``acc_op_a``, ``acc_op_b``, ``acc_sqrt``,
       ``acc_rm``, ``acc_tag``
     - none
     - loaded only at an acceptance

Slot 0 is allocated when it is free, otherwise slot 1. A release and an
acceptance in the same cycle are independent, because an acceptance only
takes a slot that was free at the start of the cycle. When both slots
are held, ``iss_ready`` is low, and it rises in the cycle after the first
release.

Unpack
~~~~~~

Unpack has two register stages, so ``unp_valid`` follows ``acc_valid``
by two cycles. Every operation takes the same path, special or not.

.. list-table:: unpack stages
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - 1
     - Decode the combination field and the five declets of both
       operands into 16 BCD digits and a biased exponent. Classify each
       operand (signalling NaN, quiet NaN, infinity, zero, finite).
       Count the leading zero digits and shift the coefficient left by
       that count. Form the special result word and its flags. Map
       ``acc_rm`` 5 to 7 to 0.
   * - 2
     - Compare the normalized significands (``ma < mb``) and prescale
       the numerator. Form ``unp_exp`` and ``unp_pref_exp``, the seed
       address from the three leading digits, and the seed field. Put
       1.0 in both operands of a special operation.

Declets decode as the General Decimal Arithmetic specification gives.
The 24 non-canonical declets (all three digits 8 or 9, with bits 9:8 not
zero) decode with bits 9:8 ignored. For an infinity the coefficient
continuation is ignored, and for a NaN the exponent continuation beyond
the signalling bit is ignored.

With ``ea`` and ``eb`` the operands' exponents, ``ma`` and ``mb`` their
normalized significands in [1, 10), and ``la`` and ``lb`` their leading
zero counts, the adjusted exponents are ``ea' = ea + 15 - la`` and
``eb' = eb + 15 - lb``.

.. list-table:: unpack outputs of a finite operation
   :header-rows: 1
   :widths: 20 40 40

   * - output
     - divide
     - square root
   * - ``unp_num``
     - ``10 ma`` if ``ma < mb``, else ``ma``
     - ``10 ma`` if ``ea'`` is odd, else ``ma``
   * - ``unp_den``
     - ``mb``
     - same as ``unp_num``
   * - ``unp_exp``
     - ``ea' - eb'``, less 1 if ``ma < mb``
     - ``floor(ea' / 2)``
   * - ``unp_pref_exp``
     - ``ea - eb``
     - ``floor(ea / 2)``
   * - ``unp_sign``
     - sign of a XOR sign of b
     - 0
   * - ``unp_seed_index``
     - leading three digits of ``mb``, less 100
     - leading three digits of ``ma``, less 100
   * - ``unp_seed_field``
     - 0
     - 1 if ``ea'`` is even, 2 if odd

The special cases are tested in the order of the table, and the first
that applies sets ``unp_special``. A NaN result keeps the sign of the
NaN operand and its payload, with each declet re-encoded in canonical
form. The default NaN is positive with no payload. A signalling NaN in
either operand wins over a quiet NaN, so ``iss_op_a`` wins only between
two NaNs of the same kind.

.. list-table:: special results, divide
   :header-rows: 1
   :widths: 40 40 20

   * - operands
     - result
     - flags
   * - a is a signalling NaN
     - a, quiet
     - invalid
   * - b is a signalling NaN
     - b, quiet
     - invalid
   * - a is a quiet NaN
     - a
     -
   * - b is a quiet NaN
     - b
     -
   * - infinity / infinity
     - default NaN
     - invalid
   * - infinity / finite
     - infinity, sign of a XOR sign of b
     -
   * - finite / infinity
     - zero with exponent -398, signed as the quotient
     -
   * - 0 / 0
     - default NaN
     - invalid
   * - finite / 0
     - infinity, signed as the quotient
     - division by zero
   * - 0 / finite
     - zero with exponent ``ea - eb`` held within [-398, 369], signed as
       the quotient
     -

.. list-table:: special results, square root
   :header-rows: 1
   :widths: 40 40 20

   * - operand
     - result
     - flags
   * - signalling NaN
     - the operand, quiet
     - invalid
   * - quiet NaN
     - the operand
     -
   * - positive infinity
     - positive infinity
     -
   * - zero of either sign
     - zero of the same sign, exponent ``floor(ea / 2)``
     -
   * - negative infinity or negative finite
     - default NaN
     - invalid

Pack
~~~~

The remainder unit hands the pack unit ``T``, the true result truncated
to 17 digits in [1, 10), with ``rnd_sticky`` set when the true result is
above ``T``, and the exponent ``E`` of its leading digit
(``rnd_exp``). ``rnd_sqrt`` is carried to the pack unit but not used
there, because both operations round by the same rules, and synthesis
removes it with the ``a_sqrt`` and ``b_sqrt`` registers behind it. Pack
rounds once, at the digit that the result exponent
allows, so a subnormal result is never rounded twice.

.. list-table:: pack stages
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - 1
     - From ``E``, the number of discarded digits ``s``. Shift ``T``
       right by ``s - 1`` digits, which gives the kept digits and the
       round digit. OR the digits below the round digit with
       ``rnd_sticky``. Count the trailing zeros of ``T`` and the room
       left to the preferred exponent and to exponent 369.
   * - 2
     - Decide the increment, add it to the kept digits in BCD, and detect
       the carry out of the leading digit. Set the flags and the
       overflow result. For an exact result, work out how many trailing
       zeros to drop, and add that count or the carry to the exponent.
       The drop count is registered in four copies (``stage2_drop``).
   * - 3
     - Drop those zeros, each copy of the count steering the shift of
       four digits, encode the combination field and five declets,
       select the special, overflow or finite word, and write the result
       buffer.

Rounding position
^^^^^^^^^^^^^^^^^

The result keeps ``n = min(16, E + 399)`` digits of ``T``, so its last
digit has the exponent ``q = max(E - 15, -398)`` and ``s = 17 - n``
digits are discarded. A normal result (``E >= -383``) discards one
digit. When ``n`` is 0 the leading digit of ``T`` is the round digit,
and when ``n`` is below 0 the round digit is 0 and every digit of ``T``
counts as sticky. The result is tiny when ``E < -383``.

The round digit ``r`` is the first discarded digit. The sticky bit is
set when a lower discarded digit is not zero or ``rnd_sticky`` is set.
The result is inexact when ``r`` is not zero or the sticky bit is set.

.. list-table:: increment of the kept digits
   :header-rows: 1
   :widths: 10 30 60

   * - ``rm``
     - mode
     - increment when
   * - 0
     - ties to even
     - ``r > 5``, or ``r = 5`` and (sticky, or the last kept digit odd)
   * - 1
     - toward zero
     - never
   * - 2
     - toward positive infinity
     - inexact and positive
   * - 3
     - toward negative infinity
     - inexact and negative
   * - 4
     - ties away from zero
     - ``r >= 5``

Releases 1.0 to 1.5 map modes 5 to 7 to 0 in the unpack unit. Release 1.6
gives them their own increment (Rounding modes 5 to 7).

An increment that carries out of 16 nines leaves 1000000000000000 and
raises the exponent by one. A subnormal result has fewer than 16 digits,
so its carry only adds a digit and the exponent stays -398.

Exponent of the result
^^^^^^^^^^^^^^^^^^^^^^

An inexact result has the exponent ``q`` (plus one after a carry out).
An exact result has the exponent nearest the preferred exponent ``p``
that keeps it exact in 16 digits. With ``z`` the exponent of the lowest
non-zero digit of ``T``, that exponent is ``max(q, min(p, z))``. Trailing
zeros are removed to reach it, never past ``p``. An exponent above 369 is
folded down to 369 and the coefficient padded with zeros, which always
fits because the result is below 10^385. Pack applies both rules as one
count of zeros to drop, ``max(0, min(p, z, 369) - q)``, settles the
exponent in stage 2 and shifts the kept digits right by that count in
stage 3.

.. list-table:: flags and results of a finite operation
   :header-rows: 1
   :widths: 35 40 25

   * - condition
     - result
     - flags
   * - ``E > 384``, or ``E = 384`` and a carry out
     - infinity in modes 0 and 4, in mode 2 when positive and in mode 3
       when negative, otherwise the largest finite number
       ``9999999999999999E369`` with the sign
     - overflow, inexact
   * - tiny and inexact
     - the rounded result, which can be zero with exponent -398 or
       ``1E-383``
     - underflow, inexact
   * - inexact
     - the rounded result
     - inexact
   * - exact
     - the exact result at the exponent above
     -

A special result (``rnd_special``) passes through with its own flags.
Square roots take the same rules. They can never overflow or be tiny.

Buffer and flow control
^^^^^^^^^^^^^^^^^^^^^^^

A record taken at edge ``t`` (``rnd_valid`` and ``rnd_ready`` high)
is in stage 1 after ``t``, in stage 2 after ``t + 1`` and in the result
buffer after ``t + 2``. With ``res_ready`` high, ``res_valid`` is
therefore sampled high at edge ``t + 3``, and the pack unit counts three
cycles of the latency.

The buffer has two entries. The head entry drives ``res_data``,
``res_flags`` and ``res_tag`` straight from its registers, and the
second entry fills only while the head waits. A transfer moves the
second entry into the head. Each entry's data, flags and tag are clocked
through a clock gate (``u_gate_head``, ``u_gate_tail``) that opens only when
the entry loads. ``res_valid`` is ``core_open`` and the head's valid bit,
so it falls as soon as ``rst_n`` falls. A transfer is taken on the head's
valid bit and ``res_ready``, without ``core_open``, and in the cycles
before the clocked reset arrives it can only remove a result that the
reset removes anyway.
``result_pending`` is the head's valid bit.

The two stages never stall. Instead ``rnd_ready`` is high only while at
most one record is held in stage 1, stage 2 and the two buffer entries
together, so every record that is taken has a buffer entry waiting for
it. ``rnd_ready`` is a function of registers only and does not follow
``res_ready`` in the same cycle. Records leave in the order they were
taken, and none is dropped. Two records can be taken on consecutive
edges, and a third waits until the first has left the buffer. No more
than two records can reach the pack unit in a short time, because each
needs its own slot.

A core reset clears the valid bits of both stages and of the buffer, so
every record inside the pack unit is lost.

Timing
^^^^^^

The long paths are the shift of ``T`` by a count derived from ``E`` in
stage 1, the BCD increment, the count of zeros to drop and the exponent
add in stage 2, and the second shift with the DPD encode in stage 3. Stage 1 of unpack
holds the declet decode, the leading-zero count and the normalizing
shift. Synthesis of each unit alone at SS with LVT cells, inputs 60 ps
after the clock and a period of 1.111 ns, built for speed, left at least
550 ps of slack in unpack and 600 ps in pack. Built with the default
balance of area and speed, the same units missed by up to 137 ps and
104 ps, on fan-out of the shift counts that synthesis left unbuffered.
These figures are estimates before placement.

Verification
~~~~~~~~~~~~

``tests/units/edge_tb.sv`` checks the three units on their own.
``tests/units/edge_stimulus.py`` reads every vector in ``tests/cases``,
adds 40 square roots of radicands just below a power of ten from the
model (the only results whose rounding carries out of 16 nines in the
normal range, which a divide of 16-digit operands cannot reach), and
works out, for each, the unpack outputs and the exact ``T`` and sticky
bit that the remainder unit must deliver. It rounds ``T`` with
Python's ``decimal`` module at the preferred exponent and stops if that
differs from the vector, so the derivation cannot hide a fault. It also
adds 288 records for pack alone, each a 17-digit ``T`` with the sticky bit
clear and digit 17 from 1 to 9, at exponents 7, -20, -383 and 384, so that
inexact and the exponent of a result cut by rounding are checked. The
testbench feeds each vector to unpack and compares every output. It then
feeds pack with unpack's own outputs and the derived ``T`` and compares
the result word, flags and tag with the vector. The list runs three
times: with random gaps and random ``res_ready``, with ``res_ready``
held high while the three-cycle latency is checked on every result, and
after a core reset asserted in mid traffic, which must leave no record
behind. A reference model of the two slots checks ``ddsu_issue`` in every
cycle, under a random ``unit_enable``, random releases and the same
reset. The bench drives ``core_open`` and ``core_reset_n`` as the reset
synchronizer does, ``core_open`` falling with the pin and the clocked
reset two edges later. It requires ``iss_ready`` and ``res_valid`` low in
every cycle while the port is closed, acceptance to follow the slots
without ``core_open``, and ``rnd_ready`` low after the clocked reset.

The testbench passes on all 8,930 results in the simulator and in
Verilator. It was seen to fail on each of 18 hand-made faults, among them
half-even rounding taken as half-up, no trailing zeros dropped, the
exponent left as it was after a carry out, the sticky input ignored, the
signalling-NaN order reversed, the seed field swapped, a slot never
released, a third record let into the pack unit, and ``iss_ready`` or
``res_valid`` left open during reset, and on three made after the port
gate was added: ``res_valid`` gated by the clocked reset, ``iss_ready``
without ``core_open``, and inexact taken from the remainder alone.
Gate-level and four-state runs of these units alone were not made.
