Floorplan and clocking
======================

Cuphea-WCOB is a strip under the PHY column. The four link partitions
(``u_link0`` to ``u_link3``, west to east) sit in a row along its north edge,
each under the PHY that feeds it. The eight SRAMs sit in one row along the
south edge, and the top's own logic fills the band between the two rows and
the space between the SRAM groups. The outline is derived from the
synthesized cell area, and the numbers below come from the flow's own log
lines (``floorplan:``) after the first synthesis. The flow prints them again
whenever the RTL changes, so a new synthesis moves them a little but not the
method.

All sizes are in um. The fixed numbers of the floorplan live in ``flow/common.tcl``:

================================= =======
number                            value
================================= =======
partition utilization             58 %
strip aspect ratio (width/height) 4
channel width (largest)           12
partition spacing, first guess    8
SRAM row height                   84
top die margin                    2.16
partition die margin              1.08
top port buffer rows              1.08
================================= =======

Partition outline
-----------------

The first synthesis of ``wcob_link`` gave 13,365 cells, of which 5,359 are
registers, with 2,352.8 um2 of cell area. Every plain flop is later swapped
for its scan twin (DFFHQNx1 is 0.2916 um2, SDFHx1 is 0.3645 um2), so the
flow sizes the outline from the area with scan flops counted, 2,742.9 um2.
At 58 % that asks for a core of 4,729 um2.

The shape follows from the top. With four partitions of core width ``w`` and
height ``h`` in a row, a top margin ``m``, a partition margin ``p``, the
channel ``c``, the SRAM row ``s`` and partition spacing ``g``, the strip is

* height ``H = 2m + (h + 2p) + c + s``
* width ``W = 2m + 4 (w + 2p) + 3g``

and ``W = 4H`` gives ``w = h + (6m + 4c + 4s - 3g) / 4 = h + 93.24``.
Together with ``w h = 4,729`` this gives ``h = 36.46``, which is rounded to an
even number of rows (36.72, 68 rows), and then ``w = 128.74`` on the common
grid of sites and M5 tracks (0.432). The partition die is 130.90 x 38.88 with
the 1.08 margin, and the placed partition ends up at 59.6 % utilization once
the placer's buffers are in.

Inside the partition each lane owns a quarter of the width (32.7) under its
own pins: the capture register, the elastic buffer and the short rx_clk tree
of lane N stay in column N, lane 0 to the west. The core side (deskew, CRC,
decode and the store queue) fills the south half,
next to the pins that face the top. The partition routes signals on M2 to M6
and has no macros.

Partition pins
--------------

All signal pins are on M5, on its tracks, and the supply pins are the M6
straps of the partition's grid.

================================================= ======== ===============================
pins                                              edge     place
================================================= ======== ===============================
``rx_data<N>[31:0]``, ``rx_valid<N>``             north    west half of quarter N
``rx_clk<N>``                                     north    centre of quarter N
``rx_rst<N>_n``, ``rx_data<N>[63:32]``            north    east half of quarter N
``core_rst_n``, ``core_clk``, ``scan_clk``        south    centre, ``core_clk`` in the middle
``store_*``                                       south    from the west end past the centre
``config_*``, ``status_*``                        south    east of the centre
``scan_*``, ``test_mode``                         south    east end
================================================= ======== ===============================

With 67 pins in a 32.7 quarter the lane pins stand about 0.49 apart, and the
412 south pins about 0.32 apart.

Top outline
-----------

The top takes the partition's real size from its abstract. The core height
is the partition (38.88), the channel (12) and the SRAM row (84), rounded
down to whole rows (134.73), and the die would be 139.05 high with the 2.16
margin. Four times that, on the 0.432 grid, gives a width of 556.42. What is left over the
four partitions parts them by 9.50, which is inside the 12 um channel limit.
The flow stops with an error if the spacing comes out over 12.

Four more rows (1.08) at the top of the core hold the buffers of the lane
ports, between each pin on the north edge and the partition pin under it.
They add to the height only, so the die is 140.13 high and the strip's
aspect ratio becomes 3.97.

