Release 1.1 findings: flat timing and the clock report
======================================================

Three findings on the records of release 1.1, and one met on the way. All
runs here read the routed databases of the whole run of commit d9dc54a
(runs/wcob/signoff7.rst) and its sign-off outputs, and rebuilt nothing. The
project's reports ran with four threads, first with the scripts of commit
8667b95 and then with those of commit b078ea6, which holds the fixes below.
Copies of the reports of b078ea6 are under
``runs/reports/release_1_1_findings/``. The top's sign-off figures are
those of the whole run's ``build/signoff/wcob/timing/func/*/``. No layout
stage ran, so runs/runs.rst gets no row.

Drivers without parasitics
--------------------------

The flat timing reports of the whole run read "drivers without parasitics:
2027" at both corners. The flat read of 8667b95's scripts at SS, with
``report_parasitic_annotation -report_unannotated``, named all 2,027: each
is the carry output ``CON`` of a full adder (``FAx1``) that synthesis left
unused.

========================== ======= =========================================
level                      drivers what they drive
========================== ======= =========================================
top                        55      52 a net with no other pin, 3 no net
u_link0 to u_link3, each   493     a net with no other pin
========================== ======= =========================================

By cell they are 1,624 ``FAx1_ASAP7_75t_R``, 294 ``_L`` and 109 ``_SL``. In
the final DEFs every net with a single pin (52 at the top, 493 in the
partition) is on a ``CON`` pin and has no wire, and the sign-off SPEF has
no section for them. None of them is a partition pin's net, a port net, a
tie net or a clock net. With no wire and no load there is nothing to
annotate, and the timer's zero load on them is the layout's, so they change
no figure: the bound is 0 ps. The partition itself is that of release 1.0,
so release 1.0's 2,024 would be 52 at the top and the same 1,972 in the
partitions. Release 1.0's netlist was not read to show it.

The partition-side nets of the partition pins are annotated. The flat read
joins the top's net and the partition's into one: on ``u_link0/config_ready``
the top's SPEF holds 2.249 fF of wire and the partition's 0.158 fF, and the
timer reads 2.408 fF on the one net and 0.78 ps of wire delay to the
partition's first cell (0.14 ps to the top's own load).

Fix (commit b078ea6, ``scripts/flat_timing.tcl``): the report lists the
drivers without parasitics by level and cell pin and fails for any driver
of a load without parasitics or with them in part. ``make report-cases``
now gives the output net of ``u_decode.config_loaded`` in the partition's
netlist a name that the partition's SPEF lacks. On that netlist the new
report failed with four such drivers, one in each copy
(``case_flat_net_cut.rpt``), where the script of 8667b95 passed it with
"drivers without parasitics: 2031". The whole target passed, every case
failing as it should.

Flat setup against the top's sign-off
-------------------------------------

The worst flat setup path at SS is the top's own: from the input port
``home1_ready`` to ``u_head_check.column[2].empty$_SDFF_PP0_/D``, on
``core_clk``. It is also the top's worst path at sign-off. Both timers read
the same path: 390.0 ps from the port to the D pin and a required time of
1,259.4 ps at sign-off against 1,259.7 ps flat. The 9.6 ps lie in the clock
arrival that the port's 380 ps budget counts from (``at_mean_arrival``):

======================== =================================================== ========
read                     reference register of the ``core_clk`` budgets      late, SS
======================== =================================================== ========
top's sign-off           ``u_output_buffer.column[2].entry[0].payload[105]`` 445.5 ps
                         ``$_DFF_P_/CLK``
flat, scripts of 8667b95 ``link[3].u_fifo.entry1[172]$_DFF_P_/CLK``          455.4 ps
flat, scripts of b078ea6 ``link[2].u_receive.skid_entry0[60]$_DFF_P_/CLK``   448.0 ps
======================== =================================================== ========

