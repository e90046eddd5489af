{
  "top": "seychelles_sde",
  "files": [
    "rtl/sde_pkg.sv",
    "rtl/sde_reset_reg.sv",
    "rtl/sde_sync2.sv",
    "rtl/clock_gate.sv",
    "rtl/sde_readout_ram.sv",
    "rtl/sde_symbol_ram.sv",
    "rtl/sde_queue_ram.sv",
    "rtl/sde_carry_ram.sv",
    "rtl/sde_flush_side.sv",
    "rtl/sde_tag_column.sv",
    "rtl/sde_ingress.sv",
    "rtl/sde_issue.sv",
    "rtl/sde_c1_compare.sv",
    "rtl/sde_h2_hysteresis.sv",
    "rtl/sde_r3_recovery.sv",
    "rtl/sde_g4_gather.sv",
    "rtl/sde_decoder_8b10b.sv",
    "rtl/sde_a5_align.sv",
    "rtl/sde_d6_decode.sv",
    "rtl/sde_m7_match.sv",
    "rtl/sde_symbol_writer.sv",
    "rtl/sde_lane.sv",
    "rtl/sde_frame_fifo.sv",
    "rtl/sde_mark_queue.sv",
    "rtl/sde_regfile.sv",
    "rtl/seychelles_sde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_rd",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_rd_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "seychelles_sde_tb",
    "files": [
      "macros/ICGx1_ASAP7_75t_R.v",
      "tb/sde_tb_pkg.sv",
      "tb/seychelles_sde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_slow",
      "+test=reset_rd",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=backpressure",
      "+test=short_runs",
      "+test=disable",
      "+test=toggles",
      "+test=axi",
      "+test=arbiter"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sde_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
