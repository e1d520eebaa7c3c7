{
  "top": "lz_cluster",
  "files": [
    "rtl/lz_sync.sv",
    "rtl/lz_pipe.sv",
    "rtl/lz_clock_gate.sv",
    "rtl/lz_regfile_128x64.sv",
    "rtl/lz_sram_256x128.sv",
    "rtl/lz_hash.sv",
    "rtl/lz_lane_receiver.sv",
    "rtl/lz_window.sv",
    "rtl/lz_warm_fill.sv",
    "rtl/lz_hash_table.sv",
    "rtl/lz_lookahead.sv",
    "rtl/lz_table_lookup.sv",
    "rtl/lz_match_length.sv",
    "rtl/lz_token_select.sv",
    "rtl/lz_token_packer.sv",
    "rtl/lz_output_buffer.sv",
    "rtl/lz_engine.sv",
    "rtl/lz_reset.sv",
    "rtl/lz_apb.sv",
    "rtl/lz_registers.sv",
    "rtl/lz_ingress.sv",
    "rtl/lz_staging.sv",
    "rtl/lz_allocator.sv",
    "rtl/lz_arbiter.sv",
    "rtl/lz_band.sv",
    "rtl/lz_merge.sv",
    "rtl/lz_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lz_cluster_tb",
    "files": ["tb/lz_bench_pkg.sv", "tb/lz_cluster_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=chained",
      "+test=periodic",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=overlap",
      "+test=partial",
      "+test=burst",
      "+test=registers",
      "+test=rounds",
      "+test=egress_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lz_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x128", "lz_engine"],
  "platform": "asap7",
  "flow": {"config": "flow/lz_cluster.mk", "sdc": ["constraints/lz_cluster_func.sdc"]},
  "goal": {"figure": "bench_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
