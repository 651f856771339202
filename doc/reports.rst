Timing and floorplan reports
============================

Sign-off judges slack, slew and the other figures it knows about, but a few
targets of the specification are ours to measure: the Gray pointer buses
between the lane and core clocks, the clock trees through the hierarchy,
timing with the four partitions read flat into the top, and the share of
SLVT cells. Each has a script under ``scripts/`` that writes a report to
``build/reports/``. A script exits non-zero when a figure misses its limit,
and also when something it has to measure is missing (a file, a flop, a
clock tree), so a report that could not be made never reads as a pass.

Running the reports
-------------------

``make -k reports`` runs all of them on the latest layout of each level,
which is the first of ``final``, ``6_final``, ``6_eco``, ``5_eco``,
``5_route``, ``4_cts`` and ``3_place`` that exists as an ``.odb`` in
``build/wcob_link/`` or ``build/wcob/`` (``-k`` lets the others run after
one fails). ``LINK_LAYOUT`` and ``TOP_LAYOUT`` name another database or DEF,
for example ``make -k reports LINK_LAYOUT=build/wcob_link/3_place.odb``.

================= ============================================== ===================================
target            reports in ``build/reports/``                  read
================= ============================================== ===================================
report-gray       ``gray_bus.rpt``                               the top flat, slow corner
report-clock      ``clock_slow.rpt``, ``clock_fast.rpt``         partition alone, then the top flat
report-flat       ``flat_timing_slow.rpt``,                      the top flat
                  ``flat_timing_fast.rpt``
report-vt         ``vt_share_wcob_link.rpt``,                    each level's database
                  ``vt_share_wcob.rpt``
report-cells      ``cells_<level>_<stage>.rpt``                  every stage database of both levels
report-cases      ``build/reports_scratch/case_*.rpt``           bad inputs, each of which must fail
report-cells-case ``build/reports_scratch/case_cells_*.rpt``     a bad input, which must fail
latency           ``latency.rpt``                                the partition's RTL, simulated
report-paths      ``paths_slow.rpt``                             the top with the partition's model,
                                                                 then the top flat
report-repair     ``repair_wcob.rpt``                            the top's database, placed netlist
                                                                 and placement log
================= ============================================== ===================================

The last two judge nothing and are not part of ``make reports``. Their
verdict line only says that the script ran to its end. They list the worst
setup paths and the earliest and latest ``core_clk`` sinks with their clock
branches, and count the top's repair cells by the step that added them.

Every report begins with the layouts, netlists and parasitics it used, and
ends with a verdict line. Lines judged against a limit start or end with
``ok`` or ``FAIL``.

Netlists and parasitics
-----------------------

The timing reports read netlists and SPEF rather than databases, because
that is the only way to read the top flat with its partitions. Before them,
``report-views-link`` and ``report-views-top`` run
``scripts/level_parasitics.tcl``, which writes each level's netlist and
parasitics to ``build/reports_scratch/``. A routed layout (a ``5_`` or
``6_`` stage) is extracted with the platform's ``rcx_patterns.rules``, and
an earlier one gets placement estimates. Extraction refuses a layout with
shorts or opens. ``ALLOW_ROUTE_FAULTS=1`` lets them through for a first look
at an unfinished route, and every report then says that its parasitics are
only an estimate. When a report reads a level's final layout and the
sign-off run in ``build/signoff/<level>/`` was made from the same
``final.def`` (byte for byte), the run's ``layout/final.v`` and
``parasitics/SS.spef`` or ``FF.spef`` are read instead. A report stops if
the scratch files were written from another layout than the one it would
read, which happens when a stage is rebuilt in between.

The two extractions read one routed database differently. On the top of
commit d9dc54a the clock report gave 45.2 ps of ``core_clk`` skew on the
sign-off run's extraction and 47.7 ps on the layout tool's, so the clock
report names the extraction in each judged line, and figures compare only
on the same one.

Clocks are propagated once every level that a report reads has its tree (a
``4_cts`` or later stage). Before that they are ideal, and the clock report
has nothing to measure, so it fails.

Gray buses
----------

