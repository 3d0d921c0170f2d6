source [file join [file dirname [info script]] timing_setup.tcl]

set check $::env(CHECK)
if {$check ni {setup hold}} {
    error "CHECK must be setup or hold, not $check"
}
set delay [expr {$check eq "setup" ? "max" : "min"}]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set failures {}
set path_count 5
set sum_tolerance 0.5 ;# ps, between the slack and the sum of its parts
set scan_pin SI ;# scan input of the kit's scan flops

source $::env(CLASSES)
if {![info exists risk_classes] || [llength $risk_classes] == 0} {
    error "$::env(CLASSES) sets no risk_classes"
}
if {![info exists setup_keep_percent]} {
    error "$::env(CLASSES) sets no setup_keep_percent"
}

# REGISTERS AND SRAMS BY NAME
# Each entry holds the instance, its clocks and whether it is a macro.
set registers {}
dict for {pin entry} $sinks {
    set instance [get_property $pin instance]
    set name [get_full_name $instance]
    set clocks [lindex $entry 0]
    if {[dict exists $registers $name]} {
        set clocks [lsort -unique [concat $clocks [lindex [dict get $registers $name] 1]]]
    }
    set macro [[[ord::get_db_block] findInst $name] getMaster]
    dict set registers $name [list $instance $clocks [$macro isBlock]]
}
set port_names [lmap port [get_ports *] {get_full_name $port}]

proc is_macro {name} {
    global registers
    return [expr {[dict exists $registers $name] && [lindex [dict get $registers $name] 2]}]
}

# Brackets in a pattern are part of the name, as in bus bits.
proc literal_brackets {pattern} {
    return [string map {[ \\[ ] \\]} $pattern]
}

