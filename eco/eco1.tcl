source [file join [file dirname [info script]] .. flow settings.tcl]

set base $::env(BASE_BUILD)
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports $build/logs
set_thread_count $::env(THREADS)

read_db $base/6_final.odb
source [file join [file dirname [info script]] .. flow scenes.tcl]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
set_global_routing_layer_adjustment $UPPER_ROUTING_LAYERS $UPPER_LAYER_ADJUSTMENT

# CONES OF THE PATCHED NETLIST
# eco_cells, eco_inputs (cone net to register pin) and eco_roots (cone net to SRAM pins)
source $::env(ECO_CONES)

global_route -start_incremental

set touched_nets {}
proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# An input port is taken after its port buffer
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 99 "Port $name is not in the database."
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        return $net
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        return $net
    }
    return [[output_iterm $buffer] getNet]
}

# Each root must reach exactly the SRAM pins that it reaches in the patched netlist
set root_nets {}
set old_drivers {}
dict for {cone_net pins} $eco_roots {
    set nets {}
    foreach pin $pins {
        lassign [split $pin /] inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            utl::error FLW 90 "Endpoint $pin is not in the database."
        }
        lappend nets [[$inst findITerm $pin_name] getNet]
    }
    set net [lindex $nets 0]
    if {[llength [lsort -unique [lmap item $nets {$item getName}]]] != 1} {
        utl::error FLW 91 "The pins of cone $cone_net lie on several nets."
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads != [llength $pins] || [llength [$net getBTerms]] != 0} {
        utl::error FLW 92 "Net [$net getName] has other loads than the pins of cone $cone_net."
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend old_drivers [$iterm getInst]
            $iterm disconnect
        }
    }
    dict set root_nets $cone_net $net
    touch $net
}

# NEW CELLS
# Cells and nets take the names of the patched netlist with a prefix.
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 93 "No master $master_name for $name."
    }
    set inst [odb::dbInst_create $block $master eco1_$name]
    lappend new_insts $inst
    foreach {pin cone_net} $connections {
        if {[dict exists $root_nets $cone_net]} {
            set net [dict get $root_nets $cone_net]
        } elseif {[dict exists $eco_inputs $cone_net]} {
            lassign [dict get $eco_inputs $cone_net] register register_pin
            if {$register eq "PORT"} {
                set net [port_net $register_pin]
            } else {
                set register_inst [$block findInst $register]
                if {$register_inst eq "NULL"} {
                    utl::error FLW 94 "Register $register is not in the database."
                }
                set net [[$register_inst findITerm $register_pin] getNet]
            }
        } else {
            set net [$block findNet eco1_$cone_net]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco1_$cone_net]
            }
        }
        [$inst findITerm $pin] connect $net
        touch $net
    }
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
            utl::error FLW 95 "Pin [$inst getName]/[[$iterm getMTerm] getName] is left open."
        }
    }
}

# DEAD GATES
# The old drivers and every gate of their cones that now drives nothing are removed.
set removed {}
set queue $old_drivers
while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
        continue
    }
    set output [output_iterm $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set net [$output getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set net_name [$net getName]
        $output disconnect
        odb::dbNet_destroy $net
        dict unset touched_nets $net_name
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        $iterm disconnect
        touch $net
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            lappend queue [$driver getInst]
        }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

# PLACEMENT
# A new cell starts at the mean of the pins that it connects to, which for cells inside
# the cone takes a few rounds to settle.
proc pin_position {iterm positions} {
    set inst [$iterm getInst]
    if {[dict exists $positions [$inst getName]]} {
        return [dict get $positions [$inst getName]]
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    return [list $x $y]
}

set targets {}
foreach round {1 2 3 4 5 6} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                if {[$other getInst] in $new_insts && ![dict exists $targets [[$other getInst] getName]]} {
                    continue
                }
                lassign [pin_position $other $targets] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] > 0} {
            dict set targets [$inst getName] [list \
                [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}

# Fillers by row, left to right
set fill_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
dict for {y fillers} $fill_rows {
    dict set fill_rows $y [lsort -integer -index 0 $fillers]
}

# Each new cell takes a run of abutting fillers near its start. A run of exactly its
# width is preferred, since any rest must be filled again, and a run under signal wires
# on M1 or M2 is avoided, since the router would move those wires for the cell's pins.
source $::env(ECO_COVERED)
set covered {}
foreach name $covered_fillers {
    dict set covered $name 1
}
set rest_penalty [expr {2 * $dbu}]
set covered_penalty [expr {10 * $dbu}]
set removed_fillers {}
foreach inst $new_insts {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [dict get $targets [$inst getName]] target_x target_y
    set best {}
    set best_cost inf
    dict for {y fillers} $fill_rows {
        set row_cost [expr {abs($y + $height / 2 - $target_y)}]
        if {$row_cost >= $best_cost} {
            continue
        }
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $fillers $first] start
            set cost [expr {$row_cost + abs($start + $width / 2 - $target_x)}]
            if {$cost >= $best_cost} {
                continue
            }
            set end $start
            set last $first
            while {$last < $count} {
                lassign [lindex $fillers $last] x filler_width filler
                if {$x != $end} {
                    break
                }
                if {[dict exists $covered [$filler getName]]} {
                    set cost [expr {$cost + $covered_penalty}]
                }
                set end [expr {$x + $filler_width}]
                if {$end - $start >= $width} {
                    break
                }
                incr last
            }
            if {$last == $count || $end - $start < $width} {
                continue
            }
            if {$end - $start > $width} {
                set cost [expr {$cost + $rest_penalty}]
            }
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $y $first $last]
            }
        }
    }
    if {$best eq {}} {
        utl::error FLW 96 "No free sites for [$inst getName]."
    }
    lassign $best y first last
    set fillers [dict get $fill_rows $y]
    set orient [[lindex $fillers $first 2] getOrient]
    set start [lindex $fillers $first 0]
    foreach filler [lrange $fillers $first $last] {
        lappend removed_fillers [[lindex $filler 2] getName]
        odb::dbInst_destroy [lindex $filler 2]
    }
    dict set fill_rows $y [lreplace $fillers $first $last]
    $inst setOrient $orient
    $inst setLocation $start $y
    $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO1_FILLER_ $FILL_CELLS
