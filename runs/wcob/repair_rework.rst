Top repair, fanout and clock rework after release 1.0
=====================================================

Release 1.0 placed 71,615 cells in the top for 45,752 synthesized, and
22,564 of them were design and timing repair (runs/wcob/timing_paths.rst).
Three quarters of those came from the repair that timing-driven global
placement runs at its timing iterations and then keeps. This record
follows the rework of the top's placement, fanout trees and clock trees
that came out of that analysis. Every run here started from the
floorplan and the routed partition of commit ac6af92, whose flow and
layout release 1.0 signed off, and ran with eight threads unless noted.
None of these layouts has been through a whole sign-off run yet.

Placement repair
----------------

Global placement now runs its repair for estimates only
(``-keep_resize_below_overflow 0``), so nothing it inserts stays. Design
repair then buffers the finished placement once, and timing repair
follows. With that one change the placement's repair fell from 24,505 to
18,351 cells, but design repair found 5,998 long wires and inserted
17,423 buffers itself, 5,595 of them ``max_length`` buffers a median of
36 um from their drivers. Most of the top's nets run between the SRAM row,
the commit area and the partitions, so the long wires come from the
floorplan rather than from a poor placement.

We tried the settings that could change that count on one saved global
placement, each with design repair and the placement's timing repair
(``repair_timing -setup -setup_margin 20``). The figures are the buffers
inserted by design repair, the net change from timing repair and the worst
core_clk setup slack on placement estimates:

======================================== ======== ========= ==========
variant                                  design   timing    WNS (ps)
======================================== ======== ========= ==========
kit's wire values (as release 1.0)       17,423   +2,040    +55.0
``-max_wire_length`` 150 um              17,800   +1,557    +56.9
``-max_wire_length`` 1,000 um            17,770   +1,606    +50.9
wire values of M4                        13,618   +3,391    +58.3
wire values of M5                        12,188   +3,543    +59.8
extraction rules as the estimate         21,699   -108      +41.6
``set_opt_config -spend_slack 1``        17,423   +1,964    +44.2
``-area_per_period 0.5``                 17,423   +2,034    +43.0
global placement density 0.45            18,223   +2,365    +50.7
global placement density 0.75            17,944   +1,543    +60.9
wire values of the routed layer mix      14,381   +2,532    +68.5
same, BUFx2 and BUFx3 barred             13,597   +2,288    +47.1
same, BUFx2 to BUFx5 barred              13,422   +2,749    +49.5
======================================== ======== ========= ==========

The kit's signal wire values (32.3 ohm and 0.173 fF a micron) come from
blocks routed mostly on M2 and M3. Sign-off of release 1.0 read the top's
wire on M2 to M7 as 197, 199, 338, 155, 302 and 104 mm, and the kit's
layer values averaged over those lengths give 24.0 ohm and 0.1745 fF a
micron. Those values are now the top's placement estimate
(``flow/wcob/setup.tcl``). They cut design repair by 3,000 buffers and
gave the best slack. A maximum wire length does not change the count, and
a smaller choice of buffers saves another 1,000 cells but costs 20 ps.
Global-route estimates are unaffected, and they read the first trial's
setup 54 ps worse than release 1.0's did before the route stage's repair
(-186.3 against -132.5 ps). That repair closed it.

Fanout trees
------------

``scan_en`` reaches 15,049 scan enables from one port. Release 1.0 carried
1,453 repair buffers on it. A flow script (``flow/fanout_tree.tcl``) now
finds a net's loads by query, cuts them by median into groups of at most
a given count and span, and puts a buffer in the middle of each group,
level by level, up to one root. A port's net gets a buffer beside the pin
and a repeater every 100 um to the root. ``scan_en`` gets leaves of 32
enables within 40 um and branches of 8, and the tree is left alone by
later repairs. In a first trial the tree stage's timing repair had hung 695
buffers below the tree's branches although ``scan_en`` is constant in
functional mode, and sign-off read 365 ps of slew at clock gates' enables
on a leaf that spanned 120 um, before leaves had a span limit.

The word selects and enables of the link FIFOs and skid buffers, about 55
nets of 200 to 400 loads, are the other wide nets. Their worst paths keep
50 to 400 ps of setup slack against a worst of about 45 ps at placement,
so no register copies were made and these nets get planned trees with
leaves of 40 loads within 60 um, which timing repair sizes:

================================ =========== ============
placement (trial)                cells       WNS (ps)
================================ =========== ============
no planned tree on the selects   61,965      +42.5
leaves of 24, BUFx4f             62,968      +45.5
leaves of 40, BUFx6f             62,507      +62.4
================================ =========== ============

Clock trees
-----------

In release 1.0 a BUFx4f leaf in bank 2's SRAM channel hung on a BUFx6f
branch that spanned 68 um, saw 163 ps of input slew at sign-off and set the
skew. The clock report now gives the worst input slew of each tree's leaves
and of all its buffers, so such a branch shows.

A first fix gave every clock buffer that stood in a channel and was fed
from outside it a BUFx12f of its own beside it, fed from the net above its
old branch. That kept the skew at 55 to 57 ps in two trials, but in a third
it moved a branch buffer whose subtree then came 40 ps late (64.2 ps).
Moving leaves alone left the tree builder's delay buffers for far sinks
stacked in a channel's mouth, and those sinks came 70 ps after the mean
(93.8 ps). Bounding the builder's skew as at the partition did not help
(111.3 ps). The tree stage now puts hard blockages over the four channels
while the builder runs, so that no tree buffer stands in a channel, and
then gives each clock gate's scan enable to the nearest ``scan_en`` leaf,
since the builder moves gates towards their registers.

In shift mode the top's registers see scan_clk through the clock mux, and
the partitions through the scan_clk trunk. The scan_clk pin stands 220 um
east of the mux, and the two scan_clk inputs of the mux (an OA222 from
synthesis) took the slow edge 97 and 172 ps apart at FF. Hold from the
partitions then launched on one arc and captured on the other, which cost
release 1.0 431 hold cells in shift mode. A second buffer beside the mux
now drives both mux inputs and the trunk. The last ECO round also checks
hold across the partition pins in shift mode and would put delay on the
scan_clk trunk if the partitions came early. In the trials they never did.

Power and setup
---------------

Sign-off of the first trial (P27) read the top's own power (all but the
SRAMs and partitions) at 28.44 mW against release 1.0's 28.29 mW. Logic
and buffers drew 0.62 mW less, but the registers drew 0.92 mW more.
Setup repair had sized 2,731 flops to x3 and x4 where release 1.0 had
1,086, because fewer buffers now stand behind them, and an SDFHx4 takes 60%
more energy at its clock pin than an SDFHx1. We tried three ways back:

