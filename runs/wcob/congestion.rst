Top routing congestion at the SRAM groups
=========================================

The top's global route overflowed by about 21,500 tracks, and detailed
routing left some 69,000 violations (see ``routing.rst`` and
``signoff.rst``). The hot spots were at the inner edge of each SRAM group,
around the inner data macro and the band above it.

Cause
-----

Over an SRAM only M5 to M7 are open, and only M6 runs east to west. The
partitions block M1 to M6 over their whole outline. So a wire between the
commit area and a bank beyond the nearest macro must cross that macro on M6
or pass through the 12 um band. In the old group order (data a, meta a over
meta b, data b, with the data macros facing channels) every wire of both
banks of a group crossed the inner data macro, together with the far link's
store bus.

We counted the nets whose pins lie on both sides of a vertical line, on the
placed netlist:

================================== ========= =========
line                               old order new order
================================== ========= =========
x = 165.3, over the inner data     1,950     1,245
macro (west group)
x = 391.9, over the inner data     2,286     1,315
macro (east group)
x = 198.6 and 358.6, commit area   1,978 and 2,234 and
edges                              2,036     2,345
================================== ========= =========

By pitch, a line over the SRAM row has about 1,900 tracks east to west (M6
over the 84 um row, and M2, M4 and M6 in the band), less the grid straps.
The commit area edges are now in the open, with every layer from M2 to M7.

The crossbar at the centre
--------------------------

The first idea was to hold the four link FIFOs and all four write muxes
together at the middle, so that one write word per bank leaves the middle.
Counted per side, that is 2 x 330 write nets, 2 x 320 read nets and 335 to
670 store nets, or 1,640 to 1,970. The old placement already had about
2,000 a side, and the 2,900 tracks of the first diagnosis are the two sides
together. The idea could not close the route on its own.

We tried it anyway, at global route on the placed database:

* Old order, a fence of 44 um at the middle holding the FIFOs and the whole
  fan-in of the SRAM inputs (10,458 cells): the crossing counts rose to
  2,311 and 2,259, because the output buffer was pushed out of the middle,
  and the peak rose to 398 % near (255.4, 98.0), where the store buses meet
  the fence under the partitions.
* New order, a 42 um region holding the FIFO heads and the write data muxes
  (5,309 cells): the route was as clean as without it, but the slack with
  routed estimates fell from -45.8 to -74.5 ps. The bank grants then run
  from the middle to the far data macros.

Neither is kept.

Fix
---

Each group now reads (west group, west to east)

::

  data 0 (MY) | 12 | meta 0 (R0) | data 1 (MY) | 12 | meta 1 (R0) | commit area

and the east group is its mirror image. The inner data macro faces the
commit area across its own channel and its meta macro, so its 520 nets end
at the group's inner edge. Each bank's data and meta macro still face one
channel. The first route of this order showed 5 router markers between the
blockages of meta 0 and data 1 (and data 2 and meta 3), which stood 0.02 um
apart after snapping. They now keep a gap of 0.216.

With the route free of overflow, the route stage repairs setup on the
routed estimates again before detailed routing. It had been left out
because repair on detoured nets built paths of over 3 ns. The longest
paths are now the write paths from a link FIFO head to the bank at the far
end of the die (``link[3].u_fifo.entry0`` to ``bank[0].u_data.u_ram``).

Results
-------

``core_clk`` at the slow corner for setup and the worse corner for hold, in
ps. The old figures are those of the layout that went to the first sign-off.

=============================== ==================== ====================
figure                          old order            new order
=============================== ==================== ====================
setup WNS after placement       +49.1                +46.7
setup WNS, hold after the tree  +20.6, +6.0          +43.4, +0.7
global route overflow           19 % of the die      26 gcell edges over
                                over, peak 154 %     the adjusted
                                                     capacity, all with
                                                     free tracks
setup WNS (TNS), hold at global -243.2 (-15,056),    -111.7 (-1,020),
route                           -100.2               -61.9
the same after repair           no repair            -0.6 (-0.6), -48.9
router violations, first pass   138,516              9,262
router violations at the end    62,700 (time limit)  0 (1 min 10 s)
setup WNS, hold when routed     -134.2, -32.3        +32.7, -26.2
setup WNS, hold after the ECO   -97.7, +8.6          +32.6, +16.6
router violations after the ECO 69,228               0
=============================== ==================== ====================

From the new global route:

::

  [INFO GRT-9010] 26 gcell edges exceed the adjusted capacity by 26 tracks;
  all have free tracks.

The hold figures at global route are pessimistic in both orders. The
estimates put the partition pins about 40 ps earlier and the top's registers
about 30 ps later than after the tree, so partition-to-top paths read short.
On extracted wires the ECO closes hold.

Sign-off
--------

``signoff run signoff/wcob.toml --only routing,drc,lvs`` on the new layout
(``build/signoff/top_route``):

======== ================================ =================================
check    items                            the one failing item
======== ================================ =================================
routing  6 of 7 passed, no violations     the pending row ``wcob:routing``
drc      3 of 4 passed                    the pending row ``wcob:drc``
lvs      7 of 8 passed                    the pending row ``wcob:lvs``
======== ================================ =================================

Each check fails only because ``signoff/pending`` still excuses it, and the
run asks for those three rows to be removed. The deck ran on 157 of the
die's 784 windows. 106,607 markers fall in the 15 rules that stock blocks
break too, which are not judged.

Open points
-----------

* ``final.limits.txt`` lists slew on ``test_mode`` of up to 816 ps at
  ``u_link3/test_mode`` against 320. That net is held by case analysis in
  functional mode, and repair left it as it was. It was not compared with
  the old layout.
* Only routing, drc and lvs were run at sign-off on this layout. Timing,
  power and IR drop were not, and the rows of ``signoff/pending`` for
  parasitics, slack and the other timing checks still describe the old
  route.
