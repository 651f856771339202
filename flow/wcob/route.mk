# Top clock tree, routing, ECO and hand-off
# This file is read before the Makefile sets its own folders, so it names them itself.

TOP_BUILD := build/wcob
LINK_BUILD := build/wcob_link
TOP_LATE := flow/common.tcl flow/scan.tcl flow/wcob/setup.tcl constraints/wcob.func.sdc flow/wcob/corners.tcl
PLATFORM := $(FLOW_HOME)/platforms/asap7
LINK_GDS := $(wildcard $(LINK_BUILD)/final.gds)
TOP_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(LINK_GDS)
TOP_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram7_256x256.lef $(PLATFORM)/lef/fakeram_256x64.lef \
	$(firstword $(wildcard $(LINK_BUILD)/views/wcob_link.lef) $(LINK_BUILD)/3_place.lef)

# The fakeram macros come as LEF only and stay black boxes in the GDS, as
# does the partition until its routed GDS exists
TOP_GDS_EMPTY := fakeram.*$(if $(LINK_GDS),,|wcob_link)

.PHONY: cts-top route-top eco-top finish-top gds-top picture-top

cts-top: $(TOP_BUILD)/4_cts.odb
route-top: $(TOP_BUILD)/5_route.odb
eco-top: $(TOP_BUILD)/6_eco.odb
finish-top: $(TOP_BUILD)/final.def
gds-top: $(TOP_BUILD)/final.gds
picture-top: runs/wcob/layout.png

$(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/6_repair.odb $(TOP_BUILD)/6_eco.odb \
	$(TOP_BUILD)/final.def: THREADS = 8

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(TOP_LATE) flow/wcob/cts.tcl $(LINK_BUILD)/4_cts.odb
	rm -f $(TOP_BUILD)/4_cts.timing.txt
	$(call layout,flow/wcob/cts.tcl,$(TOP_BUILD)/4_cts.log)
	cat $(TOP_BUILD)/4_cts.timing.txt

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/4_cts.odb $(TOP_LATE) flow/wcob/route.tcl
	rm -f $(TOP_BUILD)/5_route.timing.txt
	$(call layout,flow/wcob/route.tcl,$(TOP_BUILD)/5_route.log)

$(TOP_BUILD)/6_repair.odb: $(TOP_BUILD)/5_route.odb $(TOP_LATE) flow/wcob/eco.tcl
	rm -f $(TOP_BUILD)/6_repair.timing.txt
	$(call layout,flow/wcob/eco.tcl,$(TOP_BUILD)/6_repair.log)

# The second round times the shift mode as well
$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/6_repair.odb $(TOP_LATE) constraints/wcob.shift.sdc flow/wcob/eco_final.tcl
	rm -f $(TOP_BUILD)/6_eco.timing.txt $(TOP_BUILD)/6_eco.modes.txt
	$(call layout,flow/wcob/eco_final.tcl,$(TOP_BUILD)/6_eco.log)
	cat $(TOP_BUILD)/6_eco.modes.txt

$(TOP_BUILD)/final.def: $(TOP_BUILD)/6_eco.odb $(TOP_LATE) flow/wcob/finish.tcl
	rm -f $(TOP_BUILD)/final.timing.txt
	$(call layout,flow/wcob/finish.tcl,$(TOP_BUILD)/finish.log)

# GDS merge by KLayout, with a run-time copy of the kit's technology file
# that names every LEF by its full path
$(TOP_BUILD)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	sed 's,<lef-files>.*</lef-files>,$(foreach lef,$(TOP_LEFS),<lef-files>$(abspath $(lef))</lef-files>),' $< > $@

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_BUILD)/klayout.lyt $(LINK_GDS)
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' QT_QPA_PLATFORM=offscreen klayout -zz \
		-rd design_name=wcob -rd in_def=$(TOP_BUILD)/final.def -rd in_files="$(TOP_GDS_CELLS)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }

# layout picture for the records
runs/wcob/layout.png: $(TOP_BUILD)/final.def flow/wcob/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/wcob/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/picture.log; exit 1; }
