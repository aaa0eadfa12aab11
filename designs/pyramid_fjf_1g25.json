{
  "top": "pyramid_fjf",
  "files": [
    "rtl/fjf_pkg.sv",
    "rtl/common/fjf_clock_gate.sv",
    "rtl/common/fjf_regfile_128x64.sv",
    "rtl/common/fjf_regfile_64x64.sv",
    "rtl/common/fjf_sram_128x64.sv",
    "rtl/tile/fjf_gather.sv",
    "rtl/tile/fjf_index_decode.sv",
    "rtl/tile/fjf_onehot_select.sv",
    "rtl/tile/fjf_seed_sum_bank.sv",
    "rtl/tile/fjf_tile.sv",
    "rtl/tile/fjf_tile_bank_load.sv",
    "rtl/tile/fjf_tile_pipeline.sv",
    "rtl/tile/fjf_tower_bank.sv",
    "rtl/top/fjf_compactor.sv",
    "rtl/top/fjf_counter.sv",
    "rtl/top/fjf_feeder_queue.sv",
    "rtl/top/fjf_feeder_side.sv",
    "rtl/top/fjf_feeders.sv",
    "rtl/top/fjf_fifo_control.sv",
    "rtl/top/fjf_fill_repeater.sv",
    "rtl/top/fjf_output.sv",
    "rtl/top/fjf_output_skid.sv",
    "rtl/top/fjf_regs.sv",
    "rtl/top/fjf_reset.sv",
    "rtl/top/fjf_saturating_counter.sv",
    "rtl/top/fjf_sequencer.sv",
    "rtl/top/pyramid_fjf.sv"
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
      "tb/fjf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=nostall +seed=2",
      "+test=dense +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_cfg +seed=5",
      "+test=reset_both +seed=6",
      "+test=malformed +seed=7",
      "+test=registers +seed=8",
      "+test=empty_backpressure +seed=9",
      "+test=skew +seed=10",
      "+test=rowcount +seed=11",
      "+test=reset_sweep +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fjf_model.py",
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
