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
