# Project reports on the latest layout of each level, written to build/reports/

REPORT_SCRATCH := build/reports_scratch

.PHONY: reports report-views-link report-views-top report-gray report-clock report-flat report-vt report-cases \
	report-grid bump-sources

reports: report-gray report-clock report-flat report-vt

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

report-gray: report-views-link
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

report-vt:
	status=0; for level in wcob_link wcob; do \
		rm -f build/reports/vt_share_$$level.rpt; \
		LEVEL=$$level $(call report_run,scripts/vt_share.tcl,build/reports/vt_share_$$level.rpt,$(REPORT_SCRATCH)/vt_share_$$level.log); \
	done; exit $$status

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
