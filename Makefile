SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

BUILD := build

include tools/tools.mk
include flow/common/platform.mk
include flow/common/stage.mk
include flow/awg_channel/level.mk
-include flow/tegmine_awg/level.mk
include ci.mk

.PHONY: place count clean-flow
place: awg_channel-place tegmine_awg-place

count: awg_channel-count tegmine_awg-count

clean-flow:
	rm -rf $(BUILD)/awg_channel $(BUILD)/tegmine_awg

# a layout session of one's own, as in make awg_channel-shell SCRIPT=file.tcl
%-shell:
	BUILD_DIR=$(BUILD)/$* $(call run_pnr,$(SCRIPT),/dev/null)
