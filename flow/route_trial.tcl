source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $build/4_place.odb
set db [ord::get_db]

# LIBRARIES
foreach lib [concat [corner_cell_liberty_files $SETUP_CORNER] $MACRO_LIB_FILES] {
    read_liberty $lib
}

read_sdc $::env(SDC_FUNC)
source $PLATFORM_DIR/setRC.tcl
foreach {layer resistance} $PDN_LAYER_RESISTANCE {
    set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT

# GLOBAL ROUTE
# The router accepts overflow of the adjusted capacity where real tracks are still free,
# but this trial must end with none. It writes the congestion report only when some is
# left, so the report itself is the verdict. Nothing is written back to the database.
set congestion_report $reports/route_trial_congestion.rpt
file delete -force $congestion_report
global_route -verbose -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
    utl::error FLW 50 "The trial route left overflow, listed in $congestion_report."
}

# TIMING
estimate_parasitics -global_routing
set summary [open $reports/route_trial.txt w]
puts $summary [format "%-10s %10s" clock "setup WNS"]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set paths [find_timing_paths -path_group $clock_name -path_delay max]
    set worst none
    if {[llength $paths] > 0} {
        set worst [format %.1f [get_property [lindex $paths 0] slack]]
    }
    puts $summary [format "%-10s %10s" $clock_name $worst]
}
close $summary
