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

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
set_global_routing_layer_adjustment $UPPER_ROUTING_LAYERS $UPPER_LAYER_ADJUSTMENT

# PLAN
# Groups with their place and clock, and the cells of one group with the tie net of
# their inputs
proc read_table {path} {
    set rows {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend rows [regexp -all -inline {\S+} $line]
    }
    close $file
    return $rows
}
set groups [read_table $::env(SPARE_GROUPS)]
set group_cells [read_table $::env(SPARE_CELLS)]

global_route -start_incremental

# LEAF CLOCK NETS
# A leaf net drives flop clock pins only. Its clock is found by walking up the tree to the
# root gate of that clock.
set roots {
    u_clock.u_gate_sclk.u_icg sclk
    u_clock.u_gate_hclk.u_icg hclk
    u_clock.u_gate_qclk.u_icg qclk
    u_clock.u_cfg_mux.u_cell  cfg_clk
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_clock {net} {
    for {set level 0} {$level < 40} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $::roots [$inst getName]]} {
            return [dict get $::roots [$inst getName]]
        }
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return ""
        }
        set net [$iterm getNet]
    }
    return ""
}

set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
            set leaf 0
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y]
    }
    if {$leaf && [llength $sinks] > 0} {
        dict lappend leaf_nets [net_clock $net] [list $net $sinks]
    }
}

# The leaf net of the group's clock with a sink nearest to the group. A net takes one spare
# flop at most, which spreads their load over the tree.
set taken_leaves {}
proc nearest_leaf {clock x y} {
    set best {}
    set best_distance inf
    foreach entry [dict get $::leaf_nets $clock] {
        lassign $entry net sinks
        if {[dict exists $::taken_leaves [$net getName]]} {
            continue
        }
        foreach sink $sinks {
            lassign $sink sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    return [list $best $best_distance]
}

# SPARE CELLS
# Every data input is tied by a tie cell of its group and every output is left open. The
# flop takes its clock from the nearest leaf net of its group's clock.
set touched_nets {}
set new_insts {}
set targets {}
set clock_report {}
foreach group $groups {
    lassign $group name x_um y_um clock serves
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set low [odb::dbNet_create $block spare_${name}_low]
    set high [odb::dbNet_create $block spare_${name}_high]
    dict set touched_nets [$low getName] $low
    dict set touched_nets [$high getName] $high
    foreach cell $group_cells {
        lassign $cell kind master_name tie
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 100 "No master $master_name."
        }
        set inst [odb::dbInst_create $block $master spare_${name}_$kind]
        lappend new_insts $inst
        dict set targets [$inst getName] [list $x $y]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$kind eq "tielo" && [$iterm isOutputSignal]} {
                $iterm connect $low
            } elseif {$kind eq "tiehi" && [$iterm isOutputSignal]} {
                $iterm connect $high
            } elseif {[$iterm isOutputSignal]} {
                continue
            } elseif {$pin eq "CLK"} {
                lassign [nearest_leaf $clock $x $y] leaf distance
                if {$leaf eq ""} {
                    utl::error FLW 101 "No leaf net of $clock for group $name."
                }
                $iterm connect $leaf
                dict set taken_leaves [$leaf getName] 1
                dict set touched_nets [$leaf getName] $leaf
                lappend clock_report [format "%s %s %s %.1f" $name $clock [$leaf getName] [expr {$distance / double($dbu)}]]
            } elseif {$tie eq "low"} {
                $iterm connect $low
            } elseif {$tie eq "high"} {
                $iterm connect $high
            } else {
                utl::error FLW 102 "Input $pin of $master_name has no tie."
            }
        }
    }
}

# PLACEMENT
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

# Each spare takes a run of abutting fillers near its group. A run of exactly its width is
# preferred, since any rest must be filled again, and a run under signal wires on M1 or M2
# is avoided, since the router would move those wires for the tie pins.
source $::env(ECO_COVERED)
set covered {}
foreach name $covered_fillers {
    dict set covered $name 1
}
# With SPARE_WIDEST_FIRST, each group places its widest cells first, which need the longest
# runs of fillers, so that the small ones fill what is left.
if {$::env(SPARE_WIDEST_FIRST)} {
    set by_group {}
    foreach inst $new_insts {
        regexp {^spare_(g\d+)_} [$inst getName] -> group_name
        dict lappend by_group $group_name [list $inst [[$inst getMaster] getWidth]]
    }
    set new_insts {}
    dict for {group_name entries} $by_group {
        foreach entry [lsort -integer -decreasing -index 1 $entries] {
            lappend new_insts [lindex $entry 0]
        }
    }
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
        utl::error FLW 103 "No free sites for [$inst getName]."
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
# A spare farther from its group than the plan allows would break the distance rule
set spread_limit [expr {$::env(SPARE_SPREAD_UM) * $dbu}]
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    lassign [dict get $targets [$inst getName]] target_x target_y
    if {abs($x - $target_x) + abs($y - $target_y) > $spread_limit} {
        utl::error FLW 108 "[$inst getName] lies farther than $::env(SPARE_SPREAD_UM) um from its group."
    }
}
filler_placement -prefix SPARE_FILLER_ $FILL_CELLS
check_placement -verbose

# ROUTING
# The tie nets are new, and each leaf net that took a flop is routed again in full.
set wire_before {}
foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set wire_before [$net getName] [$wire getLength]
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/7_spares_congestion.rpt

# Every other routed net is held as a special net while the router runs, so its wires stay
# as release 1.1 drew them.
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

