EQUIV_LEVELS := awg_channel tegmine_awg

# the netlist proved at each level: the routed one, or one written from the placed database until the level routes
EQUIV_NETLIST_awg_channel ?= $(or $(wildcard $(BUILD)/awg_channel/final.v),$(BUILD)/awg_channel/equiv/8_place.v)
EQUIV_NETLIST_tegmine_awg ?= $(or $(wildcard $(BUILD)/tegmine_awg/final.v),$(BUILD)/tegmine_awg/equiv/8_place.v)

# the SRAMs inside the channel, and the channel inside the top, are compared at their pins
EQUIV_LIBS_awg_channel = $(LIBS_SS) $(MACRO_LIBS)
EQUIV_LIBS_tegmine_awg = $(LIBS_SS) $(CHANNEL_LIB_SS)
EQUIV_BOXES_tegmine_awg := awg_channel
EQUIV_CUT_tegmine_awg := awg_channel scan_in scan_out

$(BUILD)/%/equiv/8_place.v: $(BUILD)/%/8_place.odb tools/eqcheck/write_netlist.tcl
	@mkdir -p $(dir $@)
	@EQUIV_ODB=$< EQUIV_NETLIST=$@ $(PNR) tools/eqcheck/write_netlist.tcl > $(dir $@)write_netlist.log 2>&1

define equiv_level
.PHONY: equiv-$1
equiv-$1: $(EQUIV_NETLIST_$1) $(BUILD)/$1/1_synth.v
	@EQUIV_LIBS="$$(EQUIV_LIBS_$1)" EQUIV_STAGES=$(BUILD)/$1/synth_stages \
	EQUIV_BOXES="$$(EQUIV_BOXES_$1)" EQUIV_CUT="$$(EQUIV_CUT_$1)" \
	bash tools/eqcheck/prove.sh $1 $(EQUIV_NETLIST_$1) $(BUILD)/$1/equiv
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level,$(level))))

.PHONY: equiv
equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

# release 1.6: the ECO's routed netlists against the patched RTL, the top with the changed channel's view;
# eco/eco.mk expands it once the ECO's folders are known
EQUIV_ECO_LIBS_awg_channel = $(LIBS_SS) $(MACRO_LIBS)
EQUIV_ECO_LIBS_tegmine_awg = $(LIBS_SS) $(ECO_CHANNEL_VIEW_DIR)/awg_channel_ss.lib
EQUIV_ECO_STAGES_awg_channel = $(ECO_BUILD)/awg_channel/synth_stages
EQUIV_ECO_STAGES_tegmine_awg = $(BUILD)/tegmine_awg/synth_stages

define equiv_eco_level
.PHONY: equiv-eco-$1
equiv-eco-$1: $(ECO_BUILD)/$1/final.v $(ECO_BUILD)/awg_channel/1_synth.v $(ECO_SRC)/patched
	@EQUIV_LIBS="$$(EQUIV_ECO_LIBS_$1)" EQUIV_STAGES=$$(EQUIV_ECO_STAGES_$1) EQUIV_RTL_DIR=$(ECO_SRC)/rtl \
	EQUIV_BOXES="$$(EQUIV_BOXES_$1)" EQUIV_CUT="$$(EQUIV_CUT_$1)" \
	bash tools/eqcheck/prove.sh $1 $(ECO_BUILD)/$1/final.v $(ECO_BUILD)/equiv/$1
endef

# The proof must refuse release 1.5's channel, whose sign bits leave in two's complement, against the
# patched RTL, and name a DAC sign bit.
define equiv_eco_probe
.PHONY: equiv-eco-probe
equiv-eco-probe: $(CHANNEL_BUILD)/final.v $(ECO_BUILD)/awg_channel/1_synth.v $(ECO_SRC)/patched
	@mkdir -p $(ECO_BUILD)/equiv
	@status=0; EQUIV_LIBS="$$(EQUIV_ECO_LIBS_awg_channel)" EQUIV_STAGES=$$(EQUIV_ECO_STAGES_awg_channel) \
	EQUIV_RTL_DIR=$(ECO_SRC)/rtl bash tools/eqcheck/prove.sh awg_channel $(CHANNEL_BUILD)/final.v \
	$(ECO_BUILD)/equiv/probe > $(ECO_BUILD)/equiv/probe.log 2>&1 || status=$$$$?; \
	cat $(ECO_BUILD)/equiv/probe.log; \
	if [ $$$$status -ne 1 ]; then echo "the proof gave exit $$$$status, not a counterexample"; exit 1; fi; \
	grep -E "difference for PO: dac_data\[(15|31)\]" $(ECO_BUILD)/equiv/probe/out/eqcheck.txt \
	  || { echo "the counterexample names no DAC sign bit"; exit 1; }
	@echo "the proof refused release 1.5's channel against the patched RTL"
endef