- Register clock power priced into sizing (``price_register_power`` in the
  top's setup). Kept. P28 read 28.37 mW.
- Power recovery on the extracted wires of the first ECO round
  (``repair_timing -recover_power``). It resized 639 cells and setup fell
  from 24.4 to 9.4 ps in the flow's extraction. Dropped, and not signed off.
- SDFHx3 and SDFHx4, or SDFHx4 alone, barred at the top. Setup fell to
  20.7 ps at the first ECO round with both barred, and with x4 alone the
  skew rose to 94.7 ps. Dropped, and not signed off.

The first ECO round now repairs setup to 30 ps on extracted wires, where it
repaired to 0 before. Sign-off read the worst path 13 to 16 ps better than
the flow's extraction on P27 and P28.

Trials
------

Each row is one run of the top from the saved floorplan to the final
database. Setup is the flow's own at SS on extracted wires, the skew is
that of ``make report-clock`` through the hierarchy at SS, and the cells
leave out taps, filler, SRAMs and partitions. P34's skew rests on the
layout tool's own extraction (runs/wcob/release_1_1_findings.rst); the
records do not say which extraction the other trials' skew rests on.

=== ================================================ ========= ========= ========
run change                                           setup     skew      cells
=== ================================================ ========= ========= ========
P27 repair kept out of global placement, wire        +42.6 ps  55.4 ps   65,843
    values, planned trees, channel buffers, mux feed
P28 scan_en tree kept from repairs, span limits,     +25.8 ps  57.3 ps   66,706
    ECO margin 30 ps, register power priced
P29 upper tree branches with repeaters               +39.7 ps  64.2 ps   66,080
P30 same, SDFHx4 barred                              +38.0 ps  94.7 ps   66,564
P31 channel buffers for leaves only                  +43.2 ps  93.8 ps   65,885
P32 same, skew bounded in the tree builder           +37.4 ps  111.3 ps  66,362
P33 channels blocked while the tree is built         +31.7 ps  46.1 ps   67,100
P34 same, clock gates' enables to the nearest leaf   +37.5 ps  47.7 ps   67,126
=== ================================================ ========= ========= ========

Runs between these (a flop ban on x3 and x4, power recovery, a tree
without span limits) are described above and were stopped or dropped.
P34 is the layout that the flow of commit 6c7adab builds.

Results
-------

We ran the sign-off command on P34 with ``--only
slack,electrical,power,size,placement,goals`` (16 minutes with eight
cores), and on P27 and P28 the same way. The goals check could judge only
the figures of the checks that ran, and the power check took each
partition at its Liberty power alone, so the total below adds the
partitions' 22.78 mW from their own sign-off run of commit ac6af92, as the
whole run does::

  PASS  electrical   13 of 13 items passed, 771 s
  PASS  slack        42 of 42 items passed, 773 s
  PASS  power        19 of 19 items passed, 922 s
  FAIL  goals        4 of 9 items passed, 0 s
          fail placed_cells: 67126 (at most 60500)
          fail top_own_power_mw: 28.828 (at most 28.28)

================================== ============ ============ ============
figure                             release 1.0  P34          target
================================== ============ ============ ============
top placed cells                   71,615       67,126       60,500
design and timing repair cells     22,564       16,394
planned fanout tree buffers        none         1,150
hold cells                         667          1,249
hold cells of the shift-mode round 431          3            50
core_clk skew through the          83.4 ps      47.7 ps      60 ps
hierarchy at SS
core_clk insertion at SS           518.3 ps     460.1 ps     595 ps
worst clock leaf input slew, SS    162.9 ps     120.2 ps
setup at SS, func (sign-off)       +41.2 ps     +43.9 ps     +41.2 ps
hold at FF, both modes (sign-off)  +4.7 ps      +5.0 ps
top's own power on the workload    28.29 mW     28.83 mW     lower
power with SRAMs and partitions    143.36 mW    143.98 mW    lower
clock / sequential / logic power   3.83 / 8.42  4.09 / 9.27
                                   / 16.04 mW   / 15.47 mW
================================== ============ ============ ============

The skew, insertion, shift-mode hold and setup targets are met on P34. The
worst leaf slew is now an SRAM clock buffer of bank 0 (120.2 ps), fed from
a leaf 16 um away. P34's skew, insertion and leaf slew were read on the
layout tool's own extraction, and release 1.0's on the sign-off run's. The
top of the whole run of commit d9dc54a, which the records show no different
from P34, reads 45.2 ps, 459.3 ps and 123.9 ps on the sign-off run's
extraction and P34's three figures on the layout tool's
(runs/wcob/release_1_1_findings.rst).
Two targets are missed:

- Cells. Without the repair kept by global placement the top holds 4,489
  fewer cells, but design repair still finds about 4,500 long wires
  between the SRAM row, the commit area and the partitions. The route
  stage's setup repair on global-route estimates also added 1,082 hold
  cells on the partitions' outputs in P34, where the whole flow of P27
  added 306 hold cells. The route stage's setup repair mends hold as it
  goes, and a hold margin of -100 ps on that call still gave the same
  1,082 cells on the database of P34, so that run was stopped. The best
  trial held 65,843 cells (P27). Reaching 60,500 needs shorter nets (the
  floorplan) or a route stage whose setup repair does not pad hold on
  estimates.
- Power. The registers draw 0.84 mW more than in release 1.0, because
  setup repair sizes flops up where buffers stood before, and the clock
  0.27 mW more, because the leaves now stand outside the channels and
  their wires into them are longer. Logic and buffers draw 0.57 mW less.
  The best measured figure was 28.37 mW (P28).

At release 1.1 both are listed as missed with these figures, and the
sign-off configuration records them as goals without a bound. The
partition is unchanged from release 1.0. The whole sign-off run of commit
d9dc54a later built the same layout as P34 from a clean checkout and gave
SIGNOFF PASS on both levels (runs/wcob/signoff7.rst).
