set top     $::env(TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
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

# Every module stays a level of its own, so the cells can be counted by unit. The
# borders stop some optimization, so the total is about 1% above the flat netlist's.
set_keep_hierarchy -all
read_rtl -top $top -parameter TAPS=$::env(TAPS) {*}$rtl_files

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)
set_dont_touch [get_cells {*.u_icg u_clock.u_cfg_mux.u_cell}]

# BUILD
synthesize -effort medium
report_cell_usage > $out_dir/cells_by_module.rpt