Each lane of the partition has two 4-bit Gray buses: ``write_gray`` into
``u_write_gray_sync`` (``rx_clk<N>`` to ``core_clk``) and ``read_gray`` into
``u_read_gray_sync`` (``core_clk`` to ``rx_clk<N>``). That is 8 buses in a
partition and 32 in the block. The report reads the top flat, as the clock
report does, with the partition's netlist and parasitics under each of
``u_link0`` to ``u_link3``, and measures every bus in its own copy. A bus is
named by its instance, for example ``u_link2/u_lane3.read_gray``, and its
clocks are that copy's, ``l2_rx_clk3`` and ``core_clk``. The data delays
are the same in the four copies, because they share one netlist and one set
of parasitics, but the clock arrivals come from the top's trees and differ.

The script finds the first-stage flops of each synchronizer and the launch
flop of each bit by name, and fails for any bit where it does not find
exactly one of each, or whose path runs between other clocks than the
bus's. For every bit it measures the data delay from the launch flop's
clock pin to the D pin of the first stage at the slow corner with the late
derate (clock-to-Q, wires and cells, no clock latency). The
bit's arrival adds the launch clock arrival and subtracts the capture clock
arrival at its first stage, and the spread of a bus is the largest arrival
of its four bits less the smallest. The report ends with the
count of buses measured, which must be 32.

For example, on the final layouts (top of commit 9cd2ce7, partition of
commit 28d2ff0), bit 0 of ``u_link0/u_lane0.write_gray`` is launched at
302.3 ps, has a data delay of 129.6 ps, and its first stage is clocked at
585.1 ps, so the bit arrives 153.2 ps before its capture edge. The worst bit
there is 141.9 ps and the worst spread 24.5 ps (``u_link2/u_lane3.read_gray``).

Clock trees
-----------

The clock report runs once a corner. All arrivals are those of the rising
edge at register clock pins (and SRAM clock pins at the top), counted from
the clock's port. The derates of the constraints are taken off, so each
figure is the tree's own at that corner. Skew is the latest arrival less
the earliest.

In the partition every clock is listed with its count of sinks and its
minimum, maximum and mean arrival. Each ``rx_clk<N>`` is judged on its
insertion and skew. The partition's ``core_clk`` is listed for reference,
because its limits apply through the hierarchy.

Through the hierarchy the top and both netlists are read flat, with the
partition's parasitics under each of ``u_link0`` to ``u_link3``. The
``core_clk`` sinks of the top (registers and SRAMs) and of each partition
are listed apart and then judged together. The partition pin is no timing
node in a flat read, so the arrival at the first cell on the pin's net
inside each partition stands for the pin. The spread of these four
arrivals is printed against the plan's 20 ps, which is a target for the
trunk and not a limit.

Flat timing
-----------

The flat timing report reads the top's final netlist with every partition
instance resolved to the partition's netlist, each level's parasitics and
the top's functional constraints. The slow corner is checked for setup and
hold, the fast corner for hold. Slack is summed by capturing clock into WNS
and TNS, and each clock whose worst slack is under the limit fails, with its
worst path named below the table.

The partition's own constraints are not read in a flat run, so the script
sets the partition's crossing bounds again for each copy, with the values
read from ``constraints/wcob_link.func.sdc``. Without them the Gray pointers
and synchronized status would be timed as synchronous paths between
unrelated clocks. The lane resets are bounded at the partition pins, which
are no timing nodes in a flat read, so they are left to each level's own
checks.

The top's constraints count the port budgets from the register at the mean
clock arrival of the registers (``at_mean_arrival``). The top's sign-off,
its flow and its hand-off constraints read the partitions as macros, whose
registers that mean leaves out. Read flat, the partitions' 11,724 registers
would count too, and on the top of commit d9dc54a that moved the
``core_clk`` budgets 7.4 ps later at SS, so that flat setup read 7.4 ps
worse on the ready inputs. The flat read therefore takes the mean over the
top's own registers (``top_registers_only`` in
``scripts/report_common.tcl``), and the report names the register and its
late arrival. The layout tool also counts the delay of two inputs of one
cell that switch together, which the sign-off timer does not. Both inputs
of the ``core_clk`` mux carry the clock, so every late ``core_clk`` arrival
of a flat read is about 3 ps later at SS than at sign-off. That falls in the
common clock path of register-to-register paths, but the ready inputs count
from a late arrival, so flat setup on them reads about 2 ps under sign-off.

