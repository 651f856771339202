# Release 1.2 ECO on the routed top of release 1.1

ECO := build/wcob_eco1
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/wcob_eco1/*.patch)
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

.PHONY: eco-src synth-eco signoff-bench-eco

eco-src: $(ECO_SRC)/patched

# patched copy of the RTL and testbench
$(ECO_SRC)/patched: $(RTL) $(wildcard tb/*.sv tb/models/*.v) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	touch $@

$(ECO_RTL): $(ECO_SRC)/patched ;

synth-eco: $(ECO)/synth.v

$(ECO)/synth.v: $(ECO_SRC)/patched constraints/wcob.func.sdc tools/synth.tcl
	$(call synthesize,wcob,$(ECO),constraints/wcob.func.sdc,$(ECO_RTL))

signoff-bench-eco: $(ECO_SRC)/patched
	signoff run signoff/wcob_eco1.toml --only lock,design,bench --out build/signoff/bench_wcob_eco1

# patch, layout and hand-off of the ECO

.PHONY: patch-eco layout-eco gds-eco equiv-eco check-eco

ECO_LATE := $(TOP_LATE) constraints/wcob.shift.sdc
ECO_LIBERTY = $(foreach vt,L R SL,$(foreach group,AO OA SIMPLE INVBUF,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

patch-eco: $(ECO)/patch.tcl
layout-eco: $(ECO)/final.def
gds-eco: $(ECO)/final.gds

# The patch script proves its matches with python-sat (PyPI)
$(ECO)/patch.tcl: $(ECO)/synth.v $(TOP_BUILD)/final.v $(LINK_BUILD)/views/wcob_link_slow.lib flow/eco_patch.py
	python3 -c 'import pysat' || { echo "flow/eco_patch.py needs python-sat: pip install python-sat"; exit 1; }
	python3 flow/eco_patch.py --old $(TOP_BUILD)/final.v --new $(ECO)/synth.v --liberty $(ECO_LIBERTY) \
		--macro-liberty $(PLATFORM)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM)/lib/NLDM/fakeram_256x64.lib \
		$(LINK_BUILD)/views/wcob_link_slow.lib \
		--scan-flop SDFHx1_ASAP7_75t_L --inverter INVx1_ASAP7_75t_L --prefix eco1 --inserted-ports 'scan_out*' \
		--tcl $@ --report $(ECO)/patch.rpt > $(ECO)/patch.log 2>&1 || { tail -20 $(ECO)/patch.log; exit 1; }

$(ECO)/6_patch.odb $(ECO)/6_eco.odb $(ECO)/final.def: THREADS = 8

$(ECO)/6_patch.odb: $(ECO)/patch.tcl $(TOP_BUILD)/final.def $(ECO_LATE) flow/wcob_eco1/eco.tcl flow/wcob_eco1/route.tcl
	rm -f $(ECO)/6_patch.timing.txt
	$(call layout,flow/wcob_eco1/eco.tcl,$(ECO)/6_patch.log)

$(ECO)/6_eco.odb: $(ECO)/6_patch.odb $(ECO_LATE) flow/wcob_eco1/repair.tcl flow/wcob_eco1/route.tcl
	rm -f $(ECO)/6_eco.timing.txt
	$(call layout,flow/wcob_eco1/repair.tcl,$(ECO)/6_eco.log)

$(ECO)/final.def: $(ECO)/6_eco.odb $(TOP_LATE) flow/wcob/finish.tcl
	rm -f $(ECO)/final.timing.txt
	RESULTS=$(ECO) $(call layout,flow/wcob/finish.tcl,$(ECO)/finish.log)

$(ECO)/final.gds: $(ECO)/final.def $(TOP_BUILD)/klayout.lyt $(LINK_GDS)
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' QT_QPA_PLATFORM=offscreen klayout -zz \
		-rd design_name=wcob -rd in_def=$(ECO)/final.def -rd in_files="$(TOP_GDS_CELLS)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; exit 1; }

equiv-eco: $(ECO)/6_eco.odb
	RESULTS=$(ECO) $(call prove,wcob,$(ECO)/6_eco.odb,$(TOP_CLOCKS),$(ECO_RTL))

check-eco: $(ECO)/final.def
	LEVEL=wcob LAYOUT=$(ECO)/final.def $(call layout,scripts/check_floorplan.tcl,$(ECO)/check_floorplan.log)
	grep '^FAIL\|^ok' $(ECO)/check_floorplan.log
