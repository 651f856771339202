# Hand-off of both levels from their final layouts: views, reports, manifest and read-back check

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
LINK_VIEWS := build/wcob_link/views

# The top's views come from TOP_RESULTS when it names a folder other than
# build/wcob (the ECO of release 1.2), and the table's top rows follow it
TOP_RESULTS ?=
TOP_HANDOFF := $(if $(TOP_RESULTS),$(TOP_RESULTS),build/wcob)
TOP_VIEWS := $(TOP_HANDOFF)/views
HANDOFF_TABLE := build/handoff_scratch/handoff.views
HANDOFF_FILES := $(shell sed 's,build/wcob/,$(TOP_HANDOFF)/,g' flow/handoff.views | grep -v -e '^\#' -e '^note ' \
	| awk '$$1 != "report" { print $$5 }')

.PHONY: handoff views-top handoff-collect handoff-check handoff-cases

handoff: handoff-check handoff-cases $(if $(TOP_RESULTS),handoff-lef-same)
views-top: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/wcob_$(corner).lib) $(TOP_VIEWS)/wcob.gds

# top parasitics and the constraints of each mode
$(TOP_HANDOFF)/final.spef $(TOP_HANDOFF)/final.func.sdc $(TOP_HANDOFF)/final.shift.sdc &: $(TOP_HANDOFF)/final.def \
		$(LINK_VIEWS)/wcob_link_slow.lib flow/common.tcl flow/wcob/extract.tcl \
		constraints/wcob.func.sdc constraints/wcob.shift.sdc
	RESULTS=$(TOP_HANDOFF) $(call layout,flow/wcob/extract.tcl,$(TOP_HANDOFF)/extract.log)

# top timing models, one session a corner, with the abstract and netlist in the slow one
$(TOP_VIEWS)/wcob_%.lib: $(TOP_HANDOFF)/final.def $(TOP_HANDOFF)/final.spef $(LINK_VIEWS)/wcob_link_%.lib flow/common.tcl \
		constraints/wcob.views.sdc constraints/wcob.func.sdc flow/wcob/views.tcl
	RESULTS=$(TOP_HANDOFF) CORNER=$* $(call layout,flow/wcob/views.tcl,$(TOP_HANDOFF)/views_$*.log)

$(TOP_VIEWS)/wcob.lef $(TOP_VIEWS)/wcob.v: $(TOP_VIEWS)/wcob_slow.lib ;

# merged GDS, with the SRAM cells that the merge leaves empty filled from their LEF
$(TOP_VIEWS)/wcob.gds: $(TOP_HANDOFF)/final.gds flow/wcob/sram_gds.py
	mkdir -p $(TOP_VIEWS)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd in_gds=$< -rd out_gds=$@ -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
		-rd lefs="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/fakeram7_256x256.lef $(PLATFORM)/lef/fakeram_256x64.lef" \
		-r flow/wcob/sram_gds.py > $(TOP_HANDOFF)/sram_gds.log 2>&1 || { tail -20 $(TOP_HANDOFF)/sram_gds.log; rm -f $@; exit 1; }
	cat $(TOP_HANDOFF)/sram_gds.log

# An ECO must leave the top's abstract as it was: its LEF against the one
# that the same script writes from release 1.1's top, comments and date apart
ifneq ($(TOP_RESULTS),)
build/wcob/views/wcob.lef: build/wcob/final.def build/wcob/final.spef $(LINK_VIEWS)/wcob_link_slow.lib flow/common.tcl \
		constraints/wcob.views.sdc constraints/wcob.func.sdc flow/wcob/views.tcl
	RESULTS=build/wcob CORNER=slow $(call layout,flow/wcob/views.tcl,build/wcob/views_slow.log)

build/wcob/final.spef: build/wcob/final.def $(LINK_VIEWS)/wcob_link_slow.lib flow/common.tcl flow/wcob/extract.tcl \
		constraints/wcob.func.sdc constraints/wcob.shift.sdc
	RESULTS=build/wcob $(call layout,flow/wcob/extract.tcl,build/wcob/extract.log)
endif

handoff-lef-same: build/wcob/views/wcob.lef $(TOP_VIEWS)/wcob.lef
	mkdir -p build/handoff_scratch
	if diff -I '^ *#' -I '^DATE' build/wcob/views/wcob.lef $(TOP_VIEWS)/wcob.lef > build/handoff_scratch/lef.diff; then \
		echo "the top's LEF of $(TOP_HANDOFF) equals release 1.1's"; \
	else \
		echo "the top's LEF of $(TOP_HANDOFF) differs from release 1.1's:"; head -20 build/handoff_scratch/lef.diff; exit 1; \
	fi
	sed -f tests/cases/handoff_lef_missing_pin.sed $(TOP_VIEWS)/wcob.lef > build/handoff_scratch/wcob_eco_missing_pin.lef
	if diff -q -I '^ *#' -I '^DATE' build/wcob/views/wcob.lef build/handoff_scratch/wcob_eco_missing_pin.lef > /dev/null; then \
		echo "the LEF comparison passed an abstract without the pin home1_ready"; exit 1; \
	fi

# partition views that its finish and slow-corner sessions write beside their main file
$(LINK_VIEWS)/wcob_link.v: $(LINK_VIEWS)/wcob_link_slow.lib ;
build/wcob_link/6_final.func.sdc build/wcob_link/6_final.shift.sdc: build/wcob_link/6_final.odb ;

# views and reports into build/handoff/, with the manifest
handoff-collect: $(HANDOFF_FILES) flow/handoff.views report-gray report-clock latency
	mkdir -p build/handoff_scratch
	sed 's,build/wcob/,$(TOP_HANDOFF)/,g' flow/handoff.views > $(HANDOFF_TABLE)
	scripts/handoff_collect.sh $(HANDOFF_TABLE) $(HANDOFF)

# The top's abstract and models, read back against its routed DEF and constraints
handoff-check: handoff-collect
	LEVEL=wcob DEF=$(TOP_HANDOFF)/final.def $(call layout,scripts/check_handoff.tcl,$(HANDOFF)/check_wcob.log)
	grep '^FAIL\|^ok\|^verdict' $(HANDOFF)/check_wcob.rpt

# The check must reject an abstract that has lost a pin
handoff-cases: handoff-collect
	mkdir -p build/handoff_scratch
	sed -f tests/cases/handoff_lef_missing_pin.sed $(HANDOFF)/wcob/wcob.lef > build/handoff_scratch/wcob_missing_pin.lef
	if LEVEL=wcob LEF=build/handoff_scratch/wcob_missing_pin.lef REPORT=build/handoff_scratch/check_missing_pin.rpt \
		$(call layout_run,scripts/check_handoff.tcl,build/handoff_scratch/check_missing_pin.log); then \
		echo "scripts/check_handoff.tcl passed an abstract without the pin home1_ready"; exit 1; fi
	grep '^FAIL' build/handoff_scratch/check_missing_pin.rpt
