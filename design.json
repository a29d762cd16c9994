{
  "top": "pwe",
  "files": [
    "rtl/pwe_pkg.sv",
    "rtl/pwe.sv",
    "rtl/pwe_aes_engine.sv",
    "rtl/pwe_aes_sbox.sv",
    "rtl/pwe_clock_gate.sv",
    "rtl/pwe_config_sync.sv",
    "rtl/pwe_control.sv",
    "rtl/pwe_counter_cache.sv",
    "rtl/pwe_ingress.sv",
    "rtl/pwe_key_schedule.sv",
    "rtl/pwe_keystream.sv",
    "rtl/pwe_meta_assembly.sv",
    "rtl/pwe_reset_sync.sv",
    "rtl/pwe_ring_node.sv",
    "rtl/pwe_sector_buffer.sv",
    "rtl/pwe_sram_256x64.sv",
    "rtl/pwe_sram_64x28.sv",
    "rtl/pwe_sync.sv",
    "rtl/pwe_writeout.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "top": "pwe_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x28.sv",
      "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
      "tb/pwe_ref_pkg.sv",
      "tb/pwe_scoreboard_pkg.sv",
      "tb/pwe_tb_if.sv",
      "tb/pwe_test_pkg.sv",
      "tb/pwe_axi_memory.sv",
      "tb/pwe_stream_source.sv",
      "tb/pwe_ring_master.sv",
      "tb/pwe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hit",
      "+test=fence +seed=3",
      "+test=commit +seed=4",
      "+test=errors +seed=5",
      "+test=metadata +seed=6",
      "+test=resets +seed=7",
      "+test=model",
      "+test=compressed",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=random +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pwe_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pwe_func.sdc"
    ]
  },
  "goal": {
    "figure": "keystream_cycles_x_engines",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
