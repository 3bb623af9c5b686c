# checks across both levels that the sign-off command leaves to the project
REPORT_DIR := $(BUILD)/reports
TOP_LEVEL := tegmine_awg
CHANNEL_LEVEL := awg_channel
export TOP_LEVEL CHANNEL_LEVEL

# the routed layouts of both levels
TOP_ODB ?= $(BUILD)/$(TOP_LEVEL)/final.odb
CHANNEL_ODB ?= $(BUILD)/$(CHANNEL_LEVEL)/final.odb
TOP_NETLIST ?= $(BUILD)/$(TOP_LEVEL)/final.v
CHANNEL_NETLIST ?= $(BUILD)/$(CHANNEL_LEVEL)/final.v
# one set of extraction rules serves every corner, so each level has one SPEF
TOP_SPEF ?= $(BUILD)/$(TOP_LEVEL)/final.spef
CHANNEL_SPEF ?= $(BUILD)/$(CHANNEL_LEVEL)/final.spef
TOP_POWER_SOURCES ?= $(BUILD)/$(TOP_LEVEL)/reports/power_sources.txt

# ideal before the clock tree is built
FLAT_CLOCKS ?= propagated

# $(call stopped,WHAT,LOG) names a session that ended with an error, and its first error
stopped = echo "$1 stopped: $$(grep -m1 '^Error' $2 || echo 'see $2')"

TIMING_MODES := func shift
TIMING_CORNERS := SS TT FF
HOLD_CORNERS := FF SS TT

.PHONY: flat-timing flat-timing-runs hold-classes hold-report utilization ir census

