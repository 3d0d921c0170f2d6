rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/reset_synchronizer.sv
rtl/level_synchronizer.sv
rtl/clock_reset_unit.sv
rtl/run_control.sv
rtl/input_stage.sv
rtl/sample_window.sv
rtl/phase_distribution.sv
rtl/coef_table.sv
rtl/interpolator.sv
rtl/sample_path.sv
rtl/phase_detector.sv
rtl/vote_collector.sv
rtl/packer.sv
rtl/record_crossing.sv
rtl/delay_bank.sv
rtl/delay_line.sv
rtl/output_stage.sv
rtl/record_path.sv
rtl/jitter_table.sv
rtl/loop_filter.sv
rtl/table_access.sv
rtl/register_block.sv
rtl/bobwhite_cdr.sv
