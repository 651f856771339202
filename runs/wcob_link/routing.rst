Partition routing and finish
============================

The partition routes signals on M2 to M6 and clocks on M4 to M6, with a
global-route adjustment of 0.25 on every layer. Global routing ends with 4
gcell edges over the adjusted capacity, all with free tracks, and the router
ends with no violation (1,004 after its first iteration, none from the
sixth on). The finish fills every row with
plain fillers (52,595 cells) and keeps the 617 taps.

Extraction before the timer
---------------------------

The first finish read hold misses of up to 41 ps (SI pins in functional
mode) and 6.5 ps in shift mode, where the routed repair had just reported
every end met. The cause was in our scripts: the finish extracted the wires
but never handed them to the timer, so it timed the routed design without
wire parasitics. Every stage now writes the extraction to a SPEF file and
reads it back, and reads the constraints again after it, so the port budgets
count from the extracted tree as sign-off reads them.

The ECO stage then found nothing to mend and passes the routed database
through unchanged. It repairs only where an end misses 5 ps of setup or 6 ps
of hold.

Slack by stage
--------------

Worst slack in ps over the scenes named. Hold in functional mode includes the
SI pins of the scan flops.

=========================== ============ ========== ============= ============= ==========
stage                       core_clk     rx_clk0-3  hold func      hold shift    wires
                            setup SS     setup SS   FF             FF
=========================== ============ ========== ============= ============= ==========
placed                      +42.9        +756.2     not judged    not judged    estimated
tree, repaired              +33.8        +935.7     +6.5          +6.5          estimated
global route, repaired      +33.7        +941.1     +6.4          +6.4          global
routed, repaired            +56.1        +935.5     +6.7          +6.7          extracted
sign-off                    +65.9        n/a        +6.1          +6.1          extracted
=========================== ============ ========== ============= ============= ==========

Gray buses
----------

From ``6_final.gray.txt`` at SS, launch flop to first synchronizer stage.
The limits are 600 ps a bit and 300 ps of spread a bus.

============== =========== =========== ============== ==============
lane           write, max  read, max   write, spread  read, spread
============== =========== =========== ============== ==============
``u_lane0``    134 ps      106 ps      3 ps           7 ps
``u_lane1``    142 ps      126 ps      8 ps           17 ps
``u_lane2``    143 ps      141 ps      1 ps           6 ps
``u_lane3``    142 ps      143 ps      5 ps           25 ps
============== =========== =========== ============== ==============

Threshold flavours
------------------

LVT 35.8 %, RVT 62.8 % and SLVT 1.4 % of the cells, fill and taps left out
(the limit is 32 % SLVT).
