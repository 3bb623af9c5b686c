ECO_JOBS ?= 4

# patched bench and model on the release's RTL
# The release's RTL still sends 0 while dac_valid is low, so the run must stop on the bench's own
# mid-scale check. ECO_PROBE_RTL=build/eco/src/rtl takes the patched RTL instead, and the probe fails.
ECO_PROBE_RTL ?= rtl
ECO_PROBE_BUILD := $(ECO_BUILD)/bench_probe
ECO_PROBE_CELLS := $(PLATFORM_DIR)/verilog/stdcell

.PHONY: eco-bench-probe
eco-bench-probe: $(ECO_SRC)/patched
	@rm -rf $(ECO_PROBE_BUILD)
	@mkdir -p $(ECO_PROBE_BUILD)

# the clock mux's two kit cells, renamed from the kit's R models
	@for group in AO INVBUF; do \
	  awk '/^module (AO22x2|INVx1)_ASAP7_75t_R /,/^endmodule/' $(ECO_PROBE_CELLS)/asap7sc7p5t_$${group}_RVT_TT_201020.v; \
	done | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $(ECO_PROBE_BUILD)/cells.v
	@test "$$(grep -c '^module' $(ECO_PROBE_BUILD)/cells.v)" = 2 || { echo "eco-bench-probe: kit cell models not found"; exit 1; }

# The bench's code compiles to one large file, which takes about two minutes at -O1, so the
# probe builds without optimization and runs a single short test.
	@echo "eco-bench-probe: building the patched bench on $(ECO_PROBE_RTL)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(ECO_JOBS) --output-groups $(ECO_JOBS) --output-split-cfuncs 1000 \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --x-initial unique --x-assign unique \
	    --top-module tegmine_awg_tb -o bench --Mdir $(ECO_PROBE_BUILD)/obj -I$(ECO_SRC)/tb \
	    $(ECO_PROBE_BUILD)/cells.v tests/models/*.v $(sort $(wildcard $(ECO_PROBE_RTL)/*.v)) \
	    $(ECO_SRC)/model/awg_model_pkg.sv $(ECO_SRC)/tb/tegmine_awg_tb.sv \
	    > $(ECO_PROBE_BUILD)/build.log 2>&1 || { tail -n 20 $(ECO_PROBE_BUILD)/build.log; exit 1; }

# Only the bench's own failure counts, which $fatal ends with exit 1. A crash, a time-out or a pass
# fails the probe.
	@status=0; \
	timeout 120 $(ECO_PROBE_BUILD)/obj/bench +verilator+seed+1 +test=axil +period_ns=0.6896 \
	    > $(ECO_PROBE_BUILD)/run.log 2>&1 || status=$$?; \
	grep -m 3 '^BENCH' $(ECO_PROBE_BUILD)/run.log; \
	if [ $$status -eq 1 ] && grep -q '^BENCH FAIL .*mid-scale' $(ECO_PROBE_BUILD)/run.log \
	    && ! grep -q '^BENCH PASS' $(ECO_PROBE_BUILD)/run.log; then \
	  echo "eco-bench-probe: PASS, the bench rejects the DAC format of $(ECO_PROBE_RTL)"; \
	else \
	  echo "eco-bench-probe: FAIL, exit $$status without the mid-scale failure (log $(ECO_PROBE_BUILD)/run.log)"; \
	  exit 1; \
	fi

# the patched model's self-test
.PHONY: eco-model-selftest
eco-model-selftest: $(ECO_SRC)/patched
	verilator --binary --timing -j $(ECO_JOBS) --top-module model_selftest \
	    $(ECO_SRC)/model/awg_model_pkg.sv $(ECO_SRC)/tests/model_selftest.sv -Mdir $(ECO_BUILD)/model_selftest
	$(ECO_BUILD)/model_selftest/Vmodel_selftest
