{
  "top": "seychelles_sde",
  "files": [
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_pkg.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_reset_reg.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_sync2.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/clock_gate.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_readout_ram.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_symbol_ram.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_queue_ram.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_carry_ram.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_flush_side.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_tag_column.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_ingress.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_issue.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_c1_compare.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_h2_hysteresis.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_r3_recovery.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_g4_gather.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_decoder_8b10b.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_a5_align.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_d6_decode.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_m7_match.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_symbol_writer.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_lane.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_frame_fifo.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_mark_queue.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/sde_regfile.sv",
    "build/four_lanes_1100mhz_low_power/src/rtl/seychelles_sde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.90909,
      "target_ns": 0.90909
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.81818,
      "target_ns": 1.81818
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
      "build/four_lanes_1100mhz_low_power/src/macros/ICGx1_ASAP7_75t_R.v",
      "build/four_lanes_1100mhz_low_power/src/tb/sde_tb_pkg.sv",
      "build/four_lanes_1100mhz_low_power/src/tb/seychelles_sde_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/four_lanes_1100mhz_low_power/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload +cases=build/four_lanes_1100mhz_low_power/src/tests/cases/ +rd_period_ns=0.83333",
      "+test=workload_slow +cases=build/four_lanes_1100mhz_low_power/src/tests/cases/ +rd_period_ns=0.83333",
      "+test=reset_rd +cases=build/four_lanes_1100mhz_low_power/src/tests/cases/ +rd_period_ns=0.83333",
      "+test=reset_core +cases=build/four_lanes_1100mhz_low_power/src/tests/cases/ +rd_period_ns=0.83333",
      "+test=reset_cfg +cases=build/four_lanes_1100mhz_low_power/src/tests/cases/ +rd_period_ns=0.83333",
      "+test=reset_min +verilator+rand+reset+2 +cases=build/four_lanes_1100mhz_low_power/src/tests/cases/ +rd_period_ns=0.83333",
      "+test=backpressure +cases=build/four_lanes_1100mhz_low_power/src/tests/cases/ +rd_period_ns=0.83333",
      "+test=short_runs +cases=build/four_lanes_1100mhz_low_power/src/tests/cases/ +rd_period_ns=0.83333",
      "+test=disable +cases=build/four_lanes_1100mhz_low_power/src/tests/cases/ +rd_period_ns=0.83333",
      "+test=toggles +cases=build/four_lanes_1100mhz_low_power/src/tests/cases/ +rd_period_ns=0.83333",
      "+test=axi +cases=build/four_lanes_1100mhz_low_power/src/tests/cases/ +rd_period_ns=0.83333",
      "+test=channel +cases=build/four_lanes_1100mhz_low_power/src/tests/cases/ +rd_period_ns=0.83333"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/four_lanes_1100mhz_low_power/src/model/sde_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "four_lanes_1100mhz/config.mk",
    "sdc": [
      "four_lanes_1100mhz/func.sdc"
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
