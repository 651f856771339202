Runs
====

One line per run that reached a stage. Slack figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the locked uncertainty. Before the clock
tree they use estimated wires and ideal clocks, so hold is not judged there.
Area is the placed cell area with the utilization of the free core.

====== ========= ================== ============= =========== ======== ========= ===== =================== ==================================
run    level     stage reached      core_clk WNS  TNS (ps)    hold     overflow  DRC   area                made from
====== ========= ================== ============= =========== ======== ========= ===== =================== ==================================
T1     wcob_link synthesis, depth 4 met           0           n/a      n/a       n/a   11,390 cells        trial RTL, queue depth 4
T2     wcob_link global placement   +42.9 ps      0           n/a      n/a       n/a   2,823 um2, 59.7 %   commit cb3bcc5
T3     wcob      global placement   -1,576 ps     not kept    n/a      n/a       n/a   not kept            trial floorplan, no regions
T4     wcob      global placement   -186.6 ps     -4,777      n/a      n/a       n/a   not kept            soft blockages in the corners
T5     wcob      global placement   -30.0 ps      -1,094      n/a      n/a       n/a   not kept            crossbar regions
T6     wcob      global placement   +58.7 ps      0           n/a      n/a       n/a   46,149 um2, 62 %    commit cb3bcc5
====== ========= ================== ============= =========== ======== ========= ===== =================== ==================================

The rx clocks have over 750 ps of slack in every placed run. The records in
``trial/`` explain the runs that decided something.
