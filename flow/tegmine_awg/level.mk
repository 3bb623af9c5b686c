TOP_BUILD := $(BUILD)/tegmine_awg
TOP_SETTINGS := flow/tegmine_awg/settings.tcl flow/tegmine_awg/layout.tcl $(BUILD)/tegmine_awg/1_synth.sdc

# The channel stands in the row as a hardened macro, by the views of its own placed layout.
CHANNEL_VIEW_DIR ?= $(BUILD)/awg_channel/views
CHANNEL_LEF := $(CHANNEL_VIEW_DIR)/awg_channel.lef
CHANNEL_LIB_SS := $(CHANNEL_VIEW_DIR)/awg_channel_ss.lib
CHANNEL_LIB_TT := $(CHANNEL_VIEW_DIR)/awg_channel_tt.lib
CHANNEL_LIB_FF := $(CHANNEL_VIEW_DIR)/awg_channel_ff.lib
CHANNEL_DEF ?= $(BUILD)/awg_channel/placed.def
export CHANNEL_LEF CHANNEL_LIB_SS CHANNEL_LIB_TT CHANNEL_LIB_FF CHANNEL_DEF

# synthesis takes the channel's Liberty in place of the SRAMs', and the layout scripts read the views by name
$(TOP_BUILD)/%: private MACRO_LIBS = $(CHANNEL_LIB_SS)

$(eval $(call synth_stage,tegmine_awg,constraints/tegmine_awg.func.sdc,awg_channel))
$(TOP_BUILD)/1_synth.sha: $(CHANNEL_LIB_SS)

$(eval $(call layout_stage,tegmine_awg,2_floorplan,$(TOP_BUILD)/1_synth.v $(TOP_BUILD)/1_synth.sdc $(TOP_SETTINGS) $(CHANNEL_LEF) $(CHANNEL_LIB_SS)))
$(eval $(call layout_stage,tegmine_awg,3_pdn,$(TOP_BUILD)/2_floorplan.odb $(TOP_SETTINGS)))
$(eval $(call layout_stage,tegmine_awg,4_taps,$(TOP_BUILD)/3_pdn.odb $(TOP_SETTINGS)))
$(eval $(call layout_stage,tegmine_awg,5_scan_swap,$(TOP_BUILD)/4_taps.odb $(TOP_SETTINGS) flow/common/scan.tcl))
$(eval $(call layout_stage,tegmine_awg,6_gpl,$(TOP_BUILD)/5_scan_swap.odb $(TOP_SETTINGS)))
$(eval $(call layout_stage,tegmine_awg,7_scan_stitch,$(TOP_BUILD)/6_gpl.odb $(TOP_SETTINGS) flow/common/scan.tcl))
$(eval $(call layout_stage,tegmine_awg,8_place,$(TOP_BUILD)/7_scan_stitch.odb $(TOP_SETTINGS)))

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/8_place.odb flow/common/picture.tcl
	@MACRO_LEFS="$(CHANNEL_LEF)" DEF=$(TOP_BUILD)/placed.def IMAGE=$@ \
	$(call run_picture,flow/common/picture.tcl,$(TOP_BUILD)/logs/picture.log)
	@test -f $@

.PHONY: tegmine_awg-place tegmine_awg-insertion tegmine_awg-floorplan-check
tegmine_awg-place: $(TOP_BUILD)/8_place.odb $(TOP_BUILD)/placed.png

tegmine_awg-insertion: $(TOP_BUILD)/12_final.odb
	@cat $(TOP_BUILD)/reports/12_final.insertion.txt

tegmine_awg-floorplan-check: $(TOP_BUILD)/8_place.odb
	tclsh scripts/check_floorplan.tcl tegmine_awg $(or $(FLOORPLAN_DEF),$(TOP_BUILD)/placed.def)


# clock tree and routing
$(eval $(call layout_stage,tegmine_awg,9_cts,$(TOP_BUILD)/8_place.odb $(TOP_SETTINGS) $(CHANNEL_LIB_FF)))
$(eval $(call layout_stage,tegmine_awg,9_scan_leg,$(TOP_BUILD)/9_cts.odb $(TOP_SETTINGS) $(CHANNEL_LIB_FF) constraints/tegmine_awg.shift.sdc))
$(eval $(call layout_stage,tegmine_awg,10_grt,$(TOP_BUILD)/9_scan_leg.odb $(TOP_SETTINGS) $(CHANNEL_LIB_FF)))
$(eval $(call layout_stage,tegmine_awg,11_drt,$(TOP_BUILD)/10_grt.odb $(TOP_SETTINGS) $(CHANNEL_LIB_FF)))
$(eval $(call layout_stage,tegmine_awg,11_shift_hold,$(TOP_BUILD)/11_drt.odb $(TOP_SETTINGS) $(CHANNEL_LIB_TT) $(CHANNEL_LIB_FF) $(CHANNEL_LEF) constraints/tegmine_awg.shift.sdc tools/tools.mk flow/common/extract.tcl))
$(eval $(call layout_stage,tegmine_awg,12_final,$(TOP_BUILD)/11_shift_hold.odb $(TOP_SETTINGS) $(CHANNEL_LIB_FF) $(CHANNEL_LEF) tools/tools.mk flow/common/extract.tcl))
# the shift-mode hold repair routes last, so its report holds the router's final markers
flow-checks-tegmine_awg: export FLOW_CHECK_DRC = $(TOP_BUILD)/reports/11_shift_hold.drc.rpt
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def: $(TOP_BUILD)/12_final.odb
	@test -f $@

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(CHANNEL_BUILD)/final.gds flow/common/gds.py
	@echo "tegmine_awg gds"
	@MACRO_LEFS="$(CHANNEL_LEF)" CELL_GDS="$(CELL_GDS) $(CHANNEL_BUILD)/final.gds" \
	$(call run_gds,$(TOP_BUILD)/final.def,$@,tegmine_awg,$(TOP_BUILD)/logs/gds.log)

.PHONY: tegmine_awg-route tegmine_awg-gds
tegmine_awg-route: $(TOP_BUILD)/final.odb
tegmine_awg-gds: $(TOP_BUILD)/final.gds
