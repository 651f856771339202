Partition clock trees
=====================

The partition has five functional trees, one behind each clock mux
(``core_clk`` and ``rx_clk0`` to ``rx_clk3``), and ``scan_clk`` reaches all
five muxes through a short tree of its own. The trees are built with BUFx12,
BUFx8, BUFx6f and BUFx4 in LVT, with the skew bound at 25 ps and no
non-default rule, and the constraints of both modes are read again on the
built tree so that the port budgets count from its mean arrival.

The 46 clock gates of the synthesized netlist are all kept, none copied.
Before the trees are built every signal port gets a buffer (277 inputs and
397 outputs), because sign-off wants one between each switching port and the
logic, and the last flop of a chain drives its ``scan_out`` pin and logic
alike.

Clock roots
-----------

The core tree of the layout of commit 9cd2ce7 reached its registers at 220
to 273 ps (SS), where the plan assumed about 150 ps. Its clock path showed
where the time went: the tree builder gave the ``core_clk`` pin a BUFx12 and
a BUFx6f of its own (about 53 ps), because placement had put the clock mux
(an OA222) tens of microns from the pin, and the mux then fed a BUFx12
root, a level to the clock gates, the gate and a leaf level. The mux and
the gate levels are in the RTL, so the pin's own buffers were the part to
take out.

The tree stage now puts one BUFx6f beside each functional clock pin and the
mux right next to it, and keeps the pin nets out of the tree builder. A
second attempt, the tree with BUFx16f, BUFx12 and BUFx8 only, took 10 ps
more off the latest register but brought the earliest 90 ps forward and
doubled the hold cells at the tree stage, so it was not kept.

Figures from ``6_final.tree.txt`` on the routed, extracted partition of
commit 9cd2ce7 and of commit 08f60fc. The
spread includes the 5% derates on both sides, so the skew without them is
much smaller.

========== ========================= ========================= =====================
clock      SS latency (ps)           FF latency (ps)           target
           9cd2ce7 / 08f60fc         9cd2ce7 / 08f60fc
========== ========================= ========================= =====================
core_clk   220 to 273 / 186 to 235   127 to 159 / 108 to 140   about 150 ps
rx_clk0    211 to 263 / 163 to 204   122 to 155 / 95 to 119    350 ps, 80 ps skew
rx_clk1    203 to 250 / 179 to 223   119 to 146 / 104 to 130   350 ps, 80 ps skew
rx_clk2    191 to 240 / 172 to 221   112 to 143 / 101 to 132   350 ps, 80 ps skew
rx_clk3    199 to 247 / 169 to 210   117 to 147 / 99 to 125    350 ps, 80 ps skew
scan_clk   234 to 297 / 252 to 316   136 to 176 / 145 to 187   none
========== ========================= ========================= =====================

The core tree is 36 ps shorter at SS and 19 ps at FF, but it still does not
reach the plan's 150 ps, because the mux, a level to the 46 clock gates,
the gate and a leaf level below it stay. The gated branches of the store
queue drive 331 flops each and need that leaf level, and the ungated flops
are balanced to it. ``scan_clk`` comes about 18 ps later than before,
because the muxes now stand at the functional pins. The top balances its
trunk to whatever latency the partition's timing views give.

Hold
----

The scan chains needed most of the hold cells. Stitched by position after
the first global placement, a link often ran between flops on different
leaf buffers up to 30 ps apart. The tree stage now stitches the chains
again by leaf, from the latest leaf to the earliest (see the page
Floorplan and clocking, section Scan), so that a link never captures on a
later clock than it launches on. The lane chains keep their 605 flops each,
and the four core-side chains hold 748, 701, 739 and 743 flops.

On the tree stage's estimates, before repair, the new order left 6 scan
links under 5 ps of hold in shift mode, against 1,129 with the old one (and
no link under 0 ps either way). Most of the old padding was margin: each
repair aimed for 6 ps, set for flat timing at the top. On the routed
partition of 9cd2ce7 sign-off's parasitics read hold at most 3.8 ps worse
than the flow's own extraction at any end (median 0.5 ps, first percentile
1.7 ps), and the flat read at the top was 0.6 ps worse than the partition's
own. Every repair now aims for 4 ps. Hold repair alone may use the kit's
hold cells (HB1xp67 to HB4xp67), which the xp pattern of the dont-use list
barred.

A first layout with these changes (commit 2fdcba3) still had 402 hold
cells, because the layout tool's hold repair also pads ends that meet the
margin by a little, for coupling and variation (RSZ-9495). The margin
already holds the measured gap to sign-off, so the hooks in tools/ now ask
for repair of the ends that miss it only (commit 08f60fc).

Hold cells by kind of endpoint, from ``scripts/cell_classes.tcl`` (the run
record Cells by class and hold cells by endpoint):

========================== ========== ========== ==========
kind                       9cd2ce7    2fdcba3    08f60fc
========================== ========== ========== ==========
scan-in links              3,404      83         15
crossings between trees    287        313        51
other                      4          6          5
all hold cells             3,695      402        71
========================== ========== ========== ==========

The crossings are shift-mode paths between a lane tree and the core tree,
which the lane muxes now reach about 20 ps earlier than the core mux.

Cells, taps and fill apart, and utilization:

======================= ================ ================ ================
stage                   9cd2ce7          2fdcba3          08f60fc
======================= ================ ================ ================
placed                  14,083, 59.7 %   14,083, 59.7 %   14,083, 59.7 %
tree, repaired          18,333, 68.2 %   15,385, 64 %     15,339, 64 %
routed, final           18,979, 69.3 %   15,695, 64 %     15,364, 64 %
======================= ================ ================ ================

The utilization of the new layouts is the layout tool's rounded figure.
On the flow's extraction, setup at SS reads +56.1 ps (9cd2ce7), +72.4 ps
(2fdcba3) and +52.4 ps (08f60fc), and hold at FF +6.7, +7.4 and +4.2 ps in
both modes.
