# Project reports on the latest layout of each level, written to build/reports/

REPORT_SCRATCH := build/reports_scratch

.PHONY: reports report-views-link report-views-top report-gray report-clock report-flat report-vt report-cases \
	report-grid bump-sources report-cells report-cells-case report-paths report-repair

reports: report-gray report-clock report-flat report-vt report-cells

# netlist and parasitics
report-views-link:
	mkdir -p $(REPORT_SCRATCH)
	LEVEL=wcob_link $(call layout,scripts/level_parasitics.tcl,$(REPORT_SCRATCH)/parasitics_wcob_link.log)

report-views-top:
	mkdir -p $(REPORT_SCRATCH)
	LEVEL=wcob $(call layout,scripts/level_parasitics.tcl,$(REPORT_SCRATCH)/parasitics_wcob.log)

# reports
# $(call report_run,script,report,log) sets status=1 on a failure. A run that
# stops early leaves its report without a verdict, and gets one here.
report_run = $(call layout_run,$(1),$(3)) || status=1; \
	grep -q '^verdict' $(2) || { echo "verdict: FAIL, the run stopped early (see $(3))" >> $(2); status=1; }; \
	grep -H 'FAIL\|^verdict' $(2)

report-gray: report-views-link report-views-top
	rm -f build/reports/gray_bus.rpt
	status=0; $(call report_run,scripts/gray_bus_report.tcl,build/reports/gray_bus.rpt,$(REPORT_SCRATCH)/gray_bus.log); \
	exit $$status

report-clock: report-views-link report-views-top
	status=0; for corner in slow fast; do \
		rm -f build/reports/clock_$$corner.rpt; \
		CORNER=$$corner $(call report_run,scripts/clock_report.tcl,build/reports/clock_$$corner.rpt,$(REPORT_SCRATCH)/clock_$$corner.log); \
	done; exit $$status

report-flat: report-views-link report-views-top
	status=0; for corner in slow fast; do \
		rm -f build/reports/flat_timing_$$corner.rpt; \
		CORNER=$$corner $(call report_run,scripts/flat_timing.tcl,build/reports/flat_timing_$$corner.rpt,$(REPORT_SCRATCH)/flat_timing_$$corner.log); \
	done; exit $$status

# The worst setup paths and the earliest and latest core_clk sinks at SS. It
# judges nothing, so it stays out of the reports target.
report-paths: report-views-link report-views-top
	rm -f build/reports/paths_slow.rpt
	status=0; CORNER=slow $(call report_run,scripts/path_report.tcl,build/reports/paths_slow.rpt,$(REPORT_SCRATCH)/paths_slow.log); \
	exit $$status

# The top's design and timing repair cells by the step that added them, by
# cell and by what their nets serve. Not judged either.
report-repair:
	mkdir -p build/reports $(REPORT_SCRATCH)
	rm -f build/reports/repair_wcob.rpt
	status=0; $(call report_run,scripts/repair_classes.tcl,build/reports/repair_wcob.rpt,$(REPORT_SCRATCH)/repair_wcob.log); \
	exit $$status

report-vt:
	status=0; for level in wcob_link wcob; do \
		rm -f build/reports/vt_share_$$level.rpt; \
		LEVEL=$$level $(call report_run,scripts/vt_share.tcl,build/reports/vt_share_$$level.rpt,$(REPORT_SCRATCH)/vt_share_$$level.log); \
	done; exit $$status

# cells by class, and hold cells by kind of endpoint, at each stage from placement on
CELL_STAGES := wcob_link/3_place wcob_link/4_cts wcob_link/5_route wcob_link/5_eco wcob_link/6_final \
	wcob/3_place wcob/4_cts wcob/5_route wcob/6_repair wcob/6_eco wcob/final

# With TOP_RESULTS naming an ECO's folder, its stages follow, with the
# cells of its patch as a class of their own
TOP_RESULTS ?=
ECO_CELL_STAGES := $(if $(TOP_RESULTS),6_patch 6_eco final)

