Runs
====

One line per run that reached a stage. Slack figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the locked uncertainty. Before the clock
tree they use estimated wires and ideal clocks, so hold is not judged there.
Area is the placed cell area with the utilization of the free core.

=== ========= ================== ============ ========= ======== ======== ====== ================= ==============================
run level     stage reached      core_clk WNS TNS (ps)  hold     overflow DRC    area              made from
=== ========= ================== ============ ========= ======== ======== ====== ================= ==============================
T1  wcob_link synthesis, depth 4 met          0         n/a      n/a      n/a    11,390 cells      trial RTL, queue depth 4
T2  wcob_link global placement   +42.9 ps     0         n/a      n/a      n/a    2,823 um2, 59.7 % commit cb3bcc5
T3  wcob      global placement   -1,576 ps    not kept  n/a      n/a      n/a    not kept          trial floorplan, no regions
T4  wcob      global placement   -186.6 ps    -4,777    n/a      n/a      n/a    not kept          soft blockages in the corners
T5  wcob      global placement   -30.0 ps     -1,094    n/a      n/a      n/a    not kept          crossbar regions
T6  wcob      global placement   +58.7 ps     0         n/a      n/a      n/a    46,149 um2, 62 %  commit cb3bcc5
L1  wcob_link clock tree         +33.8 ps     0         +7.1 ps  n/a      n/a    not kept          commit 28d2ff0
L2  wcob_link global route       +33.7 ps     0         +6.6 ps  none     n/a    not kept          commit 28d2ff0
L3  wcob_link detailed route     +56.1 ps     0         +6.8 ps  none     0      3,257 um2, 69.3 % commit 28d2ff0
L4  wcob_link sign-off, PASS     +65.9 ps     0         +6.1 ps  none     0      3,257 um2, 69.3 % commit 72da747
P1  wcob      clock tree         +20.6 ps     0         +6.0 ps  n/a      n/a    not kept          commit f54b1d6
P2  wcob      global route       -338.4 ps    -34,486   -52.0 ps 21,500   n/a    not kept          commit f54b1d6
P3  wcob      detailed route     -134.2 ps    -2,504    -20.0 ps n/a      62,700 not kept          commit f54b1d6
P4  wcob      ECO, final         -97.7 ps     -2,639    +8.6 ps  n/a      69,228 95,068 cells      commit f54b1d6
P5  wcob      sign-off, FAIL     not timed    not timed n/a      n/a      69,228 95,068 cells      commit f54b1d6
P6  wcob      global route       -0.6 ps      -0.6      -61.9 ps 26 edges n/a    not kept          commit 72da747, new SRAM order
P7  wcob      detailed route     +32.7 ps     0         -26.2 ps n/a      0      not kept          commit 72da747
P8  wcob      ECO, final         +32.6 ps     0         +16.6 ps n/a      0      93,876 cells      commit 72da747
P9  wcob      sign-off, open     +43.6 ps     0         -3.6 ps  n/a      0      93,876 cells      commit 72da747, IR 3.79 %
L5  wcob_link sign-off, PASS     +65.9 ps     0         +6.1 ps  none     0      3,257 um2, 69.3 % commit a46caea, rebuilt
P10 wcob      clock tree         +33.0 ps     0         +4.9 ps  n/a      n/a    not kept          commit f6c8f83, port rows
P11 wcob      global route       +8.3 ps      0         -14.5 ps 38 cells n/a    not kept          commit f6c8f83
P12 wcob      detailed route     +52.6 ps     0         -12.0 ps n/a      0      not kept          commit f6c8f83
P13 wcob      ECO, final         +52.5 ps     0         +12.6 ps n/a      0      48,203 um2, 64 %  commit f6c8f83
P14 wcob      sign-off, stopped  +66.3 ps     0         +4.0 ps  n/a      0      48,203 um2, 64 %  commit f6c8f83, IR 1.86 %
P15 wcob      ECO, final         +52.4 ps     0         +15.0 ps n/a      0      48,203 um2, 64 %  commit dc9cb9f, late sinks
P16 wcob      sign-off, FAIL     +66.3 ps     0         +7.2 ps  n/a      0      48,203 um2, 64 %  commit dc9cb9f, equiv fails
P17 wcob      ECO, final         +52.5 ps     0         +13.2 ps n/a      0      48,203 um2, 64 %  commit 9cd2ce7
P18 wcob      sign-off, no audit +66.3 ps     0         +4.8 ps  n/a      0      48,203 um2, 64 %  commit 9cd2ce7, IR 1.86 %
L6  wcob_link sign-off, record    +76.5 ps     0         +6.9 ps  none     0      3,012 um2, 64 %   commit 2fdcba3, chains by leaf
P19 wcob      ECO, final         +49.8 ps     0         +13.6 ps n/a      0      46,492 um2, 62 %  after 2fdcba3, 8 ps margin
P20 wcob      sign-off, stopped  not timed    not timed n/a      n/a      0      46,492 um2, 62 %  after 2fdcba3, equiv fails
P21 wcob      ECO, final         +49.6 ps     0         +13.1 ps n/a      0      46,467 um2, 62 %  after 2fdcba3, 4 ps margin
L7  wcob_link sign-off, PASS     +63.0 ps     0         +3.8 ps  none     0      2,993 um2, 64 %   commit 08f60fc, clean checkout
P22 wcob      ECO, final         +32.0 ps     0         +4.5 ps  n/a      0      46,087 um2, 61 %  commit 08f60fc, clean checkout
P23 wcob      sign-off, stopped  not timed    not timed n/a      n/a      0      46,087 um2, 61 %  commit 08f60fc, one slew miss
L8  wcob_link sign-off, PASS     +63.0 ps     0         +3.8 ps  none     0      2,993 um2, 64 %   commit ac6af92, clean checkout
P24 wcob      ECO, final         +29.3 ps     0         +5.2 ps  n/a      0      46,099 um2, 61 %  commit ac6af92, clean checkout
P25 wcob      sign-off, PASS     +41.2 ps     0         +4.7 ps  n/a      0      46,099 um2, 61 %  commit ac6af92, clean checkout
L9  wcob_link release, PASS      +63.0 ps     0         +3.8 ps  none     0      2,993 um2, 64 %   layout of L8, commit fbdaddd
P26 wcob      release, PASS      +41.2 ps     0         +4.7 ps  n/a      0      46,099 um2, 61 %  layout of P25, commit fbdaddd
P27 wcob      sign-off, partial  +58.5 ps     0         +4.3 ps  n/a      0      65,843 cells      after 0c08c06, planned trees
P28 wcob      sign-off, partial  +38.9 ps     0         +5.1 ps  n/a      0      66,706 cells      after 0c08c06, ECO margin
P29 wcob      ECO, final         +39.7 ps     0         +5.2 ps  n/a      0      66,080 cells      after 0c08c06, tree repeaters
P30 wcob      ECO, final         +38.0 ps     0         +5.2 ps  n/a      0      66,564 cells      after 0c08c06, no SDFHx4
P31 wcob      ECO, final         +43.2 ps     0         +5.4 ps  n/a      0      65,885 cells      after 0c08c06, leaves only
P32 wcob      ECO, final         +37.4 ps     0         +5.0 ps  n/a      0      66,362 cells      after 0c08c06, skew bound
P33 wcob      sign-off, partial  +44.8 ps     0         +4.9 ps  n/a      0      67,100 cells      after 0c08c06, channels blocked
P34 wcob      sign-off, partial  +43.9 ps     0         +5.0 ps  n/a      0      67,126 cells      flow of 6c7adab, gates' enables
L10 wcob_link sign-off, PASS     +63.0 ps     0         +3.8 ps  none     0      2,993 um2, 64 %   commit d9dc54a, clean checkout
P35 wcob      ECO, final         +37.5 ps     0         +6.0 ps  n/a      0      67,126 cells      commit d9dc54a, clean checkout
P36 wcob      sign-off, PASS     +43.9 ps     0         +5.0 ps  n/a      0      67,126 cells      commit d9dc54a, clean checkout
L11 wcob_link release, PASS      +63.0 ps     0         +3.8 ps  none     0      2,993 um2, 64 %   layout of L10, commit c1101cd
P37 wcob      release, PASS      +43.9 ps     0         +5.0 ps  n/a      0      67,126 cells      layout of P36, commit c1101cd
E1  wcob_eco1 ECO, patched        -274.7 ps    -30,529   +6.0 ps  n/a      n/a    +957 cells        first RTL patch, stopped
E2  wcob_eco1 ECO, final         +37.5 ps     0         +6.0 ps  n/a      0      +560, -51 cells   limit minus one, equiv fails
E3  wcob_eco1 ECO, final         not kept     not kept  not kept n/a      0      +569, -91 cells   biases by bus, equiv fails
E4  wcob_eco1 sign-off, stopped  +37.5 ps     0         +6.0 ps  n/a      0      +569, -114 cells  matches proved, slew fails
E5  wcob_eco1 ECO, final         +36.0 ps     0         +6.0 ps  n/a      0      +569, -114 cells  flow of commit ee8f710
E6  wcob_eco1 sign-off, FAIL      +45.0 ps     0         +5.0 ps  n/a      0      67,581 cells      layout of E5, commit 7d3edc3
=== ========= ================== ============ ========= ======== ======== ====== ================= ==============================

