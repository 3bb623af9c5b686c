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
