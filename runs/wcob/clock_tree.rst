Top clock tree
==============

The first tree was built by the tree builder alone, from the core_clk pin.
It balanced the two core_clk inputs of the scan clock select gate against
each other (the gate was still in an SRAM channel's region, 143 um from the
pin), and it treated the partition trunk's root as one more sink. That put
about 200 ps of tree ahead of the gate, and the registers came out at 482 to
595 ps with 113 ps of skew at SS.

What the flow does now (``flow/wcob/cts.tcl``):

* The select gate leaves its region and stands by the core_clk pin. The
  core_clk pin net and the sixteen lane clock nets get no tree.
* SRAM and partition clock pins come off the net, and the tree builder
  builds the register tree from the gate's output with BUFx16f to BUFx4f.
* Each clock gets a hand-placed trunk to the partitions: a root by the pin,
  a BUFx16f at the band centre and a hub midway between the pins of each
  pair of partitions. scan_clk gets the same trunk beside it.
* Delay goes on the register tree's root (or on both trunks) until the top's
  registers sit at the partition pins plus the partition's own core latency,
  averaged over both corners.
* Each SRAM gets a leaf buffer of its own beside its clock pin, fed one
  level above the nearest ungated leaf and moved up the tree while that
  brings it nearer the registers' mean.

The partition's core latency is read from its views, as the middle of its
``min_clock_tree_path`` and ``max_clock_tree_path`` at a 40 ps edge: 233 ps
at SS and 140 ps at FF. That is well above the 150 ps that the floorplan
assumed, so the top's tree carries about 250 ps of balancing delay at SS.

Results after the tree and placement repair (estimated wires, ps):

======================================= =============== ===============
figure                                  SS              FF
======================================= =============== ===============
top registers and SRAMs                 518 to 566      295 to 322
partition core_clk pins                 272.9 to 274.5  191.8 to 193.4
spread of the four partition pins       1.6             1.6
partition registers (pin + own tree)    506 to 507      332 to 333
core_clk setup WNS                      +31.2           +237.5
core_clk hold WNS                       +23.8           +15.2
======================================= =============== ===============

Insertion is 566 ps at most, under the 595 ps limit. The SRAM clocks sit
within -2 to +13 ps of the registers' mean. Before the SRAMs got their own
buffers they hung on the nearest leaf net, up to 103 um away, and came 30
to 105 ps late, which cost 40 ps of hold into them at FF.

What is not met: the partition itself has 155 ps of skew inside its core
tree (137 to 292 ps in its CTS report), so skew through the hierarchy is at
least that, against the 100 ps limit, however the top is balanced.

Hold repair added 515 buffers in setup repair and 15,623 in hold repair,
almost all on scan-in pins. The layout tool times them in functional mode,
and shift mode needs them all the same, since scan_clk uses the same tree.
