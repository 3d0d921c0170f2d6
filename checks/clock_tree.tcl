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
