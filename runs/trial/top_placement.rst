Top placement: the bank crossbar
================================

The first placements of ``wcob`` missed core_clk by about 1.6 ns. The worst
paths all ran from a link FIFO's count register to a data SRAM's write-data
pins, for example::

    Startpoint: link[2].u_fifo.count[0]$_SDFF_PP0_
    Endpoint: bank[1].u_data.u_ram
    -1576.0   slack (VIOLATED)

The placer had spread each link's FIFO and its bank multiplexers over the
whole strip, because a FIFO entry talks to all four banks. The 256-bit write
data then crossed the die from a FIFO near one end to the multiplexer of a
bank near the other, and back to the SRAM's pins.

We made three changes, one run each.

1. Soft blockages over the empty corners of the south band kept logic out of
   the areas beside the outer SRAMs that have no pins facing them. The worst
   path came to -186.6 ps (TNS -4,777 ps, 167 endpoints).
2. A region per SRAM channel holds the cells that drive each SRAM's inputs
   (the bank multiplexers and their select logic) in the channel that the
   SRAM's pins face. The worst path came to -30.0 ps (TNS -1,094 ps).
3. A setup repair after global placement, and the scan, credit and
   configuration-response pins moved next to the logic behind them, gave
   +58.7 ps with no failing endpoint.

========================= ============ ============ =========
run                       WNS (ps)     TNS (ps)     failing
========================= ============ ============ =========
no regions (T3)           -1,576       not kept     not kept
corner blockages (T4)     -186.6       -4,777       167
crossbar regions (T5)     -30.0        -1,094       130
repair, pins moved (T6)   +58.7        0            0
========================= ============ ============ =========

The RTL of the top also changed between some of these runs, so part of the
gain belongs to it. With the crossbar regions taken out of the final run the
SRAM input paths miss by about 290 ps, so the regions are kept. The nearest
paths of T6 end at the SRAMs' ``ce_in`` pins with about 39 ps to spare.
Nothing here was timed with a clock tree, and hold was not judged.