# Objects named by a pattern list: registers of the clock, and ports. Every pattern that
# adds names must match at least one, else the list is reported.
proc named_objects {patterns clock unmatched_var} {
    upvar $unmatched_var unmatched
    global registers port_names
    set names {}
    set takes_out {}
    foreach pattern $patterns {
        if {[string index $pattern 0] eq "!"} {
            lappend takes_out [literal_brackets [string range $pattern 1 end]]
        }
    }
    foreach pattern $patterns {
        if {[string index $pattern 0] eq "!"} {
            continue
        }
        set found 0
        set glob [literal_brackets $pattern]
        if {[string match port:* $pattern]} {
            set glob [string range $glob 5 end]
            foreach name $port_names {
                if {[string match $glob $name]} {
                    dict set names port:$name 1
                    incr found
                }
            }
        } else {
            dict for {name entry} $registers {
                if {$clock in [lindex $entry 1] && [string match $glob $name]} {
                    set kept 1
                    foreach out $takes_out {
                        if {[string match $out $name]} {
                            set kept 0
                        }
                    }
                    if {$kept} {
                        dict set names $name 1
                        incr found
                    }
                }
            }
        }
        if {$found == 0} {
            lappend unmatched $pattern
        }
    }
    set objects {}
    foreach name [dict keys $names] {
        if {[string match port:* $name]} {
            lappend objects [get_ports [string range $name 5 end]]
        } else {
            lappend objects [lindex [dict get $registers $name] 0]
        }
    }
    return $objects
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc owner {pin} {
    set instance [get_property $pin instance]
    if {$instance eq "" || $instance eq "NULL"} {
        return ""
    }
    return [get_full_name $instance]
}

# PATH PARTS
# Splits a path into the budget and what uses it, all in ps. For setup the slack is the
# budget less skew, fixed, port, sram, logic and wire; for hold it is the budget less skew,
# fixed and port, plus sram, logic and wire, the delays that hold needs. A port's part is
# taken against the capture register's own clock arrival, so a port path shows no skew.
proc path_parts {path_end} {
    global check registers
    set points [$path_end points]
    set first [lindex $points 0]
    set first_pin [$first pin]
    set start [owner $first_pin]
    set end_pin [$path_end endpoint]
    set end [owner $end_pin]
    set launch_edge [ps [expr {[$path_end data_arrival_time] - [[$path_end path] arrival]}]]
    set capture_edge [ps [$path_end target_clk_time]]
    set capture_latency [expr {[ps [$path_end target_clk_arrival]] - $capture_edge}]
    set crpr [ps [$path_end check_crpr]]
    set margin [ps [$path_end margin]]
    set required [ps [$path_end data_required_time]]
    set slack [ps [$path_end slack]]
    set first_arrival [ps [$first arrival]]
    set path_delay [$path_end is_path_delay]

    set parts [dict create skew 0 fixed 0 port 0 sram 0 logic 0 wire 0 levels 0]
    dict set parts start [expr {$start eq "" ? [get_full_name $first_pin] : $start}]
    dict set parts end [expr {$end eq "" ? [get_full_name $end_pin] : $end}]
    dict set parts role [$path_end check_role]
    dict set parts slack $slack

    # Launch: clock to output of the start register or SRAM, or the port's own delay
    if {$start eq ""} {
        set launch_latency [expr {$check eq "setup" ? $capture_latency + $crpr : $capture_latency - $crpr}]
        if {$path_delay} {
            set launch_latency 0
        }
        set port_delay [expr {$first_arrival - $launch_latency}]
        dict set parts port [expr {$check eq "setup" ? $port_delay : -$port_delay}]
    } else {
        set clock_pin ""
        foreach edge [get_timing_edges -to $first_pin] {
            set from [get_property $edge from_pin]
            if {[get_property $from is_clock]} {
                set clock_pin $from
            }
        }
        if {$clock_pin eq ""} {
            error "no clock pin drives [get_full_name $first_pin]"
        }
        set property [expr {$check eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]
        set launch_latency [expr {$path_delay ? 0 : [get_property $clock_pin $property]}]
        dict set parts [expr {[is_macro $start] ? "sram" : "logic"}] [expr {$first_arrival - $launch_latency}]
    }

    # Data: arcs through cells and the wires between them
    set previous $first
    foreach point [lrange $points 1 end] {
        set step [ps [expr {[$point arrival] - [$previous arrival]}]]
        set pin [$point pin]
        set previous_pin [$previous pin]
        set instance [owner $pin]
        if {$instance ne "" && $instance eq [owner $previous_pin]
            && [get_property $previous_pin direction] eq "input"} {
            if {[is_macro $instance]} {
                dict set parts sram [expr {[dict get $parts sram] + $step}]
            } else {
                dict set parts logic [expr {[dict get $parts logic] + $step}]
                dict incr parts levels
            }
        } else {
            dict set parts wire [expr {[dict get $parts wire] + $step}]
        }
        set previous $point
    }

    # Capture: skew, uncertainty, the end's own check, or the output's budget
    if {$path_delay} {
        set budget [expr {$check eq "setup" ? $required + $margin - $launch_edge : $launch_edge - $required + $margin}]
        set uncertainty 0
    } elseif {$check eq "setup"} {
        set budget [expr {$capture_edge - $launch_edge}]
        set uncertainty [expr {$capture_latency + $crpr - $margin - ($required - $capture_edge)}]
        dict set parts skew [expr {$launch_latency - $capture_latency - $crpr}]
    } else {
        set budget [expr {$launch_edge - $capture_edge}]
        set uncertainty [expr {$required - $capture_edge - $capture_latency - $margin - $crpr}]
        dict set parts skew [expr {$capture_latency - $launch_latency + $crpr}]
    }
    if {$end eq ""} {
        dict set parts port [expr {[dict get $parts port] + $margin}]
        dict set parts fixed $uncertainty
    } elseif {[is_macro $end]} {
        dict set parts sram [expr {[dict get $parts sram] + ($check eq "setup" ? $margin : -$margin)}]
        dict set parts fixed $uncertainty
    } else {
        dict set parts fixed [expr {$uncertainty + $margin}]
    }
    dict set parts budget $budget

    # The parts must give the timer's slack back.
    dict with parts {
        if {$check eq "setup"} {
            set sum [expr {$budget - $skew - $fixed - $port - $sram - $logic - $wire}]
        } else {
            set sum [expr {$budget - $skew - $fixed - $port + $sram + $logic + $wire}]
        }
    }
    dict set parts sum $sum
    dict set parts limit [limiting_stage $parts]
    return $parts
}

# The stage that takes most of the budget. For hold, logic depth stands for the register's
# own hold and the uncertainty, which only a longer path would cover.
proc limiting_stage {parts} {
    global check
    dict with parts {
        if {$check eq "setup"} {
            set stages [list "clock skew" $skew "port budget" $port "SRAM access" $sram \
                "logic depth" $logic wire $wire]
        } else {
            set stages [list "clock skew" $skew "port budget" $port \
                "SRAM hold" [expr {-$sram}] "logic depth" $fixed]
        }
    }
    set limit ""
    set largest -inf
    foreach {stage value} $stages {
        if {$value > $largest} {
            set limit $stage
            set largest $value
        }
    }
    return $limit
}

# Wire's share of logic and wire together, which tells faster cells from shorter wires
proc wire_share {parts} {
    set total [expr {[dict get $parts logic] + [dict get $parts wire]}]
    return [expr {$total > 0 ? [dict get $parts wire] / $total : 0.0}]
}

# CLASSES
set worst_parts {}
set worst_path {}
set group_rows {}
set scan_worst {}
set endpoint_count {}
set rows {}
set under_keep {}
foreach {class definition} $risk_classes {
    set paths {}
    set group_index 0
    foreach group [dict get $definition groups] {
        incr group_index
        lassign $group launch_clock capture_clock checks start_patterns end_patterns optional
        if {$check ni $checks} {
            continue
        }
        set unmatched {}
        set from [named_objects $start_patterns $launch_clock unmatched]
        set to [named_objects $end_patterns $capture_clock unmatched]
        if {[llength $unmatched] > 0} {
            lappend failures "$class group $group_index: no $launch_clock or $capture_clock register\
                or port matches [join $unmatched {, }]"
            continue
        }
        set found 0
        set group_worst {}
        foreach path_end [find_timing_paths -path_delay $delay -from $from -to $to \
                -group_path_count 1000000 -endpoint_path_count $path_count -unique_paths_to_endpoint] {
            set start_clock [$path_end startpoint_clock]
            set end_clock [$path_end endpoint_clock]
            if {$start_clock eq "NULL" || $end_clock eq "NULL"
                || [get_name $start_clock] ne $launch_clock || [get_name $end_clock] ne $capture_clock} {
                continue
            }
            # Scan stitches are timed in function mode too, but carry no function, so they
            # are counted apart from the classes.
            set end_pin [$path_end endpoint]
            if {[owner $end_pin] ne "" && [get_property $end_pin lib_pin_name] eq $scan_pin} {
                if {$scan_worst eq "" || [$path_end slack] < [$scan_worst slack]} {
                    set scan_worst $path_end
                }
                continue
            }
            incr found
            if {$group_worst eq "" || [$path_end slack] < [$group_worst slack]} {
                set group_worst $path_end
            }
            set key [list [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
            set slack [$path_end slack]
            if {![dict exists $paths $key] || $slack < [lindex [dict get $paths $key] 0]} {
                dict set paths $key [list $slack $path_end "$launch_clock $capture_clock"]
            }
        }
        if {$found == 0 && $optional ne "optional"} {
            lappend failures "$class group $group_index: no $check path from $launch_clock to $capture_clock"
        }
        if {$found > 0} {
            lappend group_rows [list $class $group_index "$launch_clock $capture_clock" $found \
                [path_parts $group_worst]]
        }
    }
    if {[dict size $paths] == 0} {
        lappend failures "$class: no $check path found"
        continue
    }
    # The worst path to each endpoint first, then further start points where a class has
    # fewer endpoints than paths to show.
    set ranked [lsort -real -index 0 [dict values $paths]]
    set chosen {}
    set ends_seen {}
    foreach entry $ranked {
        set endpoint [get_full_name [[lindex $entry 1] endpoint]]
        if {![dict exists $ends_seen $endpoint]} {
            dict set ends_seen $endpoint 1
            lappend chosen $entry
        }
    }
    set endpoints [llength $chosen]
    set endpoint_worst $chosen
    foreach entry $ranked {
        if {[llength $chosen] >= $path_count} {
            break
        }
        if {$entry ni $chosen} {
            lappend chosen $entry
        }
    }
    set chosen [lsort -real -index 0 [lrange $chosen 0 [expr {$path_count - 1}]]]
    set rank 0
    set shortfall {}
    foreach entry $chosen {
        lassign $entry slack path_end clocks
        incr rank
        set parts [path_parts $path_end]
        if {$check eq "setup"} {
            set keep [expr {$setup_keep_percent / 100.0 * [dict get $parts budget]}]
            set short [expr {$keep - [dict get $parts slack]}]
            if {$short > 0 && ($shortfall eq "" || $short > [lindex $shortfall 0])} {
                set shortfall [list $short $parts]
            }
        }
        if {abs([dict get $parts sum] - [dict get $parts slack]) > $sum_tolerance} {
            lappend failures [format "%s %d: parts add up to %.1f ps, the timer gives %.1f ps" \
                $class $rank [dict get $parts sum] [dict get $parts slack]]
        }
        if {[dict get $parts slack] < 0} {
            lappend failures [format "%s %d: %s slack %.1f ps at %s" $class $rank $check \
                [dict get $parts slack] [dict get $parts end]]
        }
        lappend rows [list $class $rank $clocks $parts]
        if {$rank == 1} {
            dict set worst_parts $class $parts
            dict set worst_path $class $path_end
        }
    }
    dict set endpoint_count $class $endpoints

    # Setup keep on the worst path of every endpoint
    if {$check eq "setup"} {
        dict set under_keep $class {}
        foreach entry $endpoint_worst {
            set path_end [lindex $entry 1]
            set parts [path_parts $path_end]
            set keep [expr {$setup_keep_percent / 100.0 * [dict get $parts budget]}]
            set short [expr {$keep - [dict get $parts slack]}]
            if {$short <= 0} {
                continue
            }
            if {$shortfall eq "" || $short > [lindex $shortfall 0]} {
                set shortfall [list $short $parts]
            }
            dict set parts endpoint [get_full_name [$path_end endpoint]]
            dict lappend under_keep $class $parts
        }
        if {$shortfall ne ""} {
            set parts [lindex $shortfall 1]
            lappend failures [format "%s: setup slack %.1f ps is under the keep of %s%% of its %.0f ps budget\
                at %s, %d endpoints under the keep" $class [dict get $parts slack] $setup_keep_percent \
                [dict get $parts budget] [dict get $parts end] [llength [dict get $under_keep $class]]]
        }
    }
}

# REPORT
set title "[string toupper $check] AT $corner, FIVE WORST PATHS OF EACH CLASS (ps)"
set header [format "%-8s %2s %-14s %8s %7s %7s %7s %7s %7s %7s %6s %-13s %s -> %s" class rank clocks slack \
    budget skew port sram logic wire levels limit start end]
set report [open $report_dir/${check}_$corner.rpt w]
puts $report "layout $layout corner $corner parasitics $::env(PARASITICS) classes $::env(CLASSES)\n"
puts $report $title
puts $report $header
puts "\n$title"
puts $header
foreach row $rows {
    lassign $row class rank clocks parts
    dict with parts {
        set line [format "%-8s %2d %-14s %8.1f %7.0f %7.1f %7.1f %7.1f %7.1f %7.1f %6d %-13s %s -> %s" \
            $class $rank [join $clocks ">"] $slack $budget $skew $port $sram $logic $wire $levels \
            $limit $start $end]
    }
    puts $report $line
    puts $line
}

puts $report "\nWORST PATH OF EACH GROUP"
puts $report [format "%-8s %5s %-14s %6s %8s %-13s %s -> %s" class group clocks paths slack limit start end]
foreach row $group_rows {
    lassign $row class group_index clocks found parts
    puts $report [format "%-8s %5d %-14s %6d %8.1f %-13s %s -> %s" $class $group_index [join $clocks ">"] \
        $found [dict get $parts slack] [dict get $parts limit] [dict get $parts start] [dict get $parts end]]
}

if {$scan_worst ne ""} {
    set parts [path_parts $scan_worst]
    puts $report [format "\nworst scan stitch in these groups %.1f ps, %s -> %s, left out of the classes" \
        [dict get $parts slack] [dict get $parts start] [dict get $parts end]]
}

# ENDPOINTS UNDER THE SETUP KEEP
if {$check eq "setup"} {
    set title "ENDPOINTS UNDER THE SETUP KEEP OF $setup_keep_percent% AT $corner (ps)"
    puts $report "\n$title"
    puts "\n$title"
    set header [format "%-8s %9s %10s %8s %11s %10s" class endpoints "under keep" worst "mean levels" "mean wire"]
    puts $report $header
    puts $header
    foreach {class definition} $risk_classes {
        if {![dict exists $under_keep $class]} {
            continue
        }
        set listed [dict get $under_keep $class]
        set count [llength $listed]
        if {$count == 0} {
            set line [format "%-8s %9d %10d %8s %11s %10s" $class [dict get $endpoint_count $class] 0 - - -]
        } else {
            set worst [tcl::mathfunc::min {*}[lmap parts $listed {dict get $parts slack}]]
            set levels [expr {[tcl::mathop::+ {*}[lmap parts $listed {dict get $parts levels}]] / double($count)}]
            set share [expr {[tcl::mathop::+ {*}[lmap parts $listed {wire_share $parts}]] / $count}]
            set line [format "%-8s %9d %10d %8.1f %11.1f %9.1f%%" $class [dict get $endpoint_count $class] \
                $count $worst $levels [expr {100 * $share}]]
        }
        puts $report $line
        puts $line
    }

    puts $report [format "\n%-8s %8s %7s %7s %7s %7s %6s %6s  %s -> %s" class slack budget keep logic wire \
        levels "wire%" start endpoint]
    foreach {class definition} $risk_classes {
        if {![dict exists $under_keep $class]} {
            continue
        }
        foreach parts [dict get $under_keep $class] {
            dict with parts {
                puts $report [format "%-8s %8.1f %7.0f %7.1f %7.1f %7.1f %6d %5.1f%%  %s -> %s" $class $slack \
                    $budget [expr {$setup_keep_percent / 100.0 * $budget}] $logic $wire $levels \
                    [expr {100 * [wire_share $parts]}] $start $endpoint]
            }
        }
    }
}

puts $report "\nWORST PATH OF EACH CLASS"
close $report
foreach {class definition} $risk_classes {
    if {![dict exists $worst_path $class]} {
        continue
    }
    set path_end [dict get $worst_path $class]
    set start [dict get $worst_parts $class start]
    set from [expr {[dict exists $registers $start] ? [lindex [dict get $registers $start] 0] : [get_ports $start]}]
    set report [open $report_dir/${check}_$corner.rpt a]
    puts $report "\n[dict get $definition title] ($class), [dict get $endpoint_count $class] endpoints\n"
    close $report
    report_checks -path_delay $delay -from $from -to [$path_end endpoint] -fields {cap slew fanout} \
        -digits 1 >> $report_dir/${check}_$corner.rpt
}
set report [open $report_dir/${check}_$corner.rpt a]

# Whether the classes hold the worst path of the whole block
set overall_slack inf
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {[ps [$path_end slack]] < $overall_slack} {
        set overall_slack [ps [$path_end slack]]
        set overall_end [get_full_name [$path_end endpoint]]
    }
}
puts $report [format "\nworst %s path of the block %.1f ps at %s" $check $overall_slack $overall_end]
close $report

# FIGURES
puts ""
foreach {class definition} $risk_classes {
    if {![dict exists $worst_parts $class]} {
        continue
    }
    set parts [dict get $worst_parts $class]
    puts [format "FIGURE %s_%s_%s_ps %.1f" $class $check $corner [dict get $parts slack]]
    # A setup slack counts against the path's own budget, a bound on a crossing too.
    set budget [expr {$check eq "setup" ? [dict get $parts budget] : [dict get $definition period]}]
    puts [format "FIGURE %s_%s_%s_budget_pct %.1f" $class $check $corner \
        [expr {100.0 * [dict get $parts slack] / $budget}]]
    puts "FIGURE ${class}_${check}_${corner}_limit [string map {" " _} [dict get $parts limit]]"
}
puts [format "FIGURE block_%s_%s_ps %.1f" $check $corner $overall_slack]
dict for {class listed} $under_keep {
    puts "FIGURE ${class}_under_keep_${corner}_count [llength $listed]"
    if {[llength $listed] == 0} {
        puts "FIGURE ${class}_under_keep_${corner}_wire_pct none"
    } else {
        set share [expr {[tcl::mathop::+ {*}[lmap parts $listed {wire_share $parts}]] / [llength $listed]}]
        puts [format "FIGURE %s_under_keep_%s_wire_pct %.1f" $class $corner [expr {100 * $share}]]
    }
}
if {$scan_worst ne ""} {
    puts [format "FIGURE scan_stitch_%s_%s_ps %.1f" $check $corner [ps [$scan_worst slack]]]
}

# RESULT
puts ""
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL path classes $check $corner: $failure"
    }
    exit 1
}
puts "PASS path classes $check $corner"
