{
  "top": "bobwhite_cdr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/level_synchronizer.sv",
    "rtl/clock_reset_unit.sv",
    "rtl/run_control.sv",
    "rtl/input_stage.sv",
    "rtl/sample_window.sv",
    "rtl/phase_distribution.sv",
    "rtl/coef_table.sv",
    "rtl/interpolator.sv",
    "rtl/sample_path.sv",
    "rtl/phase_detector.sv",
    "rtl/vote_collector.sv",
    "rtl/packer.sv",
    "rtl/record_crossing.sv",
    "rtl/delay_bank.sv",
    "rtl/delay_line.sv",
    "rtl/output_stage.sv",
    "rtl/record_path.sv",
    "rtl/jitter_table.sv",
    "rtl/loop_filter.sv",
    "rtl/table_access.sv",
    "rtl/register_block.sv",
    "rtl/bobwhite_cdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bobwhite_cdr_tb",
    "files": [
      "models/fakeram7_64x28.sv",
      "models/fakeregfile_128x64.sv",
      "models/fakeram7_256x32.sv",
      "tb/cdr_model.sv",
      "tb/bobwhite_cdr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1fs",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=low_rate",
      "+test=div_sync",
      "+test=resets",
      "+test=delays",
      "+test=reset_phase",
      "+test=config_in_reset",
      "+test=table_after_run",
      "+test=restart_drain",
      "+test=invalid_samples",
      "+test=short_runs",
      "+test=access_after_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cdr_model.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ui_per_sclk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/interface.rst"
    ]
  }
}
