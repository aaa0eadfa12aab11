{
  "top": "pyramid_fjf",
  "files": [
    "build/eco/src/rtl/fjf_pkg.sv",
    "build/eco/src/rtl/common/fjf_clock_gate.sv",
    "build/eco/src/rtl/common/fjf_regfile_128x64.sv",
    "build/eco/src/rtl/common/fjf_regfile_64x64.sv",
    "build/eco/src/rtl/common/fjf_sram_128x64.sv",
    "build/eco/src/rtl/tile/fjf_gather.sv",
    "build/eco/src/rtl/tile/fjf_index_decode.sv",
    "build/eco/src/rtl/tile/fjf_onehot_select.sv",
    "build/eco/src/rtl/tile/fjf_seed_sum_bank.sv",
    "build/eco/src/rtl/tile/fjf_tile.sv",
    "build/eco/src/rtl/tile/fjf_tile_bank_load.sv",
    "build/eco/src/rtl/tile/fjf_tile_pipeline.sv",
    "build/eco/src/rtl/tile/fjf_tower_bank.sv",
    "build/eco/src/rtl/top/fjf_compactor.sv",
    "build/eco/src/rtl/top/fjf_counter.sv",
    "build/eco/src/rtl/top/fjf_feeder_queue.sv",
    "build/eco/src/rtl/top/fjf_feeder_side.sv",
    "build/eco/src/rtl/top/fjf_feeders.sv",
    "build/eco/src/rtl/top/fjf_fifo_control.sv",
    "build/eco/src/rtl/top/fjf_fill_repeater.sv",
    "build/eco/src/rtl/top/fjf_output.sv",
    "build/eco/src/rtl/top/fjf_output_skid.sv",
    "build/eco/src/rtl/top/fjf_regs.sv",
    "build/eco/src/rtl/top/fjf_reset.sv",
    "build/eco/src/rtl/top/fjf_saturating_counter.sv",
    "build/eco/src/rtl/top/fjf_sequencer.sv",
    "build/eco/src/rtl/top/pyramid_fjf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fjf_tb",
    "files": [
      "build/eco/src/tb/fjf_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +cases=build/eco/src/tests/cases",
      "+test=nostall +seed=2 +cases=build/eco/src/tests/cases",
      "+test=dense +seed=3 +cases=build/eco/src/tests/cases",
      "+test=reset_core +seed=4 +cases=build/eco/src/tests/cases",
      "+test=reset_cfg +seed=5 +cases=build/eco/src/tests/cases",
      "+test=reset_both +seed=6 +cases=build/eco/src/tests/cases",
      "+test=malformed +seed=7 +cases=build/eco/src/tests/cases",
      "+test=registers +seed=8 +cases=build/eco/src/tests/cases",
      "+test=saturation +seed=9 +cases=build/eco/src/tests/cases",
      "+test=skew +seed=10 +cases=build/eco/src/tests/cases",
      "+test=rowcount +seed=11 +cases=build/eco/src/tests/cases",
      "+test=reset_sweep +seed=12 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/fjf_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fjf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pyramid_fjf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
