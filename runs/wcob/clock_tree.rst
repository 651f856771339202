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
* Delay goes on the register tree's root (or on both trunks) until the
  registers that capture the partitions' outputs sit at the partition pins
  plus the partition's own core latency, averaged over both corners. The
  balance is made on a first global route.
* Each SRAM gets a leaf buffer of its own beside its clock pin, fed one
  level above the nearest ungated leaf and moved up the tree while that
  brings it nearer the registers' mean.
* The top's eight scan chains are stitched again by leaf, as in the
  partition (the page Floorplan and clocking, section Scan).

The partition's core latency is read from its views, as the middle of its
``min_clock_tree_path`` and ``max_clock_tree_path`` at a 40 ps edge.

Balance target and estimates
----------------------------

Two causes made the layout of commit 9cd2ce7 pad thousands of paths from
the partitions into the top. The balance aimed the partitions at the mean
of all the top's registers, but the skid registers that take the
partitions' outputs hang on gated branches about 30 ps behind that mean,
so those paths met hold with nothing to spare. And the balance was made on
placement estimates, which read the long trunk about 60 ps slower than its
routes: on global routes the partitions came that much early, and the
routing stage's repair put 3,131 hold cells on their outputs. The target is
now the mean of the skid registers (``receiver_clock_arrival``), and the
balance runs on global routes at the tree stage and again at the routing
stage, before any repair. In the layout of commit ac6af92 it took 8 delay
buffers on the register tree's root where 9cd2ce7 had 14, and the trunks
needed none where 9cd2ce7 had 6.

Figures of the flow's reports (``*.timing.txt``) on the layout of commit
ac6af92, and of 9cd2ce7 for comparison, in ps:

=================================== =================== ===================
figure                              9cd2ce7             ac6af92
=================================== =================== ===================
top registers at the tree, SS       525 to 572          408 to 441
top registers, final, SS            522 to 557          422 to 501
top registers, final, FF            298 to 336          243 to 296
partition pins, final, SS           298 to 301          232 to 234
partition registers, final, SS      530 to 533          438 to 440
core_clk setup at SS, final         +52.5               +29.3
core_clk hold at FF, final          +13.1               +5.8
=================================== =================== ===================

The partition's own tree is 26 ps shorter at SS (206 ps against 232), and
the top's latest register comes 56 ps earlier at SS.

The project's clock report reads ``core_clk`` through the hierarchy, both
netlists flat with the sign-off parasitics (``runs/reports/``, and the
copies of commit 1d0238b for 9cd2ce7):

======= ================= ================= =============
corner  figure            9cd2ce7           ac6af92
======= ================= ================= =============
SS      insertion         571.3 ps          518.3 ps
SS      skew              35.8 ps           83.4 ps
FF      insertion         344.8 ps          305.9 ps
FF      skew              40.3 ps           56.8 ps
======= ================= ================= =============

Both limits (595 ps and 100 ps) stay met. Insertion falls by 53 ps at SS,
but skew more than doubles, and all of it is in the top's own register
tree (434.9 to 518.3 ps at SS), while each partition's registers stay
within 8.4 ps and sit near the top's mean. The top's placement and tree
differ from those of 9cd2ce7. In the layout of P19 the latest registers
hung on gated branches of the link FIFOs and the skid logic, 45 to 65 ps
over the mean, and the ECO's move of late registers, which took whole
leaves of them there, now only takes a leaf with one or two. Which
registers are latest in this layout, and why the tree spreads wider, was
not looked at.

Hold cells
----------

Hold cells on the top by stage (``scripts/cell_classes.tcl``):

================ ========= =========
stage            9cd2ce7   ac6af92
================ ========= =========
tree             15,732    82
routed           18,863    173
first ECO        22,740    236
final            27,734    667
================ ========= =========

Every repair pads hold to 5 ps, the largest gap measured at a register
between the flow's extraction and sign-off's on the layouts of 9cd2ce7
(4.0 ps) and 08f60fc (4.4 ps), and the partitions' inputs, where the gap
reached 7.8 ps, get cells of their own up to 8 ps (none were needed in
this layout). On the way, a layout with an 8 ps margin everywhere (run P19)
still had 6,571 hold cells, and one with 4 ps (P21) had 4,736 in its second
ECO round alone, where no end missed the margin: the layout tool pads ends
that meet hold narrowly unless told otherwise (``tools/README.rst``). With
that padding off and a 4 ps margin the layout of 08f60fc had 393.

The second ECO round, the first to time shift mode, adds 431 of the 667,
on paths from the partitions' outputs into the top's registers. The
``scan_clk`` trunk takes the same delay buffers as the ``core_clk`` trunk,
and is not balanced against the top's registers in shift mode on its own.

Distant loads
-------------

The whole run of commit 08f60fc left one scan enable branch over the slew
limit: 12 loads within 25 um of their driver and one flop 160 um away,
which read 381 ps against 320. The second ECO round now gives each such
load a repeater halfway along its wire (a buffer beside the driver still
read 345 ps). Two flops got one in this layout, and the flow reads no pin
over its limit.
