.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# a stage redoes when the content of its inputs changes, not their dates. Each stage has a .sha file that
# is rewritten only when the hash of its inputs differs, and the stage's output depends on that file alone.
# $(call content_hash,SHA_FILE,FILES,WORDS)
define content_hash
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo '$3'; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# files that every layout stage reads
STAGE_COMMON = flow/common/flow.tcl $(wildcard $(HOOK_DIR)/*.tcl)

# $(eval $(call layout_stage,LEVEL,STAGE,INPUT_FILES))
# flow/LEVEL/STAGE.tcl writes build/LEVEL/STAGE.odb last, so a stage that stops leaves no output.
define layout_stage
$(BUILD)/$1/$2.sha: FORCE $3
	$$(call content_hash,$$@,flow/$1/$2.tcl $3 $$(STAGE_COMMON),$$(PLATFORM_DIR) $$(LAYOUT_DONT_USE))

$(BUILD)/$1/$2.odb: $(BUILD)/$1/$2.sha
	@mkdir -p $(BUILD)/$1/logs $(BUILD)/$1/reports
	@rm -f $$@
	@echo "$1 $2"
	@BUILD_DIR=$(BUILD)/$1 $$(call run_pnr,flow/$1/$2.tcl,$(BUILD)/$1/logs/$2.log)
	@test -f $$@

.PHONY: $1-$2
$1-$2: $(BUILD)/$1/$2.odb
endef

# synthesis reads the level's top file and takes every other module from the RTL folder, one module a file, so a
# change to an unrelated file gives the same netlist and the layout stages stay as they are.
RTL_DIR ?= rtl
RTL_FILES = $(wildcard $(RTL_DIR)/*.v)

# $(eval $(call synth_stage,LEVEL,SDC,BLACKBOXES))
# writes build/LEVEL/1_synth.v, a copy of the SDC that the layout reads, and the cell count
define synth_stage
$(BUILD)/$1/1_synth.sha: FORCE
	$$(call content_hash,$$@,tools/synth.tcl flow/common/count_cells.tcl $$(RTL_FILES) $2 $$(MACRO_LIBS),$$(LIBS_SS) $$(MACRO_LIBS) $$(SYNTH_DONT_USE) $3)

$(BUILD)/$1/1_synth.v $(BUILD)/$1/1_synth.sdc &: $(BUILD)/$1/1_synth.sha
	@mkdir -p $(BUILD)/$1/logs $(BUILD)/$1/reports
	@rm -f $(BUILD)/$1/1_synth.v
	@echo "synthesis of $1"
	@SYNTH_TOP=$1 SYNTH_RTL=$(RTL_DIR)/$1.v SYNTH_RTL_DIR=$(RTL_DIR) SYNTH_SDC=$2 SYNTH_SDC_DIR=/opt/signoff SYNTH_BLACKBOX="$3" \
	SYNTH_LIBS="$$(LIBS_SS) $$(MACRO_LIBS)" SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" SYNTH_THREADS=$$(THREADS) \
	SYNTH_NETLIST=$(BUILD)/$1/1_synth.v SYNTH_REPORTS=$(BUILD)/$1/reports SYNTH_STAGES=$(BUILD)/$1/synth_stages \
	$$(call run_synth,$(BUILD)/$1/logs/1_synth.log)
	@test -f $(BUILD)/$1/1_synth.v
	@cp $2 $(BUILD)/$1/1_synth.sdc
	@tclsh flow/common/count_cells.tcl $(BUILD)/$1/1_synth.v $$(MACRO_LIBS) > $(BUILD)/$1/1_synth.cells

.PHONY: $1-1_synth $1-count
$1-1_synth: $(BUILD)/$1/1_synth.v

$1-count: $(BUILD)/$1/1_synth.v
	@echo $1; cat $(BUILD)/$1/1_synth.cells
endef

# GDS of a level from its routed DEF: $(call run_gds,DEF,GDS,TOP,LOG)
run_gds = klayout -zz -rd def=$1 -rd out=$2 -rd top=$3 -r flow/common/gds.py 2>&1 | tee $4 && test -f $2
