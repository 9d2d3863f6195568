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
