{
  "top": "biwa_ncm",
  "files": [
    "rtl/ncm_pkg.sv",
    "rtl/ncm_sincos_table.sv",
    "rtl/ncm_sync.sv",
    "rtl/ncm_reset_sync.sv",
    "rtl/ncm_clock_gate.sv",
    "rtl/ncm_sram_snapshot.sv",
    "rtl/ncm_sram_replica.sv",
    "rtl/ncm_sram_context.sv",
    "rtl/ncm_capture.sv",
    "rtl/ncm_snapshot.sv",
    "rtl/ncm_replica.sv",
    "rtl/ncm_scheduler.sv",
    "rtl/ncm_derotator.sv",
    "rtl/ncm_lane.sv",
    "rtl/ncm_group.sv",
    "rtl/ncm_energy.sv",
    "rtl/ncm_tracking.sv",
    "rtl/ncm_config.sv",
    "rtl/ncm_ring.sv",
    "rtl/biwa_ncm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "tb_biwa_ncm",
    "files": [
      "model/ncm_model_pkg.sv",
      "tb/tb_biwa_ncm.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=peak_offsets",
      "+test=alternate",
      "+test=backpressure",
      "+test=core_reset +seed=2",
      "+test=power_up +seed=3 +verilator+rand+reset+2",
      "+test=ring_config +seed=4",
      "+test=edges",
      "+test=abort",
      "+test=commands"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ncm_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/biwa_ncm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