Hold is the worst of SS and FF. Overflow is the global route's, in tracks.
The rx clocks keep over 690 ps of setup slack in every run. The records in
``trial/``, ``wcob_link/`` and ``wcob/`` explain the runs that decided
something. Runs P2 to P5 use the flow's own extraction; the sign-off command
could not time the top's unfinished route. P6 to P9 follow the new SRAM order
of runs/wcob/congestion.rst, and P9 is the whole top sign-off run, whose
hold figure is shift mode at FF.

L5 is the partition's whole run on its layout rebuilt from a clean folder,
which came out the same as L4's. P10 to P15 add the lane port rows, the
SRAM grid, the bump feed points and the partition clock balance on routed
wires (runs/wcob/signoff3.rst). P11's overflow is counted in congested
global-route cells, each over by one track. P14 was stopped during its
timing audit, and its hold figure is shift mode at FF. P15 adds the move of
two late clock sinks, which broke both registers in P16
(runs/wcob/signoff4.rst). P17 moves them up their own tree instead, and P18
is every check of the sign-off command but the timing audit on that layout
(runs/wcob/signoff5.rst).

L6 to P25 follow the hold rework (runs/wcob_link/clock_tree.rst,
runs/wcob/clock_tree.rst). L6 is a whole partition run that failed only
its record of the changed figures. P19 to P21 were built from the working
tree after commit 2fdcba3 with the tree stage's balance on global routes.
P19 padded hold to 8 ps everywhere, and its sign-off run (P20) was stopped
after equivalence failed on 120 registers, because the new chain order had
moved a repair buffer that also fed logic. P21 padded to 4 ps and showed
the layout tool's own padding of narrow ends. L7 to P23 come from the
whole sign-off run of commit 08f60fc from a clean checkout, which was
stopped during the top's sign-off once the flow's own report showed a
scan enable pin over the slew limit. L8 to P25 are the whole run of commit
ac6af92 from a clean checkout, whose partition came out the same as that
of 08f60fc (runs/wcob/signoff6.rst). Flow figures of P19 to P24 are the
flow's own extraction, and their area is the layout tool's rounded
utilization.

