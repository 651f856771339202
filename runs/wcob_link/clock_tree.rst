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

Latency at the registers
------------------------

Figures from ``6_final.tree.txt`` on the routed, extracted partition. The
spread includes the 5% derates on both sides, so the skew without them is
much smaller (sign-off reads 16 ps).

========== =============== =============== =====================
clock      SS latency (ps) FF latency (ps) target
========== =============== =============== =====================
core_clk   220 to 273      127 to 159      about 150 ps
rx_clk0    211 to 263      122 to 155      350 ps, 80 ps skew
rx_clk1    203 to 250      119 to 146      350 ps, 80 ps skew
rx_clk2    191 to 240      112 to 143      350 ps, 80 ps skew
rx_clk3    199 to 247      117 to 147      350 ps, 80 ps skew
scan_clk   234 to 297      136 to 176      none
========== =============== =============== =====================

The rx trees meet their targets. The core tree does not reach the 150 ps
that the plan names for it: its mean arrival at SS is 244 ps. The path from
the pin is two buffers to the clock mux (about 50 ps), the mux itself (an
OA222, 45 ps), two levels to the clock gates, the gate and a leaf level
under it. The gated branches of the store queue drive 331 flops each, so
they need a leaf level that the ungated flops are balanced to. Copying the
clock gates took only 15 ps off and was not kept, and a larger cluster size
or a longer buffer distance changed nothing. The top must budget 244 ps
(SS) and 142 ps (FF) for the partition's core tree, which the timing views
carry as the clock tree path of ``core_clk``.

Hold
----

The scan chains need most of the hold cells. Each chain link is a QN to SI
connection of a few microns, and adjacent flops on different leaf buffers
differ by up to 30 ps. In shift mode the read pointers and status bits also
cross from the core tree to a lane tree, where the trees differ by about
40 ps. Repair pads every end to 6 ps, the margin kept for flat timing at the
top.

Cells are counted without the 617 tap cells.

======================= ======= ========== ==========
stage                   cells   hold cells utilization
======================= ======= ========== ==========
placed                  14,083  0          59.7 %
tree, repaired          18,333  3,049      68.2 %
routed, repaired        18,979  3,695      69.3 %
======================= ======= ========== ==========