=============================== ====================
item                            size or place
=============================== ====================
die                             556.42 x 140.13
core                            552.10 x 135.81
partition                       130.90 x 38.88, R0
partition spacing               9.50
band under the partitions       11.85
SRAM row                        84, on the core edge
commit area between the groups  160 wide
=============================== ====================

Macro placement
---------------

The partitions sit right under the port buffer rows at the top of the core.
Their origins are on the 0.432 grid, so their pins land on the top's M5
tracks.

The SRAMs form two groups, banks 0 and 1 west of the middle and banks 2 and
3 east of it, with a 160 um commit area between them. The fakeram pins are
all on the west edge of the master, so R0 faces them west and MY faces them
east. The west group is laid out as

::

  data 0 (MY) | 12 | meta 0 (R0) | data 1 (MY) | 12 | meta 1 (R0) | commit area

and the east group is its mirror image (meta 2 next to the commit area,
data 3 at the east end). The data and meta macro of one bank face the same
12 um logic channel. The meta macros (42 high) stand in the upper half of
the row. Under meta 0 the outer channel widens to about 29, and under
meta 1 the commit area reaches the pins of data 1. Where
a meta and a data macro stand back to back they keep a gap of 0.216, so
that the router sees no spacing error between their blockages. A group is
then 2 x (33.25 + 16.72 + 12) + 0.216, or 124.2 wide once snapped to sites.
The west group spans 74.25 to 198.43 and the east group 358.21 to 482.37.

The order is set by routing. Over an SRAM only M5 to M7 are open, and of
those only M6 runs east to west, so every wire from the commit area to a
bank beyond the nearest macro has to pass over it on M6 or squeeze through
the band. We first had both data macros of a group facing into the group,
with the two meta macros stacked between the channels. Then all of both banks'
wires (about 1,300 a group) and the far link's store bus crossed the inner
data macro, and global routing overflowed by some 21,500 tracks. With the
inner data macro turned towards the commit area, its 520 nets end at the
group's inner edge. Only the outer bank and the store bus (about 1,250
nets) still cross an SRAM, where the first order had about 2,000, against
roughly 1,900 tracks by pitch (M6 over the 84 um row, and M2, M4 and M6 in
the band). The figures are in ``runs/wcob/congestion.rst``.

Rows are cut 1.08 beside and 0.54 above and below each macro. The
channels between SRAMs keep rows of about 10 um, whose endcaps are tap cells,
so every cell there is within reach of a tap.

The strip is only about a third full, and an unguided placer spreads the
top's logic over all of it. Soft placement blockages over the south corners
outside the SRAM groups keep the logic in the band, the channels and the
commit area. Everything else is left to the timing-driven placer. Two
guides were tried and dropped:

* The cells that drive each SRAM's inputs, held in a region over the
  channel that the SRAM faces, pulled all four link FIFO heads into every
  channel (up to 6.6 times the tracks at the channel mouths).
* The link FIFO heads and the write muxes, held together in a region at the
  middle of the commit area, left the route no better and cost about 30 ps,
  because the bank grants then had to reach the far groups.

Top pins
--------

============================================ ======== =========================================
pins                                         edge     place
============================================ ======== =========================================
``l<L>_rx_*``                                north    right above the partition pin they feed
``core_clk``                                 south    centre of the die (278.21)
``core_rst_n``, ``test_mode``                south    beside ``core_clk``
``home0_*``, ``credit_*``                    south    west half of the commit area
``config_rsp_*``, ``home1_*``                south    east half of the commit area
``scan_clk``, ``scan_en``                    south    east of the east SRAM group
``scan_in[39:8]``, ``scan_out[39:8]``        south    under the partition pin they join, on M7
``scan_in[7:0]``, ``scan_out[7:0]``          south    under the middle of their chain, on M7
============================================ ======== =========================================