- 7.4 ps: the register nearest the mean. Sign-off, the top's flow and its
  hand-off constraints read the partitions as macros and take the mean over
  the top's own registers. Read flat, the same constraints took it over
  every register through the hierarchy, with the partitions' 11,724, which
  the tree reaches later (441.6 to 449.1 ps mean against 426.9 ps for the
  top's, in the clock report). This is an error of the flat read.
- 2.5 ps: the layout tool adds the delay of inputs that switch together,
  and the sign-off timer does not. Both inputs B2 and C2 of the clock mux
  ``_049202_`` (``OA222x2_ASAP7_75t_SL``) carry ``core_clk``, which adds
  2.9 ps, 3.0 ps with the late derate, to every late ``core_clk`` arrival
  of the flat read: sign-off's reference register reads 448.6 ps flat
  against 445.5 ps at sign-off. The register that the fixed flat read
  takes is 0.5 ps earlier than that one.
- -0.3 ps: the capture side, which reads slightly better flat.

Neither the top's sign-off nor the partition's view is optimistic on this
path: it does not touch a partition, and the mux stands on the clock path
of both the reference register and the capture register. The flat read is
the pessimistic one, since the layout tool adds the switching delay to the
late arrival of the reference register and not to the early arrival of the
capture register. On register-to-register paths that delay falls in the
common clock path and is taken back. Across the partition pins, register to
register, the top's sign-off with the partition's view and the flat read
differ by -8.0 to +26.3 ps in setup (2,913 top ends, median 4.9 ps better
flat) and -2.6 to +12.5 ps in hold at FF (2,900 ends, median 6.6 ps better
flat). The view reads better than flat only where flat keeps 296 ps or
more of setup and 66 ps or more of hold. The worst paths across the pins
read worse at sign-off than flat: 141.9 against 146.5 ps of setup
(``link[0].u_receive.u_entry0_gate.u_icg/ENA`` from ``u_link0``) and 14.3
against 21.2 ps of hold at FF (``link[2].u_receive.skid_entry0[150]`` from
``u_link2``). The view traps of 'signoff help closing' (corners loaded
together, the port driver counted into the arcs) are avoided already: each
view is written by its own run of the layout tool, without a port driver
(``flow/wcob_link/views.tcl``, ``constraints/wcob_link.views.sdc``).

Fix (commit b078ea6, ``scripts/report_common.tcl``): the flat read keeps
the partitions' registers out of ``all_registers`` while it reads the top's
constraints, so its port budgets count from the top's own registers as at
sign-off, and the report names the reference register. The flat reports
also give each table's worst path and the worst across the partition pins.

============================================ ================== ==================
flat timing, databases of d9dc54a            scripts of 8667b95 scripts of b078ea6
============================================ ================== ==================
core_clk setup at SS                         +34.3 ps           +41.7 ps
worst hold at FF (l0_rx_clk2, in u_link0)    +3.8 ps            +3.8 ps
core_clk hold at FF                          +5.0 ps            +5.0 ps
worst hold across the partition pins, FF     +21.2 ps           +21.2 ps
worst setup across the partition pins, SS    +146.5 ps          +146.5 ps
drivers without parasitics                   2,027, not judged  2,027, none with a load
============================================ ================== ==================

The 2.2 ps left to sign-off's +43.9 ps are the 3.0 ps of switching delay
at the mux, less the 0.5 ps of the register choice and the 0.3 ps of the
capture side. The layout tool's help names no setting that leaves that
delay out, so it stays in the flat figure, and ``doc/reports.rst`` says so.

``doc/integration.rst`` told the chip to reach the macro pin 435.0 ps (SS)
and 268.2 ps (FF) before the home slice, the mean over every register
through the hierarchy. The budgets count from the top's own registers,
whose mean in the same clock report is 426.9 and 260.6 ps, and the page now
gives those. The hand-off constraints name
``link[0].u_fifo.entry0[213]$_DFF_P_/CLK``, which the flat read puts 1.0 ps
after sign-off's register at SS.

Clock skew of P34 and of the whole run
--------------------------------------

The clock report read 47.7 ps of ``core_clk`` skew through the hierarchy
at SS on trial P34 and 45.2 ps on the whole run, with 460.1 and 459.3 ps of
insertion and 120.2 and 123.9 ps of worst leaf input slew
(runs/wcob/repair_rework.rst, runs/reports/clock_slow.rpt).

The report repeats. On the whole run's databases the script of 8667b95
gave a report equal, byte for byte, to the copy under ``runs/reports/`` in
two runs with four threads and one with one thread. Its figures are minima,
maxima and means over all sinks, which no order of iteration changes.

The input differs. A report reads the sign-off run's SPEF where that run's
DEF equals the level's final DEF, and otherwise the layout tool's own
extraction (``rcx_patterns.rules``) that ``scripts/level_parasitics.tcl``
wrote. On the same databases of d9dc54a, with the layout tool's extraction
that the whole run wrote, the report gave 47.7 ps of skew, 460.1 ps of
insertion and 120.2 ps of leaf slew at bank 0's SRAM clock buffer
(``clock_slow_layout_extraction.rpt``), the three figures recorded for P34.
With the layout tool's extraction for the top and the sign-off run's for
the partitions it gave the same three, so they rest on the top's
extraction alone. The partition pins spread 1.5 ps on the layout tool's
extraction and 5.6 ps on sign-off's.

So P34's clock figures were read on the layout tool's extraction and the
whole run's on sign-off's. The cell counts by class, sign-off's setup and
hold and the top's own power recorded for P34 equal the whole run's. The
total power (143.98 against 143.99 mW) was summed for P34 with the
partitions' power of another run. The three clock figures that differed
are those of the two extractions of one database, so the records show no
difference between the layouts. The P34 database is gone, so the two were
not compared directly.

Fix: the records of P34 now name the extraction (runs/wcob/repair_rework.rst,
runs/wcob/signoff7.rst, doc/release.rst), and since commit b078ea6 the clock
report names it in every judged line. Which extraction the skew figures of
trials P27 to P33 rest on is not recorded.

Flat hold across the partition pins
-----------------------------------

The records gave flat hold across the partition pins at FF as +25.2 ps in
release 1.1 and +33.2 ps in release 1.0. Those are the first rows of the
fast reports, which belong to ``u_link0``. The worst rows are +21.2 ps
(``u_link2``, whole run of d9dc54a) and +24.1 ps (``u_link3``, whole run of
ac6af92), so the fall was 2.9 ps. README.md, runs/wcob/signoff7.rst and
doc/release.rst now give those, and the report prints the worst line.

What was not run
----------------

The sign-off command, the layout stages and ``make report-views-link`` and
``report-views-top`` did not run: the reports read the whole run's
extraction files as they stand. Release 1.0's databases are not at hand,
so its flat figures were not read again with the fixes.
