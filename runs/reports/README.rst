Report copies
=============

These are copies of the project's own reports, written by the whole run
``make signoff`` of commit d9dc54a from a clean checkout
(runs/wcob/signoff7.rst), the run of release 1.1: the clock, flat timing,
Gray-bus, Vt and cell reports of ``make -k reports``, the latency report of
``make latency``, and the hand-off manifest and read-back report of ``make
handoff``. Those of release 1.0, from the whole run of commit ac6af92, are
in the history of this folder.
``doc/reports.rst`` describes their scripts. The timing reports read both
levels' routed netlists with the parasitics of that run's sign-off. Each
file names the database and parasitics it read, and every report passes.
The two cell reports are those of the final databases, and the run wrote
one for every stage.

``release_1_1_findings/`` holds reports that the scripts of commit
b078ea6 wrote on the same databases of d9dc54a
(runs/wcob/release_1_1_findings.rst): flat timing at both corners, the
clock report at SS on the layout tool's own extraction, and the failing
case of the flat timing report.

``release_1_2_eco/`` holds the reports on the ECO of release 1.2 (layout E5
of runs/wcob_eco1/eco.rst, flow of commit ee8f710), written with the scripts
of commit c70d23a and ``TOP_RESULTS=build/wcob_eco1``: clock, flat timing,
Gray-bus, Vt and cell reports, the hand-off read-back and manifest, and the
patch script's report (``patch.rpt``). The top was read on the parasitics of
the ECO's sign-off run, the partitions on the layout tool's extraction,
because that working build held no partition sign-off run. These are not
the reports of a whole run from a clean checkout.

``grid_drop.rpt`` is older. It compared grids on the top's floorplan of
commit f6c8f83 (``make report-grid``), whose grid the later layouts keep.