Each lane pin stands at the x of its partition pin, 2.16 above it, so each
joins the partition by a short straight M5 wire. The scan pins are on M7,
which keeps them off the tracks of the dense M5 pins of the home ports. The
pins of the top's own chains are placed again once the chains are known,
because the layout tool times the chain wires in functional mode too.

Power
-----

The partition has M1 and M2 rails, M5 straps (0.12 wide) and M6 straps
(0.288 wide), both at a 5.4 pitch, and its M6 straps are its supply pins.
The top has the same rails and M5 straps at 5.4, M6 straps at 10.8, M7
straps (0.544) at 10.8, and an M8 and M9 mesh (1.8 wide) at 10.8. The top's
M7 straps cross the partitions and drop onto their M6 pins. The M6 to M7
and M8 to M9 vias are given a wider cut pitch than the grid generator's
default, which breaks the via spacing rule of the kit.

The SRAMs draw most of the top's current (12 mW for a data macro and 5 mW
for a meta macro, against 5.8 mW for a whole partition), all of it through
their M4 pin straps. With only the core's M5 straps over them, a 16.7 um
wide meta macro met one or two M5 straps, and the whole run of the first
grid read 3.79% of drop there. Each SRAM therefore has a grid of its own,
with M5 straps at a 2.16 pitch over its M4 pins and M6 straps at 5.4, which
hand the current to the core's M7 straps. M6 is the only layer that runs
east to west over the SRAMs, and a denser M6 costs it about 7% of its
tracks there. The M8 and M9 mesh, which carries no signals, is twice as
dense and a little wider than the first one.

The bumps stand in a checkerboard, so that each rail has a bump about
every 50 um: in the rows at y = 24 and 115 a VDD bump every 43.2 um from
x = 8.76 and a VSS bump every 43.2 um from x = 27.76, and in the row at
y = 69.5 the other way round. A bump's 16 um pad lands on every M9 strap of
its rail under it. ``scripts/bump_sources.tcl`` turns this into the feed
points of sign-off, three along the pad on each strap, and writes the
``[power.sources]`` table of the top's sign-off configuration.

Clocking
--------

``core_clk`` enters at the centre of the south edge. The register tree is
built from the clock mux beside that pin, and the partitions get a trunk of
their own. It runs north into the band under the partitions, then east and
west to one hub for each pair of partitions, midway between their
``core_clk`` pins, so that the four pins are reached over matched branches
(within 3 ps of each other). ``scan_clk`` has the same trunk beside it.

The partition's registers sit behind its own core tree, which its timing
views give as about 206 ps at the slow corner and 122 ps at the fast one.
The trunk is balanced so that the partition pins plus that latency meet the
mean arrival of the top registers that capture the partitions' outputs, by
delay buffers on the trunks (or on the register tree's root when the
partitions come late). Those skid registers hang on gated branches, some
30 ps behind the mean of all the top's registers. Balanced to the mean of
all registers, as in earlier layouts, the partitions' outputs reached them
with no hold slack, and hold repair put about 6,000 buffers on those paths.

Placement estimates read the long trunk about 60 ps slower than its routes
do, so the tree stage makes the balance on a first global route, and the
routing stage makes it again on its own global routes before any repair.
The first ECO round runs the same balance on extracted wires, where it
trims a step or two. It also looks for registers that the tree builder left
alone on a leaf a level below the rest of their branch, at the end of a
long wire. Such a leaf with one or two registers over 25 ps late gives them
up to its input net, and the empty leaf goes. A leaf with more registers is
a branch of its own and stays, and a move to another leaf would be wrong
here, because the nearest leaves near the mean belong to gated trees. The
project's clock report gives the resulting figures.

The SRAM clock pins are taken off the tree builder's macro tree. Each SRAM
gets a leaf buffer of its own beside its clock pin, fed from the net above
the nearest register leaf, so it is clocked within about 20 ps of the
registers around it.

