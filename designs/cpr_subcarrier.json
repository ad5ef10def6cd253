{
  "top": "cpr_subcarrier",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_sine_table_pkg.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_sram_256x128.sv",
    "rtl/cpr_pilot_correlator.sv",
    "rtl/cpr_atan.sv",
    "rtl/cpr_delay_line.sv",
    "rtl/cpr_sincos.sv",
    "rtl/cpr_interpolator.sv",
    "rtl/cpr_derotator.sv",
    "rtl/cpr_subcarrier.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888, "target_ns": 0.888}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cpr_group_tb",
    "files": [
      "rtl/cpr_sync.sv",
      "rtl/cpr_reset_sync.sv",
      "rtl/cpr_handshake.sv",
      "rtl/cpr_sram_256x64.sv",
      "rtl/cpr_input_stage.sv",
      "rtl/cpr_unwrap.sv",
      "rtl/cpr_fit.sv",
      "rtl/cpr_freq_track.sv",
      "rtl/cpr_output_stage.sv",
      "rtl/cpr_core_config.sv",
      "rtl/cpr_monitor.sv",
      "rtl/cpr_ring_node.sv",
      "rtl/cpr_group.sv",
      "tb/cpr_ring_map_pkg.sv",
      "tb/cpr_group_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "instance": "dut.u_subcarrier0",
    "plusargs": [
      "+test=workload",
      "+test=wrap",
      "+test=ends",
      "+test=ring",
      "+test=monitor",
      "+test=markers",
      "+test=resets",
      "+test=disturb",
      "+test=power_up",
      "+test=branch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/cpr_subcarrier/config.mk", "sdc": ["constraints/cpr_subcarrier/flow.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": 16},
  "lineage": {"kind": "own", "documents": []}
}
