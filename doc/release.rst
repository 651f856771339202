Cuphea-WCOB release 1.0
=======================

Release 1.0 is the first hand-off of Cuphea-WCOB to chip integration, and
its commit is the one that adds these notes. It
holds the RTL of both levels, the testbench and its checks, the constraints
of both modes, the layout flow of the partition ``wcob_link`` and the top
``wcob`` from synthesis to GDS, and the targets that build the hand-off
views. The layout is that of commit ac6af92. The commits after it change
records, documents and comments, and add two analysis reports that judge
nothing.

How it was signed off
---------------------

One ``make signoff`` in a clean checkout of commit ac6af92, with an empty
build folder and eight threads for every layout stage, built both levels
from RTL to GDS, gave SIGNOFF PASS on both, passed every project report and
check and built the hand-off views (3 h 19 min, ``runs/wcob/signoff6.rst``).
The release bars were then run on those same databases from a checkout of
commit fbdaddd, whose flow, constraints, RTL and testbench are those of
ac6af92: ``signoff run signoff/wcob_link.toml --release`` and
``signoff run signoff/wcob.toml --release`` (``runs/release.rst``).

============ ============================ ===================================
level        whole run of ac6af92         release bars, same databases
============ ============================ ===================================
wcob_link    SIGNOFF PASS, 27 checks      SIGNOFF PASS, 28 checks, 12 min
wcob         SIGNOFF PASS, 29 checks      SIGNOFF PASS, 30 checks, 2 h 44 min
============ ============================ ===================================

At a release nothing may stand on the pending lists. ``signoff/pending``
is empty, and the testbench has no pending list. The release run also
compares its figures with ``runs/signoff.csv``, which the whole run wrote,
and every figure came out the same. The whole run's record check read
"not compared", because that run wrote the file, and the release adds it.

Results
-------

============================================ ================================ ================================
figure                                       ``wcob_link``                    ``wcob``
============================================ ================================ ================================
core_clk setup at SS (941 ps, 5% OCV)        +63.0 ps                         +41.2 ps
hold at FF, worst of both modes              +3.8 ps                          +4.7 ps
flat timing through the hierarchy                                             +40.7 ps setup at SS,
                                                                              +3.8 ps hold at FF
core_clk insertion and skew, hierarchy, SS                                    518.3 ps, 83.4 ps
throughput, all home ports ready             1,167 stores per 1,000 cycles
Gray bus, worst bit and worst spread                                          149.8 ps, 30.4 ps (32 buses)
lane-to-core latency                         5.36 ns worst, against 10.73 ns
power on the workload                        5.70 mW                          143.4 mW
static IR drop                               0.25%                            1.85% VDD, 1.40% VSS
outline                                      5,089 um2                        77,971 um2 (556.4 x 140.1 um)
placed cells                                 15,364                           71,615, 133,071 for the block
============================================ ================================ ================================

The sign-off figures are those of ``runs/signoff.csv``. The flat timing,
clock, Gray-bus and latency figures come from the project's reports of the
whole run of ac6af92, copied under ``runs/reports/``.

Open items
----------

None of these fails a check of the sign-off command or of the project.

- Shift mode adds 431 of the top's 667 hold cells, on paths from the
  partitions into the top's registers, because the ``scan_clk`` trunk is not
  balanced on its own.
- The block holds 133,071 placed cells against the requirements' estimate
  of about 122,000, and synthesis gives 13,365 cells for a partition and
  46,260 for the top, against about 26,000 and 18,000. The specification
  explains the difference (``runs/cells.rst``).
- The SRAMs have only a typical timing view. Every path into or out of them
  is timed at every corner with a 10% derate, and their power is an
  estimate.
- Two mutants survive at each level (link 18 and 105, top 94 and 106).
  The verification plan explains why no port can show them, and the
  decoder proof shows top 106 equivalent. At a release the partition's own
  bench does not count, so link mutant 92 survives there too and the
  partition's control figure is 18 of 20 (90%, against 70%).
- Setup at SS is set by the top's register-to-register paths, whose data
  delay is 818 to 840 ps. Buffers that the repair inside timing-driven
  global placement added take 126 to 196 ps of it. Why the figure fell from
  +66.3 ps on the layout of commit 9cd2ce7 could not be traced, because
  that database is gone (``runs/wcob/timing_paths.rst``).
- One leaf buffer in the channel between bank 2's SRAMs sets the latest
  ``core_clk`` arrival, and without its 14 registers the skew through the
  hierarchy would be 50.8 ps instead of 83.4 ps.
- 16,944 of the top's 22,564 repair cells come from the repair inside
  timing-driven global placement, which keeps its buffers.
- The clock report counts the eight SRAM clock pins twice in the top's
  count of sinks (15,019 against 15,011 pins). Its minimum, maximum and
  skew are unaffected, and the script was left as it is.

What was not run
----------------

- The DRC deck ran on a sample of windows, as the sign-off command draws
  them (36 of 56 in the partition, 168 of 840 at the top). The SRAMs are
  black boxes in DRC and LVS, and the kit has no LVS deck, so LVS traced
  metal and vias to the cells' pins and extracted no device.
- The final netlists were compared with the RTL and with synthesis with
  ``scan_en`` low. In the partition's comparison with the RTL, 35 of
  16,466 compare points in the lane CRCs rest on 20,000 random cycles
  rather than on a proof. The scan chains are flushed by the project's own
  shift check on the final netlists.
- Power comes from a zero-delay run of the workload, so glitch power is
  left out.
- The two protocol models (``make model``) run outside CI and were not run
  for this release.
- The hand-off views were built by the whole run of ac6af92 and were not
  built again for the release commit.