Hold repair pads each end to a margin over zero that covers the gap
between the flow's own extraction and sign-off's, measured end by end on
routed layouts: 4 ps in the partition (the gap was at most 3.8 ps), 5 ps
at the top (at most 4.4 ps at a register), and 8 ps at the partitions'
input pins in the top (up to 7.8 ps). The layout tool would otherwise also
pad ends that meet the margin narrowly, which the hooks in ``tools/`` turn
off. Hold repair may use the kit's hold cells (HB1xp67 to HB4xp67), which
the dont-use list keeps from every other step.

Each ``rx_clk<N>`` pin is in the middle of its lane's quarter of the north
edge, and its tree stays in that column (350 ps insertion, 80 ps skew). The
placer keeps each lane in its own column without a fence: in the first
placement the capture registers, buffer entries, Gray write pointer and its
synchronizer of lane N all lie within quarter N, and the pointer flops sit
within about 2 um of their first synchronizer stage. Every bit of a Gray bus
is then far under 600 ps, and the bits of one bus spread by much less than
300 ps.

Scan
----

Every DFFHQN flop is swapped for the SDFH of the same size after the
floorplan, with SE on ``scan_en``. The flops of the reset synchronizers keep
their asynchronous reset and stay out of the chains. After a first global
placement the chains are stitched by position:

======== ============================================================
chains   flops
======== ============================================================
0 to 3   partition, lane 0 to lane 3 (rx_clk domains)
4 to 7   partition, core side, in four strips west to east
0 to 7   top, its own flops in eight strips west to east
8 to 39  the partitions' chains 0 to 7, brought out unchanged
======== ============================================================

So no chain crosses between clock trees and no lockup latches are needed.
The placement stage writes the chains in order to ``3_place.chains`` beside
the database, one line a chain with its number and then its flops from
``scan_in`` to ``scan_out``, and the top's list names the partitions' flops
under ``u_link<L>/``.

Stitched by position alone, neighbouring flops often hang on different leaf
buffers, whose arrivals differ by up to 30 ps, and most links then missed
hold at the fast corner. Once the clock tree stands, the tree stage stitches
every chain again by leaf (``flow/scan.tcl``). The flops of a chain are
grouped by the leaf buffer that clocks them, the leaves are visited from
the latest clock arrival at the fast corner to the earliest, and the flops
of one leaf are visited by position. A link then launches on a clock that
is later than or equal to the one it captures on, and only links inside one
leaf depend on the few picoseconds of that leaf's own wires. The lane
chains keep their flops. The core-side chains of the partition and the
top's own chains are cut again west to east at leaf borders, so their
lengths differ by a few percent, and each keeps its ``scan_in`` and
``scan_out`` pins and port buffers. No chain ends on the first stage of a
synchronizer. The new order goes to ``4_cts.chains``, and the top's list
takes the partitions' chains from the partition's ``4_cts.chains``. The
scan shift check traces the chains from the netlist.

Checks
------

``make check-link`` and ``make check-top`` run ``scripts/check_floorplan.tcl``
on the placed database. It checks utilization (58 % within 3 points for the
partition), pin edges and spans, ``core_clk`` and each ``rx_clk<N>`` within
1 um of their centres, partition order, orientation and spacing, the band and
SRAM channels (12 um at most), SRAM orientation and pin edges facing at least
5 um of logic, macro legality and halos, the scan swap and every chain traced
from ``scan_out`` to ``scan_in``, the routing and supply layers, and the supply
pins. ``make constraints-link`` and ``make constraints-top`` read each mode's
constraints on the placed database (the top in functional mode only, see
below), stop at any name or pattern that matches nothing, and then at any
port or endpoint that the constraints leave untimed, other than the
asynchronous resets that only ``set_max_delay`` bounds. ``make check-cases``
runs both checks on the bad inputs in ``tests/cases/`` (a small layout that
breaks the floorplan rules, and two constraint files) and fails if either
check passes one of them.

The top's shift mode is not checked yet. The partition's timing model is
written from its functional constraints, so in shift mode at the top its
pins have no scan clock and over a thousand endpoints read as untimed. A
model written from constraints that carry both the functional clocks and
``scan_clk`` will close this.
