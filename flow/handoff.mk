# Hand-off of both levels from their final layouts: views, reports, manifest and read-back check

HANDOFF := build/handoff
HANDOFF_TABLE := flow/handoff.views
HANDOFF_CORNERS := slow typical fast
HANDOFF_FILES := $(shell grep -v -e '^\#' -e '^note ' $(HANDOFF_TABLE) | awk '$$1 != "report" { print $$5 }')
TOP_VIEWS := build/wcob/views
LINK_VIEWS := build/wcob_link/views

.PHONY: handoff views-top handoff-collect handoff-check handoff-cases

handoff: handoff-check handoff-cases
views-top: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/wcob_$(corner).lib) $(TOP_VIEWS)/wcob.gds

# top parasitics and the constraints of each mode
build/wcob/final.spef build/wcob/final.func.sdc build/wcob/final.shift.sdc &: build/wcob/final.def \
		$(LINK_VIEWS)/wcob_link_slow.lib flow/common.tcl flow/wcob/extract.tcl \
		constraints/wcob.func.sdc constraints/wcob.shift.sdc
	$(call layout,flow/wcob/extract.tcl,build/wcob/extract.log)

# top timing models, one session a corner, with the abstract and netlist in the slow one
$(TOP_VIEWS)/wcob_%.lib: build/wcob/final.def build/wcob/final.spef $(LINK_VIEWS)/wcob_link_%.lib flow/common.tcl \
		constraints/wcob.views.sdc constraints/wcob.func.sdc flow/wcob/views.tcl
	CORNER=$* $(call layout,flow/wcob/views.tcl,build/wcob/views_$*.log)

$(TOP_VIEWS)/wcob.lef $(TOP_VIEWS)/wcob.v: $(TOP_VIEWS)/wcob_slow.lib ;

# merged GDS, with the SRAM cells that the merge leaves empty filled from their LEF
$(TOP_VIEWS)/wcob.gds: build/wcob/final.gds flow/wcob/sram_gds.py
	mkdir -p $(TOP_VIEWS)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd in_gds=$< -rd out_gds=$@ -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
		-rd lefs="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/fakeram7_256x256.lef $(PLATFORM)/lef/fakeram_256x64.lef" \
		-r flow/wcob/sram_gds.py > build/wcob/sram_gds.log 2>&1 || { tail -20 build/wcob/sram_gds.log; rm -f $@; exit 1; }
	cat build/wcob/sram_gds.log

# partition views that its finish and slow-corner sessions write beside their main file
$(LINK_VIEWS)/wcob_link.v: $(LINK_VIEWS)/wcob_link_slow.lib ;
build/wcob_link/6_final.func.sdc build/wcob_link/6_final.shift.sdc: build/wcob_link/6_final.odb ;

# views and reports into build/handoff/, with the manifest
handoff-collect: $(HANDOFF_FILES) $(HANDOFF_TABLE) report-gray report-clock latency
	scripts/handoff_collect.sh $(HANDOFF_TABLE) $(HANDOFF)

# The top's abstract and models, read back against its routed DEF and constraints
handoff-check: handoff-collect
	LEVEL=wcob $(call layout,scripts/check_handoff.tcl,$(HANDOFF)/check_wcob.log)
	grep '^FAIL\|^ok\|^verdict' $(HANDOFF)/check_wcob.rpt

# The check must reject an abstract that has lost a pin
handoff-cases: handoff-collect
	mkdir -p build/handoff_scratch
	sed -f tests/cases/handoff_lef_missing_pin.sed $(HANDOFF)/wcob/wcob.lef > build/handoff_scratch/wcob_missing_pin.lef
	if LEVEL=wcob LEF=build/handoff_scratch/wcob_missing_pin.lef REPORT=build/handoff_scratch/check_missing_pin.rpt \
		$(call layout_run,scripts/check_handoff.tcl,build/handoff_scratch/check_missing_pin.log); then \
		echo "scripts/check_handoff.tcl passed an abstract without the pin home1_ready"; exit 1; fi
	grep '^FAIL' build/handoff_scratch/check_missing_pin.rpt
