source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $build/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# LIBRARIES
foreach lib [concat [corner_cell_liberty_files $SETUP_CORNER] $MACRO_LIB_FILES] {
    read_liberty $lib
}

# Runs a command and counts each line of its output that matches pattern as a failure.
proc fail_on {label pattern command} {
    tee -variable output $command
    foreach line [split $output "\n"] {
        if {[regexp -nocase $pattern $line]} {
            lappend ::failures "$label: $line"
        }
    }
}

# CONSTRAINTS
set failures {}
set sdc_miss {not found|matches nothing|does nothing|no objects}
fail_on "func SDC" $sdc_miss [list read_sdc $::env(SDC_FUNC)]

source $PLATFORM_DIR/setRC.tcl
foreach {layer resistance} $PDN_LAYER_RESISTANCE {
    set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT

# ROOT GATES
# The three root gates stand side by side in the row at the core centre and are fixed
# before global placement, so that the sclk trunk from the west pin is short, every
# branch starts at one point, and their enables and the schedule counter gather there.
# Gates of ROOT_SIDE_GATES follow them in the same row.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set centre_row NULL
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $centre_y && $centre_y < [$box yMax]
        && [$box xMin] <= $centre_x && $centre_x < [$box xMax]} {
        set centre_row $row
        break
    }
}
if {$centre_row eq "NULL"} {
    utl::error FLW 43 "No row passes through the core centre."
}
set row_box [$centre_row getBBox]
set row_y [$row_box yMin]
set row_orientation [$centre_row getOrient]
set site_width [[$centre_row getSite] getWidth]

set gates {}
set gates_width 0
foreach name [concat $ROOT_GATES $ROOT_SIDE_GATES] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 41 "Root gate $name is missing."
    }
    lappend gates $inst
    if {$name in $ROOT_GATES} {
        incr gates_width [[$inst getMaster] getWidth]
    }
}

set x [expr {$centre_x - $gates_width / 2}]
set x [expr {$x - ($x - [$row_box xMin]) % $site_width}]
set root_gate_places {}
foreach inst $gates {
    set width [[$inst getMaster] getWidth]
    foreach other [$block getInsts] {
        set box [$other getBBox]
        if {[$other isPlaced] && [$box xMin] < $x + $width && $x < [$box xMax]
            && [$box yMin] < [$row_box yMax] && $row_y < [$box yMax]} {
            utl::error FLW 42 "Root gate [$inst getName] would overlap [$other getName]."
        }
    }
    $inst setOrient $row_orientation
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict set root_gate_places [$inst getName] [list $x $row_y $row_orientation]
    incr x $width
}

# GLOBAL PLACEMENT
global_placement -density $PLACE_DENSITY

source [file join [file dirname [info script]] scan_stitch.tcl]

global_placement -incremental -timing_driven -routability_driven -density $PLACE_DENSITY

# PORT BUFFERS
# An input that reaches logic or a register straight from its pin gets a buffer beside
# the pin, since sign-off wants a buffer at every port that switches. An inverter at the
# pin does not count as one. Clock ports keep their trees and outputs already leave from
# a buffer or an inverter.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set pin_box [$bterm getBBox]
    set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
    lappend port_buffers [insert_buffer -buffer_cell $PORT_BUFFER -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name port_buffer]
}
# Repair removes buffers that it finds idle, and it took the one on cfg_rst_n.
set_dont_touch $port_buffers

# REPAIR
estimate_parasitics -placement
foreach flavor [flavors_in_use] {
    repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_$flavor/H
    repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_$flavor/L
}

# Repair leaves nets held by case analysis alone, and scan_en is one in function. The
# case is lifted for the repair so that scan_en gets its buffer tree.
set held_ports [get_ports scan_en]
unset_case_analysis $held_ports
repair_design
set_case_analysis 0 $held_ports

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
global_connect

# CHECKS
if {[catch {check_placement -verbose -report_file_name $reports/4_place_check.txt} message]} {
    lappend failures "placement: $message"
}

fail_on func unconstrained {check_setup -verbose -unconstrained_endpoints}

# Root gates where they were fixed
dict for {name place} $root_gate_places {
    set inst [$block findInst $name]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place || [$inst getPlacementStatus] ne "FIRM"} {
        lappend failures "root gate: $name is at [$inst getLocation] [$inst getOrient]\
            ([$inst getPlacementStatus]), not at $place (FIRM)"
    }
}

# Macros in the core and clear of each other
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro: [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: [$inst getName] lies outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# Supply pins
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open_supplies] > 0} {
    lappend failures "supply: [llength $open_supplies] supply pins are open, such as [lindex $open_supplies 0]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/4_place_grid_$net.txt} message]} {
        lappend failures "supply: $message"
    }
}

# TIMING
report_design_area
set summary [open $reports/4_place_timing.txt w]
puts $summary [format "%-10s %10s %10s" clock "setup WNS" "failing"]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    report_checks -path_group $clock_name -path_delay max -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 1 > $reports/4_place_$clock_name.rpt
    set worst none
    set paths [find_timing_paths -path_group $clock_name -path_delay max]
    if {[llength $paths] > 0} {
        set worst [format %.1f [get_property [lindex $paths 0] slack]]
    }
    set failing [llength [find_timing_paths -path_group $clock_name -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts $summary [format "%-10s %10s %10d" $clock_name $worst $failing]
}
close $summary
report_checks -path_delay max -group_path_count 1 > $reports/4_place_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt

# OUTPUT
write_db $build/4_place.odb
write_def $build/4_place.def

# SHIFT MODE
# Reading a second mode drops the first, so shift is checked once the outputs are written.
fail_on "shift SDC" $sdc_miss [list read_sdc -mode shift $::env(SDC_SHIFT)]
set_mode shift
fail_on shift unconstrained {check_setup -verbose -unconstrained_endpoints}

if {[llength $failures] > 0} {
    file rename -force $build/4_place.odb $build/4_place_failed.odb
    file delete -force $build/4_place.def
    set log [open $reports/4_place_failures.txt w]
    puts $log [join $failures "\n"]
    close $log
    utl::error FLW 40 "Placement checks failed ([llength $failures]):\n[join [lrange $failures 0 19] "\n"]"
}
file delete -force $reports/4_place_failures.txt $build/4_place_failed.odb
