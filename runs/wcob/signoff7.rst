Seventh top sign-off: the whole run of release 1.1
==================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
commit d9dc54a, with an empty build folder and eight threads for every
layout stage. The flow is that of commit 6c7adab (the repair, fanout and
clock rework of runs/wcob/repair_rework.rst), and d9dc54a changes only the
sign-off configuration: the top's cell and power targets, which the trial
layouts had missed, became goals without a bound, so they are computed and
recorded but not judged. The run built both levels from RTL to GDS, ran the
sign-off command on the partition beside the top's layout and then on the
top, ran the project's reports and checks on the final layouts, and ended
with ``make handoff``. ``--record`` wrote ``runs/signoff.csv``, which is
committed from it.

The top came out the same as the trial layout P34: the same cell counts in
every class and the same sign-off setup, hold and power figures. The
partition came out the same as in release 1.0.

Times
-----

============================================ ==========
step                                         wall clock
============================================ ==========
partition layout, synthesis to GDS           2 min
top layout, synthesis to GDS                 16 min
partition sign-off (beside the top layout)   17 min
top sign-off                                 2 h 43 min
reports, scan and reset checks, hand-off     16 min
whole run                                    3 h 18 min
============================================ ==========

Results
-------

::

  wcob_link (partition, beside the top's layout)
  PASS  slack        36 of 36 items passed, 146 s
  PASS  mutants      2 of 2 items passed, 776 s
  PASS  rtl          6 of 6 items passed, 1013 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS wcob_link: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults, record

  wcob (top)
  PASS  equiv        6 of 6 items passed, 472 s
  PASS  electrical   13 of 13 items passed, 1037 s
  PASS  slack        42 of 42 items passed, 1065 s
  PASS  lvs          7 of 7 items passed, 1525 s
  PASS  power        19 of 19 items passed, 1575 s
  PASS  ir           2 of 2 items passed, 2008 s
  PASS  drc          3 of 3 items passed, 2929 s
  PASS  exceptions   3 of 3 items passed, 9581 s
  PASS  clocks       10 of 10 items passed, 9584 s
  PASS  sdc          39 of 39 items passed, 9595 s
  PASS  constrained  19 of 19 items passed, 9598 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
          note: placed_cells = 67126, with no bound
          note: power_mw = 143.99, with no bound
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS wcob: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

The worst slack of each mode and corner at the top, from the run's
figures:

====== ====== ============ ============
mode   corner setup (ps)   hold (ps)
====== ====== ============ ============
func   SS     +43.9        +22.9
func   TT     +193.1       +12.0
func   FF     +196.9       +5.0
shift  SS     +305.7       +22.9
shift  TT     +271.5       +12.0
shift  FF     +250.2       +5.0
====== ====== ============ ============

Against the whole run of release 1.0 (runs/wcob/signoff6.rst):

=========================================== ============== ==============
figure                                      release 1.0    this run
=========================================== ============== ==============
setup at SS, func (sign-off)                +41.2 ps       +43.9 ps
hold at FF, both modes (sign-off)           +4.7 ps        +5.0 ps
core_clk skew at the top's registers        not a goal     41.8 ps
(sign-off)
latest clock arrival at the top's           not a goal     541.3 ps
registers (sign-off, scan_clk at SS)
core_clk insertion and skew through the     518.3 ps,      459.3 ps,
hierarchy at SS (clock report)              83.4 ps        45.2 ps
same at FF                                  305.9 ps,      285.2 ps,
                                            56.8 ps        38.0 ps
flat timing, setup at SS and hold at FF     +40.7 ps,      +34.3 ps,
                                            +3.8 ps        +3.8 ps
flat hold across the partition pins, FF     +24.1 ps       +21.2 ps
top placed cells                            71,615         67,126
hold cells, of them from shift mode         667, 431       1,249, 3
SLVT share of the top's cells               7.8%           9.5%
cell area                                   11,553.8 um2   11,353.8 um2
power on the workload                       143.36 mW      143.99 mW
top's own power (SRAMs and partitions       28.29 mW       28.83 mW
apart)
static IR drop, VDD and VSS                 1.85%, 1.40%   1.86%, 1.39%
=========================================== ============== ==============

The sign-off command counts only the top's own registers in its clock
figures, and its latest arrival is that of ``scan_clk`` in shift mode
(``core_clk`` reaches them by 412.2 ps at SS). The project's clock report
reads both netlists flat with the run's parasitics and counts every
``core_clk`` sink through the hierarchy. Its skew and insertion are 2.5 ps
and 0.8 ps below the figures that ``make report-clock`` gave on the trial
database of P34 (47.7 and 460.1 ps). Those were read on the layout tool's
own extraction, and this run's on the sign-off run's: on this run's
databases the layout tool's extraction gives P34's figures again
(runs/wcob/release_1_1_findings.rst).

Flat setup at SS (+34.3 ps) is now 9.6 ps below the top's own sign-off
figure, where release 1.0 had them 0.5 ps apart. The flat report gives the
worst slack of each clock and the worst paths across the partition pins,
and those paths keep 146 ps or more, so the worst flat path lies inside
one level. It is the top's own path from ``home1_ready``, also its worst at
sign-off, and the flat read counted its port budget from a register 7.4 ps
later than sign-off does. With that corrected the same databases read
+41.7 ps flat (runs/wcob/release_1_1_findings.rst). The flat hold margin
across the partition pins fell by 2.9 ps. The figures of that row were
first given as +33.2 and +25.2 ps, which are the reports' first rows
rather than their worst. Both figures stay positive, and neither is a
limit of the sign-off command.

The project's checks in the same run all passed: the cell report at every
stage of both levels, the Gray-bus report (32 of 32 buses, worst bit
149.8 ps, worst spread 30.4 ps), the clock report, flat timing, the Vt
share, the scan shift check of all 40 chains on the final netlists, the
four-state reset check of both netlists, the latency report (5.36 ns worst
against 10.73 ns) and ``make handoff`` with its read-back of the top's
abstract and timing models. Copies of the reports, the hand-off manifest
and the read-back report are under ``runs/reports/``. The reports name the
commit as d9dc54a with uncommitted changes, which were the run's own
``runs/signoff.csv``.

Targets left missed
-------------------

The top holds 67,126 placed cells against the release 1.1 target of
60,500, and draws 28.83 mW of its own against release 1.0's 28.29 mW
(143.99 mW in all against 143.36 mW). The causes and the attempts are in
runs/wcob/repair_rework.rst: design repair still buffers about 4,500 long
wires between the SRAM row, the commit area and the partitions, the route
stage's setup repair adds 1,082 hold cells, and setup repair sizes
registers up where buffers stood. The best trial figures were 65,843
cells (P27) and 28.37 mW (P28).

What was not run
----------------

The DRC deck ran on 168 of the die's 840 windows, as the sign-off command
draws them, and the SRAMs are black boxes there and in LVS. The release
bars were run afterwards on the same databases (runs/release.rst). The
run took the partition's bench through the top, as the configuration
asks, and its extra bench of the partition alone counts for coverage and
mutants but not at a release.
