Run 30: the wide-memory derivative's SRAM arrangement
=====================================================

The two 256x128 SRAMs stand north-south at the east edge, flush with the
core's north edge, with their clock pins at the south end. Two
arrangements of the pair were built through global route, each over two
placement draws (``-random_seed`` 1 and 2), with the same synthesis and
settings (release 1.4's RTL change with one holding register and write
merge in each SRAM's wrapper, the first form of the patch):

- strip: both SRAMs in MX, pins facing west, with a strip of rows 10.93
  um wide between them. ``u_ram0``'s pins face the digit field, and
  ``u_ram1``'s selected and merged signals cross ``u_ram0``.
- facing: ``u_ram0`` in R180 and ``u_ram1`` in MX, pins facing one
  channel of the same width, which holds the logic of both.

The digit field, the bands and the columns were the same in both (58.3 x
88.5 um, 24 columns at 2.428 um, one register a row).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - strip, draw 1
     - strip, draw 2
     - facing, draw 1
     - facing, draw 2
   * - worst setup slack after placement (ps, SS)
     - +0.1
     - +12.8
     - +13.6
     - +4.9
   * - trial route after placement: edges over, wire (um)
     - 29, 239,912
     - 28, 240,512
     - 13, 228,997
     - 20, 227,790
   * - global route: wire (um)
     - 247,709
     - 248,368
     - 236,690
     - 236,427
   * - global route: edges over the adjusted capacity
     - 1
     - 0
     - 1
     - 1
   * - global route: worst setup, hold slack (ps)
     - +13.8, +20.0
     - +13.2, +20.0
     - +15.8, +20.0
     - +18.5, +20.0

At the flow's adjustment both arrangements route with at most one edge
over, so the congestion map of draw 1 was taken again with every layer's
capacity cut by 0.45 in place of 0.25, which shows where each runs out
first (``scripts/congestion_picture.py``, ``r30-congestion-strip.png`` and
``r30-congestion-facing.png``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - gcells over at 0.45
     - port band
     - over the SRAMs
     - digit field
   * - strip
     - 10
     - 622
     - 1,006
   * - facing
     - 21
     - 146
     - 1,405

In the strip the upper half of ``u_ram0`` is crowded on the horizontal
layers: ``u_ram0``'s own 267 pins meet the field at its west edge, and
``u_ram1``'s read data, write data and address cross above it to the
field on M6 in the same rows, since its read data pins lie at the north
end. In the facing pair the crossing signals spread over a few rows and
the SRAMs' 534 pins end in the channel. The field's own congestion, in the
slot operands' and remainder bands, differs between the draws and is the
field's, not the SRAMs'.

The facing pair was kept: 4.6% less wire over both draws, better setup at
global route on both, and a quarter of the crowding over the SRAMs. It
also lets one holding register and one write merge serve both SRAMs from
the channel, which the RTL then took (64 registers and 256 muxes fewer,
utilization at start 54.58% against 55.10%, inside the outline check's
band). Not checked: the two arrangements were not routed in detail, and
no draw beyond two was taken.