report-cells:
	mkdir -p build/reports $(REPORT_SCRATCH)
	status=0; for stage in $(CELL_STAGES); do \
		name=cells_$${stage%%/*}_$${stage#*/}; rm -f build/reports/$$name.rpt; \
		LEVEL=$${stage%%/*} LAYOUT=build/$$stage.odb REPORT=build/reports/$$name.rpt \
			$(call report_run,scripts/cell_classes.tcl,build/reports/$$name.rpt,$(REPORT_SCRATCH)/$$name.log); \
	done; \
	for stage in $(ECO_CELL_STAGES); do \
		name=cells_$(notdir $(TOP_RESULTS))_$$stage; rm -f build/reports/$$name.rpt; \
		LEVEL=wcob LAYOUT=$(TOP_RESULTS)/$$stage.odb SYNTH=build/wcob/synth.v ECO_PATCH=$(TOP_RESULTS)/patch.tcl \
			REPORT=build/reports/$$name.rpt \
			$(call report_run,scripts/cell_classes.tcl,build/reports/$$name.rpt,$(REPORT_SCRATCH)/$$name.log); \
	done; exit $$status

# A cell of no known class must fail the cell report. The case needs no layout, so CI runs it.
report-cells-case:
	mkdir -p $(REPORT_SCRATCH)
	if LEVEL=wcob_link LAYOUT=tests/cases/cells_unclassed.def SYNTH=tests/cases/cells_unclassed.v \
		REPORT=$(REPORT_SCRATCH)/case_cells_unclassed.rpt \
		$(call layout_run,scripts/cell_classes.tcl,$(REPORT_SCRATCH)/case_cells_unclassed.log); then \
		echo "scripts/cell_classes.tcl passed tests/cases/cells_unclassed.def"; exit 1; fi
	grep -H 'FAIL spare_buffer0' $(REPORT_SCRATCH)/case_cells_unclassed.rpt

# grid
# The drop of the top's grid under the macros' current alone, from the layout
# tool's solver, and the bump feed points for the sign-off configuration
report-grid: build/wcob/2_floorplan.odb
	mkdir -p build/reports
	LAYOUT=$< OUT=build/reports/grid_drop.rpt $(call layout,scripts/grid_drop.tcl,$(REPORT_SCRATCH)/grid_drop.log)

bump-sources: build/wcob/2_floorplan.odb
	LAYOUT=$< OUT=build/wcob/power_sources.toml $(call layout,scripts/bump_sources.tcl,build/wcob/bump_sources.log)
	@echo "build/wcob/power_sources.toml holds the [power.sources] table of signoff/wcob.toml"

# Each report must fail under limits that no layout meets, and the Gray-bus
# report on a netlist where one first stage has another name
report-cases: report-views-link report-views-top
	for script in gray_bus_report clock_report flat_timing vt_share; do \
		if LIMITS=tests/cases/report_limits_tight.tcl REPORT=$(REPORT_SCRATCH)/case_$$script.rpt \
			$(call layout_run,scripts/$$script.tcl,$(REPORT_SCRATCH)/case_$$script.log); then \
			echo "scripts/$$script.tcl passed under tests/cases/report_limits_tight.tcl"; exit 1; fi; \
		grep -H -m3 'FAIL' $(REPORT_SCRATCH)/case_$$script.rpt || exit 1; \
	done
	sed -f tests/cases/gray_bus_renamed.sed $(REPORT_SCRATCH)/wcob_link.v > $(REPORT_SCRATCH)/gray_bus_renamed.v
	if LINK_NETLIST=$(REPORT_SCRATCH)/gray_bus_renamed.v REPORT=$(REPORT_SCRATCH)/case_gray_bus_renamed.rpt \
		$(call layout_run,scripts/gray_bus_report.tcl,$(REPORT_SCRATCH)/case_gray_bus_renamed.log); then \
		echo "scripts/gray_bus_report.tcl passed a netlist without u_lane3.u_read_gray_sync.stage1[2]"; exit 1; fi
	grep -H 'FAIL' $(REPORT_SCRATCH)/case_gray_bus_renamed.rpt
	net=$$(sed -n "$(FLAT_CASE_REGISTER),/;/s/.*\.QN(\([^)]*\)).*/\1/p" $(REPORT_SCRATCH)/wcob_link.v); \
	test -n "$$net" || { echo "$(REPORT_SCRATCH)/wcob_link.v has no register u_decode.config_loaded"; exit 1; }; \
	sed "s/\b$$net\b/$${net}_cut/g" $(REPORT_SCRATCH)/wcob_link.v > $(REPORT_SCRATCH)/flat_net_cut.v
	if CORNER=fast LINK_NETLIST=$(REPORT_SCRATCH)/flat_net_cut.v REPORT=$(REPORT_SCRATCH)/case_flat_net_cut.rpt \
		$(call layout_run,scripts/flat_timing.tcl,$(REPORT_SCRATCH)/case_flat_net_cut.log); then \
		echo "scripts/flat_timing.tcl passed a partition netlist with a net that its parasitics lack"; exit 1; fi
	grep -H 'FAIL drivers of a load' $(REPORT_SCRATCH)/case_flat_net_cut.rpt

# The flat timing case gives the net of one register's output a name that the
# partition's parasitics lack, so that each copy has one driver of a load
# without parasitics
FLAT_CASE_REGISTER := /u_decode\.config_loaded\$$_DFF_P_ /