The timer counts every output pin without parasitics, also those that
drive no other pin and so have no wire: on the top of commit d9dc54a these
are the 2,027 unused carry outputs (``CON``) of full adders, 55 in the top
and 493 in each partition copy. The report lists them by level and cell
pin, and fails for any driver of a load without parasitics, or with them
only in part. The nets on both sides of a partition pin are read as one
net, from the top's parasitics and the partition's.

For each partition the five worst paths through its ``store_*``,
``config_*`` and ``status_*`` pins are listed in each direction (``out``
from the partition into the top, ``in`` from the top into it), followed by
the worst of each direction over the four partitions. These are listed, not
judged, because they also appear in the clock's totals. Each table of
clocks is followed by its worst path.

Lane-to-core latency
--------------------

``make latency`` runs ``scripts/latency_report.sh``, which simulates the
partition's RTL in ``wcob_latency_tb`` and writes ``latency.rpt``. The bench
and its measurement are described in the Cuphea-WCOB verification page,
section Lane-to-core latency. The report's head names the commit of the
checkout (and says so when it has uncommitted changes), the run folder and
time, the lane cases and the core clock phases swept. Each row is one run,
with its core phase, the phase of each of the four lane clocks and the
number of words that each lane is held late, as the bench applied them, then
the flits measured and the shortest and longest latency against the limit.
For example, a row of the case ``late3`` reads lane phases
``0.000,0.530,1.060,1.590`` and words late ``0,0,0,1``: lane 3 is held one
word behind the others.

Threshold voltages, utilization and channels
--------------------------------------------

``scripts/vt_share.tcl`` reads one level's database and counts its cells by
threshold flavour, from the library suffix of each master. Fill and tap
cells, the SRAMs and the partition instances are left out. The SLVT share
is judged per level.

For the partition it also prints the utilization, which is the cell area
over the core area. The floorplan check prints a utilization too, but it
counts fill cells, so on a filled layout it reads nearly full. This report
leaves fill out and prints the figure against the 58 % target without
judging it. The floorplan check holds the placed partition within 3 points
of that target.

For the top it prints every channel: the three gaps between partitions, the
band between the partitions and the SRAM row, and the gap from each SRAM to
its east neighbour. A gap of 30 um or more is logic space (the commit area
between the SRAM groups), not a channel, and is listed without a judgement.
Channels are compared with the same 0.01 um tolerance as the floorplan check,
because the macro edges sit on the placement grid.

Cells by class
--------------

``scripts/cell_classes.tcl`` counts one level's database by class and
splits its hold cells by the kind of endpoint they feed. A cell whose name
is in the level's synthesized netlist is synthesized logic, a register or a
clock gate, by its master, so resized cells and scan-swapped flops keep
their class. Every other cell is classed by the name that the step which
added it gives it: ``clkbuf_*`` and the top's trunk, SRAM and clock port
buffers for the clock trees, ``input*`` and ``output*`` for the port
buffers, ``hold*`` for hold cells, and the repair names such as
``rebuffer*``, ``load_slew*`` and ``remap*``. Tap cells, fill and decap,
SRAMs and partition instances are counted apart. An instance that matches
no class, or more than one, fails the report, so a step that brings names
of its own has to be added to the script first.

Each hold cell is traced forward through hold cells, buffers and inverters
to its endpoints. A chain into an SI pin (or a partition's ``scan_in`` pin
at the top) is a scan-in link, and one into an SRAM pin an SRAM input. A
chain into a register's D pin or a partition pin is a crossing when a
register, SRAM or partition output in its fan-in hangs on another clock
tree than the capture. Everything else is other. A clock pin's tree is
named by the clock ports above the clock mux on which it hangs, and the
top's partition trunks count as trees of their own. ``make report-cells``
runs the script on every stage from ``3_place`` of both levels.

Power grid
----------

