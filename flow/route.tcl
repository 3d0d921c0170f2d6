source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $build/5_cts.odb
source [file join [file dirname [info script]] scenes.tcl]
set ::clock_tree_built 1
read_constraints

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GLOBAL_ROUTE_ADJUSTMENT
# Over the delay banks M6 is the only horizontal layer, and the one edge that overflowed
# after the tree lay there. No cell pin reaches M6 or M7, so less of them is held back.
set_global_routing_layer_adjustment $UPPER_ROUTING_LAYERS $UPPER_LAYER_ADJUSTMENT

# GLOBAL ROUTE
# The router writes the congestion report only when overflow is left, so the report
# itself is the verdict.
set congestion_report $reports/6_route_congestion.rpt
file delete -force $congestion_report
global_route -guide_file $build/6_route.guide -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report]} {
    utl::error FLW 70 "Global routing left overflow, listed in $congestion_report."
}

estimate_parasitics -global_routing
write_slack_summary $reports/6_route_global_slack.txt [list $setup_scene $hold_scene]

# DETAILED ROUTE
set violations_report $reports/6_route_violations.rpt
file delete -force $violations_report
detailed_route -output_drc $violations_report -or_seed $ROUTER_SEED -verbose 1

# SLVT ON SETUP-CRITICAL CONES
# The grade's SLVT cells go on the paths that the routed wires leave short. A cell and its
# SLVT twin share every pin shape, so no wire changes.
if {$SLVT_CONES} {
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    write_spef $build/6_route_cones.spef
    foreach scene {func_ss func_ff shift_ss shift_ff} {
        read_spef -corner $scene $build/6_route_cones.spef
    }
    source [file join [file dirname [info script]] slvt_cones.tcl]
}

# ROUTED REPAIR
# Hold at the fast corner came out about 17 ps below the estimate of the tree stage, so
# it is mended on extracted wires and routed again. The repair command belongs to the
# router and is kept in the tools folder, where it reads this script's variables.
source $::env(ROUTED_REPAIR)
if {![file exists $violations_report]} {
    utl::error FLW 71 "The router wrote no report of violations."
}
set report_file [open $violations_report]
set violations [regexp -all -line {^violation type:} [read $report_file]]
close $report_file
set summary [open $reports/6_route.txt w]
puts $summary "global route overflow  0"
puts $summary "router violations      $violations"
close $summary
if {$violations != 0} {
    utl::error FLW 72 "The router left $violations violations, listed in $violations_report."
}

write_db $build/6_route.odb
write_def $build/6_route.def
