source [file join [file dirname [info script]] timing_setup.tcl]
source $::env(LIMITS)

set failures {}

# INSERTION
set arrivals_of_clock {}
set unclocked {}
dict for {pin entry} $sinks {
    lassign $entry clocks arrival
    if {[llength $clocks] != 1} {
        lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
        continue
    }
    dict lappend arrivals_of_clock [lindex $clocks 0] [list $arrival $pin]
}
if {[llength $unclocked] > 0} {
    lappend failures "[llength $unclocked] register clock pins do not have exactly one clock,\
        such as [lindex $unclocked 0]"
}

puts "\nINSERTION ($corner, ps)"
puts [format "%-8s %9s %9s %9s %7s  %s" clock registers earliest latest limit "latest register"]
foreach clock [concat $data_clocks cfg_clk] {
    if {![dict exists $arrivals_of_clock $clock]} {
        lappend failures "no register is clocked by $clock"
        continue
    }
    set arrivals [lsort -real -index 0 [dict get $arrivals_of_clock $clock]]
    set earliest [lindex $arrivals 0 0]
    lassign [lindex $arrivals end] latest latest_pin
    set limit -
    if {[dict exists $insertion_limit $clock] && $corner in $insertion_corners} {
        set limit [dict get $insertion_limit $clock]
        if {$latest > $limit} {
            lappend failures [format "%s insertion %.1f ps is over %s ps at %s" $clock $latest $limit \
                [get_full_name $latest_pin]]
        }
    }
    puts [format "%-8s %9d %9.1f %9.1f %7s  %s" $clock [llength $arrivals] $earliest $latest $limit \
        [get_full_name $latest_pin]]
    puts [format "FIGURE insertion_%s_%s_ps %.1f" $clock $corner $latest]
}

# PORT REGISTERS
# Registers that capture from the sample and register inputs, or launch to the record and
# register outputs, as the timing graph traces them from the ports. A captured input must
# reach a pin with a setup check, so a reset reaching only recovery checks does not count.
# The clock ports are left out, since their fan-out runs through every register.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}

proc data_ports {patterns direction} {
    global clock_ports
    set ports {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq $direction && ![dict exists $clock_ports [get_full_name $port]]} {
            lappend ports $port
        }
    }
    return $ports
}

proc port_registers {inputs outputs} {
    global sinks
    set found {}
    foreach port $inputs {
        foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
            if {[sta::object_type $endpoint] ne "Pin"} {
                continue
            }
            foreach edge [get_timing_edges -to $endpoint] {
                set clock_pin [get_property $edge from_pin]
                if {[$edge role] eq "setup" && [dict exists $sinks $clock_pin]} {
                    dict set found $clock_pin 1
                }
            }
        }
    }
    foreach port $outputs {
        foreach start [get_fanin -to $port -startpoints_only -flat] {
            if {[dict exists $sinks $start]} {
                dict set found $start 1
            }
        }
    }
    return [dict keys $found]
}

set port_groups [list \
    sample [list [data_ports {smp_* div_sync} input] {}] \
    record [list {} [data_ports rec_* output]] \
    register [list [data_ports cfg_* input] [data_ports cfg_* output]]]

