source [file join [file dirname [info script]] timing_setup.tcl]

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set failures {}

# Setup relation of each ordered pair in ps. hclk and qclk rise on sclk edges, so every
# crossing with sclk has one sclk period. Every hold relation is 0.
source [file join [file dirname [info script]] .. constraints grades.tcl]
set hclk_period [expr {2 * $sclk_period}]
set qclk_period [expr {4 * $sclk_period}]
set setup_relation [subst {
    sclk sclk $sclk_period  sclk hclk $sclk_period  sclk qclk $sclk_period
    hclk sclk $sclk_period  hclk hclk $hclk_period  hclk qclk $hclk_period
    qclk sclk $sclk_period  qclk hclk $hclk_period  qclk qclk $qclk_period
}]

# Data clock registers and clock gates by instance, and the sources of the data clocks
set data_instances {}
foreach map [list $sinks $gate_clock_pins] {
    dict for {pin entry} $map {
        foreach clock [lindex $entry 0] {
            if {$clock in $data_clocks} {
                dict set data_instances [get_property $pin instance] 1
            }
        }
    }
}
set data_clock_sources {}
foreach clock $data_clocks {
    foreach source [get_property [get_clocks $clock] sources] {
        dict set data_clock_sources $source 1
    }
}

# TIMED PATHS
set timed {}
puts "\nWORST PATH OF EACH CLOCK PAIR ($corner, ps)"
puts [format "%-5s %-5s %-5s %8s %8s %8s %8s %6s  %s" check from to launch capture required slack ends endpoint]
foreach {launch_clock capture_clock expected_setup} $setup_relation {
    foreach {delay check expected} [list max setup $expected_setup min hold 0] {
        set path_ends [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
            -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
        set worst {}
        set mismatches 0
        foreach path_end $path_ends {
            set endpoint [get_property $path_end endpoint]
            dict set timed [list $launch_clock $capture_clock $check] $endpoint 1
            if {[$path_end is_path_delay]} {
                lappend failures "$check $launch_clock -> $capture_clock at [get_full_name $endpoint]\
                    is timed by a path delay exception"
                continue
            }
            # The path's own arrivals leave out the launch edge, which the data arrival includes.
            set launch [expr {([$path_end data_arrival_time] - [[$path_end path] arrival]) * 1e12}]
            set capture [expr {[$path_end target_clk_time] * 1e12}]
            if {abs($capture - $launch - $expected) > 0.01} {
                incr mismatches
                if {$mismatches == 1} {
                    lappend failures [format "%s %s -> %s at %s is timed from %.0f to %.0f ps, not over %s ps" \
                        $check $launch_clock $capture_clock [get_full_name $endpoint] $launch $capture $expected]
                }
            }
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $launch $capture $endpoint]
            }
        }
        if {$mismatches > 1} {
            lappend failures "$check $launch_clock -> $capture_clock: $mismatches endpoints in all off their relation"
        }
        set label ${check}_${launch_clock}_${capture_clock}_${corner}
        if {$worst eq ""} {
            puts [format "%-5s %-5s %-5s %8s %8s %8s %8s %6d" $check $launch_clock $capture_clock - - - - 0]
            continue
        }
        lassign $worst slack launch capture endpoint
        puts [format "%-5s %-5s %-5s %8.0f %8.0f %8.0f %8.1f %6d  %s" $check $launch_clock $capture_clock \
            $launch $capture [expr {$capture - $launch}] $slack [llength $path_ends] [get_full_name $endpoint]]
        puts [format "FIGURE required_%s_ps %.0f" $label [expr {$capture - $launch}]]
    }
}

