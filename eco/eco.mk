# Release 1.6: release 1.5's routed databases changed by a scripted ECO. The release's RTL, bench, model
# and flow stay as they are; the patches in eco/ apply to a copy under $(ECO_BUILD)/src.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(wildcard rtl/*.v model/* tb/* tests/*.sv)

# patched sources
$(ECO_SRC)/patched.sha: FORCE
	$(call content_hash,$@,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(ECO_SRC)/patched.sha
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $@
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl model tb $(ECO_SRC)/
	@cp tests/*.sv $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/patched

# the patched channel, synthesized for the sign-off's equivalence and the proof's hints
ECO_CHANNEL := $(ECO_BUILD)/awg_channel

$(ECO_CHANNEL)/1_synth.sha: FORCE $(ECO_SRC)/patched
	$(call content_hash,$@,tools/synth.tcl $(wildcard $(ECO_SRC)/rtl/*.v) constraints/awg_channel.func.sdc $(MACRO_LIBS),$(LIBS_SS) $(MACRO_LIBS) $(SYNTH_DONT_USE))

$(ECO_CHANNEL)/1_synth.v: $(ECO_CHANNEL)/1_synth.sha
	@mkdir -p $(ECO_CHANNEL)/logs $(ECO_CHANNEL)/reports
	@rm -f $@
	@echo "synthesis of the patched awg_channel"
	@SYNTH_TOP=awg_channel SYNTH_RTL=$(ECO_SRC)/rtl/awg_channel.v SYNTH_RTL_DIR=$(ECO_SRC)/rtl \
	SYNTH_SDC=constraints/awg_channel.func.sdc SYNTH_SDC_DIR=/opt/signoff SYNTH_BLACKBOX= \
	SYNTH_LIBS="$(LIBS_SS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_CHANNEL)/reports SYNTH_STAGES=$(ECO_CHANNEL)/synth_stages \
	$(call run_synth,$(ECO_CHANNEL)/logs/1_synth.log) >/dev/null
	@test -f $@

# the ECO on release 1.5's routed channel
$(ECO_CHANNEL)/13_eco.sha: FORCE $(CHANNEL_BUILD)/final.odb
	$(call content_hash,$@,flow/awg_channel/13_eco.tcl $(CHANNEL_BUILD)/final.odb $(CHANNEL_SETTINGS) $(STAGE_COMMON),$(PLATFORM_DIR) $(LAYOUT_DONT_USE))

$(ECO_CHANNEL)/final.odb $(ECO_CHANNEL)/final.def $(ECO_CHANNEL)/final.v $(ECO_CHANNEL)/final.spef &: $(ECO_CHANNEL)/13_eco.sha
	@mkdir -p $(ECO_CHANNEL)/logs $(ECO_CHANNEL)/reports
	@rm -f $(ECO_CHANNEL)/final.odb
	@cp $(CHANNEL_BUILD)/1_synth.sdc $(ECO_CHANNEL)/1_synth.sdc
	@echo "awg_channel 13_eco"
	@ECO_START=$(CHANNEL_BUILD)/final.odb BUILD_DIR=$(ECO_CHANNEL) \
	$(call run_pnr,flow/awg_channel/13_eco.tcl,$(ECO_CHANNEL)/logs/13_eco.log) >/dev/null
	@test -f $(ECO_CHANNEL)/final.odb

.PHONY: awg_channel-eco
awg_channel-eco: $(ECO_CHANNEL)/final.odb

$(ECO_CHANNEL)/final.gds: $(ECO_CHANNEL)/final.odb flow/common/gds.py
	@echo "awg_channel gds of the ECO"
	@$(call run_gds,$(ECO_CHANNEL)/final.def,$@,awg_channel,$(ECO_CHANNEL)/logs/gds.log) >/dev/null

# the changed channel's views, each corner in a session of its own
ECO_CHANNEL_VIEW_DIR := $(ECO_CHANNEL)/views
ECO_CHANNEL_VIEWS := $(ECO_CHANNEL_VIEW_DIR)/awg_channel.lef $(foreach corner,ss tt ff,$(ECO_CHANNEL_VIEW_DIR)/awg_channel_$(corner).lib)

$(ECO_CHANNEL)/9_views.sha: FORCE $(ECO_CHANNEL)/final.odb
	$(call content_hash,$@,flow/awg_channel/9_views.tcl $(ECO_CHANNEL)/final.odb $(ECO_CHANNEL)/final.spef $(CHANNEL_SETTINGS) $(STAGE_COMMON),$(LIBS_TT) $(LIBS_FF))

$(ECO_CHANNEL_VIEWS) &: $(ECO_CHANNEL)/9_views.sha
	@rm -f $(ECO_CHANNEL_VIEWS)
	@for corner in SS TT FF; do \
	  echo "awg_channel views of the ECO, $$corner"; \
	  CORNER=$$corner BUILD_DIR=$(ECO_CHANNEL) $(call run_pnr,flow/awg_channel/9_views.tcl,$(ECO_CHANNEL)/logs/9_views_$$corner.log) >/dev/null || exit 1; \
	done
	@cmp -s $(ECO_CHANNEL_VIEW_DIR)/awg_channel.lef $(CHANNEL_VIEW_DIR)/awg_channel.lef \
	  || { echo "the ECO changed the channel's abstract"; exit 1; }

.PHONY: awg_channel-eco-views awg_channel-eco-gds
awg_channel-eco-views: $(ECO_CHANNEL_VIEWS)
awg_channel-eco-gds: $(ECO_CHANNEL)/final.gds

# release 1.5's routed top, timed again with the changed channel's views
ECO_TOP := $(ECO_BUILD)/tegmine_awg
ECO_CHANNEL_LIBS := CHANNEL_LEF=$(ECO_CHANNEL_VIEW_DIR)/awg_channel.lef CHANNEL_LIB_SS=$(ECO_CHANNEL_VIEW_DIR)/awg_channel_ss.lib \
  CHANNEL_LIB_TT=$(ECO_CHANNEL_VIEW_DIR)/awg_channel_tt.lib CHANNEL_LIB_FF=$(ECO_CHANNEL_VIEW_DIR)/awg_channel_ff.lib

$(ECO_TOP)/13_eco.sha: FORCE $(TOP_BUILD)/final.odb $(ECO_CHANNEL_VIEWS)
	$(call content_hash,$@,flow/tegmine_awg/13_eco.tcl $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(ECO_CHANNEL_VIEWS) $(TOP_SETTINGS) constraints/tegmine_awg.shift.sdc $(STAGE_COMMON),$(PLATFORM_DIR) $(LAYOUT_DONT_USE))

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef &: $(ECO_TOP)/13_eco.sha
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	@rm -f $(ECO_TOP)/final.odb
	@cp $(TOP_BUILD)/1_synth.sdc $(ECO_TOP)/1_synth.sdc
	@cp $(TOP_BUILD)/final.spef $(ECO_TOP)/final.spef
	@echo "tegmine_awg 13_eco"
	@ECO_START=$(TOP_BUILD)/final.odb ECO_START_SPEF=$(TOP_BUILD)/final.spef BUILD_DIR=$(ECO_TOP) $(ECO_CHANNEL_LIBS) \
	$(call run_pnr,flow/tegmine_awg/13_eco.tcl,$(ECO_TOP)/logs/13_eco.log) >/dev/null
	@cat $(ECO_TOP)/reports/13_eco.modes.txt
	@test -f $(ECO_TOP)/final.odb

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_CHANNEL)/final.gds flow/common/gds.py
	@echo "tegmine_awg gds of the ECO"
	@MACRO_LEFS="$(ECO_CHANNEL_VIEW_DIR)/awg_channel.lef" CELL_GDS="$(CELL_GDS) $(ECO_CHANNEL)/final.gds" \
	$(call run_gds,$(ECO_TOP)/final.def,$@,tegmine_awg,$(ECO_TOP)/logs/gds.log) >/dev/null

.PHONY: tegmine_awg-eco tegmine_awg-eco-gds eco
tegmine_awg-eco: $(ECO_TOP)/final.odb
tegmine_awg-eco-gds: $(ECO_TOP)/final.gds
eco: $(ECO_CHANNEL)/final.gds $(ECO_TOP)/final.gds $(ECO_CHANNEL)/1_synth.v

# Release 1.5's routed layouts as the frozen check's start. Sign-off can't read the router's databases, so
# each release DEF is written again as an OpenROAD database. Given the DEF itself, the check stops at the
# top, whose final DEF is the same file's content, with "frozen.start is the final layout itself".
ECO_START := $(ECO_BUILD)/start

$(ECO_START)/awg_channel.sha: FORCE $(CHANNEL_BUILD)/final.def
	$(call content_hash,$@,flow/common/release_db.tcl $(CHANNEL_BUILD)/final.def $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),)

$(ECO_START)/tegmine_awg.sha: FORCE $(TOP_BUILD)/final.def $(CHANNEL_VIEWS)
	$(call content_hash,$@,flow/common/release_db.tcl $(TOP_BUILD)/final.def $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CHANNEL_LEF),)

$(ECO_START)/awg_channel.odb: $(ECO_START)/awg_channel.sha
	@rm -f $@
	@echo "awg_channel release database for the frozen check"
	@RELEASE_DEF=$(CHANNEL_BUILD)/final.def RELEASE_LEFS= RELEASE_DB=$@ \
	$(call run_database,flow/common/release_db.tcl,$(ECO_START)/awg_channel.log)
	@test -f $@

$(ECO_START)/tegmine_awg.odb: $(ECO_START)/tegmine_awg.sha
	@rm -f $@
	@echo "tegmine_awg release database for the frozen check"
	@RELEASE_DEF=$(TOP_BUILD)/final.def RELEASE_LEFS=$(CHANNEL_LEF) RELEASE_DB=$@ \
	$(call run_database,flow/common/release_db.tcl,$(ECO_START)/tegmine_awg.log)
	@test -f $@

.PHONY: eco-start
eco-start: $(ECO_START)/awg_channel.odb $(ECO_START)/tegmine_awg.odb

# the ECO's proofs against the patched RTL
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_eco_level,$(level))))

.PHONY: equiv-eco
equiv-eco: $(addprefix equiv-eco-,$(EQUIV_LEVELS))
$(eval $(equiv_eco_probe))

# The project's own checks on the ECO's layouts: the release's targets, run in a make of the ECO's folder
# with its databases taken as they are. The top was not routed again, so its stitching, supply points and
# router report are the release's.
ECO_FINAL := $(foreach level,awg_channel tegmine_awg,$(foreach kind,odb def v spef gds,$(ECO_BUILD)/$(level)/final.$(kind)))
ECO_CHECKS := flow-checks scan-shift xprop flat-timing hold-report hold-tt utilization ir notch-drc

.PHONY: eco-check-inputs eco-own-checks
eco-check-inputs: eco
	@mkdir -p $(ECO_CHANNEL)/reports $(ECO_TOP)/reports
	@cp $(CHANNEL_BUILD)/reports/scan_chains.txt $(ECO_CHANNEL)/reports/
	@cp $(TOP_BUILD)/reports/scan_chains.txt $(TOP_BUILD)/reports/power_sources.txt \
	  $(TOP_BUILD)/reports/11_shift_hold.drc.rpt $(ECO_TOP)/reports/

eco-own-checks: eco-check-inputs
	FLOW_CHECK_DRC=$(ECO_CHANNEL)/reports/13_eco.drc.rpt $(MAKE) --no-print-directory -k $(ECO_CHECKS) \
	  BUILD=$(ECO_BUILD) $(addprefix -o ,$(ECO_FINAL))
	$(MAKE) --no-print-directory equiv-eco

# The top is left as release 1.5 built it: its DEF, netlist and parasitics must equal the release's byte for
# byte. The probe holds the changed channel to the same rule and must fail.
# $(call same_layout,RELEASE_FOLDER,ECO_FOLDER)
same_layout = for kind in def v spef; do \
  cmp -s $1/final.$$kind $2/final.$$kind || { echo "final.$$kind differs from release 1.5's"; exit 1; }; \
done

.PHONY: eco-unchanged eco-unchanged-probe
eco-unchanged: $(ECO_TOP)/final.def
	@$(call same_layout,$(TOP_BUILD),$(ECO_TOP))
	@echo "the top's DEF, netlist and parasitics equal release 1.5's"

eco-unchanged-probe: $(ECO_CHANNEL)/final.def
	@if ( $(call same_layout,$(CHANNEL_BUILD),$(ECO_CHANNEL)) ) > $(ECO_BUILD)/unchanged_probe.log; then \
	  echo "the comparison passed the changed channel"; exit 1; \
	fi
	@grep -q "final.def differs" $(ECO_BUILD)/unchanged_probe.log \
	  || { echo "the comparison failed on the channel, but not on its DEF"; exit 1; }
	@echo "the comparison refused the changed channel"

# CI steps of the ECO
ECO_CONFIGS := signoff/awg_channel_eco.toml signoff/tegmine_awg_eco.toml

.PHONY: ci-eco ci-eco-function ci-eco-early ci-eco-checks ci-eco-equiv
ci-eco: ci-route
	$(MAKE) --no-print-directory eco

ci-eco-function: eco-source
	$(MAKE) --no-print-directory eco-model-selftest eco-bench-probe
	signoff run signoff/awg_channel_eco.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/awg_channel-eco.function
	signoff run signoff/tegmine_awg_eco.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/tegmine_awg-eco.function

ci-eco-early: ci-eco
	signoff run signoff/awg_channel_eco.toml -j $(SIGNOFF_JOBS) --early $(ECO_CHANNEL)/final.def --out $(SIGNOFF_OUT)/awg_channel-eco.early
	signoff run signoff/tegmine_awg_eco.toml -j $(SIGNOFF_JOBS) --early $(ECO_TOP)/final.def --out $(SIGNOFF_OUT)/tegmine_awg-eco.early

ci-eco-checks: ci-eco
	$(MAKE) --no-print-directory eco-check-inputs
	FLOW_CHECK_DRC=$(ECO_CHANNEL)/reports/13_eco.drc.rpt $(MAKE) --no-print-directory flow-checks \
	  BUILD=$(ECO_BUILD) $(addprefix -o ,$(ECO_FINAL))
	$(MAKE) --no-print-directory eco-unchanged eco-unchanged-probe

ci-eco-equiv: ci-eco
	$(MAKE) --no-print-directory equiv-eco equiv-eco-probe

# sign-off of the ECO at both levels, then the project's own checks on its layouts
.PHONY: eco-signoff
eco-signoff: eco eco-source eco-start
	signoff run signoff/awg_channel_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/awg_channel-eco
	signoff run signoff/tegmine_awg_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tegmine_awg-eco
	$(MAKE) -k eco-own-checks eco-unchanged eco-unchanged-probe equiv-eco-probe eco-bench-probe eco-model-selftest

include eco/bench.mk

# The kit's deck on the 32 windows of the ECO'd channel that sign-off's DRC never draws, on its grid of
# 8 by 12 windows (runs/drc_windows.rst). Markers are counted by rule inside each window.
PYTHON_EXE ?= python3
DRC_UNDRAWN_WINDOWS := 0,3 0,4 0,5 0,6 0,7 0,8 0,9 0,10 0,11 1,4 1,5 1,6 1,8 1,11 6,0 6,1 6,3 6,4 6,5 6,6 \
  6,7 6,9 6,10 6,11 7,0 7,2 7,3 7,4 7,5 7,7 7,9 7,10

.PHONY: eco-drc-undrawn
eco-drc-undrawn: $(ECO_CHANNEL)/final.gds
	$(PYTHON_EXE) scripts/drc_undrawn.py $(ECO_CHANNEL)/final.gds $(ECO_CHANNEL)/final.def 8 12 \
	  "$(DRC_UNDRAWN_WINDOWS)" $(DRC_DECK) $(ECO_BUILD)/drc_undrawn 4

# The same on the top's grid of 26 by 25 windows, for the 265 that no run drew and that overlap the die.
# Column 25 above row 13 lies beyond the notch and holds no layout, so it is not listed.
DRC_UNDRAWN_TOP_WINDOWS := 0,5 0,14 0,18 0,21 0,23 1,1 1,2 1,3 1,13 1,15 1,18 1,19 1,22 1,24 2,3 2,6 2,14 2,15 2,16 2,18 2,20 3,3 \
  3,4 3,5 3,6 3,7 3,8 3,10 3,17 3,19 3,20 3,22 3,23 3,24 4,4 4,5 4,7 4,9 4,11 4,13 4,15 4,16 4,19 4,20 \
  4,22 4,23 5,2 5,3 5,5 5,16 5,17 5,18 5,24 6,1 6,2 6,4 6,8 6,9 6,10 6,11 6,16 6,18 6,20 6,21 6,23 7,2 \
  7,3 7,5 7,8 7,9 7,10 7,13 7,14 7,16 7,19 7,21 7,22 7,24 8,1 8,2 8,6 8,7 8,9 8,10 8,11 8,16 8,19 8,20 \
  8,21 8,22 8,23 9,0 9,1 9,2 9,6 9,10 9,14 9,17 9,19 9,22 9,23 10,4 10,9 10,16 10,18 10,19 10,21 10,23 \
  10,24 11,2 11,7 11,8 11,13 11,14 11,19 11,21 12,7 12,8 12,13 12,14 12,17 12,18 12,19 12,22 12,24 13,1 \
  13,3 13,4 13,9 13,14 13,15 13,18 13,19 13,20 13,21 13,22 13,24 14,1 14,2 14,6 14,8 14,16 14,20 14,23 \
  14,24 15,1 15,4 15,6 15,7 15,9 15,11 15,13 15,14 15,15 15,17 15,18 15,19 15,20 16,4 16,5 16,8 16,10 \
  16,14 16,15 16,16 16,18 16,21 16,23 16,24 17,4 17,5 17,8 17,11 17,14 17,15 17,18 17,22 18,1 18,4 18,5 \
  18,8 18,9 18,16 18,17 18,18 18,19 18,23 19,2 19,3 19,4 19,6 19,7 19,9 19,10 19,13 19,14 19,15 19,16 \
  19,17 19,18 19,19 19,21 19,23 20,2 20,9 20,13 20,15 20,16 20,18 20,19 20,21 20,23 21,1 21,3 21,4 21,5 \
  21,6 21,9 21,10 21,13 21,14 21,15 21,17 21,18 21,20 21,21 21,23 22,4 22,6 22,10 22,16 22,18 22,19 22,20 \
  23,0 23,2 23,6 23,7 23,14 23,17 23,19 23,21 23,22 23,23 23,24 24,0 24,1 24,2 24,10 24,11 24,12 24,14 \
  24,16 24,17 24,19 24,22 24,23 24,24 25,1 25,4 25,5 25,6 25,7 25,9 25,11

.PHONY: eco-drc-undrawn-top
eco-drc-undrawn-top: $(ECO_TOP)/final.gds
	$(PYTHON_EXE) scripts/drc_undrawn.py $(ECO_TOP)/final.gds $(ECO_TOP)/final.def 26 25 \
	  "$(DRC_UNDRAWN_TOP_WINDOWS)" $(DRC_DECK) $(ECO_BUILD)/drc_undrawn_top 6

# Sign-off's DRC on several seeds of each level, each run into a folder of its own, then the distinct clips
# and their places on the level's grid (runs/drc_windows.rst). The runs take about 1.5 hours in all.
DRC_SEEDS := $(ECO_BUILD)/drc_seeds
DRC_CHANNEL_SEEDS := default 1 2 3 4 5
DRC_TOP_SEEDS := default 1 2 3 4
DRC_CHANNEL_RUNS := $(foreach seed,$(DRC_CHANNEL_SEEDS),$(DRC_SEEDS)/awg_channel_seed$(seed))
DRC_TOP_RUNS := $(foreach seed,$(DRC_TOP_SEEDS),$(DRC_SEEDS)/tegmine_awg_seed$(seed))

.PHONY: eco-drc-seeds eco-drc-place
eco-drc-seeds: eco
	for seed in $(DRC_CHANNEL_SEEDS); do \
	  signoff run signoff/awg_channel_eco.toml -j 3 --only drc $$(test $$seed = default || echo --seed $$seed) \
	    --out $(DRC_SEEDS)/awg_channel_seed$$seed || exit 1; \
	done
	for seed in $(DRC_TOP_SEEDS); do \
	  signoff run signoff/tegmine_awg_eco.toml -j 5 --only drc $$(test $$seed = default || echo --seed $$seed) \
	    --out $(DRC_SEEDS)/tegmine_awg_seed$$seed || exit 1; \
	done
	$(MAKE) --no-print-directory eco-drc-place

# The placement alone, on the runs that eco-drc-seeds left. The GDS and DEF are taken as they are, since the
# clips were cut from them. The undrawn windows must equal the list named.
# $(call drc_place,LEVEL_FOLDER,COLUMNS,ROWS,RUNS,LIST_NAME)
define drc_place
	@for folder in $4; do \
	  test -d $$folder/drc || { echo "$$folder: no sign-off DRC run, make eco-drc-seeds writes it"; exit 1; }; \
	done
	@test -f $1/final.gds -a -f $1/final.def || { echo "$1: no final GDS or DEF"; exit 1; }
	$(PYTHON_EXE) scripts/drc_windows.py $(addsuffix /drc,$4)
	$(PYTHON_EXE) scripts/drc_window_place.py $1/final.gds $1/final.def $2 $3 $4 | tee $(DRC_SEEDS)/$(notdir $1)_windows.txt
	@test "$$(sed -n 's/^undrawn: //p' $(DRC_SEEDS)/$(notdir $1)_windows.txt)" = "$(strip $($5))" \
	  || { echo "the undrawn windows of $(notdir $1) differ from $5"; exit 1; }
	@echo "the undrawn windows of $(notdir $1) equal $5"
endef

eco-drc-place:
	$(call drc_place,$(ECO_CHANNEL),8,12,$(DRC_CHANNEL_RUNS),DRC_UNDRAWN_WINDOWS)
	$(call drc_place,$(ECO_TOP),26,25,$(DRC_TOP_RUNS),DRC_UNDRAWN_TOP_WINDOWS)

# What lies in the undrawn windows of both levels, counted on the ECO's DEF and GDS (runs/drc_windows.rst).
# The cells in no clip are counted only for the seed runs that eco-drc-seeds has left.
DRC_CONTENT := $(ECO_BUILD)/drc_content

.PHONY: eco-drc-content
eco-drc-content: $(ECO_CHANNEL)/final.gds $(ECO_TOP)/final.gds
	@mkdir -p $(DRC_CONTENT)
	$(PYTHON_EXE) scripts/drc_window_content.py $(ECO_CHANNEL)/final.def $(ECO_CHANNEL)/final.gds 8 12 \
	  "$(DRC_UNDRAWN_WINDOWS)" --lef $(CELL_LEFS) $(MACRO_LEFS) --clips $(wildcard $(DRC_CHANNEL_RUNS)) \
	  > $(DRC_CONTENT)/awg_channel.txt
	$(PYTHON_EXE) scripts/drc_window_content.py $(ECO_TOP)/final.def $(ECO_TOP)/final.gds 26 25 \
	  "$(DRC_UNDRAWN_TOP_WINDOWS)" --lef $(CELL_LEFS) $(MACRO_LEFS) $(ECO_CHANNEL_VIEW_DIR)/awg_channel.lef \
	  --clips $(wildcard $(DRC_TOP_RUNS)) > $(DRC_CONTENT)/tegmine_awg.txt
	@sed -n '/^grid:/,$$p' $(DRC_CONTENT)/awg_channel.txt $(DRC_CONTENT)/tegmine_awg.txt
