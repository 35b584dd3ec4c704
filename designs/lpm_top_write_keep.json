{
  "top": "lpm_top",
  "files": [
    "build/write_keep/src/rtl/lpm_sram_256x128.sv",
    "build/write_keep/src/rtl/lpm_sram_256x32.sv",
    "build/write_keep/src/rtl/lpm_flow_hash.sv",
    "build/write_keep/src/rtl/lpm_write_control.sv",
    "build/write_keep/src/rtl/lpm_bucket_select.sv",
    "build/write_keep/src/rtl/lpm_locator_match.sv",
    "build/write_keep/src/rtl/lpm_interval_select.sv",
    "build/write_keep/src/rtl/lpm_behavior_decode.sv",
    "build/write_keep/src/rtl/lpm_member_select.sv",
    "build/write_keep/src/rtl/lpm_slice.sv",
    "build/write_keep/src/rtl/lpm_bit_sync.sv",
    "build/write_keep/src/rtl/lpm_clock_gate.sv",
    "build/write_keep/src/rtl/lpm_reset_sync.sv",
    "build/write_keep/src/rtl/lpm_ring_node.sv",
    "build/write_keep/src/rtl/lpm_write_crossing.sv",
    "build/write_keep/src/rtl/lpm_tap_control.sv",
    "build/write_keep/src/rtl/lpm_pipe_port.sv",
    "build/write_keep/src/rtl/lpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpm_top_tb",
    "files": [
      "build/write_keep/src/tb/lpm_ref_pkg.sv",
      "build/write_keep/src/tb/lpm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/write_keep/src/tests/cases/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=update",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=misses",
      "+test=edge_cases",
      "+test=vectors +vectors=build/write_keep/src/tests/cases/vectors",
      "+test=update +seed=2",
      "+test=edge_cases +seed=3 +ring_ns=3.97",
      "+test=test_mode",
      "+test=hash_select",
      "+test=config_timing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/write_keep/src/model/lpm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "lpm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_top/config.mk",
    "sdc": [
      "constraints/lpm_top_write_keep_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
