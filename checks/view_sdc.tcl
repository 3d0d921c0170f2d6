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
    if {[regexp {^(\[(WARNING|ERROR)|Warning|Error)} $line]} {
        fail "$sdc: $line"
    }
}

# Every kind of command of the source SDC must be in the written one.
proc command_kinds {file_name} {
    set channel [open $file_name]
    set kinds {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*((create|set)_\w+)} $line -> kind]} {
            dict set kinds $kind 1
        }
    }
    close $channel
    return [dict keys $kinds]
}
if {[info exists ::env(SOURCE)]} {
    set written [command_kinds $sdc]
    foreach kind [command_kinds $::env(SOURCE)] {
        if {$kind ni $written} {
            fail "$sdc: no $kind, which $::env(SOURCE) has"
        }
    }
}

# GAPS
# Inputs named in FREE_INPUTS may go without an input delay, and nothing else may be listed.
set free_inputs [expr {[info exists ::env(FREE_INPUTS)] ? $::env(FREE_INPUTS) : {}}]
tee -quiet -variable report {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
    -no_clock -unconstrained_endpoints -loops -generated_clocks}
puts $report
set warning ""
set named 0
set listed {}
foreach line [split "$report\n" \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && $warning ne ""} {
        incr named
        if {!([string match "*input ports missing set_input_delay*" $warning] && $name in $free_inputs)} {
            lappend listed $name
        }
        continue
    }
    if {$warning ne "" && ([llength $listed] || !$named)} {
        fail "check_setup: $warning [join [lrange $listed 0 19] { }][expr {[llength $listed] > 20 ? { ...} : {}}]"
    }
    set warning ""
    set named 0
    set listed {}
    if {[regexp {^(Warning|Error|\[WARNING|\[ERROR)} $line]} {
        set warning $line
    } elseif {[string trim $line] ne ""} {
        fail "check_setup: unread line '$line'"
    }
}

# SLACK
# With the block's own parasitics the worst slack of each clock must be the layout's
# report. The report comes from a session with both corners loaded, where a divided clock's
# latency mixes the corners, and on the 1.1 GHz grade that moved some figures by up to
# 4 ps against this session of one corner, so they must agree within a tolerance.
set slack_tolerance 5.0 ;# ps
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set scene $::env(MODE)_[string tolower $corner]
    set reported {}
    set channel [open $::env(SLACK_REPORT)]
    foreach line [lrange [split [read $channel] \n] 1 end] {
        if {[llength $line] == 4 && [lindex $line 0] eq $scene} {
            dict set reported [lindex $line 1] [lrange $line 2 3]
        }
    }
    close $channel
    if {![dict size $reported]} {
        fail "$::env(SLACK_REPORT) has no line of $scene"
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set figures {}
        foreach delay {max min} {
            set paths [find_timing_paths -path_group $name -path_delay $delay]
            lappend figures [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        }
        puts "FIGURE $sdc $corner $name: setup [lindex $figures 0] hold [lindex $figures 1]"
        if {![dict exists $reported $name]} {
            fail "$name is not in $::env(SLACK_REPORT) for $scene"
        } else {
            foreach figure $figures expected [dict get $reported $name] {
                if {$figure eq $expected} {
                    continue
                }
                if {![string is double -strict $figure] || ![string is double -strict $expected]
                    || abs($figure - $expected) > $slack_tolerance} {
                    fail "$name: setup and hold $figures, the layout's report $scene gives [dict get $reported $name]"
                    break
                }
            }
        }
        dict unset reported $name
    }
    if {[dict size $reported]} {
        fail "clocks of $scene missing from $sdc: [dict keys $reported]"
    }
}

if {$failures} {
    exit 1
}
puts "PASS $sdc $corner: read back without a message, nothing unconstrained[expr {[info exists ::env(SPEF)] ? ", the layout's slack" : ""}]"
