Cuphea-WCOB releases
====================

Release 1.2
-----------

Release 1.2 adds the ``GAP_LIMIT`` register, which sets after how many
cycles an open gap is reported, and reads ``32'h5743_0002`` from
``IDENT``. It is made as a functional ECO on the routed top of release 1.1
(the ECO page), so the partitions, the floorplan, the clock tree and all
but 114 of the top's placed cells are those of release 1.1. It is not
released yet: the whole run from a clean checkout and the release bars
have still to run, and its commit will be the one that records them.

What changed
~~~~~~~~~~~~

- The register block holds the limit minus one in ten new scan flops and
  answers at address 0x05. ``IDENT`` reads revision 2.
- Each gap timer sets its bit when it holds the limit minus one or more,
  and restarts there. With the limit at its reset value of 1,024 this is
  exactly release 1.1's behaviour.
- The change is kept as patches of the RTL and the testbench in ``eco/``,
  which make applies to a copy. The ECO's stages are ``eco/eco.mk``,
  ``flow/eco_patch.py`` and ``flow/wcob_eco1/``. The ECO has its own
  sign-off configuration, ``signoff/wcob_eco1.toml``, with the top's locked
  limits, a ``[frozen]`` table and the targets below.
- The bench checks the new register and the timers from the ports in the
  config and gap runs (the verification page).
- The project's reports and the hand-off take the top's folder from
  ``TOP_RESULTS``, and ``make signoff`` runs them on the ECO.
- Sender rules 4 and 5 gain a time-out for configuration requests. A
  request lost on its link gets no response, and under the earlier rules
  the restart handshake waited for it for ever, at every core reset. The
  block now states a response time of 32 core cycles from the last lane
  word of the pad after a request, not counting cycles in which the fabric
  holds back a response that the block offers, and the sender gives a
  request up after it and sends the next restart and read. Responses are
  told apart by tag. The hardware is unchanged, so the rules hold for
  release 1.1 as well, and ``make check-handshake`` runs on both releases'
  RTL.

What did not change
~~~~~~~~~~~~~~~~~~~

The partition, its layout and its views, the constraints, the floorplan,
the power grid, the clock tree and the locked limits are those of release
1.1, and so are the released RTL, testbench and layout scripts. The top's
LEF read back equal to release 1.1's.

Results so far
~~~~~~~~~~~~~~

These come from the ECO runs in a working build on release 1.1's
databases (runs/wcob_eco1/eco.rst, layout E5 with the flow of commit
ee8f710), and from the ECO's sign-off run of commit 7d3edc3 on that
layout. They are not yet those of a whole run from a clean checkout.

=========================================== ================= ========================
target (top)                                release 1.1       release 1.2, ECO E5
=========================================== ================= ========================
start cells moved                                             0
start cells removed, filler apart                             114, the swept dead logic
                                                              (target 0, see below)