L9 and P26 are the release bars (``signoff run --release``) on the
databases of L8 and P25, from a checkout of commit fbdaddd, whose flow,
constraints, RTL and testbench are those of ac6af92 (runs/release.rst).

P27 to P34 follow the repair, fanout and clock rework after release 1.0
(runs/wcob/repair_rework.rst). Each was built from the floorplan of the
same flow, with the partition of L8. Sign-off, partial, is ``signoff run
--only slack,electrical,power,size,placement,goals``, whose setup and hold
figures are sign-off's. The other rows give the flow's own extraction, and
their area is the top's placed cells without taps, filler, SRAMs and
partitions.

L10 to P36 are the whole run of commit d9dc54a from a clean checkout, the
sign-off run of release 1.1 (runs/wcob/signoff7.rst). Its flow is that of
commit 6c7adab, and its top came out the same as P34 and its partition the
same as L8.

L11 and P37 are the release bars of release 1.1 on the databases of L10
and P36, from a checkout of commit c1101cd, which adds the whole run's
``runs/signoff.csv`` to d9dc54a (runs/release_1_1.rst).

E1 to E5 are the ECO of release 1.2 on the databases of L10 and P35
(runs/wcob_eco1/eco.rst). Their area column gives the cells that the ECO
added and the start cells that it removed. Their slack figures are the
flow's own extraction; E4 is the ECO's first whole sign-off run, stopped
after about 20 minutes once its parasitics and electrical checks had
failed. E6 is the ECO's whole sign-off run on E5, which passed every
check of the design and failed only ``levels`` and ``record``, because the
working build held no sign-off run of the partition and
``runs/signoff.csv`` no row for the ECO (runs/wcob_eco1/signoff.rst).
