Sixth top sign-off: one whole run from a clean checkout
=======================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
commit ac6af92, with an empty build folder and eight threads for every
layout stage. It built both levels from RTL to GDS, ran the sign-off
command on the partition beside the top's layout and then on the top, ran
the project's reports and checks on the final layouts, and ended with
``make handoff``. ``--record`` wrote the run's figures to
``runs/signoff.csv``, which is committed from it, so the record check of
both levels reads "not compared".

A first run of commit 08f60fc was stopped after 70 minutes, during the
top's sign-off. Its partition passed every check, but the flow's own limit
report showed one scan enable pin of the top at 381 ps against 320, which
the sign-off's electrical check would have failed. Its layout also gave the
hold gap that sets the top's margin at 5 ps (runs/wcob/clock_tree.rst).
Commit ac6af92 adds the repeater for that load and the margin, and its
partition layout came out the same as that of 08f60fc.

Times
-----

============================================ ==========
step                                         wall clock
============================================ ==========
partition layout, synthesis to GDS           3 min
top layout, synthesis to GDS                 14 min
partition sign-off (beside the top layout)   17 min
top sign-off                                 2 h 50 min
reports, scan and reset checks, hand-off     15 min
whole run                                    3 h 19 min
============================================ ==========

Results
-------

::

  wcob_link (partition, beside the top's layout)
  ...
  PASS  slack        36 of 36 items passed, 336 s
  PASS  mutants      2 of 2 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS wcob_link: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults, record

  wcob (top)
  PASS  equiv        6 of 6 items passed, 419 s
  PASS  electrical   13 of 13 items passed, 1248 s
  PASS  slack        42 of 42 items passed, 1278 s
  PASS  ir           2 of 2 items passed, 2134 s
  PASS  drc          3 of 3 items passed, 2963 s
  PASS  exceptions   3 of 3 items passed, 10165 s
  PASS  clocks       10 of 10 items passed, 10168 s
  PASS  sdc          39 of 39 items passed, 10178 s
  PASS  constrained  19 of 19 items passed, 10180 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS wcob: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

The worst slack of each mode and corner at the top, from the run's
figures (the partition's are in ``runs/signoff.csv`` and the README):

====== ====== ============ ============
mode   corner setup (ps)   hold (ps)
====== ====== ============ ============
func   SS     +41.2        +19.2
func   TT     +191.3       +12.1
func   FF     +196.9       +4.7
shift  SS     +303.3       +19.2
shift  TT     +269.1       +12.1
shift  FF     +248.3       +4.7
====== ====== ============ ============

Setup at SS is 25 ps less than on the layout of commit 9cd2ce7 (+66.3),
with the same RTL and constraints. That layout's register tree carried 14
delay buffers where this one has 8, and its registers came 56 ps later; the
paths that set the figure were not compared. The top drew 143.4 mW on the
workload, 115.1 mW of it in the SRAMs and partitions, and the static drop
was 1.85% on VDD (13.0 mV) and 1.40% on VSS. The partition's hold slack at
FF is +3.8 ps against the flow's +4.2 ps, and the top's +4.7 ps against
the flow's +5.2 ps, both within the measured gaps that set the margins.

The project's checks in the same run all passed: the cell report at every
stage of both levels, the Gray-bus report (32 of 32 buses, worst bit
149.8 ps, worst spread 30.4 ps), the clock report (core_clk insertion
518.3 ps and skew 83.4 ps through the hierarchy at SS), flat timing
(+40.7 ps setup at SS, +3.8 ps hold at FF), the Vt share, the scan shift
check of all 40 chains on the final netlists, the four-state reset check
of both netlists, the latency report and ``make handoff`` with its
read-back of the top's abstract and timing models. Copies of the reports,
the hand-off manifest and the read-back report are under
``runs/reports/``. The reports name the commit as ac6af92 with uncommitted
changes, which were the run's own ``runs/signoff.csv``.

What was not run
----------------

The DRC deck ran on 168 of the die's 840 windows, as the sign-off command
draws them, and the SRAMs are black boxes there and in LVS. The release
bars (``signoff run --release``) were not run. The run took the partition's
bench through the top, as the configuration asks, and its extra bench of
the partition alone counts for coverage and mutants but not at a release.
