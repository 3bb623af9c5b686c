CHANNEL_BUILD := $(BUILD)/awg_channel
CHANNEL_SETTINGS := flow/awg_channel/settings.tcl $(BUILD)/awg_channel/1_synth.sdc

$(eval $(call synth_stage,awg_channel,constraints/awg_channel.func.sdc,))

$(eval $(call layout_stage,awg_channel,2_floorplan,$(CHANNEL_BUILD)/1_synth.v $(CHANNEL_BUILD)/1_synth.sdc $(CHANNEL_SETTINGS) flow/common/pins.tcl))
$(eval $(call layout_stage,awg_channel,3_pdn,$(CHANNEL_BUILD)/2_floorplan.odb $(CHANNEL_SETTINGS)))
$(eval $(call layout_stage,awg_channel,4_taps,$(CHANNEL_BUILD)/3_pdn.odb $(CHANNEL_SETTINGS)))
$(eval $(call layout_stage,awg_channel,5_scan_swap,$(CHANNEL_BUILD)/4_taps.odb $(CHANNEL_SETTINGS) flow/common/scan.tcl))
$(eval $(call layout_stage,awg_channel,6_gpl,$(CHANNEL_BUILD)/5_scan_swap.odb $(CHANNEL_SETTINGS)))
$(eval $(call layout_stage,awg_channel,7_scan_stitch,$(CHANNEL_BUILD)/6_gpl.odb $(CHANNEL_SETTINGS) flow/common/scan.tcl))
$(eval $(call layout_stage,awg_channel,8_place,$(CHANNEL_BUILD)/7_scan_stitch.odb $(CHANNEL_SETTINGS)))

.PHONY: awg_channel-place
awg_channel-place: $(CHANNEL_BUILD)/8_place.odb

# hand-off views for the top, each corner in a session of its own
CHANNEL_VIEWS := $(CHANNEL_BUILD)/views/awg_channel.lef $(foreach corner,ss tt ff,$(CHANNEL_BUILD)/views/awg_channel_$(corner).lib)

$(CHANNEL_BUILD)/9_views.sha: FORCE $(CHANNEL_BUILD)/final.odb
	$(call content_hash,$@,flow/awg_channel/9_views.tcl $(CHANNEL_BUILD)/final.odb $(CHANNEL_SETTINGS) $(STAGE_COMMON),$(LIBS_TT) $(LIBS_FF))

$(CHANNEL_VIEWS) &: $(CHANNEL_BUILD)/9_views.sha
	@rm -f $(CHANNEL_VIEWS)
	@for corner in SS TT FF; do \
	  echo "awg_channel 9_views $$corner"; \
	  CORNER=$$corner BUILD_DIR=$(CHANNEL_BUILD) $(call run_pnr,flow/awg_channel/9_views.tcl,$(CHANNEL_BUILD)/logs/9_views_$$corner.log) || exit 1; \
	done

.PHONY: awg_channel-9_views awg_channel-views
awg_channel-9_views awg_channel-views: $(CHANNEL_VIEWS)

# picture of the placed channel
$(CHANNEL_BUILD)/placed.png: $(CHANNEL_BUILD)/8_place.odb flow/common/picture.tcl
	@echo "awg_channel picture"
	@DEF=$(CHANNEL_BUILD)/placed.def IMAGE=$@ $(call run_picture,flow/common/picture.tcl,$(CHANNEL_BUILD)/logs/picture.log)

.PHONY: awg_channel-picture
awg_channel-picture: $(CHANNEL_BUILD)/placed.png

.PHONY: awg_channel-floorplan-check
awg_channel-floorplan-check: $(CHANNEL_BUILD)/8_place.odb
	tclsh scripts/check_floorplan.tcl awg_channel $(CHANNEL_BUILD)/placed.def

# clock tree and routing
$(eval $(call layout_stage,awg_channel,9_cts,$(CHANNEL_BUILD)/8_place.odb $(CHANNEL_SETTINGS)))
$(eval $(call layout_stage,awg_channel,10_grt,$(CHANNEL_BUILD)/9_cts.odb $(CHANNEL_SETTINGS)))
$(eval $(call layout_stage,awg_channel,11_drt,$(CHANNEL_BUILD)/10_grt.odb $(CHANNEL_SETTINGS)))
$(eval $(call layout_stage,awg_channel,12_final,$(CHANNEL_BUILD)/11_drt.odb $(CHANNEL_SETTINGS)))
$(CHANNEL_BUILD)/final.odb $(CHANNEL_BUILD)/final.def: $(CHANNEL_BUILD)/12_final.odb
	@test -f $@

$(CHANNEL_BUILD)/final.gds: $(CHANNEL_BUILD)/final.odb flow/common/gds.py
	@echo "awg_channel gds"
	@$(call run_gds,$(CHANNEL_BUILD)/final.def,$@,awg_channel,$(CHANNEL_BUILD)/logs/gds.log)

.PHONY: awg_channel-route awg_channel-gds
awg_channel-route: $(CHANNEL_BUILD)/final.odb
awg_channel-gds: $(CHANNEL_BUILD)/final.gds

# latency of every register and SRAM of the channel's tree at SS, TT and FF, one corner a session
CLOCK_STAGE ?= 9_cts

.PHONY: awg_channel-clock-report
awg_channel-clock-report: $(CHANNEL_BUILD)/$(CLOCK_STAGE).odb
	@for corner in SS TT FF; do \
	  CORNER=$$corner CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_RESULT=$(CHANNEL_BUILD)/reports/$(CLOCK_STAGE).clock_$${corner,,}.txt \
	  BUILD_DIR=$(CHANNEL_BUILD) $(call run_pnr,flow/awg_channel/clock_report.tcl,$(CHANNEL_BUILD)/logs/clock_report_$$corner.log) \
	  >/dev/null || { $(call stopped,clock report $$corner,$(CHANNEL_BUILD)/logs/clock_report_$$corner.log); exit 1; }; \
	done
	@cat $(foreach corner,ss tt ff,$(CHANNEL_BUILD)/reports/$(CLOCK_STAGE).clock_$(corner).txt)
