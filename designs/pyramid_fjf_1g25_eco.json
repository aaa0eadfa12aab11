{
  "top": "pyramid_fjf",
  "files": [
    "build/1g25/eco/src/rtl/fjf_pkg.sv",
    "build/1g25/eco/src/rtl/common/fjf_clock_gate.sv",
    "build/1g25/eco/src/rtl/common/fjf_regfile_128x64.sv",
    "build/1g25/eco/src/rtl/common/fjf_regfile_64x64.sv",
    "build/1g25/eco/src/rtl/common/fjf_sram_128x64.sv",
    "build/1g25/eco/src/rtl/tile/fjf_gather.sv",
    "build/1g25/eco/src/rtl/tile/fjf_index_decode.sv",
    "build/1g25/eco/src/rtl/tile/fjf_onehot_select.sv",
    "build/1g25/eco/src/rtl/tile/fjf_seed_sum_bank.sv",
    "build/1g25/eco/src/rtl/tile/fjf_tile.sv",
    "build/1g25/eco/src/rtl/tile/fjf_tile_bank_load.sv",
    "build/1g25/eco/src/rtl/tile/fjf_tile_pipeline.sv",
    "build/1g25/eco/src/rtl/tile/fjf_tower_bank.sv",
    "build/1g25/eco/src/rtl/top/fjf_compactor.sv",
    "build/1g25/eco/src/rtl/top/fjf_counter.sv",
    "build/1g25/eco/src/rtl/top/fjf_feeder_queue.sv",
    "build/1g25/eco/src/rtl/top/fjf_feeder_side.sv",
    "build/1g25/eco/src/rtl/top/fjf_feeders.sv",
    "build/1g25/eco/src/rtl/top/fjf_fifo_control.sv",
    "build/1g25/eco/src/rtl/top/fjf_fill_repeater.sv",
    "build/1g25/eco/src/rtl/top/fjf_output.sv",
    "build/1g25/eco/src/rtl/top/fjf_output_skid.sv",
    "build/1g25/eco/src/rtl/top/fjf_regs.sv",
    "build/1g25/eco/src/rtl/top/fjf_reset.sv",
    "build/1g25/eco/src/rtl/top/fjf_saturating_counter.sv",
    "build/1g25/eco/src/rtl/top/fjf_sequencer.sv",
    "build/1g25/eco/src/rtl/top/pyramid_fjf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.6,
      "target_ns": 1.6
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
      "build/1g25/eco/src/tb/fjf_tb.sv"
    ],
    "inc": [
      "build/1g25/eco/src/tb"
    ],
    "data": [
      "build/1g25/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +cases=build/1g25/eco/src/tests/cases",
      "+test=nostall +seed=2 +cases=build/1g25/eco/src/tests/cases",
      "+test=dense +seed=3 +cases=build/1g25/eco/src/tests/cases",
      "+test=reset_core +seed=4 +cases=build/1g25/eco/src/tests/cases",
      "+test=reset_cfg +seed=5 +cases=build/1g25/eco/src/tests/cases",
      "+test=reset_both +seed=6 +cases=build/1g25/eco/src/tests/cases",
      "+test=malformed +seed=7 +cases=build/1g25/eco/src/tests/cases",
      "+test=registers +seed=8 +cases=build/1g25/eco/src/tests/cases",
      "+test=saturation +seed=9 +cases=build/1g25/eco/src/tests/cases",
      "+test=skew +seed=10 +cases=build/1g25/eco/src/tests/cases",
      "+test=rowcount +seed=11 +cases=build/1g25/eco/src/tests/cases",
      "+test=reset_sweep +seed=12 +cases=build/1g25/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/1g25/eco/src/model/fjf_model.py",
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
      "constraints/pyramid_fjf_1g25.func.sdc"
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
