# Link partition from placement to sign-off: clock trees, routing, ECO, finish, views and GDS

# The root Makefile includes this file before it sets its own folder names
LINK_BUILD := build/wcob_link
LINK_FLOW := flow/common.tcl flow/scan.tcl
LINK_SCENES := $(LINK_FLOW) flow/wcob_link/scenes.tcl constraints/wcob_link.func.sdc constraints/wcob_link.shift.sdc
LINK_CORNERS := slow typical fast
LINK_CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LINK_CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts-link route-link eco-link finish-link views-link gds-link layout-link picture-link signoff-link

cts-link: $(LINK_BUILD)/4_cts.odb
route-link: $(LINK_BUILD)/5_route.odb
eco-link: $(LINK_BUILD)/5_eco.odb
finish-link: $(LINK_BUILD)/6_final.odb
views-link: $(foreach corner,$(LINK_CORNERS),$(LINK_BUILD)/views/wcob_link_$(corner).lib)
gds-link: $(LINK_BUILD)/final.gds
layout-link: finish-link views-link gds-link

$(LINK_BUILD)/4_cts.odb: $(LINK_BUILD)/3_place.odb $(LINK_SCENES) flow/wcob_link/cts.tcl
	$(call layout,flow/wcob_link/cts.tcl,$(LINK_BUILD)/4_cts.log)
	cat $(LINK_BUILD)/4_cts.slack.txt

$(LINK_BUILD)/5_route.odb: $(LINK_BUILD)/4_cts.odb $(LINK_SCENES) flow/wcob_link/route.tcl
	$(call layout,flow/wcob_link/route.tcl,$(LINK_BUILD)/5_route.log)
	cat $(LINK_BUILD)/5_2_grt.slack.txt

$(LINK_BUILD)/5_eco.odb: $(LINK_BUILD)/5_route.odb $(LINK_SCENES) flow/wcob_link/eco.tcl
	$(call layout,flow/wcob_link/eco.tcl,$(LINK_BUILD)/5_eco.log)
	cat $(LINK_BUILD)/5_eco.slack.txt

$(LINK_BUILD)/6_final.odb $(LINK_BUILD)/final.def $(LINK_BUILD)/6_final.spef &: $(LINK_BUILD)/5_eco.odb $(LINK_SCENES) flow/wcob_link/finish.tcl
	$(call layout,flow/wcob_link/finish.tcl,$(LINK_BUILD)/6_final.log)
	cat $(LINK_BUILD)/6_final.slack.txt $(LINK_BUILD)/6_final.gray.txt $(LINK_BUILD)/6_final.vt.txt

# one session a corner
$(LINK_BUILD)/views/wcob_link_%.lib: $(LINK_BUILD)/6_final.odb $(LINK_BUILD)/6_final.spef $(LINK_FLOW) \
		constraints/wcob_link.views.sdc constraints/wcob_link.func.sdc flow/wcob_link/views.tcl
	CORNER=$* $(call layout,flow/wcob_link/views.tcl,$(LINK_BUILD)/views_$*.log)

$(LINK_BUILD)/views/wcob_link.lef: $(LINK_BUILD)/views/wcob_link_slow.lib

# GDS
# The technology file names its LEFs relative to the DEF, so a copy is made
# beside the DEF. Streamed from elsewhere, the GDS would lose its vias with
# only a warning.
$(LINK_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(LINK_CELL_LEFS) \
		--reference-dir $(LINK_BUILD)

$(LINK_BUILD)/final.gds: $(LINK_BUILD)/final.def $(LINK_BUILD)/klayout.lyt
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=wcob_link -rd in_def=$(LINK_BUILD)/final.def \
		-rd in_files="$(LINK_CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(LINK_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(LINK_BUILD)/gds.log 2>&1 || { tail -20 $(LINK_BUILD)/gds.log; exit 1; }
	grep -i 'error\|warn' $(LINK_BUILD)/gds.log || true

# layout picture for the records
picture-link: $(LINK_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/wcob_link/picture.tcl > $(LINK_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(LINK_BUILD)/picture.log; exit 1; }

# The whole sign-off run of the partition takes many GB: only one may run on the machine at a time
signoff-link: layout-link
	signoff run signoff/wcob_link.toml --out build/signoff/wcob_link
