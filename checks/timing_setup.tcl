source [file join [file dirname [info script]] read_layout.tcl]

set corner $::env(CORNER)

# LIBRARIES
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavor]} {
        dict set flavors $flavor 1
    }
}
# The kit has two SIMPLE_RVT_FF files with the same cells, so only the first file of each
# kind is read.
foreach flavor [dict keys $flavors] {
    set kinds {}
    foreach lib [cell_liberty_files $flavor $corner] {
        regexp {asap7sc7p5t_(\w+?)_nldm} [file tail $lib] -> kind
        if {$kind ni $kinds} {
            lappend kinds $kind
            read_liberty $lib
        }
    }
}
foreach lib $MACRO_LIB_FILES {
    read_liberty $lib
}

# CONSTRAINTS
# The clocks are propagated on every layout, on a placed one too, where the wires stay
# ideal. CLOCKS=ideal times a placement before its tree with ideal clocks instead.
set ::clock_tree_built [expr {![info exists ::env(CLOCKS)] || $::env(CLOCKS) ne "ideal"}]
read_sdc $::env(SDC)

# The constraints run at the top level, so the names of this script are set after them.
set data_clocks {sclk hclk qclk}

# PARASITICS
switch $::env(PARASITICS) {
    ideal {}
    placement {
        source $PLATFORM_DIR/setRC.tcl
        if {[info exists CLOCK_WIRE_LAYER]} {
            set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
        }
        estimate_parasitics -placement
    }
    default {
        read_spef $::env(PARASITICS)
    }
}
puts "layout $layout corner $corner parasitics $::env(PARASITICS)"

# REGISTER CLOCK PINS
# A register is any cell with a clock pin that is not a clock gate, the SRAMs included.
# Both maps are keyed by pin object and hold the clocks that reach the pin. A register's
# entry also holds its late rising arrival.
set sinks {}
set gate_clock_pins {}
foreach pin [get_pins -hierarchical * -filter is_clock] {
    set cell [get_property [get_property $pin instance] liberty_cell]
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[get_property $cell is_clock_gate]} {
        dict set gate_clock_pins $pin [list $clocks {}]
    } else {
        dict set sinks $pin [list $clocks [get_property $pin arrival_max_rise]]
    }
}

# Inputs checked against a clock pin: data, scan and asynchronous pins, and a gate's enable.
proc checked_inputs {clock_pin} {
    set inputs {}
    foreach edge [get_timing_edges -from $clock_pin] {
        set pin [get_property $edge to_pin]
        if {$pin ne $clock_pin && [get_property $pin direction] eq "input"} {
            dict set inputs $pin 1
        }
    }
    return [dict keys $inputs]
}

# Register pairs joined by a path, listed under their clocks {launch capture}, each as
# {launch clock pin, capture clock pin, endpoint}. Gate enables count only with_gates.
proc structural_pairs {clocks with_gates} {
    global sinks gate_clock_pins
    set pairs {}
    set capture_maps [list $sinks]
    if {$with_gates} {
        lappend capture_maps $gate_clock_pins
    }
    foreach capture_map $capture_maps {
        dict for {clock_pin entry} $capture_map {
            set capture_clocks [lindex $entry 0]
            if {[llength $capture_clocks] != 1 || $capture_clocks ni $clocks} {
                continue
            }
            foreach endpoint [checked_inputs $clock_pin] {
                foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
                    if {![dict exists $sinks $start]} {
                        continue
                    }
                    foreach launch_clock [lindex [dict get $sinks $start] 0] {
                        if {$launch_clock in $clocks} {
                            dict lappend pairs [list $launch_clock $capture_clocks] \
                                [list $start $clock_pin $endpoint]
                        }
                    }
                }
            }
        }
    }
    return $pairs
}