# UNTIMED PATHS
# Every register or gate input that a data clock register reaches must be timed for that pair.
set untimed 0
dict for {clock_pair members} [structural_pairs $data_clocks 1] {
    lassign $clock_pair launch_clock capture_clock
    foreach check {setup hold} {
        set key [list $launch_clock $capture_clock $check]
        set missing {}
        foreach member $members {
            set endpoint [lindex $member 2]
            if {![dict exists $timed $key] || ![dict exists [dict get $timed $key] $endpoint]} {
                dict set missing $endpoint [lindex $member 0]
            }
        }
        if {[dict size $missing] > 0} {
            incr untimed [dict size $missing]
            lassign [lindex [dict keys $missing] 0] endpoint
            lappend failures "$check $launch_clock -> $capture_clock: [dict size $missing] endpoints reached\
                by a path are not timed, such as [get_full_name $endpoint] from\
                [get_full_name [dict get $missing $endpoint]]"
        }
    }
}
puts "FIGURE untimed_endpoints_$corner $untimed"

# EXCEPTIONS
# The timer's own copy of the constraints lists every exception it holds, with objects resolved.
set written $report_dir/constraints_$corner.sdc
write_sdc $written
set stream [open $written]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream

set harmless {
    current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
    set_clock_latency set_clock_transition set_input_delay set_output_delay set_load set_driving_cell
    set_input_transition set_case_analysis set_timing_derate set_max_transition set_max_capacitance
    set_max_fanout set_units set_operating_conditions set_wire_load_mode set_wire_load_model
    set_clock_gating_check set_logic_zero set_logic_one set_logic_dc set_min_pulse_width
}
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
    set_disable_timing}

namespace eval exception_scan {}
set exceptions {}
foreach command $exception_commands {
    proc exception_scan::$command {args} "lappend ::exceptions \[list $command \$args\]"
}
set unknown {}
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set command [lindex [split $line] 0]
    if {$command in $exception_commands} {
        namespace eval exception_scan $line
    } elseif {$command ni $harmless} {
        lappend unknown $command
    }
}
if {[llength $unknown] > 0} {
    lappend failures "commands that this check cannot judge: [lsort -unique $unknown]"
}

# Whether objects of -from or -to take in a data clock's registers. A type not handled counts.
proc touches_data_clocks {objects} {
    global data_clocks data_instances data_clock_sources
    foreach object $objects {
        switch [sta::object_type $object] {
            Clock {
                set hit [expr {[get_name $object] in $data_clocks}]
            }
            Pin {
                set hit [expr {[dict exists $data_instances [get_property $object instance]]
                    || [dict exists $data_clock_sources $object]}]
            }
            Instance {
                set hit [dict exists $data_instances $object]
            }
            Port {
                set hit [dict exists $data_clock_sources $object]
            }
            default {
                set hit 1
            }
        }
        if {$hit} {
            return 1
        }
    }
    return 0
}

# Whether a disabled arc lies between a data clock register and a data clock register's input
proc cuts_data_path {from_pins to_pins} {
    global sinks data_clocks data_instances
    set launched 0
    foreach pin $from_pins {
        foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs all] {
            if {[dict exists $sinks $start]} {
                foreach clock [lindex [dict get $sinks $start] 0] {
                    if {$clock in $data_clocks} {
                        set launched 1
                    }
                }
            }
        }
    }
    if {!$launched} {
        return 0
    }
    foreach pin $to_pins {
        foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs all] {
            if {[sta::object_type $end] eq "Pin" && ![get_property $end is_clock]
                && [dict exists $data_instances [get_property $end instance]]} {
                return 1
            }
        }
    }
    return 0
}

proc instance_pins {instance direction name} {
    set pins {}
    foreach pin [get_pins -of_objects $instance] {
        if {$name ne "" && [get_property $pin lib_pin_name] ne $name} {
            continue
        }
        if {$name ne "" || [get_property $pin direction] eq $direction} {
            lappend pins $pin
        }
    }
    return $pins
}

