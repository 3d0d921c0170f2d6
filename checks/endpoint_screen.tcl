source [file join [file dirname [info script]] timing_setup.tcl]

# WORST SETUP PATH OF EVERY ENDPOINT
# Each line holds the endpoint, its launch and capture clocks, the slack and the path's
# own budget, the time from launch to the required edge. A path under a maximum delay
# takes that bound as its budget.
set screen [open $::env(SCREEN) w]
puts $screen "# endpoint launch capture slack_ps budget_ps, $layout at $corner, parasitics $::env(PARASITICS)"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set launch [expr {[$path_end data_arrival_time] - [[$path_end path] arrival]}]
    set budget [expr {([$path_end is_path_delay] ? [$path_end data_required_time] + [$path_end margin] \
        : [$path_end target_clk_time]) - $launch}]
    set start_clock [$path_end startpoint_clock]
    set end_clock [$path_end endpoint_clock]
    puts $screen [format "%s %s %s %.1f %.1f" [get_full_name [$path_end endpoint]] \
        [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] \
        [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}] \
        [expr {[$path_end slack] * 1e12}] [expr {$budget * 1e12}]]
    incr count
}
close $screen
if {$count == 0} {
    error "no timed endpoint in $layout"
}
puts "$count endpoints written to $::env(SCREEN)"