check_placement -verbose

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/7_eco1_congestion.rpt

# The router moves the wires of neighbouring nets to make room, three of them in a first
# trial. Every routed net that the ECO does not touch is held as a special net while it
# routes, so those wires stay as release 1.0 drew them.
set held_nets {}
foreach net [$block getNets] {
    if {[dict exists $touched_nets [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
        $net setSpecial
        lappend held_nets $net
    }
}

set violations_report $reports/7_eco1_violations.rpt
file delete -force $violations_report
detailed_route -output_drc $violations_report -or_seed $ROUTER_SEED -verbose 1
foreach net $held_nets {
    $net clearSpecial
}
if {![file exists $violations_report]} {
    utl::error FLW 97 "The router wrote no report of violations."
}
set report_file [open $violations_report]
set violations [regexp -all -line {^violation type:} [read $report_file]]
close $report_file
if {$violations != 0} {
    utl::error FLW 98 "The router left $violations violations, listed in $violations_report."
}

# SUMMARY
set added_fillers 0
foreach inst [$block getInsts] {
    if {[string match ECO1_FILLER_* [$inst getName]]} {
        incr added_fillers
    }
}
set summary [open $reports/7_eco1.txt w]
puts $summary "cells added       [llength $new_insts]"
puts $summary "cells removed     [llength $removed]"
puts $summary "fillers removed   [llength $removed_fillers]"
puts $summary "fillers added     $added_fillers"
puts $summary "nets touched      [dict size $touched_nets]"
puts $summary "nets held         [llength $held_nets]"
puts $summary "router violations $violations"
foreach item $removed {
    puts $summary "removed [join $item { }]"
}
foreach name $removed_fillers {
    puts $summary "removed filler $name"
}
foreach net [lsort [dict keys $touched_nets]] {
    puts $summary "net $net"
}
close $summary

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/6_final_grid_$net.txt
}

# OUTPUTS
set physical_masters {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} {
        dict set physical_masters [[$inst getMaster] getName] 1
    }
}
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [dict keys $physical_masters] $build/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $build/6_final.spef
foreach scene {func_ss func_ff shift_ss shift_ff} {
    read_spef -corner $scene $build/6_final.spef
}

# TIMING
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

# Paths through the new cells, at both corners
set new_pins [get_pins -of_objects [get_cells eco1_*] -filter "direction == output"]
foreach scene {func_ss func_ff} delay {max min} {
    report_checks -scenes $scene -path_delay $delay -through $new_pins -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 1 > $reports/7_eco1_${scene}_${delay}.rpt
}

# PICTURE
set ::env(QT_QPA_PLATFORM) offscreen
set ::env(PICTURE_DEF) $build/6_final.def
set ::env(PICTURE_FILE) $reports/6_final.png
file delete -force $::env(PICTURE_FILE)
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] .. flow route_picture.tcl] \
    > $build/logs/6_final_picture.log 2>@1
if {![file exists $::env(PICTURE_FILE)]} {
    utl::error FLW 81 "No picture was written, see $build/logs/6_final_picture.log."
}

# GDS
file delete -force $build/6_final.gds
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] .. flow merge_gds.py] \
    > $build/logs/6_final_gds.log 2>@1
