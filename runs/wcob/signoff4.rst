Fourth top sign-off: a late-sink move that broke two registers
==============================================================

This whole run (``signoff run signoff/wcob.toml --record``) read the top of
commit dc9cb9f. Its only layout change against the run of commit f6c8f83
(runs/wcob/signoff3.rst) is the first ECO round's move of two registers to
another clock leaf, made to bring the core_clk insertion through the
hierarchy under 595 ps.

Cause
-----

The move picked the nearest leaf whose registers arrive near the mean, and
for both registers that was a leaf of a gated clock tree. Equivalence found
it::

  FAIL  equiv        5 of 6 items passed
        fail registers: 2 of 15003 registers' next states differ from the
        synthesised netlist: link[1].u_receive.store_ready, u_reset_pipe.link_rst_n[0]

With ``u_reset_pipe.link_rst_n[0]`` clocked only while its new gate was
open, link 1 never left reset, and every gate-level test, the workload of
the power check among them, stopped in the restart handshake::

  FAIL  gatesim      12 of 24 items passed
        fail final/test=workload: fails from seed1, seed2: BENCH FAIL: 1 errors,
        first: the restart handshake did not finish on every link
  ERROR power        0 of 1 items passed
  ERROR ir           0 of 1 items passed

The checks that do not simulate passed as in the previous run: electrical
(13 of 13), slack (42 of 42), parasitics, corners, mutants, LVS and routing.

The timing audit ran to its end in this run, 3 hours 5 minutes after the
start, and passed in both modes::

  PASS  exceptions   3 of 3 items passed, 11066 s
  PASS  clocks       10 of 10 items passed, 11068 s
  PASS  sdc          39 of 39 items passed, 11082 s
  PASS  constrained  19 of 19 items passed, 11084 s
  PASS  levels       1 of 1 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF FAIL wcob (not signed off): 24 passed; failed: gatesim, equiv, rtl, power, ir

It counted 66,484 timed endpoints, 14 exceptions and 72 excepted endpoints.
These are the first verdicts of the audit at the top, and its four figures
stand in runs/signoff.csv beside those of the final layout's run.

Fix
---

The ECO now gives a late register only a leaf of its own tree. The tree
builder names each buffer after the clock net it serves, so a leaf's name
tells its tree (commit 485ea86).
