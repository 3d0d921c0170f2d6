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

# NETLIST QUERIES
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc is_tie {inst} {
    string match TIE* [[$inst getMaster] getName]
}

proc is_macro {inst} {
    [$inst getMaster] isBlock
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [string match ICG* [$master getName]]}
}

# The constant that a net carries from a tie cell, or an empty string
proc tie_value {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_tie [$driver getInst]]} {
        return ""
    }
    expr {[string match TIEHI* [[[$driver getInst] getMaster] getName]] ? 1 : 0}
}

# A reset register has an asynchronous set or clear pin on a net that no tie cell drives.
# Out of reset its output settles to its tied data input, or else to the opposite of the
# value that the asynchronous pin forces.
proc reset_register_value {inst} {
    set forced ""
    foreach {pin value} {SETN 1 RESETN 0} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[tie_value [$iterm getNet]] eq ""} {
            set forced $value
        }
    }
    if {$forced eq ""} {
        return ""
    }
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL" && [tie_value [$data getNet]] ne ""} {
        return [tie_value [$data getNet]]
    }
    expr {1 - $forced}
}

# The value that a net holds out of reset when a reset register drives it, directly or
# through buffers and inverters, or an empty string for any other net
proc reset_net_value {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set output [[$driver getMTerm] getName]
    if {[is_sequential $inst] && ![is_macro $inst]} {
        set value [reset_register_value $inst]
        if {$value ne "" && $output eq "QN"} {
            set value [expr {1 - $value}]
        }
        return $value
    }
    set inputs [input_iterms $inst]
    if {[llength $inputs] != 1} {
        return ""
    }
    set value [reset_net_value [[lindex $inputs 0] getNet]]
    if {$value ne "" && [string match INV* $master]} {
        set value [expr {1 - $value}]
    }
    if {$value ne "" && ![string match INV* $master] && ![string match BUF* $master] && ![string match HB* $master]} {
        return ""
    }
    return $value
}

# Input pins of the logic cone of a macro pin that a reset net drives, with that net's
# value out of reset. The cone stops at registers, clock gates, macros, ties and ports.
proc reset_entries {macro_iterm} {
    set entries {}
    set seen {}
    set queue [list $macro_iterm]
    while {[llength $queue] > 0} {
        set iterm [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set value [reset_net_value $net]
        if {$value ne ""} {
            lappend entries [list $iterm $value]
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[is_sequential $inst] || [is_macro $inst] || [is_tie $inst] || [dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        lappend queue {*}[input_iterms $inst]
    }
    return $entries
}

# Register, macro and port pins that a cell's output reaches through logic
proc cone_sinks {inst} {
    set sinks {}
    set seen [dict create [$inst getName] 1]
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach bterm [[$output getNet] getBTerms] {
                dict set sinks port/[$bterm getName] 1
            }
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set next [$load getInst]
                if {[is_sequential $next] || [is_macro $next]} {
                    dict set sinks [$next getName]/[[$load getMTerm] getName] 1
                } elseif {![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            }
        }
    }
    return [dict keys $sinks]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc um {value} {
    format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CHANGED PINS
# Every macro input whose cone takes a reset net loses that term: the entry pin is tied to
# the net's value out of reset, which is the function of the cone without the reset.
set macro_pins {}
set entries {}
foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
        continue
    }
    foreach iterm [input_iterms $inst] {
        set found [reset_entries $iterm]
        if {[llength $found] == 0} {
            continue
        }
        lappend macro_pins $iterm
        foreach entry $found {
            lassign $entry entry_iterm value
            dict set entries [pin_name $entry_iterm] [list $entry_iterm $value]
        }
    }
}
if {[llength $macro_pins] == 0} {
    utl::error FLW 120 "No macro input takes a reset term."
}
set macro_names [lsort [lmap iterm $macro_pins {pin_name $iterm}]]

# A cell whose output also reaches other pins would change their function too. Such a
# cone needs a spare gate, which this stage does not build.
dict for {name entry} $entries {
    lassign $entry iterm value
    foreach sink [cone_sinks [$iterm getInst]] {
        if {$sink ni $macro_names} {
            utl::error FLW 121 "$name also reaches $sink, so tying it would change that pin."
        }
    }
    if {[is_macro [$iterm getInst]]} {
        utl::error FLW 122 "Macro pin $name is on a reset net itself."
    }
}

# SPARE TIE CELLS
# The spare groups' tie cells carry the name prefix spare_. Each entry pin takes the
# nearest tie cell of its value.
set ties {0 {} 1 {}}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [is_tie $inst]} {
        set value [expr {[string match TIEHI* [[$inst getMaster] getName]] ? 1 : 0}]
        dict lappend ties $value $inst
    }
}
set plan {}
dict for {name entry} $entries {
    lassign $entry iterm value
    lassign [[$iterm getInst] getLocation] x y
    set best NULL
    set best_distance inf
    foreach tie [dict get $ties $value] {
        lassign [$tie getLocation] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$distance < $best_distance} {
            set best $tie
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 123 "No spare tie cell of value $value for $name."
    }
    set tie_net NULL
    foreach tie_iterm [$best getITerms] {
        if {[$tie_iterm isOutputSignal]} {
            set tie_net [$tie_iterm getNet]
        }
    }
    if {$tie_net eq "NULL"} {
        utl::error FLW 124 "Spare tie cell [$best getName] drives no net."
    }
    lappend plan [list $iterm $value [$iterm getNet] $best $tie_net $best_distance]
}