``make report-grid`` compares power grids, and judges nothing. It reads the
top's floorplan and runs the layout tool's own static solver with each SRAM
at the power of the specification (12 mW a data macro, 5 mW a meta macro)
and each partition at the power of its own sign-off run (5.8 mW). The top's
standard cells draw nothing here, so the figures show how well the grid
carries the macros' current, ahead of placement. The feed points are those
of the top's sign-off configuration. The report lists the largest drop at
each macro on each rail, in ``build/reports/grid_drop.rpt``. IR drop itself
is judged by sign-off on the final layout.

``make bump-sources`` writes the feed points from the floorplan's M9 straps
to ``build/wcob/power_sources.toml``, which is the ``[power.sources]`` table
of the top's sign-off configuration. It has to be copied there by hand
after a change to the grid.

Hand-off
--------

``make handoff`` writes the views of the top from its final database (one
layout tool session per corner for the timing models, as for the
partition), runs the Gray-bus, clock and latency reports, and copies the
views of both levels and those reports into ``build/handoff/``. Its
``manifest.txt`` lists every file with its view, level, corner or mode,
size and the database it came from, under the commit of the checkout. The
list itself is ``flow/handoff.views``. Collection fails when a view is
missing, older than its database, or a report does not name the layouts it
is listed with.

``scripts/check_handoff.tcl`` then reads the top's abstract and its three
timing models back into a fresh layout tool session, with the routed DEF
and ``constraints/wcob.func.sdc``, and writes ``build/handoff/check_wcob.rpt``.
The abstract must have the DEF's outline and every DEF pin with the same
direction, use, layers and shapes, supply pins with the DEF's M9 shapes and
the grid's M8 straps, and blockages over the whole outline on M1 to M7 and
nowhere above. Each model must hold every signal pin of the DEF, a clock
pin for each clock of the constraints, setup and hold arcs from that clock
for each input that has a delay on it, and a clock-to-output arc for each
output that has one. Ports without a delay (clocks, resets bounded by
``set_max_delay`` alone, and the mode pins) are listed but not judged. The
latest clock-to-output must fall from slow to typical to fast, which it does
not when several corners are loaded into the session that writes a model.
``make handoff-cases`` takes ``home1_ready`` out of a copy of the abstract
with ``tests/cases/handoff_lef_missing_pin.sed``, and fails if the check
passes it.

Limits
------

The limits are set at the top of each script. A Tcl file named by
``LIMITS`` can set other values, which the report then names in its head.

============== ========== ===================================================
limit          value      applies to
============== ========== ===================================================
gray_bit       600 ps     data delay of one Gray bit
gray_spread    300 ps     spread of one Gray bus
rx_insertion   350 ps     each ``rx_clk<N>`` from the partition pin
rx_skew        80 ps      each ``rx_clk<N>`` in the partition
core_insertion 595 ps     ``core_clk`` through the hierarchy
core_skew      100 ps     ``core_clk`` through the hierarchy
pin_spread     20 ps      partition ``core_clk`` pins, a plan figure only
setup_slack    0 ps       flat timing, slow corner
hold_slack     0 ps       flat timing, both corners
slvt_share     32 %       SLVT cells of each level
channel        12 um      top channels
============== ========== ===================================================

Failing cases
-------------

``make report-cases`` runs every report with
``tests/cases/report_limits_tight.tcl``, whose limits no layout can meet,
and fails if any report passes. It also renames one first synchronizer
stage in a copy of the partition netlist with
``tests/cases/gray_bus_renamed.sed`` and checks that the Gray-bus report
fails to find that bit. The flat read places the renamed netlist in all
four partitions, so the bit is missing from each copy and 28 of 32 buses
are measured. Last, it gives the output net of the partition register
``u_decode.config_loaded`` a name that the partition's parasitics lack,
and checks that the flat timing report fails with one driver of a load
without parasitics in each copy.

``make report-cells-case``, which ``make check-cases`` and so CI run, reads
``tests/cases/cells_unclassed.def`` with its own small netlist
``tests/cases/cells_unclassed.v``. One buffer there has a name of no class,
and the target fails if the cell report passes.
