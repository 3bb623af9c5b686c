SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

BUILD := build

include tools/tools.mk
include tools/scan.mk
include flow/common/platform.mk
include flow/common/stage.mk
include flow/awg_channel/level.mk
-include flow/tegmine_awg/level.mk
include flow/common/reports.mk
include flow/common/handoff.mk
include ci.mk

.PHONY: place count clean-flow
place: awg_channel-place tegmine_awg-place

count: awg_channel-count tegmine_awg-count

clean-flow:
	rm -rf $(BUILD)/awg_channel $(BUILD)/tegmine_awg

# a layout session of one's own, as in make awg_channel-shell SCRIPT=file.tcl
%-shell:
	BUILD_DIR=$(BUILD)/$* $(call run_pnr,$(SCRIPT),/dev/null)

# scan shift through every chain of both levels, on their routed netlists
.PHONY: scan-shift
scan-shift: $(BUILD)/awg_channel/final.odb $(BUILD)/tegmine_awg/final.odb
	SCAN_SIM="$(SCAN_SIM)" tclsh scripts/scan_shift.tcl $(BUILD)/scan/awg_channel \
	    $(BUILD)/awg_channel/final.v $(BUILD)/awg_channel/reports/scan_chains.txt
	SCAN_SIM="$(SCAN_SIM)" tclsh scripts/scan_shift.tcl $(BUILD)/scan/tegmine_awg \
	    $(BUILD)/tegmine_awg/final.v $(BUILD)/tegmine_awg/reports/scan_chains.txt \
	    $(BUILD)/awg_channel/final.v $(BUILD)/awg_channel/reports/scan_chains.txt

# four-state simulation of the routed netlists from an unknown start
XPROP_TOP_NETLIST ?= $(BUILD)/tegmine_awg/final.v
XPROP_CHANNEL_NETLIST ?= $(BUILD)/awg_channel/final.v

.PHONY: xprop
xprop: $(BUILD)/tegmine_awg/final.odb $(BUILD)/awg_channel/final.odb
	bash scripts/xprop.sh $(BUILD)/xprop $(XPROP_TOP_NETLIST) $(XPROP_CHANNEL_NETLIST)

# each level's routed database held to its constraints, supplies, wiring and the listed misses
.PHONY: flow-checks flow-checks-awg_channel flow-checks-tegmine_awg
flow-checks: flow-checks-awg_channel flow-checks-tegmine_awg
flow-checks-awg_channel flow-checks-tegmine_awg: flow-checks-%: $(BUILD)/%/final.odb
	FLOW_CHECK_LEVEL=$* FLOW_CHECK_MODE=shift BUILD_DIR=$(BUILD)/$* $(PNR) scripts/flow_checks.tcl 2>&1 | tee $(BUILD)/$*/reports/flow_checks_shift.log
	FLOW_CHECK_LEVEL=$* BUILD_DIR=$(BUILD)/$* $(PNR) scripts/flow_checks.tcl 2>&1 | tee $(BUILD)/$*/reports/flow_checks.log

# The drc item of the top's flow checks on bad copies of its router report, each of which it must refuse
# with the fault given here. The copy without a fault must fail where signoff/pending has no row.
DRC_PROBE_CASES := tests/cases/route_drc
DRC_PROBE_DIR := $(BUILD)/route_drc_probe
drc_refused = FLOW_CHECK_LEVEL=$(TOP_LEVEL) FLOW_CHECK_ONLY=drc FLOW_CHECK_DB=$(TOP_ODB) \
	  FLOW_CHECK_DRC=$(DRC_PROBE_CASES)/$1.rpt FLOW_CHECK_PENDING=$2 BUILD_DIR=$(BUILD)/$(TOP_LEVEL) \
	  $(PNR) scripts/flow_checks.tcl > $(DRC_PROBE_DIR)/$1.log 2>&1; \
	grep '^drc  *FAIL ' $(DRC_PROBE_DIR)/$1.log | grep -F '$3' \
	  || { echo "the drc item did not refuse $1.rpt with '$3'"; exit 1; }

.PHONY: route-drc-probe
route-drc-probe: $(TOP_ODB)
	@mkdir -p $(DRC_PROBE_DIR)
	@$(call drc_refused,extra_short,signoff/pending,(net:dac_data[37] net:dac_data[38]))
	@$(call drc_refused,moved,signoff/pending,off the notch edge of meas_result[20])
	@$(call drc_refused,third_type,signoff/pending,Metal Spacing on M5)
	@$(call drc_refused,missing,signoff/pending,meas_result[9] has 0 Short)
	@$(call drc_refused,truncated,signoff/pending,unparsed line)
	@$(call drc_refused,markers,/dev/null,not listed in /dev/null)
	@echo "the drc item refused every bad report"

# both levels to GDS, then the sign-off command and the project's own checks
.PHONY: route gds signoff own-checks
route: awg_channel-route tegmine_awg-route
gds: awg_channel-gds tegmine_awg-gds
own-checks: flow-checks scan-shift xprop equiv flat-timing hold-report hold-tt utilization ir notch-drc
signoff: gds
	signoff run signoff/awg_channel.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/awg_channel
	signoff run signoff/tegmine_awg.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tegmine_awg
	$(MAKE) -k own-checks
