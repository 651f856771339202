# Tool commands of the flow; the Makefile names only these variables

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

THREADS ?= 4

# $(call synthesize,top,folder,constraints,sources)
synthesize = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# $(call layout,script,log), and the same without the report of a failure
layout_run = PNR_HOOKS=tools/laypnr_hooks.tcl $(PNR) -threads $(THREADS) -exit -no_splash -log $(2) $(1) > /dev/null 2>&1
layout = $(layout_run) || { grep -B2 -A20 -m1 'ERROR\|^Error' $(2); exit 1; }

# $(call prove,level,database,clocks,sources)
prove = THREADS=$(THREADS) tools/prove.sh $(1) $(2) "$(3)" $(4)
