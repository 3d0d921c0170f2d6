# LIBRARIES
set corner_libraries {}
foreach corner [list $SETUP_CORNER $HOLD_CORNER] {
    set files [corner_cell_liberty_files $corner]
    foreach file $files {
        read_liberty $file
    }
    dict set corner_libraries $corner [concat $files $MACRO_LIB_FILES]
}
foreach file $MACRO_LIB_FILES {
    read_liberty $file
}

# MODES AND SCENES
foreach mode {func shift} {
    set_mode $mode
    dict for {corner files} $corner_libraries {
        define_scene ${mode}_[string tolower $corner] -mode $mode -liberty $files
    }
}
set_mode func
set setup_scene func_[string tolower $SETUP_CORNER]
set hold_scene func_[string tolower $HOLD_CORNER]

# Port budgets follow the tree once ::clock_tree_built is set, so a stage reads the
# constraints again after building it.
proc read_constraints {} {
    read_sdc -mode func $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
}

# PARASITICS
source $PLATFORM_DIR/setRC.tcl
foreach {layer resistance} $PDN_LAYER_RESISTANCE {
    set_layer_rc -layer $layer -resistance $resistance
}

# CLOCK AND SLACK SUMMARIES
# The timer gives the earliest early and the latest late arrival at the register and
# macro clock pins of a clock, derates included and without CRPR. Their difference bounds
# the skew between any two of these pins, and across two clocks the bound is taken over
# the pins of both.
proc clock_latency {clock scene} {
    tee -quiet -variable text [list report_clock_latency -clock $clock -scenes $scene]
    if {![regexp {([-\d.]+)\s+([-\d.]+) latency} $text -> early late]} {
        utl::error FLW 60 "No clock latency for $clock in $scene."
    }
    return [list $early $late]
}

proc write_clock_summary {file_name clocks crossings} {
    global setup_scene hold_scene
    set summary [open $file_name w]
    puts $summary [format "%-12s %12s %12s %12s %12s" clocks "earliest" "insertion" \
        "skew $setup_scene" "skew $hold_scene"]
    foreach group [concat [lmap clock $clocks {list $clock}] $crossings] {
        set skews {}
        foreach scene [list $setup_scene $hold_scene] {
            set early inf
            set late -inf
            foreach clock $group {
                lassign [clock_latency $clock $scene] clock_early clock_late
                set early [expr {min($early, $clock_early)}]
                set late [expr {max($late, $clock_late)}]
            }
            if {$scene eq $setup_scene} {
                set earliest $early
                set insertion $late
            }
            lappend skews [expr {$late - $early}]
        }
        puts $summary [format "%-12s %12.1f %12.1f %12.1f %12.1f" [join $group +] \
            $earliest $insertion {*}$skews]
    }
    close $summary
}

proc worst_slack {clock scene delay} {
    set paths [find_timing_paths -path_group $clock -scenes $scene -path_delay $delay]
    if {[llength $paths] == 0} {
        return none
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc write_slack_summary {file_name scenes} {
    set summary [open $file_name w]
    puts $summary [format "%-10s %-10s %10s %10s" scene clock setup hold]
    foreach scene $scenes {
        set_mode [lindex [split $scene _] 0]
        foreach clock [all_clocks] {
            set clock_name [get_name $clock]
            puts $summary [format "%-10s %-10s %10s %10s" $scene $clock_name \
                [worst_slack $clock_name $scene max] [worst_slack $clock_name $scene min]]
        }
    }
    set_mode func
    close $summary
}
