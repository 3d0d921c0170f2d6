source [file join [file dirname [info script]] .. flow settings.tcl]

set sdc $::env(SDC)
set corner $::env(CORNER)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# LIBRARIES AND NETLIST
# Cells before macros, since the first library sets the time unit.
foreach flavor {R L SL} {
    foreach file [cell_liberty_files $flavor $corner] {
        read_liberty $file
    }
}
foreach file $MACRO_LIB_FILES {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME

# CONSTRAINTS
# Every message of the read counts, because a pattern that matches nothing is only a warning.
if {[catch {tee -quiet -variable messages [list read_sdc $sdc]} error]} {
    fail "$sdc: $error"
    set messages ""
}
foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
        fail "$sdc: $line"
    }
}

# GAPS
# Inputs named in FREE_INPUTS may go without an input delay, and nothing else may be listed.
set free_inputs [expr {[info exists ::env(FREE_INPUTS)] ? $::env(FREE_INPUTS) : {}}]
tee -quiet -variable report {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
    -no_clock -unconstrained_endpoints -loops -generated_clocks}
puts $report
set warning ""
set listed {}
foreach line [split "$report\n" \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && $warning ne ""} {
        if {!([string match "*input ports missing set_input_delay*" $warning] && $name in $free_inputs)} {
            lappend listed $name
        }
        continue
    }
    if {$warning ne "" && [llength $listed]} {
        fail "check_setup: $warning [join [lrange $listed 0 19] { }][expr {[llength $listed] > 20 ? { ...} : {}}]"
    }
    set warning ""
    set listed {}
    if {[regexp {^(Warning|Error|\[WARNING|\[ERROR)} $line]} {
        set warning $line
    } elseif {[string trim $line] ne ""} {
        fail "check_setup: unread line '$line'"
    }
}

# SLACK
# With the block's own parasitics the figures can be set beside the layout's reports.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    foreach clock [all_clocks] {
        set figures {}
        foreach delay {max min} {
            set paths [find_timing_paths -path_group [get_name $clock] -path_delay $delay]
            lappend figures [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        }
        puts "FIGURE $sdc $corner [get_name $clock]: setup [lindex $figures 0] hold [lindex $figures 1]"
    }
}

if {$failures} {
    exit 1
}
puts "PASS $sdc $corner: read back without a message, nothing unconstrained"
