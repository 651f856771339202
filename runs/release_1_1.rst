Release 1.1 sign-off
====================

The release bars were run on the databases that the whole run of commit
d9dc54a built from a clean checkout (runs/wcob/signoff7.rst). The
checkout was moved to commit c1101cd first, which adds that run's
``runs/signoff.csv`` and changes nothing else, so no stage was rebuilt.
The two levels ran one after the other, each with a folder of its own so
that the whole run's reports stayed:

::

  signoff run signoff/wcob_link.toml --release --out build/signoff/release_wcob_link
  signoff run signoff/wcob.toml --release --out build/signoff/release_wcob

At a release nothing may stand on the pending lists, and both were empty.
The top's cell and power targets are goals without a bound there, as in
the whole run, and the release notes list them as missed. No ``--record``
was given, so the record check compared every figure with the whole run's
``runs/signoff.csv``.

============ ========= ============== ======================================== ============
level        verdict   checks passed  not applicable                           wall clock
============ ========= ============== ======================================== ============
wcob_link    PASS      28             frozen, macros, antenna, rebuilt,        13 min 2 s
                                      levels, faults
wcob         PASS      30             frozen, antenna, rebuilt, faults         2 h 30 min
============ ========= ============== ======================================== ============

Results
-------

Lines from the two runs, with the notes of the mutant check shortened::

  signoff 1.6d: wcob_link (block, asap7)
  PASS  slack        36 of 36 items passed, 151 s
  PASS  mutants      2 of 2 items passed, 660 s
          note: survivor 18 (all): rtl/wcob_link_decode.v:62 ...
          note: survivor 92 (control): rtl/wcob_link_queue.v:30 ...
          note: survivor 105 (control): rtl/wcob_link_queue.v:38 ...
  PASS  rtl          6 of 6 items passed, 774 s
          note: not a full proof: 35 of 16466 compare points rest on 20000
          random cycles (u_crc.crc_state[10], u_crc.crc_state[11], ...)
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS wcob_link: 28 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults

  signoff 1.6d: wcob (block, asap7)
  PASS  slack        42 of 42 items passed, 984 s
  PASS  mutants      2 of 2 items passed, 1167 s
          note: survivor 94 (control): rtl/wcob_lane.v:165 ...
          note: survivor 106 (control): rtl/wcob_link_decode.v:71 ...
  PASS  drc          3 of 3 items passed, 2925 s
          note: the deck ran on 168 of the die's 840 windows; --seed draws others
  PASS  exceptions   3 of 3 items passed, 8983 s
  PASS  clocks       10 of 10 items passed, 8984 s
  PASS  sdc          39 of 39 items passed, 8995 s
  PASS  constrained  19 of 19 items passed, 8997 s
  PASS  goals        6 of 6 items passed, 0 s
          note: placed_cells = 67126, with no bound
          note: power_mw = 143.99, with no bound
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS wcob: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults

Every figure came out the same as in the whole run's ``runs/signoff.csv``:

==================================== ============ ============
figure                               wcob_link    wcob
==================================== ============ ============
setup slack, worst mode and corner   +63.0 ps     +43.9 ps
hold slack, worst mode and corner    +3.8 ps      +5.0 ps
power on the workload                5.70 mW      143.99 mW
top's own power                                   28.83 mW
placed cells                         15,364       67,126
timed endpoints                      22,314       66,484
DRC and router violations            0            0
==================================== ============ ============

At a release the partition's control mutants read 18 of 20, as in release
1.0, because mutant 92, which the partition's own bench catches, survives
the top's bench. The top's timing audit (exceptions, clocks, sdc and
constrained) ended 8,997 s into its run, against 9,598 s in the whole run.

What was not run
----------------

No stage was rebuilt for the release commit, and the hand-off views are
those that the whole run of d9dc54a wrote and read back. The DRC deck ran
on 36 of 56 windows in the partition and 168 of 840 at the top, as the
command draws them. The project's reports and checks were not run again.
