set top     $::env(TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells come first because the first library sets the units (ps, fF).
# The SRAM views are in ns and are read last.
foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must map to a DFFHQN
# that the placement step can swap for an SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# SOURCES
set rtl_files {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} {
        lappend rtl_files $line
    }
}
close $list
read_rtl -top $top -parameter TAPS=$::env(TAPS) {*}$rtl_files

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay,
# so the RTL check of sign-off can pair every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# The clock gates and the register clock mux are kit cells in the RTL.
# dont_touch keeps a gate whose enable reads as constant, which synthesis
# would otherwise replace by a wire.
set_dont_touch [get_cells {*.u_icg u_clock.u_cfg_mux.u_cell}]

# BUILD
# SYNTH_OPTIONS replaces the effort and goal, for a release that maps for less area.
set options {-effort medium}
if {[info exists ::env(SYNTH_OPTIONS)] && $::env(SYNTH_OPTIONS) ne ""} {
    set options $::env(SYNTH_OPTIONS)
}
synthesize {*}$options -stages $out_dir/stages
write_netlist $out_dir/$top.v

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_register_record $out_dir/registers.tsv

set instances 0
set logic 0
foreach cell [get_cells *] {
    incr instances
    if {[get_property $cell is_buffer] || [string match TIE* [get_property $cell ref_name]]} {
        continue
    }
    incr logic
}
set counts [open $out_dir/cell_counts.txt w]
puts $counts "taps $::env(TAPS)"
puts $counts "instances $instances"
puts $counts "logic_cells $logic"
close $counts
