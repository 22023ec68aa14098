{
  "top": "gsa_cluster",
  "files": [
    "rtl/lib/gsa_clock_gate.sv",
    "rtl/lib/gsa_reset_sync.sv",
    "rtl/lib/gsa_sync.sv",
    "rtl/tile/gsa_tile.sv",
    "rtl/tile/gsa_tile_accumulate.sv",
    "rtl/tile/gsa_tile_bias_file.sv",
    "rtl/tile/gsa_tile_control.sv",
    "rtl/tile/gsa_tile_gather.sv",
    "rtl/tile/gsa_tile_generator.sv",
    "rtl/tile/gsa_tile_halo.sv",
    "rtl/tile/gsa_tile_spin_register.sv",
    "rtl/tile/gsa_tile_update.sv",
    "rtl/top/gsa_async_fifo.sv",
    "rtl/top/gsa_cluster.sv",
    "rtl/top/gsa_column.sv",
    "rtl/top/gsa_host_if.sv",
    "rtl/top/gsa_packet_decoder.sv",
    "rtl/top/gsa_readout.sv",
    "rtl/top/gsa_row_stage.sv",
    "rtl/top/gsa_schedule.sv",
    "rtl/top/gsa_seeder.sv",
    "rtl/top/gsa_sequencer.sv",
    "rtl/top/gsa_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "host_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gsa_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/gsa_model.sv",
      "tb/gsa_bench_pkg.sv",
      "tb/gsa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=config",
      "+test=sweeps",
      "+test=workload +case=workload",
      "+test=busy +case=small",
      "+test=core_reset +host_phase_ns=0.91 +seed=7",
      "+test=host_reset +host_phase_ns=0.53 +seed=4",
      "+test=backpressure +host_phase_ns=1.71",
      "+test=reset_phase +host_phase_ns=0.37 +seed=3",
      "+test=reset_phase +host_phase_ns=1.29 +seed=8",
      "+test=case +case=bound",
      "+test=case +case=wrap",
      "+test=host_reset_phase +host_phase_ns=0.83 +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/gsa_model.sv",
  "macros": [
    "fakeram_256x64",
    "gsa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gsa_cluster/config.mk",
    "sdc": [
      "constraints/gsa_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