# The nets to route again follow from the plan: every reset net that loses a pin and
# every tie net that gains one.
set touched_nets {}
foreach item $plan {
    lassign $item iterm value old_net tie tie_net distance
    dict set touched_nets [$old_net getName] $old_net
    dict set touched_nets [$tie_net getName] $tie_net
}

set plan_file [open $reports/7_eco2_plan.txt w]
puts $plan_file "macro pins        [llength $macro_names]"
puts $plan_file "entry pins        [llength $plan]"
puts $plan_file "nets to reroute   [dict size $touched_nets]"
foreach name $macro_names {
    puts $plan_file "macro pin $name"
}
foreach item $plan {
    lassign $item iterm value old_net tie tie_net distance
    puts $plan_file "entry [pin_name $iterm] [$old_net getName] value $value tie [$tie getName] [$tie_net getName] [um $distance]"
}
foreach name [lsort [dict keys $touched_nets]] {
    puts $plan_file "net $name"
}
close $plan_file
if {[info exists ::env(ECO2_PLAN_ONLY)] && $::env(ECO2_PLAN_ONLY)} {
    exit
}

# TIMING BEFORE
# The start's own parasitics, at the setup and hold scenes
foreach scene {func_ss func_ff shift_ss shift_ff} {
    read_spef -corner $scene $base/6_final.spef
}
proc pin_slack {pin scene delay} {
    set paths [find_timing_paths -to [get_pins $pin] -scenes $scene -path_delay $delay]
    if {[llength $paths] == 0} {
        return none
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
set slack_before {}
foreach name $macro_names {
    dict set slack_before $name [list [pin_slack $name $setup_scene max] [pin_slack $name $hold_scene min]]
}

# EDIT
global_route -start_incremental
foreach item $plan {
    lassign $item iterm value old_net tie tie_net distance
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tie_net
}

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/7_eco2_congestion.rpt

# The router moves the wires of neighbouring nets to make room. Every other routed net is
# held as a special net while it routes, so its wires stay as the start drew them.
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

set violations_report $reports/7_eco2_violations.rpt
file delete -force $violations_report
detailed_route -output_drc $violations_report -or_seed $ROUTER_SEED -verbose 1
foreach net $held_nets {
    $net clearSpecial
}
if {![file exists $violations_report]} {
    utl::error FLW 125 "The router wrote no report of violations."
}
set report_file [open $violations_report]
set violations [regexp -all -line {^violation type:} [read $report_file]]
close $report_file
if {$violations != 0} {
    utl::error FLW 126 "The router left $violations violations, listed in $violations_report."
}

# The used tie cells stay dont_touch like every other spare
foreach item $plan {
    [lindex $item 3] setDoNotTouch 1
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/6_final_grid_$net.txt
}

# USED SPARES
# One line a used tie pin, which the spare check accepts and no other
set used [open $reports/7_eco2_used.txt w]
puts $used "# tie_cell  tie_net  pin  distance_um"
foreach item $plan {
    lassign $item iterm value old_net tie tie_net distance
    puts $used "[$tie getName] [$tie_net getName] [pin_name $iterm] [um $distance]"
}
close $used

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

set slack_file [open $reports/7_eco2_slack.txt w]
puts $slack_file [format "%-48s %10s %10s %10s %10s" pin "setup was" "setup" "hold was" "hold"]
foreach name $macro_names {
    lassign [dict get $slack_before $name] setup_before hold_before
    puts $slack_file [format "%-48s %10s %10s %10s %10s" $name $setup_before \
        [pin_slack $name $setup_scene max] $hold_before [pin_slack $name $hold_scene min]]
}
close $slack_file
foreach name $macro_names {
    report_checks -scenes $setup_scene -path_delay max -to [get_pins $name] -digits 1 \
        >> $reports/7_eco2_${setup_scene}_max.rpt
    report_checks -scenes $hold_scene -path_delay min -to [get_pins $name] -digits 1 \
        >> $reports/7_eco2_${hold_scene}_min.rpt
}

# SUMMARY
set summary [open $reports/7_eco2.txt w]
puts $summary "macro pins        [llength $macro_names]"
puts $summary "pins reconnected  [llength $plan]"
puts $summary "nets touched      [dict size $touched_nets]"
puts $summary "nets held         [llength $held_nets]"
puts $summary "router violations $violations"
foreach name [lsort [dict keys $touched_nets]] {
    puts $summary "net $name"
}
close $summary

# PICTURE
set ::env(QT_QPA_PLATFORM) offscreen
set ::env(PICTURE_DEF) $build/6_final.def
set ::env(PICTURE_FILE) $reports/6_final.png
file delete -force $::env(PICTURE_FILE)
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] .. flow route_picture.tcl] \
    > $build/logs/6_final_picture.log 2>@1
if {![file exists $::env(PICTURE_FILE)]} {
    utl::error FLW 127 "No picture was written, see $build/logs/6_final_picture.log."
}

# GDS
file delete -force $build/6_final.gds
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] .. flow merge_gds.py] \
    > $build/logs/6_final_gds.log 2>@1
