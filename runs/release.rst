Release 1.0 sign-off
====================

The release bars were run on the databases that the whole run of commit
ac6af92 built from a clean checkout (the record "Sixth top sign-off: one
whole run from a clean checkout"). The checkout was moved to commit
fbdaddd first. The commits between them change records, documents and one
Makefile comment, so the RTL, testbench, constraints and flow that the run
judged are those of ac6af92, and no stage was rebuilt. The two levels ran
one after the other:

::

  signoff run signoff/wcob_link.toml --release
  signoff run signoff/wcob.toml --release

At a release nothing may stand on the pending lists, and both were empty.
The partition's own bench does not count there, and no ``--record`` was
given, so the record check compared every figure with the whole run's
``runs/signoff.csv``. Every figure came out the same as in that run.

============ ========= ============== ======================================== ============
level        verdict   checks passed  not applicable                           wall clock
============ ========= ============== ======================================== ============
wcob_link    PASS      28             frozen, macros, antenna, rebuilt,        11 min 54 s
                                      levels, faults
wcob         PASS      30             frozen, antenna, rebuilt, faults         2 h 44 min
============ ========= ============== ======================================== ============

Results
-------

Lines from the two runs, with the notes of the mutant check shortened::

  signoff 1.6d: wcob_link (block, asap7)
  PASS  slack        36 of 36 items passed, 124 s
  PASS  mutants      2 of 2 items passed, 625 s
          note: survivor 18 (all): rtl/wcob_link_decode.v:62 ...
          note: survivor 92 (control): rtl/wcob_link_queue.v:30 ...
          note: survivor 105 (control): rtl/wcob_link_queue.v:38 ...
  PASS  rtl          6 of 6 items passed, 706 s
          note: not a full proof: 35 of 16466 compare points rest on 20000
          random cycles (u_crc.crc_state[10], u_crc.crc_state[11], ...)
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS wcob_link: 28 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults

  signoff 1.6d: wcob (block, asap7)
  PASS  slack        42 of 42 items passed, 1025 s
  PASS  mutants      2 of 2 items passed, 1107 s
          note: survivor 94 (control): rtl/wcob_lane.v:165 ...
          note: survivor 106 (control): rtl/wcob_link_decode.v:71 ...
  PASS  drc          3 of 3 items passed, 2514 s
          note: the deck ran on 168 of the die's 840 windows; --seed draws others
  PASS  exceptions   3 of 3 items passed, 9843 s
  PASS  clocks       10 of 10 items passed, 9844 s
  PASS  sdc          39 of 39 items passed, 9851 s
  PASS  constrained  19 of 19 items passed, 9853 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS wcob: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults

==================================== ============ ============
figure                               wcob_link    wcob
==================================== ============ ============
setup slack, worst mode and corner   +63.0 ps     +41.2 ps
hold slack, worst mode and corner    +3.8 ps      +4.7 ps
power on the workload                5.70 mW      143.4 mW
static IR drop                       0.25%        1.85%
lines and branches covered           100%, 100%   99.6%, 99.4%
mutants, all and control             29 of 30,    30 of 30,
                                     18 of 20     18 of 20
placed cells                         15,364       71,615
timed endpoints                      22,314       66,484
DRC and router violations            0            0
==================================== ============ ============

At a release the partition's control mutants read 18 of 20, because mutant
92, which the partition's own bench catches, survives the top's bench.
The verification plan gives the reasons for the other survivors. The
top's timing audit (exceptions, clocks, sdc and constrained) ended 9,853 s
into its run, against 10,180 s in the whole run.

What was not run
----------------

No stage was rebuilt for the release commit, and the hand-off views are
those that the whole run of ac6af92 wrote and read back. The DRC deck ran
on 36 of 56 windows in the partition and 168 of 840 at the top, as the
command draws them. The project's reports and checks were not run again.
