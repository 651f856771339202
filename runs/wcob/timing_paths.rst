Top timing on the signed-off layout: setup paths, clock spread and placement repair
=====================================================================================

The top of commit ac6af92 signed off with +41.2 ps of func setup at SS,
83.4 ps of core_clk skew through the hierarchy and 22,564 cells of design
and timing repair. This record looks at where those three figures come
from. Everything here was read from the layout of commit ac6af92 as the
whole run of that commit built it (the record "Sixth top sign-off: one
whole run from a clean checkout"), with that run's netlists and sign-off
parasitics. No flow, constraint, RTL or layout script was changed, so the
layout is the signed-off one.

The figures come from two new reports, which judge nothing and stay out of
``make reports``::

  make report-paths report-repair

``report-paths`` runs ``scripts/path_report.tcl`` and writes
``build/reports/paths_slow.rpt``. ``report-repair`` runs
``scripts/repair_classes.tcl`` and writes ``build/reports/repair_wcob.rpt``.
We ran them in a work tree of commit fbdaddd whose build folder held copies
of the run's files: the top's ``final.odb``, ``final.def``, ``synth.v``,
``3_place.v`` and ``3_place.log``, the partition's ``6_final.odb``,
``final.def`` and views, and the sign-off netlists and SS parasitics of
both levels. Both targets took 89 s together on four threads, 62 s of it in
the path report, while a sign-off run was using the same machine. Each
script stops without a verdict line when an input is missing. We tried that once with
``TOP_LAYOUT`` (and ``LAYOUT``) naming a database that does not exist, and
both exited with an error and left no verdict, which ``make`` then reports
as a failure.

Worst setup paths at SS
-----------------------

The path report reads the top as sign-off times it: the top's netlist and
parasitics, the partition as its slow timing model, propagated clocks and
the derates of the constraints. The layout tool's timer reads the worst
path at +40.7 ps. Sign-off's own setup report gives +41.2 ps on the same
path, with a launch 2 ps earlier and 2 ps less pessimism credit, and the
flat report also reads +40.7 ps.

The 20 worst paths all run from a top register to a top register, from
three start registers: ``u_head_check.read_enable[1]``
into ``u_head_check.read_row[*]``, ``u_tracker.source[5].head[0]`` into
``u_tracker.slot_valid[*]`` and ``u_bank_arbiter.dropped[0]`` into
``u_config_regs.slot_drop_count[*]``. From the report (times in ps, names
shortened)::

  # slack  launch   data capture  crpr clock_term setup unc  repair
  1  40.7   471.4  836.7   403.4  55.5   -12.5   23.1  28  4/22 159  read_enable[1] -> read_row[18]
  2  42.3   477.4  823.6   400.6  46.7   -30.2   16.9  28  5/19 191  source[5].head[0] -> slot_valid[712]
  6  43.9   469.1  820.8   398.1  46.7   -24.4   23.9  28  4/24 139  dropped[0] -> slot_drop_count[5]

The data delay, from the start register's clock pin to the end register's
D pin, is 818 to 840 ps on all 20, 87 to 89% of the 941 ps period. With
the derates off, the start and end registers of these paths are clocked
within 6.3 ps of each other (448.9 against 450.1 ps on the worst). So the
figure is set by the data path and not by skew. The clock term of -12.5 ps
on the worst path is the derates' share on the branches below the last
buffer that launch and capture share (``clkbuf_3_0__f__017885_`` in
sign-off's report), which the pessimism credit does not give back. The tree
itself clocks that path's end register 1.2 ps after its start register.

Placement repair buffers sit on these paths. On the worst path 4 of its 22
cells are buffers that the repair within global placement added
(``rebuffer1861``, ``rebuffer11256``, ``rebuffer20971`` and
``rebuffer21200``), and they take 159 ps. On the 20 worst paths such
buffers take 126 to 196 ps.

Ends by kind of start and end, with all ends, those within 25 ps of the
worst, and the worst slack of each kind:

=================================== ======= =========== ==========
start and end                       ends    within 25   worst (ps)
=================================== ======= =========== ==========
top register to top register        25,770  151         +40.7
top register to top port            701     2           +53.1
top port to top register            47      8           +53.8
top register to SRAM pin            1,360   7           +58.0
SRAM pin to top register            1,284   0           +66.2
top register to top clock gate      28      0           +67.7
top port to partition pin           1,088   0           +81.9
partition pin to top clock gate     12      0           +83.8
top register to partition pin       12      0           +149.1
partition pin to top register       2,904   0           +158.1
=================================== ======= =========== ==========

No path through a partition pin comes within 40 ps of the worst. The
nearest, at +81.9 ps, is a lane reset into its partition pin.

The layout of commit 9cd2ce7 read +66.3 ps. Its database no longer exists,
and its records name no worst path, so we cannot say which paths it had or
how long they were. What the records do say does not account for the 25 ps
on paths like these. The 14 delay buffers of that tree's root (8 now) sit
above the last common buffer, where the pessimism credit cancels their
derate, and registers that all come 56 ps later shift launch and capture
alike. With 12.5 ps of clock term here and a data path near 837 ps, the
drop must come from longer data paths in this placement, or from other
worst paths altogether. The flow's own core_clk figure fell the same way
(+52.5 to +29.3 ps, in the record "Top clock tree").

The fix this points to is in the data path. Shorter cones from
``u_head_check.read_enable[1]``, ``u_tracker.source[5].head[0]`` and
``u_bank_arbiter.dropped[0]`` would help, for example by copying those
registers for their loads or by a pipeline stage in the row check, and so
would fewer placement buffers on them (see the last section).

Clock spread through the hierarchy
----------------------------------

The path report reads the top flat with both netlists, as the clock report
does, and walks every core_clk sink back to the port with the derates off.
It finds the clock report's 434.9 to 518.3 ps (mean 459.6 ps)::

  sinks                  count   min_ps   max_ps  mean_ps
  top register           15003    434.9    518.3    453.8
  partition register     11724    462.0    471.9    466.8
  SRAM pin                   8    452.6    485.7    469.0

Both ends of the spread are top registers on gated branches of the top's
link 3 logic:

=========== ======================================= ============================ ========
arrival     sinks                                   clock gate                   leaf
=========== ======================================= ============================ ========
434.9 ps    ``link[3].u_fifo.entry0[*]``            ``link[3].u_fifo``           BUFx12f
                                                    ``.u_entry0_gate``
515.8 to    ``link[3].u_receive.skid_entry1[*]``,   ``link[3].u_receive``        BUFx4f
518.3 ps    14 registers                            ``.u_entry1_gate``
=========== ======================================= ============================ ========

Their clock paths part below ``clkbuf_leaf_2__017885_`` (315.3 ps). The
earliest gate hangs on it directly and its gate output comes at 346.3 ps.
The latest goes through ``clkbuf_leaf_22__017885_`` first (gate output at
371.0 ps), then its branch buffer ``clkbuf_2_1__f__017868_`` (419.2 ps) and
the leaf ``clkbuf_leaf_8__017868_`` (514.6 ps).

That one leaf sets the maximum. From the report::

  leaf                       cell                 driver_out   input in_slew  output   slew sinks
  clkbuf_leaf_2__017863_     BUFx12f_ASAP7_75t_L    398.0   400.0   44.1   433.7   32.6    31
  clkbuf_leaf_8__017868_     BUFx4f_ASAP7_75t_L     419.2   463.6  162.9   514.6   45.1    14

  clkbuf_leaf_8__017868_ (377.4, 82.6): fed by clkbuf_2_1__f__017868_ (346.1, 81.0), which drives 4 leaves from x 309.7 to 377.4
      2.4 um east of bank[2].u_meta.u_ram (x 358.2 to 374.9)
      9.6 um west of bank[2].u_data.u_ram (x 386.9 to 420.2)

The branch buffer, a BUFx6f, drives four leaves spread over 68 um, and
``clkbuf_leaf_8__017868_`` is the farthest. It stands in the 12 um channel
between bank 2's meta and data SRAMs. Its input comes 44 ps after the
branch buffer's output with a 163 ps slew, where the leaves of the earliest
sinks see 44 ps, and the BUFx4f then takes 51 ps, against 34 ps for those
BUFx12f leaves. Its 14 sinks come 30 ps after the next latest sink. Without
this leaf the top's sinks would span 434.9 to 485.7 ps, 50.8 ps.

The rest of the spread lies between the gated branches. The 44 clock gates
put out their clocks between 338.7 and 421.6 ps, and the mean of their
registers runs from 444.8 ps (``link[3].u_fifo.u_entry0_gate``) to 471.1 ps
(``link[0].u_fifo.u_entry2_gate``). The gated branches of ``link[0]`` are
the latest group, and the two SRAM clocks of bank 1 the latest ungated
sinks (483.8 and 485.7 ps). The partitions' registers stay within 9.9 ps of
each other, 13 ps after the top's mean.

The fix this points to is the branch into the SRAM channel: a stronger or
nearer branch buffer for ``clknet_2_1__f__017868_``, or the tree stage
keeping its leaves out of the channels. A look at leaf input slews in the
clock report would catch such a branch. Balancing the gated branches
against each other would then take most of the remaining 50.8 ps.

Placement repair cells
----------------------

The repair names carry one counter through the whole flow, so the
placement's steps show as ranges of it. The design repair after global
placement names its buffers ``load_slew`` and ``max_length``, and its range
(28,960 to 30,722) holds exactly the 1,763 buffers that its log reports.
Rebuffers below that range come from the repair that timing-driven global
placement runs at its timing iterations, and those above it, up to the
placed netlist's last name (36,363), from timing repair. Names above that
come from the later stages. The class's 22,564 cells in the final layout,
and the 24,505 at placement:

=========================================== ========== ===========
step                                        placement  final
=========================================== ========== ===========
repair within global placement              19,484     16,944
design repair (load_slew and max_length)    1,384      1,233
timing repair, buffers and rebuilt logic    3,636      3,335
later stages                                none       1,045
test_mode buffers and tie copies            1          7
all                                         24,505     22,564
=========================================== ========== ===========

The placement log gives the first repair within global placement 1,978 um2
of cells, 22.8% on top of the area of the cells it places, and a second
one 130 um2.
Design repair after it found 60 slew violations and 610 long wires, and
timing repair removed 5,074 buffers and added 5,337 more. In the final
layout the design repair's share is 1,008 ``load_slew`` buffers (slew and
load at the pins) and 225 ``max_length`` buffers (long wires). Of the
22,557 named cells, 22,112 are buffers and 445 are logic that timing repair
rebuilt (57 of them inverters). BUFx3 (7,358), BUFx2 (4,405), BUFx5 (3,699)
and BUFx4 (3,190) make up most of the buffers, and 16,202 of the cells are
RVT, 3,217 SLVT and 3,138 LVT.

Each buffer belongs to the net its chain of added buffers starts from. A net
counts under the first use in this table that fits it:

======================== ======== ========= ========
use                      nets     buffers   within
                                            global
                                            placement
======================== ======== ========= ========
scan enable              1        1,453     1,443
resets                   5        27        17
SRAM outputs             820      2,424     1,811
partition outputs        824      1,986     1,173
top input ports          40       98        63
SRAM inputs              1,316    4,027     2,936
partition inputs         8        14        14
top output ports         377      565       422
top registers and logic  6,332    11,518    9,065
all                      9,723    22,112    16,944
======================== ======== ========= ========

The ``scan_en`` net alone takes 1,453 buffers over 15,049 loads, and the
SRAMs' pins take 6,451 (29%). Among the top's own nets, the largest trees
have 325 to 341 loads each over spans of 137 to 284 um, about one load for
each bit of a word. They are driven by the ``link[*].u_receive.read_pointer``
registers and by logic outputs of the same fanout. One net of 1,729 loads
(``_057101_``) has 108 buffers.

The repair within global placement does not log why it adds a buffer. By
the shape of each net in the final layout, its 16,944 buffers split as
3,764 on nets of 17 or more loads (scan enable among them), 6,594 on nets of
up to 16 loads whose farthest load is 100 um or more from the driver, and
6,586 on nets of up to 16 loads within 100 um, which the layout shows no
reason for. That last group may come from the early placement on which the
repair ran, which we did not rebuild.

So the main cause is the repair within timing-driven global placement,
whose buffers stay in the design. It holds three quarters of the class, and
of its 16,944 buffers 9,065 serve the top's own registers and logic, 4,747
the SRAMs' pins, 1,443 scan enable and 1,187 the partitions' pins. The fix this
points to is to let global placement use that repair only to estimate
timing and drop it again, so that design repair after placement buffers
the finished placement once. The word selects could also be copied per
group of loads in the RTL, and scan enable built as one planned tree.

What was not looked at
----------------------

Only func mode at SS was read for setup. Shift mode, the TT and FF corners
and hold were not, and neither were the partition's internal paths, which
the timing model stands for. The flat read was used for the clock spread
only. Why the tree builder left a BUFx6f branch reaching into the SRAM
channel, and how the gated branches came to differ, was not looked at, nor
were the tree stage's own arrivals. The reasons given for the buffers of
the repair within global placement are inferred from the final layout, as
placement was not run again. The 1,045 cells of the later stages and the
445 rebuilt logic cells were not traced further. The layout of commit
9cd2ce7 could only be compared through its records.

The clock report counts the eight SRAM clock pins twice, once as registers
and once as memories (15,019 top sinks against the 15,011 pins that the
path report finds). Its minimum and maximum are unaffected, and the script
was left as it is.