proc judge_exception {command arguments} {
    global data_clocks
    set from {}
    set to {}
    set groups {}
    set objects {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -from - -rise_from - -fall_from {
                lappend from {*}[lindex $arguments [incr i]]
            }
            -to - -rise_to - -fall_to {
                lappend to {*}[lindex $arguments [incr i]]
            }
            -through - -rise_through - -fall_through - -name - -comment {
                incr i
            }
            -group {
                lappend groups [lmap clock [lindex $arguments [incr i]] {get_name $clock}]
            }
            default {
                if {[string index $word 0] ne "-"} {
                    lappend objects {*}$word
                }
            }
        }
    }
    switch $command {
        set_clock_groups {
            if {[llength $groups] == 1} {
                lappend groups [lmap clock [all_clocks] {get_name $clock}]
            }
            set group_of_clock {}
            set index 0
            foreach group $groups {
                foreach clock $group {
                    if {$clock in $data_clocks && ![dict exists $group_of_clock $clock]} {
                        dict set group_of_clock $clock $index
                    }
                }
                incr index
            }
            return [expr {[llength [lsort -unique [dict values $group_of_clock]]] > 1}]
        }
        set_disable_timing {
            foreach object $objects {
                switch [sta::object_type $object] {
                    Instance {
                        set from_pins [instance_pins $object input [lindex $from 0]]
                        set to_pins [instance_pins $object output [lindex $to 0]]
                    }
                    Pin {
                        set from_pins [list $object]
                        set to_pins [list $object]
                    }
                    default {
                        return 1
                    }
                }
                if {[cuts_data_path $from_pins $to_pins]} {
                    return 1
                }
            }
            return 0
        }
        default {
            set from_hit [expr {[llength $from] == 0 || [touches_data_clocks $from]}]
            set to_hit [expr {[llength $to] == 0 || [touches_data_clocks $to]}]
            return [expr {$from_hit && $to_hit}]
        }
    }
}

puts "\nEXCEPTIONS HELD BY THE TIMER ($corner)"
set covering 0
foreach exception $exceptions {
    lassign $exception command arguments
    set verdict [judge_exception $command $arguments]
    set shown [lmap word $arguments {
        if {[llength $word] > 0 && [string match _*_p_* [lindex $word 0]]} {
            set word [lmap object $word {
                expr {[sta::object_type $object] eq "Clock" ? [get_name $object] : [get_full_name $object]}
            }]
        }
        set word
    }]
    puts [format "%-4s %s %s" [expr {$verdict ? "CUT" : "ok"}] $command $shown]
    if {$verdict} {
        incr covering
        lappend failures "$command $shown covers paths among the data clocks"
    }
}
puts "FIGURE exceptions_$corner [llength $exceptions]"
puts "FIGURE exceptions_on_data_clocks_$corner $covering"

# MULTICYCLE PATHS AND THEIR REASONS
# The reason is the comment block right above the command in the constraint files.
proc multicycle_paths {path} {
    set found {}
    set stream [open $path]
    set reason {}
    set line_number 0
    foreach line [split [read $stream] "\n"] {
        incr line_number
        set trimmed [string trim $line]
        if {[string index $trimmed 0] eq "#"} {
            lappend reason [string trim [string range $trimmed 1 end]]
        } elseif {[regexp {^set_multicycle_path\M} $trimmed]} {
            lappend found [list "$path:$line_number" $trimmed [join $reason " "]]
            set reason {}
        } elseif {[regexp {^source\s+(\S+)} $trimmed -> sourced] && [file exists $sourced]} {
            lappend found {*}[multicycle_paths $sourced]
        } else {
            set reason {}
        }
    }
    close $stream
    return $found
}

set multicycles [multicycle_paths $::env(SDC)]
puts "\nMULTICYCLE PATHS"
foreach multicycle $multicycles {
    lassign $multicycle place command reason
    if {$reason eq ""} {
        set reason "no reason given"
    }
    puts "$place $command\n    reason: $reason"
}
if {[llength $multicycles] == 0} {
    puts "none"
}
puts "FIGURE multicycle_paths_$corner [llength $multicycles]"

# RESULT
if {[dict size $timed] == 0} {
    lappend failures "no path among the data clocks was found"
}
puts ""
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL clock relations $corner: $failure"
    }
    exit 1
}
puts "PASS clock relations $corner"
