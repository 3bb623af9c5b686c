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

# The layouts that the hand-off takes, each with final.{odb,def,gds,v,spef}, and the channel's views under
# views/.
HANDOFF_TOP ?= $(TOP_BUILD)
HANDOFF_CHANNEL ?= $(CHANNEL_BUILD)
HANDOFF_CHANNEL_VIEWS := $(HANDOFF_CHANNEL)/views/$(CHANNEL_LEVEL).lef \
  $(foreach corner,ss tt ff,$(HANDOFF_CHANNEL)/views/$(CHANNEL_LEVEL)_$(corner).lib)

# The top's hand-off views. The writer's Liberty, one corner a session, is corrected by the block's own
# timing at its ports in the sign-off timer: derated delay arcs, AXI4-Lite related to cfg_clk_out, the
# arc of cfg_clk_out itself, and the resets' bound (the integration notes' Hand-off views).
VIEWS_DIR ?= $(BUILD)/views
VIEWS := $(VIEWS_DIR)/$(TOP_LEVEL).lef $(VIEWS_DIR)/$(TOP_LEVEL).views.sdc \
  $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(TOP_LEVEL)_$(corner).lib)

$(VIEWS_DIR)/views.sha: FORCE $(HANDOFF_TOP)/final.odb $(HANDOFF_CHANNEL_VIEWS)
	$(call content_hash,$@,flow/tegmine_awg/9_views.tcl flow/tegmine_awg/views_ports.tcl flow/tegmine_awg/views_liberty.tcl \
	  scripts/port_figures.tcl scripts/liberty_tables.tcl constraints/tegmine_awg.func.sdc flow/tegmine_awg/settings.tcl \
	  $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(HANDOFF_TOP)/final.v $(HANDOFF_CHANNEL_VIEWS) $(STAGE_COMMON),$(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(VIEWS) &: $(VIEWS_DIR)/views.sha
	@rm -rf $(VIEWS) $(VIEWS_DIR)/writer $(VIEWS_DIR)/timing
	@mkdir -p $(VIEWS_DIR)/writer $(VIEWS_DIR)/timing
	@for corner in SS TT FF; do \
	  echo "tegmine_awg views, writer $$corner"; \
	  CORNER=$$corner VIEW_DIR=$(VIEWS_DIR)/writer BUILD_DIR=$(HANDOFF_TOP) \
	  env CHANNEL_LIB_$$corner=$(HANDOFF_CHANNEL)/views/$(CHANNEL_LEVEL)_$${corner,,}.lib \
	  $(call run_pnr,flow/tegmine_awg/9_views.tcl,$(VIEWS_DIR)/writer/$$corner.log) >/dev/null \
	  || { $(call stopped,view writer $$corner,$(VIEWS_DIR)/writer/$$corner.log); exit 1; }; \
	done
	@for corner in SS TT FF; do \
	  echo "tegmine_awg views, port timing $$corner"; \
	  run=$(VIEWS_DIR)/timing/ports_$${corner,,}; \
	  { CORNER=$$corner VIEW_PORTS=$$run.txt VIEW_SDC=$(VIEWS_DIR)/writer/$(TOP_LEVEL).views.sdc \
	    VIEW_CHANNEL_LIB=$(HANDOFF_CHANNEL)/views/$(CHANNEL_LEVEL)_$${corner,,}.lib \
	    VIEW_TOP_NETLIST=$(HANDOFF_TOP)/final.v VIEW_TOP_SPEF=$(HANDOFF_TOP)/final.spef \
	    $(call run_sta,flow/tegmine_awg/views_ports.tcl,$$run.log) >/dev/null \
	    || $(call stopped,view port timing $$corner,$$run.log); } & \
	done; \
	wait
	@for corner in ss tt ff; do \
	  tclsh flow/tegmine_awg/views_liberty.tcl $(VIEWS_DIR)/writer/$(TOP_LEVEL)_$$corner.lib \
	    $(VIEWS_DIR)/timing/ports_$$corner.txt $(VIEWS_DIR)/writer/$(TOP_LEVEL).views.sdc $(VIEWS_DIR)/$(TOP_LEVEL)_$$corner.lib || exit 1; \
	done
	@cp $(VIEWS_DIR)/writer/$(TOP_LEVEL).lef $(VIEWS_DIR)/writer/$(TOP_LEVEL).views.sdc $(VIEWS_DIR)/

.PHONY: tegmine_awg-handoff-views
tegmine_awg-handoff-views: $(VIEWS)

# hand-off views of both levels, copied into one folder
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS := $(TOP_LEVEL):$(HANDOFF_TOP) $(CHANNEL_LEVEL):$(HANDOFF_CHANNEL)

.PHONY: handoff
handoff: $(HANDOFF_TOP)/final.gds $(HANDOFF_CHANNEL)/final.gds $(VIEWS) $(HANDOFF_CHANNEL_VIEWS)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/logs
	@for entry in $(HANDOFF_LEVELS); do \
	  level=$${entry%%:*}; layout=$${entry#*:}; \
	  for kind in odb def gds spef v; do \
	    cp $$layout/final.$$kind $(HANDOFF_DIR)/$$level.$$kind || exit 1; \
	  done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF_DIR)/ || exit 1; \
	  NETLIST_ODB=$$layout/final.odb NETLIST=$(HANDOFF_DIR)/$$level.physical.v \
	  $(call run_pnr,scripts/write_netlist.tcl,$(HANDOFF_DIR)/logs/$$level.netlist.log) >/dev/null \
	  || { $(call stopped,physical netlist of $$level,$(HANDOFF_DIR)/logs/$$level.netlist.log); exit 1; }; \
	done
	@cp $(HANDOFF_CHANNEL_VIEWS) $(filter-out %.views.sdc,$(VIEWS)) $(HANDOFF_DIR)/
	@cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v logs) > SHA256SUMS
	@echo "hand-off views in $(HANDOFF_DIR)"
	@$(MAKE) --no-print-directory handoff-compare

# The top's Liberty arcs at its ports against flat timing of both levels at those ports, at each corner,
# both timed from the views' constraints without the ports' driving cells. Each arc must agree within the
# tolerance that the integration notes derive. scan_out's setup is false in the functional constraints,
# so its latest arc has no flat figure.
VIEW_TOLERANCE := 2.5
VIEW_UNCHECKED := {scan_out max}
COMPARE_DIR := $(REPORT_DIR)/handoff_compare

.PHONY: handoff-compare handoff-compare-runs
handoff-compare-runs: $(VIEWS)
	@mkdir -p $(COMPARE_DIR)
	@rm -f $(COMPARE_DIR)/*
	@for corner in $(TIMING_CORNERS); do \
	  echo "port timing $$corner"; \
	  run=$(COMPARE_DIR)/ports_$${corner,,}; \
	  { TIMING_MODE=func TIMING_CORNER=$$corner TIMING_SDC=$(VIEWS_DIR)/$(TOP_LEVEL).views.sdc \
	    TOP_NETLIST=$(HANDOFF_TOP)/final.v CHANNEL_NETLIST=$(HANDOFF_CHANNEL)/final.v FLAT_CLOCKS=propagated \
	    TOP_SPEF=$(HANDOFF_TOP)/final.spef CHANNEL_SPEF=$(HANDOFF_CHANNEL)/final.spef \
	    TIMING_RESULT=$$run.flat.txt TIMING_REPORT=$$run.flat.paths PORT_RESULT=$$run.txt \
	    $(call run_sta,scripts/port_timing.tcl,$$run.log) >/dev/null \
	    || $(call stopped,port timing $$corner,$$run.log); } & \
	done; \
	wait

handoff-compare: handoff-compare-runs
	@tclsh scripts/compare_ports.tcl $(VIEWS_DIR) $(VIEWS_DIR)/$(TOP_LEVEL).views.sdc $(COMPARE_DIR) "$(TIMING_CORNERS)" \
	  $(VIEW_TOLERANCE) "$(VIEW_UNCHECKED)" | tee $(REPORT_DIR)/handoff_compare.txt

# The comparison must refuse a view with one arc made optimistic beyond the tolerance: a copy of the SS view
# whose latest arc of one DAC output is 3 tolerances short. This passes when the comparison fails at that arc.
PROBE_DIR := $(BUILD)/handoff_compare_probe
PROBE_PORT := dac_data[37]

.PHONY: handoff-compare-probe
handoff-compare-probe: $(VIEWS)
	@test -f $(COMPARE_DIR)/ports_ss.txt || { echo "no port timing in $(COMPARE_DIR): run make handoff-compare first"; exit 1; }
	@rm -rf $(PROBE_DIR)
	@mkdir -p $(PROBE_DIR)
	@cp $(VIEWS_DIR)/$(TOP_LEVEL)_{ss,tt,ff}.lib $(VIEWS_DIR)/$(TOP_LEVEL).views.sdc $(PROBE_DIR)/
	@tclsh scripts/view_probe.tcl $(VIEWS_DIR)/$(TOP_LEVEL)_ss.lib '$(PROBE_PORT)' max \
	  $$(awk "BEGIN { print -3 * $(VIEW_TOLERANCE) }") $(PROBE_DIR)/$(TOP_LEVEL)_ss.lib
	@if tclsh scripts/compare_ports.tcl $(PROBE_DIR) $(PROBE_DIR)/$(TOP_LEVEL).views.sdc $(COMPARE_DIR) "$(TIMING_CORNERS)" \
	    $(VIEW_TOLERANCE) "$(VIEW_UNCHECKED)" > $(PROBE_DIR)/compare.txt; then \
	  echo "the port comparison passed a view with $(PROBE_PORT) 3 tolerances short"; exit 1; \
	fi
	@grep -F -- 'SS: $(PROBE_PORT) max differs by' $(PROBE_DIR)/compare.txt \
	  || { echo "the port comparison failed, but not at $(PROBE_PORT) max"; cat $(PROBE_DIR)/compare.txt; exit 1; }
	@test $$(grep -c 'differs by' $(PROBE_DIR)/compare.txt) -eq 1 \
	  || { echo "the port comparison failed at more than the damaged arc"; exit 1; }
	@echo "the port comparison refused the view with $(PROBE_PORT) made optimistic"

# the integration notes' pin and supply tables, from the top's routed DEF
PIN_TABLE := doc/integration_pins.rst
SUPPLY_TABLE := doc/integration_m9.rst
# the run is named by the last commit that changed the layout's inputs
PIN_TABLE_RUN ?= $(shell git log -1 --format=%h -- rtl constraints flow tools/synth.tcl tools/hooks ':!flow/common/handoff.mk' ':!flow/tegmine_awg/9_views.tcl' ':!flow/tegmine_awg/views_ports.tcl' ':!flow/tegmine_awg/views_liberty.tcl' ':!flow/common/clock_picture.py')

.PHONY: pin-table
pin-table: $(TOP_BUILD)/final.def
	tclsh scripts/pin_table.tcl $(TOP_BUILD)/final.def "$(PIN_TABLE_RUN)" $(PIN_TABLE) $(SUPPLY_TABLE)

# the integration notes' clock table, from the top's Liberty, the port comparison's flat sessions and
# the flat shift sessions
CLOCK_TABLE := doc/integration_clocks.rst

.PHONY: clock-table
clock-table: handoff-compare flat-timing-runs
	tclsh scripts/clock_table.tcl $(VIEWS_DIR) $(COMPARE_DIR) $(REPORT_DIR)/flat "$(TIMING_CORNERS)" "$(PIN_TABLE_RUN)" $(CLOCK_TABLE)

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
