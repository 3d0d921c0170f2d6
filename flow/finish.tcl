source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports $build/logs
set_thread_count $::env(THREADS)

read_db $build/6_route.odb
source [file join [file dirname [info script]] scenes.tcl]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# FILL
# Plain fillers only, because decap cells dropped between routed wires break spacing.
# Each flavor in use needs its own, since a gap takes the implant of its neighbours.
filler_placement $FILL_CELLS

set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_area [expr {[$box getDX] * [$box getDY]}]
}
set filled_area 0
set cell_area 0
set macro_area 0
set physical_masters {}
set counts {cells 0 fill 0 taps 0 macros 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        dict incr counts macros
        incr macro_area $area
        continue
    }
    incr filled_area $area
    switch [$master getType] {
        CORE_SPACER {
            dict incr counts fill
            dict set physical_masters [$master getName] 1
        }
        CORE_WELLTAP {
            dict incr counts taps
            dict set physical_masters [$master getName] 1
        }
        default {
            dict incr counts cells
            incr cell_area $area
        }
    }
}
if {$filled_area != $row_area} {
    utl::error FLW 80 "Rows hold [expr {$row_area - $filled_area}] dbu2 without a cell after filling."
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/6_final_grid_$net.txt
}

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's
# patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [dict keys $physical_masters] $build/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so a single SPEF serves both corners.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $build/6_final.spef
foreach scene {func_ss func_ff shift_ss shift_ff} {
    read_spef -corner $scene $build/6_final.spef
}

# TIMING
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core getDX]) * [$core getDY]}]
set summary [open $reports/6_final_cells.txt w]
dict for {kind count} $counts {
    puts $summary [format "%-20s %d" $kind $count]
}
puts $summary [format "%-20s %.1f um2" "cell area" [expr {$cell_area / double($dbu * $dbu)}]]
puts $summary [format "%-20s %.1f um2" "core area" [expr {$core_area / double($dbu * $dbu)}]]
puts $summary [format "%-20s %.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
report_design_area

write_clock_summary $reports/6_final_clocks.txt {sclk hclk qclk cfg_clk} {{sclk hclk} {sclk qclk}}
write_slack_summary $reports/6_final_slack.txt {func_ss func_ff shift_ss shift_ff}
foreach scene {func_ss func_ff shift_ss shift_ff} {
    set_mode [lindex [split $scene _] 0]
    report_checks -scenes $scene -path_delay max -group_path_count 1 \
        -fields {slew capacitance fanout} -digits 1 > $reports/6_final_${scene}_setup.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 1 \
        -fields {slew capacitance fanout} -digits 1 > $reports/6_final_${scene}_hold.rpt
}
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt

# PICTURE
# This tool draws no pictures, so OpenROAD's viewer draws the DEF.
set ::env(QT_QPA_PLATFORM) offscreen
set ::env(PICTURE_DEF) $build/6_final.def
set ::env(PICTURE_FILE) $reports/6_final.png
file delete -force $::env(PICTURE_FILE)
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] route_picture.tcl] \
    > $build/logs/6_final_picture.log 2>@1
if {![file exists $::env(PICTURE_FILE)]} {
    utl::error FLW 81 "No picture was written, see $build/logs/6_final_picture.log."
}

# GDS
file delete -force $build/6_final.gds
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] merge_gds.py] \
    > $build/logs/6_final_gds.log 2>@1
