First whole sign-off of the release 1.2 ECO
============================================

This run is ``signoff run signoff/wcob_eco1.toml -j 14`` on layout E5 of
runs/wcob_eco1/eco.rst, in the working build that holds release 1.1's
databases, started at commit 7d3edc3 (row E6 of runs/runs.rst). It took
2 h 2 min. The bench was the patched one, with the new checks in the
config and gap runs.

Every check of the design passed. The two that failed concern the build
folder rather than the layout: ``levels`` wants a sign-off run of the
partition's own GDS, which this working build did not hold, and ``record``
finds no row for ``wcob_eco1`` in ``runs/signoff.csv``, which only a run
with ``--record`` writes. The whole run from a clean checkout runs the
partition's sign-off first and records its figures.

::

  PASS  frozen       7 of 7 items passed, 796 s
          note: placement: frozen.except allows 114 changes
          note: clock_tree: frozen.except allows 10 changes
  PASS  equiv        6 of 6 items passed, 593 s
  PASS  bench        32 of 32 items passed, 265 s
  PASS  coverage     3 of 3 items passed, 698 s
  PASS  mutants      2 of 2 items passed, 1639 s
  PASS  gatesim      24 of 24 items passed, 1279 s
  PASS  rtl          6 of 6 items passed, 1248 s
  PASS  slack        42 of 42 items passed, 1087 s
  PASS  electrical   13 of 13 items passed, 1066 s
  PASS  power        19 of 19 items passed, 1467 s
  PASS  ir           2 of 2 items passed, 1761 s
  PASS  routing      6 of 6 items passed, 1992 s
  PASS  drc          3 of 3 items passed, 2892 s
  PASS  lvs          7 of 7 items passed, 1557 s
  PASS  clocks       10 of 10 items passed, 7313 s
  PASS  sdc          39 of 39 items passed, 7319 s
  PASS  constrained  19 of 19 items passed, 7320 s
  PASS  exceptions   3 of 3 items passed, 7312 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail wcob_link: no run of its own has judged this GDS
  PASS  goals        9 of 9 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for wcob_eco1
  SIGNOFF FAIL wcob_eco1 (not signed off): 29 passed; failed: levels,
  record; not applicable: antenna, rebuilt, faults

======================================== ============= ==========================
figure                                   release 1.1   release 1.2 ECO, this run
======================================== ============= ==========================
setup at SS, func                        +43.9 ps      +45.0 ps
hold, both modes                         +5.0 ps       +5.0 ps
cells added, removed, resized, moved                   569, 114, 15, 0
nets rerouted                                          2,464
placed cells                             67,126        67,581
power on the workload, all and own       143.99, 28.83 144.03, 28.88 mW (below)
synthesized cells                        46,260        48,829
======================================== ============= ==========================

The total power of this run, 121.25 mW, leaves out the four partitions,
whose power the top takes from the partition's own sign-off run; with no
such run in the build, they counted as nothing. The DRC deck ran on 168 of
the die's 840 windows, as the command draws them.

Afterwards the partition's own sign-off ran in the same build
(``signoff run signoff/wcob_link.toml``, SIGNOFF PASS, 28 checks, its
``record`` check within 2% of ``runs/signoff.csv``), and then ``signoff run
signoff/wcob_eco1.toml --only levels,power,goals``:

::

  PASS  power        19 of 19 items passed, 667 s
          note: each wcob_link counts with the 5.695 mW of its own run
  PASS  levels       1 of 1 items passed, 0 s
  figures: power_mw=144.03 top_own_power_mw=28.875

With the partitions counted the workload draws 144.03 mW against release
1.1's 143.99 mW, and the top's own share is 28.88 mW against 28.83 mW. That
run's goals check failed as a partial run's must, since it measured none of
the layout's figures. Only ``record`` is then left, which the whole run with
``--record`` writes.