cells added, at most 800                                      569 (the patch's own)
nets rerouted, at most 3,561 (5%)                             2,464
setup at SS, func, at least +41.2 ps        +43.9 ps          +45.0 ps
core_clk skew and insertion through the     45.2 ps, 459.3 ps 45.2 ps, 459.3 ps
hierarchy at SS, at most 60 and 595 ps
top LEF, partition views                                      unchanged
=========================================== ================= ========================

The ECO's sign-off run on E5 passed every check of the design, 29 in all,
and failed ``levels`` and ``record`` only because the working build held
no sign-off run of the partition and ``runs/signoff.csv`` no row for the
ECO. With the partition's run made in the same build, ``levels`` passed
(runs/wcob_eco1/signoff.rst). The workload draws 144.03 mW, of which
28.88 mW is the top's own, against release 1.1's 143.99 and 28.83 mW.

The target of no removed start cell cannot hold beside the sweep of dead
gates that the ECO asks for: the 114 cells are the old logic of the changed
cones, left without loads by the patch. They are listed as exceptions of
the frozen check, and the count is recorded without a bound.

What was not run
~~~~~~~~~~~~~~~~

- The whole run ``make signoff SIGNOFF_ARGS=--record`` from a clean
  checkout, which rebuilds release 1.1's top and then the ECO, and the
  release bars on its databases.
- The bench on the ECO's netlists outside the sign-off command's own
  gate-level runs.
- The protocol models are run by ``make model`` outside CI and outside
  ``make signoff``. They passed on the commit that added the time-out.

How each release is rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== =====================================================================
release     rebuild
=========== =====================================================================
1.0         ``make signoff`` in a checkout of commit 0c08c06
1.1         ``make signoff`` in a checkout of commit c1101cd (the flow of d9dc54a)
1.2         ``make signoff`` in a checkout of the commit that records it: it builds
            release 1.1's top with the unchanged scripts, then the ECO on it
=========== =====================================================================

Release 1.1
-----------

Release 1.1 gives back part of the cells and setup margin that the top's
layout spent in release 1.0 without a functional reason, and brings the
top's clock skew and its shift-mode hold cells well inside their targets.
Its commit is the one that completes this section. Only the top's layout
flow changed. The RTL, the testbench, the constraints, the locked limits
and the partition's layout are those of release 1.0, and release 1.0
stays buildable from commit 0c08c06.

What changed
~~~~~~~~~~~~

- Timing-driven global placement runs its repair for estimates only and
  keeps none of it. Design repair then buffers the finished placement once,
  and timing repair follows. Placement estimates use wire values averaged
  over the routed layer mix (24.0 ohm and 0.1745 fF a micron).
- ``scan_en`` and the 55 word selects of 200 to 400 loads get planned
  buffer trees, built by a flow script that finds the loads by query and
  places the drivers by region. Each clock gate's scan enable goes to the
  nearest ``scan_en`` leaf.
- The clock tree stage blocks the four SRAM channels while it builds the
  trees and bounds skew at 25 ps, so no branch or leaf stands in a channel.
- One buffer beside the clock mux drives its scan inputs and the
  ``scan_clk`` trunk. In release 1.0 the two mux arcs took the edge 97 and
  172 ps apart, which caused 431 shift-mode hold cells.
- The first ECO round repairs setup to 30 ps on extracted wires, and the
  last one checks shift-mode hold across the partition pins.
- Sizing prices register clock power.
- The clock report gives the worst leaf input slew of each tree and counts
  each SRAM clock pin once. The cell report has a class for the planned
  trees.
- The sign-off configuration of the top holds the targets of this release
  as goals. Skew, insertion and setup are bounded. The cell and power
  targets were missed and are recorded without a bound.

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

One ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit
d9dc54a, with an empty build folder and eight threads for every layout
stage, built both levels from RTL to GDS, gave SIGNOFF PASS on both, passed
every project report and check and built the hand-off views with their
read-back (3 h 18 min, ``runs/wcob/signoff7.rst``). Its top came out the
same as the trial layout P34 and its partition the same as release 1.0.
The release bars were then run on those databases from a checkout of
commit c1101cd, which adds the whole run's ``runs/signoff.csv`` and
changes nothing else (``runs/release_1_1.rst``).

============ ============================ ===================================
level        whole run of d9dc54a         release bars, same databases
============ ============================ ===================================
wcob_link    SIGNOFF PASS, 27 checks      SIGNOFF PASS, 28 checks, 13 min
wcob         SIGNOFF PASS, 29 checks      SIGNOFF PASS, 30 checks, 2 h 30 min
============ ============================ ===================================

Nothing stood on the pending lists, and the release run's figures came out
the same as those of the whole run.

Results
~~~~~~~

======================================== ================== ==================
figure (top)                             release 1.0        release 1.1
======================================== ================== ==================
core_clk setup at SS (941 ps, 5% OCV)    +41.2 ps           +43.9 ps
hold at FF, worst of both modes          +4.7 ps            +5.0 ps
flat timing, setup at SS and hold at FF  +40.7 ps, +3.8 ps  +41.7 ps, +3.8 ps
core_clk insertion and skew through      518.3 ps, 83.4 ps  459.3 ps, 45.2 ps
the hierarchy, SS
hold cells, of them from shift mode      667, 431           1,249, 3
placed cells                             71,615             67,126
placed cells of the block                133,071            128,582
power on the workload                    143.36 mW          143.99 mW
top's own power                          28.29 mW           28.83 mW
static IR drop, VDD                      1.85%              1.86%
======================================== ================== ==================

The partition's figures did not change. The sign-off figures are those of
``runs/signoff.csv``, and the others come from the project's reports of
the whole run, copied under ``runs/reports/``. Flat setup is the one
exception: the whole run's report read +34.3 ps, because its flat read
counted the port budgets from the mean of every register through the
hierarchy. Counted from the top's own registers, as at sign-off, the same
databases read +41.7 ps (runs/wcob/release_1_1_findings.rst). Release
1.0's +40.7 ps was read the old way.

Targets missed
~~~~~~~~~~~~~~

Each was missed after more than three attempts, which
``runs/wcob/repair_rework.rst`` records.

- Cells. The top holds 67,126 placed cells against the target of 60,500
  (best trial 65,843). Design repair still buffers about 4,500 long wires
  between the SRAM row, the commit area and the partitions, and the route
  stage's setup repair on global-route estimates adds 1,082 hold cells on
  the partitions' outputs. A hold margin of -100 ps on that repair did not
  stop it.
- Power. The top draws 28.83 mW of its own against release 1.0's 28.29 mW
  (best trial 28.37 mW), and 143.99 mW in all against 143.36 mW. Setup
  repair sizes registers up where buffers stood (0.84 mW more), and the
  clock leaves outside the SRAM channels have longer wires into them
  (0.27 mW more). Logic and buffers draw 0.57 mW less.

Other open items
~~~~~~~~~~~~~~~~

- The top holds 1,249 hold cells against release 1.0's 667, 1,082 of
  them from the route stage's setup repair (above).
- Flat setup at SS is +41.7 ps, 2.2 ps below the top's own sign-off
  figure on the same path from ``home1_ready``, because the layout tool
  counts the delay of the two clock inputs of the ``core_clk`` mux that
  switch together. Flat hold across the partition pins fell from +24.1 to
  +21.2 ps. Both stay positive (runs/wcob/release_1_1_findings.rst).
- The SRAMs have only a typical timing view, timed at every corner with a
  10% derate, and their power is an estimate.
- The block holds 128,582 placed cells against the requirements' estimate
  of about 122,000.
- The mutants that survive are those of release 1.0, for the same reasons.

What was not run
~~~~~~~~~~~~~~~~

- The DRC deck ran on 168 of the top's 840 windows and 36 of the
  partition's 56, as the sign-off command draws them. The SRAMs are black
  boxes in DRC and LVS, and LVS traced metal and vias to the cells' pins.
- Power comes from a zero-delay run of the workload, so glitch power is
  left out.
- The two protocol models (``make model``) were not run for this release.
- The clock report's skew on P34 (47.7 ps) and on the whole run (45.2 ps)
  differ by extraction: P34's was read on the layout tool's own, the whole
  run's on the sign-off run's. The same databases give both
  (runs/wcob/release_1_1_findings.rst).
- The hand-off views are those that the whole run of d9dc54a built and
  read back, and the project's reports were not run again for the release
  commit.

Release 1.0
-----------

Release 1.0 is the first hand-off of Cuphea-WCOB to chip integration, and
its commit is 0c08c06, which added its notes. It
holds the RTL of both levels, the testbench and its checks, the constraints
of both modes, the layout flow of the partition ``wcob_link`` and the top
``wcob`` from synthesis to GDS, and the targets that build the hand-off
views. The layout is that of commit ac6af92. The commits after it change
records, documents and comments, and add two analysis reports that judge
nothing.

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

One ``make signoff`` in a clean checkout of commit ac6af92, with an empty
build folder and eight threads for every layout stage, built both levels
from RTL to GDS, gave SIGNOFF PASS on both, passed every project report and
check and built the hand-off views (3 h 19 min, ``runs/wcob/signoff6.rst``).
The release bars were then run on those same databases from a checkout of
commit fbdaddd, whose flow, constraints, RTL and testbench are those of
ac6af92: ``signoff run signoff/wcob_link.toml --release`` and
``signoff run signoff/wcob.toml --release`` (``runs/release.rst``).

============ ============================ ===================================
level        whole run of ac6af92         release bars, same databases
============ ============================ ===================================
wcob_link    SIGNOFF PASS, 27 checks      SIGNOFF PASS, 28 checks, 12 min
wcob         SIGNOFF PASS, 29 checks      SIGNOFF PASS, 30 checks, 2 h 44 min
============ ============================ ===================================

At a release nothing may stand on the pending lists. ``signoff/pending``
is empty, and the testbench has no pending list. The release run also
compares its figures with ``runs/signoff.csv``, which the whole run wrote,
and every figure came out the same. The whole run's record check read
"not compared", because that run wrote the file, and the release adds it.

Results
~~~~~~~

============================================ ================================ ================================
figure                                       ``wcob_link``                    ``wcob``
============================================ ================================ ================================
core_clk setup at SS (941 ps, 5% OCV)        +63.0 ps                         +41.2 ps
hold at FF, worst of both modes              +3.8 ps                          +4.7 ps
flat timing through the hierarchy                                             +40.7 ps setup at SS,
                                                                              +3.8 ps hold at FF
core_clk insertion and skew, hierarchy, SS                                    518.3 ps, 83.4 ps
throughput, all home ports ready             1,167 stores per 1,000 cycles
Gray bus, worst bit and worst spread                                          149.8 ps, 30.4 ps (32 buses)
lane-to-core latency                         5.36 ns worst, against 10.73 ns
power on the workload                        5.70 mW                          143.4 mW
static IR drop                               0.25%                            1.85% VDD, 1.40% VSS
outline                                      5,089 um2                        77,971 um2 (556.4 x 140.1 um)
placed cells                                 15,364                           71,615, 133,071 for the block
============================================ ================================ ================================

The sign-off figures are those of ``runs/signoff.csv``. The flat timing,
clock, Gray-bus and latency figures come from the project's reports of the
whole run of ac6af92, copied under ``runs/reports/``.

Open items
~~~~~~~~~~

None of these fails a check of the sign-off command or of the project.

- Shift mode adds 431 of the top's 667 hold cells, on paths from the
  partitions into the top's registers, because the ``scan_clk`` trunk is not
  balanced on its own.
- The block holds 133,071 placed cells against the requirements' estimate
  of about 122,000, and synthesis gives 13,365 cells for a partition and
  46,260 for the top, against about 26,000 and 18,000. The specification
  explains the difference (``runs/cells.rst``).
- The SRAMs have only a typical timing view. Every path into or out of them
  is timed at every corner with a 10% derate, and their power is an
  estimate.
- Two mutants survive at each level (link 18 and 105, top 94 and 106).
  The verification plan explains why no port can show them, and the
  decoder proof shows top 106 equivalent. At a release the partition's own
  bench does not count, so link mutant 92 survives there too and the
  partition's control figure is 18 of 20 (90%, against 70%).
- Setup at SS is set by the top's register-to-register paths, whose data
  delay is 818 to 840 ps. Buffers that the repair inside timing-driven
  global placement added take 126 to 196 ps of it. Why the figure fell from
  +66.3 ps on the layout of commit 9cd2ce7 could not be traced, because
  that database is gone (``runs/wcob/timing_paths.rst``).
- One leaf buffer in the channel between bank 2's SRAMs sets the latest
  ``core_clk`` arrival, and without its 14 registers the skew through the
  hierarchy would be 50.8 ps instead of 83.4 ps.
- 16,944 of the top's 22,564 repair cells come from the repair inside
  timing-driven global placement, which keeps its buffers.
- The clock report counts the eight SRAM clock pins twice in the top's
  count of sinks (15,019 against 15,011 pins). Its minimum, maximum and
  skew are unaffected, and the script was left as it is.

What was not run
~~~~~~~~~~~~~~~~

- The DRC deck ran on a sample of windows, as the sign-off command draws
  them (36 of 56 in the partition, 168 of 840 at the top). The SRAMs are
  black boxes in DRC and LVS, and the kit has no LVS deck, so LVS traced
  metal and vias to the cells' pins and extracted no device.
- The final netlists were compared with the RTL and with synthesis with
  ``scan_en`` low. In the partition's comparison with the RTL, 35 of
  16,466 compare points in the lane CRCs rest on 20,000 random cycles
  rather than on a proof. The scan chains are flushed by the project's own
  shift check on the final netlists.
- Power comes from a zero-delay run of the workload, so glitch power is
  left out.
- The two protocol models (``make model``) run outside CI and were not run
  for this release.
- The hand-off views were built by the whole run of ac6af92 and were not
  built again for the release commit.
