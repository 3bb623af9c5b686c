# hold at TT, flat across both levels, in every mode
HOLD_TT_DIR ?= $(REPORT_DIR)/hold_tt

.PHONY: hold-tt
hold-tt: $(TOP_ODB) $(CHANNEL_ODB)
	@mkdir -p $(HOLD_TT_DIR)
	@rm -f $(HOLD_TT_DIR)/*
	@for mode in $(TIMING_MODES); do \
	  echo "hold at TT, $$mode"; \
	  { TIMING_MODE=$$mode TIMING_CORNER=TT TIMING_SDC=constraints/$(TOP_LEVEL).$$mode.sdc \
	    TOP_NETLIST=$(TOP_NETLIST) CHANNEL_NETLIST=$(CHANNEL_NETLIST) FLAT_CLOCKS=propagated \
	    TOP_SPEF=$(TOP_SPEF) CHANNEL_SPEF=$(CHANNEL_SPEF) \
	    TIMING_RESULT=$(HOLD_TT_DIR)/$$mode.flat.txt TIMING_REPORT=$(HOLD_TT_DIR)/$$mode.crossing.paths \
	    HOLD_RESULT=$(HOLD_TT_DIR)/$$mode.txt HOLD_REPORT=$(HOLD_TT_DIR)/$$mode.paths \
	    $(call run_sta,scripts/hold_tt.tcl,$(HOLD_TT_DIR)/$$mode.log) >/dev/null \
	    || $(call stopped,hold at TT $$mode,$(HOLD_TT_DIR)/$$mode.log); } & \
	done; \
	wait
	@tclsh scripts/hold_tt_summary.tcl $(HOLD_TT_DIR) "$(TIMING_MODES)" | tee $(REPORT_DIR)/hold_tt.txt

# The check must refuse a layout with a known short path: a copy of the top with the hold buffers of one
# path taken out. This target passes when hold-tt fails on that copy at that endpoint.
SHORT_PATH_DIR := $(BUILD)/hold_tt_short_path

.PHONY: hold-tt-short-path
hold-tt-short-path: $(TOP_ODB)
	@mkdir -p $(SHORT_PATH_DIR)
	@TOP_ODB=$(TOP_ODB) TOP_SPEF=$(TOP_SPEF) TIMING_SDC=constraints/$(TOP_LEVEL).func.sdc \
	  MACRO_LIBS= SHORT_PATH_DIR=$(SHORT_PATH_DIR) \
	  $(call run_pnr,scripts/hold_tt_short_path.tcl,$(SHORT_PATH_DIR)/copy.log) | grep '^removing'
	@if $(MAKE) --no-print-directory hold-tt TIMING_MODES=func HOLD_TT_DIR=$(SHORT_PATH_DIR)/hold_tt \
	    REPORT_DIR=$(SHORT_PATH_DIR) TOP_NETLIST=$(SHORT_PATH_DIR)/$(TOP_LEVEL).v TOP_SPEF=$(SHORT_PATH_DIR)/$(TOP_LEVEL).spef; then \
	  echo "hold at TT passed a layout without its hold buffers"; exit 1; \
	fi
	@endpoint=$$(tclsh <<< 'set f [open $(SHORT_PATH_DIR)/removed.txt]; puts [lindex [gets $$f] 2]'); \
	  grep -qF -- "-> $$endpoint" $(SHORT_PATH_DIR)/hold_tt.txt \
	  || { echo "hold at TT failed, but not at $$endpoint"; exit 1; }
	@echo "hold at TT refused the copy without its hold buffers"

# the top's timing views and abstract, each corner in a session of its own
TOP_VIEW_DIR := $(BUILD)/tegmine_awg/views
TOP_VIEWS := $(TOP_VIEW_DIR)/tegmine_awg.lef $(foreach corner,ss tt ff,$(TOP_VIEW_DIR)/tegmine_awg_$(corner).lib)

$(TOP_BUILD)/9_views.sha: FORCE $(TOP_BUILD)/final.odb $(CHANNEL_VIEWS)
	$(call content_hash,$@,flow/tegmine_awg/9_views.tcl constraints/tegmine_awg.func.sdc $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(CHANNEL_VIEWS) $(TOP_SETTINGS) $(STAGE_COMMON),$(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(TOP_VIEWS) &: $(TOP_BUILD)/9_views.sha
	@rm -f $(TOP_VIEWS)
	@for corner in SS TT FF; do \
	  echo "tegmine_awg 9_views $$corner"; \
	  CORNER=$$corner VIEW_DIR=$(TOP_VIEW_DIR) BUILD_DIR=$(TOP_BUILD) \
	  $(call run_pnr,flow/tegmine_awg/9_views.tcl,$(TOP_BUILD)/logs/9_views_$$corner.log) || exit 1; \
	done

.PHONY: tegmine_awg-9_views tegmine_awg-views
tegmine_awg-9_views tegmine_awg-views: $(TOP_VIEWS)

# hand-off views of both levels, copied into one folder from their own stages
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS := $(TOP_LEVEL) $(CHANNEL_LEVEL)

.PHONY: handoff
handoff: $(TOP_BUILD)/final.gds $(CHANNEL_BUILD)/final.gds $(TOP_VIEWS) $(CHANNEL_VIEWS)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/logs
	@for level in $(HANDOFF_LEVELS); do \
	  for kind in odb def gds spef v; do \
	    cp $(BUILD)/$$level/final.$$kind $(HANDOFF_DIR)/$$level.$$kind || exit 1; \
	  done; \
	  cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_{ss,tt,ff}.lib $(HANDOFF_DIR)/ || exit 1; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF_DIR)/ || exit 1; \
	  NETLIST_ODB=$(BUILD)/$$level/final.odb NETLIST=$(HANDOFF_DIR)/$$level.physical.v \
	  $(call run_pnr,scripts/write_netlist.tcl,$(HANDOFF_DIR)/logs/$$level.netlist.log) >/dev/null \
	  || { $(call stopped,physical netlist of $$level,$(HANDOFF_DIR)/logs/$$level.netlist.log); exit 1; }; \
	done
	@cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v logs) > SHA256SUMS
	@echo "hand-off views in $(HANDOFF_DIR)"
	@$(MAKE) --no-print-directory handoff-compare

# The top's Liberty arcs at its ports against the flat timing at those ports, at each corner. Both are
# timed from the views' constraints, without the ports' driving cells.
COMPARE_DIR := $(REPORT_DIR)/handoff_compare

.PHONY: handoff-compare
handoff-compare: $(TOP_VIEWS)
	@mkdir -p $(COMPARE_DIR)
	@rm -f $(COMPARE_DIR)/*
	@for corner in $(TIMING_CORNERS); do \
	  echo "port timing $$corner"; \
	  run=$(COMPARE_DIR)/ports_$$(tr A-Z a-z <<< $$corner); \
	  TIMING_MODE=func TIMING_CORNER=$$corner TIMING_SDC=$(TOP_VIEW_DIR)/$(TOP_LEVEL).views.sdc \
	  TOP_NETLIST=$(TOP_NETLIST) CHANNEL_NETLIST=$(CHANNEL_NETLIST) FLAT_CLOCKS=propagated \
	  TOP_SPEF=$(TOP_SPEF) CHANNEL_SPEF=$(CHANNEL_SPEF) \
	  TIMING_RESULT=$$run.flat.txt TIMING_REPORT=$$run.flat.paths PORT_RESULT=$$run.txt \
	  $(call run_pnr,scripts/port_timing.tcl,$$run.log) >/dev/null \
	  || { $(call stopped,port timing $$corner,$$run.log); exit 1; }; \
	done
	@tclsh scripts/compare_ports.tcl $(TOP_VIEW_DIR) $(COMPARE_DIR) "$(TIMING_CORNERS)" | tee $(REPORT_DIR)/handoff_compare.txt

# the integration notes' pin and supply tables, from the top's routed DEF
PIN_TABLE := doc/integration_pins.rst
SUPPLY_TABLE := doc/integration_m9.rst
# the run is named by the last commit that changed the layout's inputs
PIN_TABLE_RUN ?= $(shell git log -1 --format=%h -- rtl constraints flow tools/synth.tcl tools/hooks ':!flow/common/handoff.mk' ':!flow/tegmine_awg/9_views.tcl' ':!flow/common/clock_picture.py')

.PHONY: pin-table
pin-table: $(TOP_BUILD)/final.def
	tclsh scripts/pin_table.tcl $(TOP_BUILD)/final.def "$(PIN_TABLE_RUN)" $(PIN_TABLE) $(SUPPLY_TABLE)

# the integration notes' clock table, from the top's Liberty, the port comparison's flat sessions and
# the flat shift sessions
CLOCK_TABLE := doc/integration_clocks.rst

.PHONY: clock-table
clock-table: handoff-compare flat-timing-runs
	tclsh scripts/clock_table.tcl $(TOP_VIEW_DIR) $(COMPARE_DIR) $(REPORT_DIR)/flat "$(TIMING_CORNERS)" "$(PIN_TABLE_RUN)" $(CLOCK_TABLE)

# the integration notes' scan table, from both levels' stitching reports
SCAN_TABLE := doc/integration_scan.rst

.PHONY: scan-table
scan-table: $(TOP_BUILD)/final.odb $(CHANNEL_BUILD)/final.odb
	tclsh scripts/scan_table.tcl $(TOP_BUILD)/reports/scan_chains.txt $(CHANNEL_BUILD)/reports/scan_chains.txt \
	  $$(grep -c '^ *$(CHANNEL_LEVEL) ' $(TOP_NETLIST)) "$(PIN_TABLE_RUN)" $(SCAN_TABLE)

# the integration notes' port windows, from the port comparison's flat timing
PORT_TABLE := doc/integration_ports.rst

.PHONY: port-table
port-table: handoff-compare
	tclsh scripts/port_table.tcl $(COMPARE_DIR) "$(TIMING_CORNERS)" "$(PIN_TABLE_RUN)" $(PORT_TABLE)