# One session for each mode and corner, which the hold report reads too. The timer runs on one thread, so
# the six sessions run side by side, each with its own files.
flat-timing-runs:
	@mkdir -p $(REPORT_DIR)/flat
	@rm -f $(REPORT_DIR)/flat/*
	@for corner in $(TIMING_CORNERS); do \
	  for mode in $(TIMING_MODES); do \
	    run=$${mode}_$${corner,,}; \
	    echo "flat timing $$mode $$corner"; \
	    { TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_SDC=constraints/$(TOP_LEVEL).$$mode.sdc \
	      TOP_NETLIST=$(TOP_NETLIST) CHANNEL_NETLIST=$(CHANNEL_NETLIST) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	      TOP_SPEF=$(TOP_SPEF) CHANNEL_SPEF=$(CHANNEL_SPEF) \
	      TIMING_RESULT=$(REPORT_DIR)/flat/$$run.txt TIMING_REPORT=$(REPORT_DIR)/flat/$$run.paths \
	      $(call run_sta,scripts/flat_timing.tcl,$(REPORT_DIR)/flat/$$run.log) >/dev/null \
	      || $(call stopped,flat timing $$mode $$corner,$(REPORT_DIR)/flat/$$run.log); } & \
	  done; \
	done; \
	wait

flat-timing: flat-timing-runs
	@tclsh scripts/flat_timing_summary.tcl $(REPORT_DIR)/flat "$(TIMING_MODES)" "$(TIMING_CORNERS)" \
	  | tee $(REPORT_DIR)/flat_timing.txt

# cell, SRAM, tap and hold-fix areas of each level
census:
	@mkdir -p $(REPORT_DIR)/census
	@rm -f $(REPORT_DIR)/census/*
	@CENSUS_ODB=$(CHANNEL_ODB) CENSUS_RESULT=$(REPORT_DIR)/census/$(CHANNEL_LEVEL).txt \
	  $(call run_pnr,scripts/level_census.tcl,$(REPORT_DIR)/census/$(CHANNEL_LEVEL).log) >/dev/null \
	  || $(call stopped,census of $(CHANNEL_LEVEL),$(REPORT_DIR)/census/$(CHANNEL_LEVEL).log)
	@CENSUS_ODB=$(TOP_ODB) CENSUS_RESULT=$(REPORT_DIR)/census/$(TOP_LEVEL).txt \
	  $(call run_pnr,scripts/level_census.tcl,$(REPORT_DIR)/census/$(TOP_LEVEL).log) >/dev/null \
	  || $(call stopped,census of $(TOP_LEVEL),$(REPORT_DIR)/census/$(TOP_LEVEL).log)

utilization: census
	@tclsh scripts/utilization.tcl $(REPORT_DIR)/census/$(CHANNEL_LEVEL).txt $(REPORT_DIR)/census/$(TOP_LEVEL).txt \
	  | tee $(REPORT_DIR)/utilization.txt

# hold-fix cells of each level by endpoint class, one session a corner
hold-classes:
	@mkdir -p $(REPORT_DIR)/hold
	@rm -f $(REPORT_DIR)/hold/*
	@for level in "$(CHANNEL_LEVEL) $(CHANNEL_ODB) $(CHANNEL_SPEF)" "$(TOP_LEVEL) $(TOP_ODB) $(TOP_SPEF)"; do \
	  set -- $$level; \
	  for corner in $(HOLD_CORNERS); do \
	    run=$$1_$${corner,,}; \
	    CLASS_LEVEL=$$1 CLASS_ODB=$$2 CLASS_SPEF=$$3 CLASS_CORNER=$$corner CLASS_RESULT=$(REPORT_DIR)/hold/$$run.txt \
	    BUILD_DIR=$(BUILD)/$$1 $(call run_pnr,scripts/hold_classes.tcl,$(REPORT_DIR)/hold/$$run.log) >/dev/null \
	    || $(call stopped,hold classes of $$1 at $$corner,$(REPORT_DIR)/hold/$$run.log); \
	  done; \
	done

hold-report: census flat-timing-runs hold-classes
	@tclsh scripts/hold_report.tcl $(REPORT_DIR)/census/$(CHANNEL_LEVEL).txt $(REPORT_DIR)/census/$(TOP_LEVEL).txt \
	  $(REPORT_DIR)/flat "$(HOLD_CORNERS)" $(REPORT_DIR)/hold | tee $(REPORT_DIR)/hold_report.txt

# static IR drop at the typical corner, the channel first because each copy at the top takes its power
ir:
	@mkdir -p $(REPORT_DIR)/ir
	@rm -f $(REPORT_DIR)/ir/*
	@IR_LEVEL=$(CHANNEL_LEVEL) IR_ODB=$(CHANNEL_ODB) IR_SDC=constraints/$(CHANNEL_LEVEL).func.sdc \
	  IR_SPEF=$(CHANNEL_SPEF) IR_DIR=$(REPORT_DIR)/ir IR_RESULT=$(REPORT_DIR)/ir/$(CHANNEL_LEVEL).result \
	  $(call run_pnr,scripts/ir_drop.tcl,$(REPORT_DIR)/ir/$(CHANNEL_LEVEL).log) >/dev/null \
	  || $(call stopped,ir drop of $(CHANNEL_LEVEL),$(REPORT_DIR)/ir/$(CHANNEL_LEVEL).log)
	@IR_LEVEL=$(TOP_LEVEL) IR_ODB=$(TOP_ODB) IR_SDC=constraints/$(TOP_LEVEL).func.sdc \
	  IR_SPEF=$(TOP_SPEF) IR_DIR=$(REPORT_DIR)/ir IR_RESULT=$(REPORT_DIR)/ir/$(TOP_LEVEL).result \
	  IR_CHANNEL_RESULT=$(REPORT_DIR)/ir/$(CHANNEL_LEVEL).result IR_SOURCES=$(TOP_POWER_SOURCES) \
	  BUILD_DIR=$(BUILD)/$(TOP_LEVEL) \
	  $(call run_pnr,scripts/ir_drop.tcl,$(REPORT_DIR)/ir/$(TOP_LEVEL).log) >/dev/null \
	  || $(call stopped,ir drop of $(TOP_LEVEL),$(REPORT_DIR)/ir/$(TOP_LEVEL).log)
	@tclsh scripts/ir_drop_summary.tcl $(REPORT_DIR)/ir/$(CHANNEL_LEVEL).result $(REPORT_DIR)/ir/$(TOP_LEVEL).result \
	  | tee $(REPORT_DIR)/ir_drop.txt

# The worst DAC output's required time split into the reference register's arrival and the rest, on the
# flow's parasitics and on sign-off's (which the top's sign-off writes first); runs/route_wns.rst.
.PHONY: dac-reference
dac-reference: $(TOP_ODB)
	@mkdir -p $(REPORT_DIR)
	@for source in flow signoff; do \
	  REFERENCE_PARASITICS=$$source REFERENCE_SIGNOFF_SPEF=$(BUILD)/signoff/$(TOP_LEVEL)/parasitics/SS.spef \
	  REFERENCE_RESULT=$(REPORT_DIR)/dac_reference_$$source.txt BUILD_DIR=$(BUILD)/$(TOP_LEVEL) \
	  $(call run_pnr,scripts/dac_reference.tcl,$(REPORT_DIR)/dac_reference_$$source.log) >/dev/null \
	  || { $(call stopped,DAC reference on $$source parasitics,$(REPORT_DIR)/dac_reference_$$source.log); exit 1; }; \
	  cat $(REPORT_DIR)/dac_reference_$$source.txt; \
	done

# The router takes the notch for an obstruction on every layer and marks each measurement pin against it,
# so the kit's deck is run on a clip around those pins instead (runs/route_drc.rst). The probe puts an M4
# shape beside one pin, and passes when the check fails there.
DRC_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc
NOTCH_PINS := 33
NOTCH_DRC_DIR ?= $(REPORT_DIR)/notch_drc

.PHONY: notch-drc notch-drc-probe
notch-drc: $(BUILD)/$(TOP_LEVEL)/final.gds
	@rm -rf $(NOTCH_DRC_DIR)
	@mkdir -p $(dir $(NOTCH_DRC_DIR))
	klayout -zz -rd def=$(BUILD)/$(TOP_LEVEL)/final.def -rd gds=$(BUILD)/$(TOP_LEVEL)/final.gds -rd deck=$(DRC_DECK) \
	  -rd out=$(NOTCH_DRC_DIR) -rd expected=$(NOTCH_PINS) $(if $(NOTCH_PROBE),-rd probe=$(NOTCH_PROBE)) \
	  -r scripts/notch_drc.py 2>&1 | tee $(NOTCH_DRC_DIR).log

notch-drc-probe: $(BUILD)/$(TOP_LEVEL)/final.gds
	@if $(MAKE) --no-print-directory notch-drc NOTCH_PROBE=meas_valid NOTCH_DRC_DIR=$(BUILD)/notch_drc_probe; then \
	  echo "notch DRC passed a clip with an M4 shape 12 nm from meas_valid"; exit 1; \
	fi
	@grep -q '^meas_valid  *M4' $(BUILD)/notch_drc_probe/notch_drc.txt \
	  || { echo "notch DRC failed, but not at meas_valid on M4"; exit 1; }
	@echo "notch DRC refused the clip with the probe shape"

# The clock path of every cfg register and of the core registers of the units that cfg_clk feeds, by
# stage at SS and FF, then again on a copy of the top's SPEF without the branch of the divider's scan hop.
CFG_TRACE_DIR := $(REPORT_DIR)/cfg_clock_trace
CFG_TRACE_UNITS ?= u_start_ctl u_cond_unit
CFG_TRACE_CORNERS := SS FF

.PHONY: cfg-clock-trace
cfg-clock-trace: $(TOP_NETLIST) $(TOP_SPEF) $(CHANNEL_LIB_SS) $(CHANNEL_LIB_FF)
	@mkdir -p $(CFG_TRACE_DIR)
	@rm -f $(CFG_TRACE_DIR)/*
	@TRACE_CORNER=FF CHANNEL_LIB=$(CHANNEL_LIB_FF) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
	  TRACE_SDC=constraints/$(TOP_LEVEL).func.sdc HOP_SPEF=$(CFG_TRACE_DIR)/final_without_hop.spef \
	  HOP_RESULT=$(CFG_TRACE_DIR)/hop.txt \
	  $(call run_sta,scripts/cfg_hop_spef.tcl,$(CFG_TRACE_DIR)/hop.log) >/dev/null \
	  || { $(call stopped,copy of the SPEF without the scan hop,$(CFG_TRACE_DIR)/hop.log); exit 1; }
	@for corner in $(CFG_TRACE_CORNERS); do \
	  run=$${corner,,}; \
	  echo "cfg clock trace $$corner"; \
	  { TRACE_CORNER=$$corner CHANNEL_LIB=$(CHANNEL_VIEW_DIR)/$(CHANNEL_LEVEL)_$$run.lib \
	    TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) HOP_SPEF=$(CFG_TRACE_DIR)/final_without_hop.spef \
	    TRACE_SDC=constraints/$(TOP_LEVEL).func.sdc TRACE_UNITS="$(CFG_TRACE_UNITS)" \
	    TRACE_RESULT=$(CFG_TRACE_DIR)/$$run.txt TRACE_REPORT=$(CFG_TRACE_DIR)/$$run.paths \
	    $(call run_sta,scripts/cfg_clock_trace.tcl,$(CFG_TRACE_DIR)/$$run.log) >/dev/null \
	    || $(call stopped,cfg clock trace at $$corner,$(CFG_TRACE_DIR)/$$run.log); } & \
	done; \
	wait
	@tclsh scripts/cfg_clock_trace_summary.tcl $(CFG_TRACE_DIR) "$(CFG_TRACE_CORNERS)" \
	  | tee $(REPORT_DIR)/cfg_clock_trace.txt
