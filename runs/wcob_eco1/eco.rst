Release 1.2 ECO on release 1.1's routed top
============================================

These runs made the ``GAP_LIMIT`` change as a functional ECO on the routed
top of release 1.1 (doc/eco.rst). The start database is that of the whole
run of commit d9dc54a (runs/wcob/signoff7.rst), copied into the working
build folder; the partition is that run's too. Every stage ran with eight
threads. The rows are E1 to E5 of runs/runs.rst. E5's layout was built with
the flow of commit ee8f710.

The patch
---------

The patched RTL synthesizes to 48,841 cells against 46,272 for release 1.1,
but the difference says little about the change: the flat synthesis
restructures logic far from it. The patch script compares the two netlists
register by register and gives the change's own size:

====================================================== ========
``flow/eco_patch.py``, ``build/wcob_eco1/patch.rpt``     count
====================================================== ========
changed endpoints (register inputs)                       198
new registers (``gap_last``)                              10
gates copied from the new netlist                         521
inverters on reused nets                                  38
endpoints that keep their old logic under one new gate   169
nets reused from the routed netlist                       84
matches proved by SAT, refuted                            415, 5
cells of the patch, registers included                    569
====================================================== ========

The changed endpoints are the ten bits of each of the sixteen gap timers,
the sixteen ``GAP_STATUS`` bits, and bits 0 to 10 of the response head and
second entry (``config_rsp_data``, ``second``). Each timer bit keeps its old
next state under one AND with "no set", so the incrementers stay.

Results
-------

Flow figures are the layout tool's extraction of ``6_eco.odb``. Sign-off
figures are from ``signoff run signoff/wcob_eco1.toml --only
parasitics,electrical,frozen,equiv,slack,placement`` on E5's final layout.
Release 1.1's figures are those of its whole run (P35, P36).

=============================================== ================= =================
figure                                          release 1.1       release 1.2 (E5)
=============================================== ================= =================
cells added                                                       569
start cells removed (swept), moved, resized                       114, 0, 15
nets rerouted (of 71,223 signal nets)                             2,464 (3.5%)
setup at SS, flow                               +37.5 ps          +36.0 ps
setup at SS, sign-off                           +43.9 ps          +45.0 ps
hold, flow (FF) and sign-off                    +6.0 ps, +5.0 ps  +6.0 ps, +5.0 ps
core_clk registers at SS, flow                  401.4 to 446.9 ps 401.5 to 446.9 ps
partition pins at SS, flow                      1.5 ps apart      1.4 ps apart
=============================================== ================= =================

The frozen check passes with its exceptions:

::

  PASS  frozen       7 of 7 items passed, 304 s
          note: placement: frozen.except allows 114 changes
          note: clock_tree: frozen.except allows 10 changes
  PASS  equiv        6 of 6 items passed, 181 s
  PASS  electrical   13 of 13 items passed, 689 s
  PASS  parasitics   3 of 3 items passed, 695 s
  PASS  slack        42 of 42 items passed, 696 s
  figures: setup_slack_ns=0.045037 hold_slack_ns=0.005025

The ten new flops hang on ``clknet_leaf_49__017885_``, 2.1 um from their
centre, which had 24 sinks where the fullest leaf has 51. They join the
chain at the link into ``u_tracker.source[0].gap_timer[5]``, whose chain
grew by ten. The scan shift check passed on all 40 chains of the ECO's
netlist, the four-state reset check passed, and ``make check-eco`` found
15,011 scan flops in 8 top chains.

The repair round sized up six inverters for slew and swapped 154 cells to a
faster threshold: 129 of the patch's and 25 start cells on paths under 30
ps. It added no hold cell. The sweep removed 114 start cells, all of them
dead logic of the changed cones (``build/wcob_eco1/eco.swept.txt``), which
the target of no removed start cell cannot allow beside a sweep, so the
count is recorded next to it.

What failed on the way
----------------------

E1. The first RTL compared the incremented count with an 11-bit limit. The
patch came to 957 cells, because synthesis built each source's compare as
two ripple chains of full adders, and setup missed by 274.7 ps before any
repair. A design repair over the whole top then buffered 2,066 nets that had
lost their wires, 2,605 buffers in all, and the router started with 34,116
violations, so the run was stopped. The RTL now holds the limit minus one,
so that the compare needs no adder, and the ECO has no global design repair.

E2. The patched top, with the limit minus one, routed clean, but setup
missed by 46.8 ps on the read path of ``config_rsp_data`` and the limit's
write path. The layout tool's repair either changed nothing on these ends
or, allowed to place again, put 375 buffers on them. Threshold swaps along
the failing paths mended it with no new cell.

E2 and E3. Sign-off's equivalence check found 16 (E2), then 5 (E3) registers
that differed: ``config_rsp_data[10]`` when the limit is 1,024 and address
0x05 is read, and ``GAP_STATUS`` bits. Random values had matched nets that
differ only in rare combinations, such as a 10-bit bus at all ones while
another bus holds one address. Biases drawn per bus found the first case;
the second needed a proof, so every reuse and every resubstituted gate is
now proved by SAT (5 matches were refuted). Equivalence then passed.

E4. The ECO's first whole sign-off run, stopped after 20 minutes, found 23
nets without parasitics and 69 pins over the slew limit. The new flops had
been named with bare brackets, which the parasitics writer read as bus bits,
and one inverter of a limit bit drove 33 loads at 337 ps against 320. The
names are now escaped like the database's others, and the repair round sizes
up the patch's drivers.

Checks of the project on E5
---------------------------

``make equiv-eco`` proved the ECO's netlist equal to the patched RTL in
42 s (the equivalence tool's verdict EQUIVALENT). It had ended undecided
after its 900 s budget on E3's layout, before the SAT proofs. The project's
reports ran with ``TOP_RESULTS=build/wcob_eco1`` and passed, and ``make
handoff`` with it built the top's views from the ECO, read them back and
found the top's LEF equal to release 1.1's (runs/reports/release_1_2_eco/).

Not run here
------------

The whole run ``make signoff`` from a clean checkout, which rebuilds
release 1.1's top with its unchanged scripts and then the ECO, has not run.
The ECO's sign-off run on E5 is recorded in runs/wcob_eco1/signoff.rst.
