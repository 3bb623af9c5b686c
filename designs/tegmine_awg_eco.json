{
  "top": "tegmine_awg",
  "files": [
    "build/eco/src/rtl/tegmine_awg.v",
    "build/eco/src/rtl/awg_clock_reset.v",
    "build/eco/src/rtl/awg_regfile.v",
    "build/eco/src/rtl/awg_loader.v",
    "build/eco/src/rtl/awg_fifo_async.v",
    "build/eco/src/rtl/awg_packet_decoder.v",
    "build/eco/src/rtl/awg_cond_unit.v",
    "build/eco/src/rtl/awg_start_ctl.v",
    "build/eco/src/rtl/awg_spine_stage.v",
    "build/eco/src/rtl/clock_mux.v",
    "build/eco/src/rtl/clock_div2.v",
    "build/eco/src/rtl/clock_delay.v",
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/awg_channel.v",
    "build/eco/src/rtl/awg_seq_engine.v",
    "build/eco/src/rtl/awg_prefetch.v",
    "build/eco/src/rtl/awg_stream_queue.v",
    "build/eco/src/rtl/awg_bank_arbiter.v",
    "build/eco/src/rtl/awg_branch_select.v",
    "build/eco/src/rtl/awg_wave_mem.v",
    "build/eco/src/rtl/awg_desc_mem.v",
    "build/eco/src/rtl/awg_write_queue.v",
    "build/eco/src/rtl/awg_gain.v",
    "build/eco/src/rtl/awg_dac_out.v",
    "build/eco/src/rtl/sram_256x64.v",
    "build/eco/src/rtl/sram_128x64.v",
    "build/eco/src/rtl/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "load_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "load_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tegmine_awg_tb",
    "files": [
      "build/eco/src/model/awg_model_pkg.sv",
      "build/eco/src/tb/tegmine_awg_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=deadline",
      "+test=segments",
      "+test=resets",
      "+test=reset_min +seed=1 +iterations=32",
      "+test=reset_min +seed=2 +iterations=32 +load_ppm=-8000 +load_phase_ps=577",
      "+test=loads",
      "+test=axil",
      "+test=random +seed=3 +actions=60",
      "+test=random +seed=4 +actions=60 +load_ppm=9000 +load_phase_ps=41",
      "+test=random +seed=5 +actions=60 +load_ppm=-3000 +load_phase_ps=903",
      "+test=random +seed=6 +actions=60 +wait_pct=70 +max_len=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/awg_model_pkg.sv",
  "macros": [
    "awg_channel",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco.mk",
    "sdc": [
      "constraints/tegmine_awg.func.sdc"
    ]
  },
  "goal": {
    "figure": "samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
