Clocking
--------

The macro has two clock trees. ``clk`` (1.111 ns) enters on the south edge at
the east corner and reaches every core register, every clock gate and the
four SRAM clock pins. ``ring_clk`` (5 ns) enters on the north edge and reaches
only the ring node, its synchronizers and the ring scan chain. In ``shift``
mode both clocks run at 10 ns through the same trees, so scan needs no tree of
its own.

Tree
~~~~

Each tree is built by the tree builder from its clock pin, in one pass that
includes the branches behind the clock gates, so that gated and free branches
are balanced against each other. No trunk is placed by hand. The SRAM clock
pins are sinks of the ``clk`` tree like any register, so the SRAMs are clocked
at the same depth as the registers that feed them and take their data.

The tree uses LVT buffers only (``BUFx4``, ``BUFx8`` and ``BUFx12``). Clock
wires are estimated on M5, which is routed at about 19 ohm/um against the
platform's default of 51 ohm/um for clock nets, and the tree is routed on M4
to M7. The builder is held to a skew bound of 30 ps, which leaves it no room
to skew registers on purpose beyond the port-register limit below. Timing is
repaired only after the tree is built, with the constraints read again so
that the port delays count from the registers' mean clock arrival.

Clock gates
~~~~~~~~~~~

Banks that hold their value for many cycles are clocked through
``ddsu_clock_gate``, which opens on its enable and is forced open while
``scan_en`` is high. There are 20 gates. Flop counts are those of the
synthesized netlist at ``k = 6``, which has 4,416 registers, 2,394 of them
behind a gate.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 22 8

   * - unit
     - gate
     - enable
     - bank
     - flops
   * - ``ddsu_iter``
     - ``u_gate_numerator_0``, ``u_gate_numerator_1``
     - ``numerator_load[0]``, ``numerator_load[1]``
     - ``numerator_0``, ``numerator_1``
     - 80 each
   * - ``ddsu_iter``
     - ``u_gate_denominator_0``, ``u_gate_denominator_1``
     - ``denominator_load[0]``, ``denominator_load[1]``
     - ``denominator_0``, ``denominator_1``
     - 80 each
   * - ``ddsu_iter``
     - ``u_gate_factor_0``, ``u_gate_factor_1``
     - ``factor_load[0]``, ``factor_load[1]``
     - ``factor_0``, ``factor_1``
     - 96 each
   * - ``ddsu_iter``
     - ``u_gate_record_0``, ``u_gate_record_1``
     - ``unpack_write[0]``, ``unpack_write[1]``
     - slot record: ``divisor_N``, ``reference_N``, ``rm_N``, ``tag_N``,
       ``special_data_N``, ``special_flags_N``, ``exp_N``, ``pref_exp_N``
       (N = 0, 1)
     - 206 each
   * - ``ddsu_mul`` (two)
     - ``u_gate_multiplicand``
     - ``load``
     - ``multiplicand``, ``multiplicand_double``
     - 164 each
   * - ``ddsu_rem``
     - ``u_gate_product``
     - ``back_valid``
     - ``product_low``, ``low_carry``
     - 97
   * - ``ddsu_rem``
     - ``u_gate_a``
     - ``a_load``
     - stage a record
     - 196
   * - ``ddsu_rem``
     - ``u_gate_b``
     - ``a_advance``
     - stage b record
     - 247
   * - ``ddsu_rem``
     - ``u_gate_rnd``
     - ``b_advance``
     - ``rnd_*`` record
     - 173
   * - ``ddsu_pack``
     - ``u_gate_head``, ``u_gate_tail``
     - ``head_load``, ``tail_load``
     - result buffer entries
     - 75 each
   * - ``ddsu_ring``
     - ``u_gate_transfer`` (``ring_clk``)
     - ``transfer_start``
     - ``transfer_*`` bundle
     - 76
   * - ``ddsu_ring``
     - ``u_gate_readback`` (``ring_clk``)
     - ``readback_load``
     - ``readback``
     - 64
   * - ``ddsu_ring``
     - ``u_gate_table``
     - ``transfer_begin``
     - ``table_write``, ``table_address``, ``table_write_data``
     - 75
   * - ``ddsu_ring``
     - ``u_gate_answer``
     - ``answer_load``
     - ``answer``
     - 64

Valid bits, counters and other control registers are never gated. The
``a_sqrt``, ``b_sqrt`` and ``rnd_sqrt`` bits of the ``ddsu_rem`` records
and the top digit of ``a_quotient`` feed nothing and are removed by
synthesis, so they are not counted.

Budgets
~~~~~~~

All figures are at SS (0.63 V, 100 C) unless stated.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - quantity
     - limit
     - tree budget
     - basis
   * - insertion delay, pin to any register or SRAM clock pin
     - 350 ps
     - 250 ps
     - 100 ps is held back for routed wires, extraction and the cells that
       repair adds after the tree
   * - skew over all register and SRAM clock pins
     - 80 ps
     - 30 ps
     - the builder's bound; the rest covers routing and the SRAM pins, whose
       model is typical only
   * - offset of a port register from the mean arrival
     - 30 ps
     - 30 ps
     - a spread of 30 ps keeps every register within 30 ps of the mean
   * - hold slack kept by repair, after the 8 ps uncertainty
     - 0 ps
     - 20 ps
     - covers the step from estimated to extracted wires and the early
       arrival of a parent level's flat timing; the ECO round repairs any
       end left under it on extracted wires

The port budgets of the functional mode count from the mean clock arrival at
the core registers, so the tree's own insertion delay does not shorten them.
An input on the issue port therefore has 1111 - 440 - 33 = 638 ps for its
path to the first register, less that register's offset from the mean, and
an output on the result port has 1111 - 560 - 33 = 518 ps from the clock
edge at its last register. The offset limit of 30 ps bounds what the tree can
take from these paths.

Results
~~~~~~~

At ``k = 6`` the tree builder reports ``clk`` latencies of 233.0 to
246.0 ps with 13.0 ps of skew, and ``ring_clk`` latencies of 135.3 to
137.8 ps, before routing. The sign-off run recorded in
``runs/r03-first-signoff.rst`` measured on extracted wires a mean ``clk``
arrival of 225 ps at SS, a clock skew of 23.6 ps and a port-register
offset of 13.4 ps, against limits of 350, 80 and 30 ps. These include the SRAM clock
pins, whose model is typical only, so they are estimates.

Clock report
~~~~~~~~~~~~

``scripts/clock_report.tcl`` gives the insertion, skew and port-register
offset against the budgets above, and each SRAM clock pin's arrival and
slew, at SS and FF. Up to release 1.4 it timed both corners in one session
of its own, reading the functional constraints before the parasitics and
before the tree was declared built, so the constraints counted every port
budget from the ideal clock edge instead of from the mean arrival that
sign-off uses. The output paths of the issue and result ports then lost
the whole insertion delay, and the timing update that the report forced
printed a negative total (-51.1 ps for release 1.0, -327.8 ps for release
1.4) that no check judged and that sign-off's own timing never showed. The
arrivals and slews do not depend on the port budgets, so the clock figures
were right. The report now times each corner in a session of its own,
loaded as sign-off loads it, with the shipped functional constraints and
sign-off's parasitics of that corner, and prints no slack total. With that
load its worst setup slack equals sign-off's (+31.6 ps for release 1.0,
+32.9 ps for release 1.4 at SS); on sign-off's parasitics single clock
pins move by up to 2.3 ps against the router's extraction that the report
read before.
