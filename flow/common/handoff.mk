# hold at TT, flat across both levels, in every mode
HOLD_TT_DIR ?= $(REPORT_DIR)/hold_tt

.PHONY: hold-tt
hold-tt:
	@mkdir -p $(HOLD_TT_DIR)
	@rm -f $(HOLD_TT_DIR)/*
	@for mode in $(TIMING_MODES); do \
	  echo "hold at TT, $$mode"; \
	  TIMING_MODE=$$mode TIMING_CORNER=TT TIMING_SDC=constraints/$(TOP_LEVEL).$$mode.sdc \
	  TOP_NETLIST=$(TOP_NETLIST) CHANNEL_NETLIST=$(CHANNEL_NETLIST) FLAT_CLOCKS=propagated \
	  TOP_SPEF=$(TOP_SPEF) CHANNEL_SPEF=$(CHANNEL_SPEF) \
	  TIMING_RESULT=$(HOLD_TT_DIR)/$$mode.flat.txt TIMING_REPORT=$(HOLD_TT_DIR)/$$mode.crossing.paths \
	  HOLD_RESULT=$(HOLD_TT_DIR)/$$mode.txt HOLD_REPORT=$(HOLD_TT_DIR)/$$mode.paths \
	  $(call run_pnr,scripts/hold_tt.tcl,$(HOLD_TT_DIR)/$$mode.log) >/dev/null \
	  || $(call stopped,hold at TT $$mode,$(HOLD_TT_DIR)/$$mode.log); \
	done
	@tclsh scripts/hold_tt_summary.tcl $(HOLD_TT_DIR) "$(TIMING_MODES)" | tee $(REPORT_DIR)/hold_tt.txt

# The check must refuse a layout with a known short path: a copy of the top with one hold buffer taken
# out of its shortest functional path. This target passes when hold-tt fails on that copy at its endpoint.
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