set violations_report $reports/7_spares_violations.rpt
file delete -force $violations_report
detailed_route -output_drc $violations_report -or_seed $ROUTER_SEED -verbose 1
foreach net $held_nets {
    $net clearSpecial
}
if {![file exists $violations_report]} {
    utl::error FLW 104 "The router wrote no report of violations."
}
set report_file [open $violations_report]
set violations [regexp -all -line {^violation type:} [read $report_file]]
close $report_file
if {$violations != 0} {
    utl::error FLW 105 "The router left $violations violations, listed in $violations_report."
}

# SUPPLIES
# The spares are marked dont_touch only after the global connection, which skips such cells.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $new_insts {
    $inst setDoNotTouch 1
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/6_final_grid_$net.txt
}

# SUMMARY
set added_fillers 0
foreach inst [$block getInsts] {
    if {[string match SPARE_FILLER_* [$inst getName]]} {
        incr added_fillers
    }
}
set summary [open $reports/7_spares.txt w]
puts $summary "groups            [llength $groups]"
puts $summary "cells added       [llength $new_insts]"
puts $summary "fillers removed   [llength $removed_fillers]"
puts $summary "fillers added     $added_fillers"
puts $summary "nets touched      [dict size $touched_nets]"
puts $summary "nets held         [llength $held_nets]"
puts $summary "router violations $violations"
foreach line $clock_report {
    puts $summary "flop clock $line"
}
set total_before 0
set total_after 0
foreach net_name [dict keys $taken_leaves] {
    set before [dict get $wire_before $net_name]
    set after [[[$block findNet $net_name] getWire] getLength]
    incr total_before $before
    incr total_after $after
    puts $summary [format "leaf wire %s %.1f %.1f" $net_name [expr {$before / double($dbu)}] [expr {$after / double($dbu)}]]
}
puts $summary [format "leaf wire total %.1f %.1f" [expr {$total_before / double($dbu)}] [expr {$total_after / double($dbu)}]]
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    lassign [dict get $targets [$inst getName]] target_x target_y
    puts $summary [format "cell %s %s %.3f %.3f %.1f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]]
}
foreach net [lsort [dict keys $touched_nets]] {
    puts $summary "net $net"
}
close $summary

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

# TABLE ENABLE FIX
# The next expected change puts the NOR2 of each table's group in place of the last inverter
# before ce_in, with the sclk data-path reset on its second input. The hold buffers on
# either side of that inverter stay in the path. For
# each table: the inverter, the nearest pin of an active-high reset net, their distances
# from the NOR2, and the slack at ce_in and at the register's D today.
proc path_slack {pin scene delay} {
    set paths [find_timing_paths -to $pin -scenes $scene -path_delay $delay]
    if {[llength $paths] == 0} {
        utl::error FLW 106 "No path to [get_full_name $pin] in $scene."
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Active-high reset nets: the AND gates after the synchronizer's last stage, and every net
# behind them through buffers, or through an even number of inverters
set reset_stage [$block findInst {u_clock.u_sclk_reset.stage2$_DFF_PN0_}]
if {$reset_stage eq "NULL"} {
    utl::error FLW 107 "The sclk reset synchronizer is not in the database."
}
set queue {}
foreach iterm [[[$reset_stage findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match AND* [[$inst getMaster] getName]]} {
        lappend queue [list [[output_pin $inst] getNet] 1]
    }
}
set reset_nets {}
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net high
    set queue [lrange $queue 1 end]
    if {[dict exists $reset_nets [$net getName]]} {
        continue
    }
    dict set reset_nets [$net getName] [list $net $high]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [$master getName] -> kind]} {
            continue
        }
        set next [[output_pin [$iterm getInst]] getNet]
        if {$next ne "NULL"} {
            lappend queue [list $next [expr {$kind eq "BUF" ? $high : !$high}]]
        }
    }
}

set fix_report [open $reports/7_spares_table_enable.txt w]
puts $fix_report [format "%-5s %-10s %7s %-12s %7s %8s %8s %9s %9s" group inverter "to inv" "reset net" "to net" \
    "pin SS" "pin FF" "reg D SS" "reg D FF"]
foreach group $groups {
    lassign $group name x_um y_um clock serves
    if {![string match u_samples.u_interp_*.u_sram $serves]} {
        continue
    }
    set enable_pin [[$block findInst $serves] findITerm ce_in]
    set inverter [[net_driver [$enable_pin getNet]] getInst]
    while {[string match BUF* [[$inverter getMaster] getName]]} {
        set inverter [[net_driver [[$inverter findITerm A] getNet]] getInst]
    }
    set register $inverter
    while {![[$register getMaster] isSequential]} {
        set register [[net_driver [[$register findITerm A] getNet]] getInst]
    }
    set nor [$block findInst spare_${name}_nor2]
    lassign [$nor getLocation] nor_x nor_y
    lassign [$inverter getLocation] inverter_x inverter_y
    set tap_distance inf
    set tap none
    dict for {net_name entry} $reset_nets {
        lassign $entry net high
        if {!$high} {
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $nor_x) + abs($y - $nor_y)}]
            if {$found && $distance < $tap_distance} {
                set tap_distance $distance
                set tap $net_name
            }
        }
    }
    set pin [get_pins $serves/ce_in]
    set register_input [get_pins [$register getName]/D]
    puts $fix_report [format "%-5s %-10s %7.1f %-12s %7.1f %8s %8s %9s %9s" $name [$inverter getName] \
        [expr {(abs($nor_x - $inverter_x) + abs($nor_y - $inverter_y)) / double($dbu)}] \
        $tap [expr {$tap_distance / double($dbu)}] \
        [path_slack $pin func_ss max] [path_slack $pin func_ff min] \
        [path_slack $register_input func_ss max] [path_slack $register_input func_ff min]]
}
close $fix_report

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
