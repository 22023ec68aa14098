{
  "top": "gsa_tile",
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
    "rtl/tile/gsa_tile_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gsa_tb",
    "files": [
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
      "rtl/top/gsa_sram_256x64.sv",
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
    "instance": "dut.u_tile[5]",
    "plusargs": [
      "+test=config",
      "+test=sweeps",
      "+test=workload +case=workload",
      "+test=busy +case=small",
      "+test=core_reset +host_phase_ns=0.91",
      "+test=host_reset +host_phase_ns=0.53",
      "+test=backpressure +host_phase_ns=1.71",
      "+test=reset_phase +host_phase_ns=0.37 +seed=3",
      "+test=reset_phase +host_phase_ns=1.29 +seed=8",
      "+test=case +case=bound",
      "+test=case +case=wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/gsa_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/gsa_tile/config.mk",
    "sdc": [
      "constraints/gsa_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
