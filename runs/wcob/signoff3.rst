Third top sign-off: port buffers and the new grid
==================================================

The second whole run of the top (commit 72da747, run P9) failed three
checks: static IR drop (3.79% on VDD at ``bank[3].u_meta.u_ram`` against
2.25%), electrical (1,058 ports with no buffer, and the ``test_mode`` slew)
and shift-mode hold at FF. For this run the top was rebuilt from a clean
folder on commit f6c8f83 with four changes:

* Four standard cell rows above the partitions, where ``buffer_ports`` puts
  the lane ports' buffers, and a buffer by hand beside each lane clock pin
  and ``core_clk`` (1,065 input and 733 output buffers in all).
* A grid of its own over each SRAM (M5 at 2.16, M6 at 5.4), core M5 straps at
  5.4, and an M8 and M9 mesh 1.8 wide at 10.8. The bump feed points are
  written by ``scripts/bump_sources.tcl`` from the floorplan.
* The partition clock balance run again on extracted wires in the first ECO
  round.
* The second ECO round of commit 5621b07 (``test_mode`` buffer tree and
  hold repair in both modes), which had not had a whole run.

Results
-------

The run was started with ``--record``. Every check that reached its end
passed, except that electrical and IR drop failed only on their stale
pending rows::

  PASS  bench        32 of 32 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row wcob:electrical: remove the row
  PASS  slack        42 of 42 items passed
  PASS  power        19 of 19 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  ir           2 of 3 items passed
        fail pending/*: nothing fails under the pending row wcob:ir: remove the row
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed

The IR solver's own lines::

  VDD  Worstcase IR drop: 1.30e-02 V  Percentage drop  : 1.86 %
  VSS  Worstcase IR drop: 9.81e-03 V  Percentage drop  : 1.40 %

Both peaks are at ``bank[1].u_meta.u_ram``, the meta SRAM that the grid
report (``make report-grid``) also ranks worst.

===================== ============================= =============================
item                  run P9 (commit 72da747)       this run (commit f6c8f83)
===================== ============================= =============================
IR drop, VDD          3.79 % (26.5 mV)              1.86 % (13.0 mV)
IR drop, VSS          3.28 % (22.9 mV)              1.40 % (9.8 mV)
ports with no buffer  1,058                         0
slew                  0.84 ns on ``test_mode``      met, worst 0.235 ns against 0.32
setup, func SS        +43.6 ps                      +66.3 ps
hold, shift FF        -3.6 ps                       +4.0 ps
hold, func FF         +6.0 ps                       +12.4 ps
===================== ============================= =============================

Slack figures are the worst paths of the run's timing reports.

What was left
-------------

The timing audit (sdc, constrained, exceptions and clocks) ran for 95
minutes in each mode and was still working through the top's 1,855 ports
when the run was stopped, so the levels, goals and record checks did not
report either. The run was stopped because the project's clock report on
its parasitics found one more miss::

  all core_clk sinks          26743    539.9    599.9    557.5     60.0
  FAIL core_clk insertion 599.9 ps, limit 595
  ok   core_clk skew 60.0 ps, limit 100

Two registers, ``u_reset_pipe.link_rst_n[0]`` (599.9 ps) and
``link[1].u_receive.store_ready`` (596.1 ps), hung on leaves a level below
the rest of the tree, each on a long wire, while every other top register
arrived by 574.3 ps. The first ECO round of commit dc9cb9f moves such
registers to a leaf near the mean, and the next whole run reads that
layout.
