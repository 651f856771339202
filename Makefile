include tools/tools.mk

.DEFAULT_GOAL := all
-include model/model.mk

RTL := $(sort $(wildcard rtl/*.v))
LINK := build/wcob_link
TOP := build/wcob

LINK_CLOCKS := core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 scan_clk
TOP_CLOCKS := core_clk scan_clk $(foreach link,0 1 2 3,$(foreach lane,0 1 2 3,l$(link)_rx_clk$(lane)))

FLOW_COMMON := flow/common.tcl flow/scan.tcl
LINK_SETUP := $(FLOW_COMMON) flow/wcob_link/setup.tcl constraints/wcob_link.func.sdc
TOP_SETUP := $(FLOW_COMMON) flow/wcob/setup.tcl constraints/wcob.func.sdc

-include flow/wcob_link/route.mk
-include flow/wcob/route.mk
-include scripts/reports.mk
-include flow/handoff.mk
-include eco/eco.mk

.PHONY: all link top synth-link floorplan-link place-link abstract-link constraints-link equiv-link \
	check-link synth-top floorplan-top place-top constraints-top equiv-top check-top check-cases ci-flow \
	clean-link clean-top

all: link top

link: place-link constraints-link equiv-link check-link
top: place-top constraints-top equiv-top check-top

# link partition

synth-link: $(LINK)/synth.v
floorplan-link: $(LINK)/2_floorplan.odb
place-link: $(LINK)/3_place.odb
abstract-link: $(LINK)/3_place.lef

$(LINK)/synth.v: $(RTL) constraints/wcob_link.func.sdc tools/synth.tcl
	mkdir -p $(LINK)
	$(call synthesize,wcob_link,$(LINK),constraints/wcob_link.func.sdc,$(RTL))

$(LINK)/2_floorplan.odb: $(LINK)/synth.v $(LINK_SETUP) flow/wcob_link/floorplan.tcl \
		flow/wcob_link/pins.tcl flow/wcob_link/pdn.tcl
	$(call layout,flow/wcob_link/floorplan.tcl,$(LINK)/2_floorplan.log)

$(LINK)/3_place.odb: $(LINK)/2_floorplan.odb $(LINK_SETUP) flow/wcob_link/place.tcl
	$(call layout,flow/wcob_link/place.tcl,$(LINK)/3_place.log)
	cat $(LINK)/3_place.slack.txt

$(LINK)/3_place.lef: $(LINK)/3_place.odb $(LINK_SETUP) flow/wcob_link/abstract.tcl
	$(call layout,flow/wcob_link/abstract.tcl,$(LINK)/abstract.log)

equiv-link: $(LINK)/3_place.odb
	$(call prove,wcob_link,$(LINK)/3_place.odb,$(LINK_CLOCKS),$(RTL))

constraints-link: $(LINK)/3_place.odb
	for mode in func shift; do \
		LEVEL=wcob_link MODE=$$mode $(call layout,scripts/check_constraints.tcl,$(LINK)/constraints.$$mode.log); \
	done

check-link: $(LINK)/3_place.odb
	LEVEL=wcob_link $(call layout,scripts/check_floorplan.tcl,$(LINK)/check_floorplan.log)
	grep '^FAIL\|^ok' $(LINK)/check_floorplan.log

# top

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb

$(TOP)/synth.v: $(RTL) constraints/wcob.func.sdc tools/synth.tcl
	mkdir -p $(TOP)
	$(call synthesize,wcob,$(TOP),constraints/wcob.func.sdc,$(RTL))

$(TOP)/2_floorplan.odb: $(TOP)/synth.v $(LINK)/3_place.lef $(TOP_SETUP) flow/wcob/floorplan.tcl \
		flow/wcob/pins.tcl flow/wcob/macros.tcl flow/wcob/regions.tcl flow/wcob/pdn.tcl
	$(call layout,flow/wcob/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TOP_SETUP) flow/wcob/place.tcl flow/fanout_tree.tcl $(LINK)/3_place.odb
	$(call layout,flow/wcob/place.tcl,$(TOP)/3_place.log)
	cat $(TOP)/3_place.slack.txt

equiv-top: $(TOP)/3_place.odb
	$(call prove,wcob,$(TOP)/3_place.odb,$(TOP_CLOCKS),$(RTL))

constraints-top: $(TOP)/3_place.odb
	LEVEL=wcob MODE=func $(call layout,scripts/check_constraints.tcl,$(TOP)/constraints.func.log)

check-top: $(TOP)/3_place.odb
	LEVEL=wcob $(call layout,scripts/check_floorplan.tcl,$(TOP)/check_floorplan.log)
	grep '^FAIL\|^ok' $(TOP)/check_floorplan.log

# The checks must reject the bad inputs kept for them
check-cases: $(LINK)/3_place.odb report-cells-case
	mkdir -p build/flow_scratch
	if LEVEL=wcob_link LAYOUT=tests/cases/floorplan_bad_link.def \
		$(call layout_run,scripts/check_floorplan.tcl,build/flow_scratch/check_bad_link.log); then \
		echo "the floorplan check passed a bad layout"; exit 1; fi
	grep '^FAIL' build/flow_scratch/check_bad_link.log
	for case in unmatched unconstrained; do \
		if LEVEL=wcob_link MODE=func SDC=tests/cases/wcob_link_$$case.sdc \
			$(call layout_run,scripts/check_constraints.tcl,build/flow_scratch/check_$$case.log); then \
			echo "the constraint check passed tests/cases/wcob_link_$$case.sdc"; exit 1; fi; \
		grep '^Error' build/flow_scratch/check_$$case.log; \
	done

# continuous integration: the partition through placement, proved and checked,
# and the top's netlist for the early sign-off run
ci-flow: place-link constraints-link equiv-link check-link check-cases synth-top

clean-link:
	rm -rf $(LINK)

clean-top:
	rm -rf $(TOP)

# project checks that need no layout

.PHONY: latency check-reset-x check-slot-reuse check-handshake probe-giveup check-decode-proof check-scan-cases check-scan-link signoff-bench \
	signoff-early ci

latency:
	scripts/latency_report.sh

check-reset-x:
	scripts/reset_x_check.sh wcob_link rtl
	scripts/reset_x_check.sh wcob rtl
	scripts/reset_x_check.sh wcob_link rtl tests/cases/reset_x_queue_valid.patch 2>&1 | grep -q 'store_valid unknown'

# A slot written again in the cycle after its release, and the check on RTL
# whose writes ignore the commit read
check-slot-reuse:
	scripts/slot_reuse_check.sh
	scripts/slot_reuse_check.sh tests/cases/slot_reuse_write_in_read.patch 2>&1 | grep -q 'is written in a cycle in which it is read'

# The sender's time-out recovers a restart handshake lost to the marker
# search or to a CRC error, with config_rsp_ready always high and with a
# fabric that raises it only while a response is offered, and every response
# meets the bound, on both releases' RTL. A sender without the time-out hangs
# in the handshake, and so does one whose count leaves out every cycle with
# config_rsp_ready low once the fabric waits for a response.
check-handshake: $(ECO_SRC)/patched
	scripts/handshake_check.sh
	scripts/handshake_check.sh -r $(ECO_SRC)/rtl
	scripts/handshake_check.sh tests/cases/handshake_no_timeout.patch > build/checks/handshake/no_timeout.log 2>&1 || true
	grep -q '^handshake: power_up failed: link [0-3] never showed its restart bit' build/checks/handshake/no_timeout.log
	grep -q '^handshake: read_crc failed: link [0-3] never showed its restart bit' build/checks/handshake/no_timeout.log
	scripts/handshake_check.sh tests/cases/handshake_ready_count.patch > build/checks/handshake/ready_count.log 2>&1 || true
	grep -q '^handshake: power_up passed: ' build/checks/handshake/ready_count.log
	grep -q '^handshake: power_up_valid failed: link [0-3] never showed its restart bit' build/checks/handshake/ready_count.log
	grep -q '^handshake: read_crc_valid failed: link [0-3] never showed its restart bit' build/checks/handshake/ready_count.log

# Times each configuration request that the top-level bench's sender gives
# up, by the count of sender rule 4, on both releases' bench and RTL. It
# measures and judges nothing, so CI does not run it.
probe-giveup: $(ECO_SRC)/patched
	scripts/giveup_probe.py --out build/checks/giveup_probe/release_1_1
	scripts/giveup_probe.py --rtl $(ECO_SRC)/rtl --tb $(ECO_SRC)/tb --out build/checks/giveup_probe/release_1_2

# The decoder with its header CRC result reloaded in every cycle equals the
# decoder as written, and a decoder that never loads it does not
check-decode-proof:
	scripts/decode_proof.sh tb/formal/header_fresh_stuck.patch
	scripts/decode_proof.sh tests/cases/header_fresh_never.patch 2>&1 | grep -q 'header_fresh_never not proved'

check-scan-cases:
	scripts/scan_shift_check.sh -c tests/cases/scan_stitched.chains scan_case tests/cases/scan_stitched.v
	scripts/scan_shift_check.sh scan_case tests/cases/scan_cut.v 2>&1 | grep -q 'chain 1 is cut after b_second'
	scripts/scan_shift_check.sh scan_case tests/cases/scan_enable_tied.v 2>&1 | grep -q '2 passed, 1 failed'
	scripts/scan_shift_check.sh -c tests/cases/scan_swapped.chains scan_case tests/cases/scan_stitched.v 2>&1 | grep -q 'chain 1 differs'

check-scan-link: $(LINK)/3_place.odb
	scripts/scan_shift_check.sh -c $(LINK)/3_place.chains wcob_link $(LINK)/3_place.v

# sign-off: bench and mutants, and the early run of each level on what CI builds

signoff-bench:
	signoff run signoff/wcob_link.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_wcob_link
	signoff run signoff/wcob.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_wcob

# the placement step writes its DEF beside the database
$(LINK)/3_place.def: $(LINK)/3_place.odb ;

signoff-early: $(LINK)/3_place.def $(TOP)/synth.v
	signoff run signoff/wcob_link.toml --early $(LINK)/3_place.def --out build/signoff/early_wcob_link
	signoff run signoff/wcob.toml --early $(TOP)/synth.v --out build/signoff/early_wcob

# continuous integration, as the README gives it
ci: signoff-bench signoff-bench-eco ci-flow signoff-early check-scan-link check-reset-x check-slot-reuse \
	check-handshake check-decode-proof check-scan-cases latency

# Every level from a clean checkout to GDS, the ECO of release 1.2 included,
# the sign-off command on each, the project's own checks on the final
# layouts and the hand-off views. It runs outside CI and goes on past a
# failing step so that every miss shows. The top's layout needs only the
# partition's views, so the partition's sign-off runs beside it. The
# sign-offs of release 1.1's top and of the ECO run one after the other,
# since one of them alone took 36 GB of the machine's 47 at its peak, and
# the ECO's equivalence proof and floorplan check run beside the first.
# The project's reports, checks and hand-off views are those of the ECO's
# top, which is release 1.2.
# The layout repeats exactly only at a fixed thread count, so every stage
# runs with eight. SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff:
	status=0; mkdir -p build/logs; \
	$(MAKE) layout-link THREADS=8 || status=1; \
	signoff run signoff/wcob_link.toml $(SIGNOFF_ARGS) > build/logs/signoff_wcob_link.log 2>&1 & link=$$!; \
	$(MAKE) gds-top THREADS=8 || status=1; \
	$(MAKE) gds-eco THREADS=8 || status=1; \
	wait $$link || status=1; \
	cat build/logs/signoff_wcob_link.log; \
	signoff run signoff/wcob.toml -j 12 $(SIGNOFF_ARGS) > build/logs/signoff_wcob.log 2>&1 & top=$$!; \
	$(MAKE) equiv-eco check-eco || status=1; \
	wait $$top || status=1; \
	cat build/logs/signoff_wcob.log; \
	signoff run signoff/wcob_eco1.toml -j 14 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k reports TOP_RESULTS=$(ECO) || status=1; \
	scripts/scan_shift_check.sh wcob_link $(LINK)/6_final.v || status=1; \
	scripts/scan_shift_check.sh wcob $(ECO)/final.v $(LINK)/6_final.v || status=1; \
	NETLIST="$(LINK)/6_final.v" scripts/reset_x_check.sh wcob_link netlist || status=1; \
	NETLIST="$(ECO)/final.v $(LINK)/6_final.v" scripts/reset_x_check.sh wcob netlist || status=1; \
	$(MAKE) latency || status=1; \
	$(MAKE) handoff TOP_RESULTS=$(ECO) || status=1; \
	exit $$status
