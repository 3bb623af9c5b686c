# CI: every check that runs on each landing, as make targets that scripts/ci.sh strings together
CI_STEPS := model channel-function top-function place channel-early top-early floorplan route flow-checks route-drc-probe notch-drc equiv scan xprop
SIGNOFF_OUT := $(BUILD)/signoff-ci
SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci: tools-check
	bash scripts/ci.sh $(CI_STEPS)

ci-model:
	verilator --binary --timing -j $(THREADS) --top-module model_selftest \
	    model/awg_model_pkg.sv tests/model_selftest.sv -Mdir $(BUILD)/model_selftest
	$(BUILD)/model_selftest/Vmodel_selftest

ci-channel-function:
	signoff run signoff/awg_channel.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/awg_channel.function

ci-top-function:
	signoff run signoff/tegmine_awg.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/tegmine_awg.function

ci-place: place

ci-channel-early: ci-place
	signoff run signoff/awg_channel.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/awg_channel/placed.def --out $(SIGNOFF_OUT)/awg_channel.early

ci-top-early: ci-place
	signoff run signoff/tegmine_awg.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/tegmine_awg/placed.def --out $(SIGNOFF_OUT)/tegmine_awg.early

ci-floorplan: ci-place
	bash scripts/floorplan_ci.sh

# both levels through detailed routing to GDS, then their checks
ci-route: ci-place
	$(MAKE) --no-print-directory gds

ci-flow-checks: ci-route
	$(MAKE) --no-print-directory flow-checks

ci-route-drc-probe: ci-route
	$(MAKE) --no-print-directory route-drc-probe

ci-notch-drc: ci-route
	$(MAKE) --no-print-directory notch-drc notch-drc-probe

ci-equiv: ci-route
	$(MAKE) --no-print-directory equiv

ci-scan: ci-route
	$(MAKE) --no-print-directory scan-shift

ci-xprop: ci-route
	$(MAKE) --no-print-directory xprop

# small pictures of the routed levels for the documents
.PHONY: pictures
pictures: $(BUILD)/awg_channel/final.def $(BUILD)/tegmine_awg/final.def
	@mkdir -p doc/images
	@DEF=$(BUILD)/awg_channel/final.def IMAGE=doc/images/awg_channel_routed.png RESOLUTION=0.15 \
	    $(call run_picture,flow/common/picture.tcl,$(BUILD)/awg_channel/logs/picture_small.log) >/dev/null
	@DEF=$(BUILD)/tegmine_awg/final.def IMAGE=doc/images/tegmine_awg_routed.png RESOLUTION=0.45 \
	    MACRO_LEFS="$(MACRO_LEFS) $(CHANNEL_LEF)" \
	    $(call run_picture,flow/common/picture.tcl,$(BUILD)/tegmine_awg/logs/picture_small.log) >/dev/null
	@$${PYTHON_EXE:-python3} flow/common/clock_picture.py $(BUILD)/tegmine_awg/final.def $(CHANNEL_LEF) \
	    doc/images/tegmine_awg_clock_tree.png