puts "\nPORT REGISTERS ($corner, ps)"
puts [format "%-8s %6s %9s %9s %9s %9s" group ports registers mean earliest latest]
set port_insertion {}
foreach {group ports} $port_groups {
    lassign $ports inputs outputs
    set port_count [expr {[llength $inputs] + [llength $outputs]}]
    if {$port_count == 0} {
        lappend failures "no port of the $group group"
        continue
    }
    set arrivals [lsort -real [lmap pin [port_registers $inputs $outputs] {lindex [dict get $sinks $pin] 1}]]
    if {[llength $arrivals] == 0} {
        lappend failures "no register is reached from or reaches the $group ports"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set port_insertion $group $mean
    puts [format "%-8s %6d %9d %9.1f %9.1f %9.1f" $group $port_count [llength $arrivals] $mean \
        [lindex $arrivals 0] [lindex $arrivals end]]
    puts [format "FIGURE port_insertion_%s_%s_ps %.1f" $group $corner $mean]
    puts [format "FIGURE port_registers_%s_%s %d" $group $corner [llength $arrivals]]
}

# PORT REFERENCE
# The log of this check on another layout at the same corner. Every group must be within
# the tolerance of its figure there.
if {[info exists ::env(PORT_REFERENCE)] && $::env(PORT_REFERENCE) ne ""} {
    set reference $::env(PORT_REFERENCE)
    if {![info exists PORT_TOLERANCE_PS]} {
        error "$::env(LIMITS) sets no PORT_TOLERANCE_PS"
    }
    if {[catch {
        set stream [open $reference]
        set text [read $stream]
        close $stream
    } message]} {
        lappend failures "port reference $reference cannot be read: $message"
        set text ""
    }

    set reference_corner ""
    set reference_insertion {}
    foreach line [split $text "\n"] {
        if {[regexp {^layout \S+ corner (\S+) } $line -> found_corner]} {
            set reference_corner $found_corner
        } elseif {[string match "FIGURE port_insertion_*" $line]} {
            if {![regexp {^FIGURE port_insertion_([a-z]+)_([A-Z]+)_ps (\S+)$} $line -> group figure_corner value]
                || ![string is double -strict $value]} {
                lappend failures "port reference $reference has a line that cannot be read: $line"
            } elseif {$figure_corner ne $corner} {
                lappend failures "port reference $reference gives $group at $figure_corner, this check runs at $corner"
            } elseif {[dict exists $reference_insertion $group]} {
                lappend failures "port reference $reference gives $group twice"
            } else {
                dict set reference_insertion $group $value
            }
        }
    }
    if {$text ne "" && $reference_corner eq ""} {
        lappend failures "port reference $reference names no corner"
    } elseif {$reference_corner ne "" && $reference_corner ne $corner} {
        lappend failures "port reference $reference is at $reference_corner, this check runs at $corner"
    }

    puts "\nPORT REGISTERS AGAINST $reference ($corner, ps)"
    puts [format "%-8s %9s %9s %10s %9s" group mean reference difference tolerance]
    set groups [dict keys $port_groups]
    foreach group [dict keys $reference_insertion] {
        if {$group ni $groups} {
            lappend groups $group
        }
    }
    foreach group $groups {
        if {![dict exists $port_insertion $group]} {
            lappend failures "port insertion of $group is in the reference but not found here"
            continue
        }
        if {![dict exists $reference_insertion $group]} {
            lappend failures "port insertion of $group is missing from port reference $reference"
            continue
        }
        set mean [dict get $port_insertion $group]
        set expected [dict get $reference_insertion $group]
        set difference [expr {$mean - $expected}]
        puts [format "%-8s %9.1f %9.1f %+10.1f %9s" $group $mean $expected $difference $PORT_TOLERANCE_PS]
        if {abs($difference) > $PORT_TOLERANCE_PS} {
            lappend failures [format "port insertion of %s %.1f ps is %+.1f ps off the reference's %.1f ps,\
                over %s ps" $group $mean $difference $expected $PORT_TOLERANCE_PS]
        }
    }
}

# SKEW
# Skew of a pair is the launch register's arrival less the capture register's, both late,
# so it shows the tree itself without the derates' early and late split.
set worst_of_pair {}
dict for {clock_pair members} [structural_pairs [concat $data_clocks cfg_clk] 0] {
    lassign $clock_pair launch_clock capture_clock
    if {"cfg_clk" in $clock_pair && $launch_clock ne $capture_clock} {
        continue
    }
    set worst [list -1 0 {} {}]
    set register_pairs {}
    foreach member $members {
        lassign $member launch_pin capture_pin
        dict set register_pairs "$launch_pin $capture_pin" 1
        set skew [expr {[lindex [dict get $sinks $launch_pin] 1] - [lindex [dict get $sinks $capture_pin] 1]}]
        if {abs($skew) > [lindex $worst 0]} {
            set worst [list [expr {abs($skew)}] $skew $launch_pin $capture_pin]
        }
    }
    dict set worst_of_pair $clock_pair [concat [dict size $register_pairs] $worst]
}
if {[dict size $worst_of_pair] == 0} {
    lappend failures "no path joins two registers"
}

puts "\nSKEW BETWEEN REGISTERS JOINED BY A PATH ($corner, ps)"
puts [format "%-8s %-8s %8s %8s  %s" launch capture pairs skew "launch register -> capture register"]
foreach launch_clock [concat $data_clocks cfg_clk] {
    foreach capture_clock [concat $data_clocks cfg_clk] {
        if {![dict exists $worst_of_pair [list $launch_clock $capture_clock]]} {
            continue
        }
        lassign [dict get $worst_of_pair [list $launch_clock $capture_clock]] count magnitude skew launch_pin capture_pin
        puts [format "%-8s %-8s %8d %8.1f  %s -> %s" $launch_clock $capture_clock $count $skew \
            [get_full_name $launch_pin] [get_full_name $capture_pin]]
    }
}

# One figure for each clock and each pair of clocks, the worse of the two directions
foreach {first second} {sclk sclk hclk hclk qclk qclk cfg_clk cfg_clk sclk hclk sclk qclk hclk qclk} {
    set label [expr {$first eq $second ? $first : "${first}_$second"}]
    set worst -1
    foreach direction [list [list $first $second] [list $second $first]] {
        if {[dict exists $worst_of_pair $direction]} {
            set worst [expr {max($worst, [lindex [dict get $worst_of_pair $direction] 1])}]
        }
    }
    if {$worst < 0} {
        puts "no path joins registers of $first and $second"
        continue
    }
    puts [format "FIGURE skew_%s_%s_ps %.1f" $label $corner $worst]
    if {$first ne "cfg_clk" && $corner in $skew_corners && $worst > $skew_limit} {
        lappend failures [format "skew %s %.1f ps is over %s ps" $label $worst $skew_limit]
    }
}

# RESULT
puts ""
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL clock tree $corner: $failure"
    }
    exit 1
}
puts "PASS clock tree $corner"
