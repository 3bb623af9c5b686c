THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit
SIM := poppy sim
include tools/xprop.mk
EQUIV := eqcheck
include tools/equiv.mk

HOOK_DIR := tools/hooks
export HOOK_DIR

# The router's hold repair also pads ends that meet hold narrowly, which OpenROAD's does not. The shift-mode
# repair asks it for the failing ends only.
HOLD_REPAIR_ARGS := -hold_missed_only
export HOLD_REPAIR_ARGS

# The router's tree builder may copy the gates of a clock network, the clock muxes among them; the top's
# scan legs join each mux by name, so it is told not to.
CTS_ARGS := -no_gate_clones
export CTS_ARGS

# synthesis: $(call run_synth,LOG) with the SYNTH_* variables in the environment
run_synth = $(SYNTH) tools/synth.tcl 2>&1 | tee $1

# a layout stage: $(call run_pnr,SCRIPT,LOG)
run_pnr = /usr/bin/time -f '$1: %e s, peak %M kB' $(PNR) $1 2>&1 | tee $2

# The top's shift-mode hold repair and its final parasitics are judged on OpenROAD's extractor, run on the
# layout's DEF. The router's own extractor gave the top's wide clock wires more capacitance and less
# resistance, which put a shift-mode hold path at FF 24 ps better than sign-off's timer found it.
EXTRACT := openroad -threads $(THREADS) -no_splash -exit
export EXTRACT

# Sign-off reads databases of OpenROAD's own schema, and the router writes a newer one, so a database that
# sign-off is given is written by OpenROAD from the layout's DEF.
DATABASE := openroad -threads $(THREADS) -no_splash -exit
run_database = $(DATABASE) $1 > $2 2>&1

# Flat timing runs in OpenSTA, the timer that sign-off uses. On the same routed top, Liberty and SPEF the
# router's timer reads the OA222 arcs about 10% slower, and so missed setup where sign-off met it.
STA := sta -no_splash -exit
run_sta = /usr/bin/time -f '$1: %e s, peak %M kB' $(STA) $1 2>&1 | tee $2

# pictures come from OpenROAD's viewer without a display
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
run_picture = $(PICTURE) $1 2>&1 | tee $2

# the tools named above are on this machine
.PHONY: tools-check
tools-check:
	@for tool in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)) $(firstword $(STA)); do \
	  command -v $$tool >/dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
