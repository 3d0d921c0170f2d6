source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
file mkdir $build/reports
set_thread_count $::env(THREADS)

# LIBRARIES
set netlist_file [open $::env(NETLIST)]
set netlist_text [read $netlist_file]
close $netlist_file
set flavors [lsort -unique [regexp -all -inline {_ASAP7_75t_(?:SL|L|R)\M} $netlist_text]]
set flavors [lmap suffix $flavors {string range $suffix 11 end}]
if {$SLVT_CONES} {
    set flavors [lsort -unique [concat $flavors SL]]
}
unset netlist_text

read_lef $TECH_LEF
foreach flavor $flavors {
    read_lef [cell_lef_file $flavor]
}
foreach lef $MACRO_LEF_FILES {
    read_lef $lef
}
foreach flavor $flavors {
    foreach lib [cell_liberty_files $flavor $SETUP_CORNER] {
        read_liberty $lib
    }
}
foreach lib $MACRO_LIB_FILES {
    read_liberty $lib
}

read_verilog $::env(NETLIST)
link_design $DESIGN_NAME

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# MACROS BY QUERY
set tables {}
set banks {}
set jitter_tables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $TABLE_MASTER} {
        regexp {u_interp_(\d+)} $name -> index
        dict set tables $index $inst
    } elseif {$master eq "fakeregfile_128x64"} {
        regexp {u_bank_(\d+)} $name -> index
        dict set banks $index $inst
    } elseif {$master eq "fakeram7_256x32"} {
        lappend jitter_tables $inst
    }
}
if {[dict size $tables] != 8 || [dict size $banks] != 8 || [llength $jitter_tables] != 1} {
    utl::error FLW 1 "Expected 8 coefficient tables, 8 delay banks and 1 jitter table,\
        found [dict size $tables], [dict size $banks] and [llength $jitter_tables]."
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [$db getLibs] {
    set site [$lib findSite $PLACE_SITE]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

lassign $DIE_AREA die_x0 die_y0 die_x1 die_y1
lassign $CORE_AREA core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_xc [expr {($core_x0 + $core_x1) / 2.0}]
set core_yc [expr {($core_y0 + $core_y1) / 2.0}]

# The floorplan would snap a core of part rows or sites, and every macro position
# below is measured from its edges.
foreach {size step what} [list $core_width $site_width sites $core_height $row_height rows] {
    set count [expr {$size / $step}]
    if {abs($count - round($count)) > 1e-6} {
        utl::error FLW 4 "The core is [format %.3f $count] $what across, not a whole number."
    }
}

# MACRO FIT
# The south edge holds the longest line of macros: the table row, the jitter table, the
# delay line and the output strip.
lassign [macro_size [dict get $tables 0]] table_width table_height
lassign [macro_size [dict get $banks 0]] bank_width bank_height
lassign [macro_size [lindex $jitter_tables 0]] jitter_width jitter_height
set pair_width [expr {2 * $table_width + $TABLE_CHANNEL}]
set table_row_width [expr {2 * $pair_width}]
set delay_width [expr {4 * $bank_width + 2 * $DELAY_PIN_CHANNEL + $DELAY_LOGIC_CHANNEL}]
set delay_height [expr {2 * $bank_height + $DELAY_SPINE}]
set south_width [expr {$table_row_width + $JITTER_GAP + $jitter_width + $delay_width + $OUTPUT_STRIP}]

# At the core centre the jitter table splits the south edge, and each part must fit.
set jitter_x [expr {$core_x0 + $table_row_width + $JITTER_GAP}]
if {$JITTER_AT_CENTRE} {
    set jitter_x [expr {$core_xc - $jitter_width / 2.0}]
    set west_room [expr {$jitter_x - $JITTER_GAP - $core_x0}]
    set east_room [expr {$core_x1 - $jitter_x - $jitter_width}]
    if {$table_row_width > $west_room || $delay_width + $OUTPUT_STRIP > $east_room} {
        utl::error FLW 16 "West of the centred jitter table [format %.2f $west_room] um hold the\
            [format %.2f $table_row_width] um table row, and east of it [format %.2f $east_room] um\
            hold the [format %.2f [expr {$delay_width + $OUTPUT_STRIP}]] um delay line and output strip."
    }
}

if {!$JITTER_AT_CENTRE && $south_width > $core_width} {
    utl::error FLW 2 "The south edge needs [format %.2f $south_width] um (table row\
        [format %.2f $table_row_width], jitter gap $JITTER_GAP, jitter table $jitter_width,\
        delay line [format %.2f $delay_width], output strip $OUTPUT_STRIP), but the core\
        is [format %.2f $core_width] um wide."
}
if {$delay_height > $core_height} {
    utl::error FLW 3 "The delay line is [format %.2f $delay_height] um high, but the core\
        is [format %.2f $core_height] um high."
}

initialize_floorplan -site $PLACE_SITE -die_area $DIE_AREA -core_area $CORE_AREA
source $PLATFORM_DIR/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# All three macros have their signal pins on M4, a whole number of track pitches apart,
# so a macro is on track when its first pin is. place_on_track moves the origin up or
# down to the nearest such position.
set tech [$db getTech]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_origin [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_origin}]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]

# Gap between the right edge of a master's M4 signal pins and the left ends of its M4
# supply bars, in the master's own frame
proc m4_pin_gap {master} {
    set pin_edge 0
    set bar_edge [$master getWidth]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} {
                    continue
                }
                if {[$mterm getSigType] in {POWER GROUND}} {
                    set bar_edge [expr {min($bar_edge, [$box xMin])}]
                } else {
                    set pin_edge [expr {max($pin_edge, [$box xMax])}]
                }
            }
        }
    }
    return [list $pin_edge $bar_edge]
}

# Where no M5 track passes between a macro's M4 signal pins and the ends of its M4 supply
# bars, the router drops its vias onto the pins next to the bars and never converges
# (1,369 markers along two columns of delay banks). Such a macro moves in x by at most
# half an M5 pitch, so that a track runs through the middle of that gap.
proc place_on_track {inst x y orientation direction} {
    global dbu track_origin track_pitch m5_origin m5_pitch
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set pin_y [[$mterm getBBox] yCenter]
            break
        }
    }
    if {$orientation in {MX R180}} {
        set pin_y [expr {[$master getHeight] - $pin_y}]
    }
    set y_dbu [expr {round($y * $dbu)}]
    set miss [expr {($y_dbu + $pin_y - $track_origin) % $track_pitch}]
    if {$miss != 0} {
        incr y_dbu [expr {$direction > 0 ? $track_pitch - $miss : -$miss}]
    }

    lassign [m4_pin_gap $master] pin_edge bar_edge
    set x_dbu [expr {round($x * $dbu)}]
    if {$orientation in {MY R180}} {
        set gap_x0 [expr {$x_dbu + [$master getWidth] - $bar_edge}]
    } else {
        set gap_x0 [expr {$x_dbu + $pin_edge}]
    }
    set gap_width [expr {$bar_edge - $pin_edge}]
    set first_track [expr {$gap_x0 + $m5_pitch - ($gap_x0 - $m5_origin) % $m5_pitch}]
    if {$first_track >= $gap_x0 + $gap_width} {
        set miss [expr {($gap_x0 + $gap_width / 2 - $m5_origin) % $m5_pitch}]
        set shift [expr {$miss <= $m5_pitch / 2 ? -$miss : $m5_pitch - $miss}]
        incr x_dbu $shift
        utl::info FLW 7 "[$inst getName] moves [expr {double($shift) / $dbu}] um in x for pin access."
    }

    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list [expr {$x_dbu / double($dbu)}] [expr {$y_dbu / double($dbu)}]]
}

# Coefficient tables: tables 0-3 run west to east in the north row and 4-7 in the south
# row. The first table of a pair is mirrored so that both pin edges face the channel.
# Beside a centred jitter table each pair stands in the middle of its half of the west
# part, so that its interpolators have the room around the channel's mouth.
set pair_x [list $core_x0 [expr {$core_x0 + $pair_width}]]
if {$JITTER_AT_CENTRE} {
    set share [expr {$west_room / 2.0}]
    set pair_x {}
    foreach pair {0 1} {
        set x [expr {$core_x0 + ($pair + 0.5) * $share - $pair_width / 2.0}]
        lappend pair_x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    }
}
dict for {index inst} $tables {
    set slot [expr {$index % 4}]
    set x [lindex $pair_x [expr {$slot / 2}]]
    if {$slot % 2} {
        set x [expr {$x + $table_width + $TABLE_CHANNEL}]
        set orientation R0
    } else {
        set orientation MY
    }
    if {$index < 4} {
        place_on_track $inst $x [expr {$core_y1 - $table_height}] $orientation -1
    } else {
        place_on_track $inst $x $core_y0 $orientation 1
    }
}

# Jitter table: flush south just east of the table row, or at the core centre, with its
# pins west towards the loop
set jitter_table [lindex $jitter_tables 0]
place_on_track $jitter_table $jitter_x $core_y0 R0 1

# Delay line: bank = 4 * row + column, row 0 north of the spine. Columns 0-1 and 2-3
# face each other across a pin channel, and the logic channel lies between the pairs.
# The north row stands upright and the south row is flipped, so that the read data pins
# of both rows face the spine, where the mux between the rows sits.
set column_x3 [expr {$core_x1 - $OUTPUT_STRIP - $bank_width}]
set column_x2 [expr {$column_x3 - $DELAY_PIN_CHANNEL - $bank_width}]
set column_x1 [expr {$column_x2 - $DELAY_LOGIC_CHANNEL - $bank_width}]
set column_x0 [expr {$column_x1 - $DELAY_PIN_CHANNEL - $bank_width}]
set column_x [list $column_x0 $column_x1 $column_x2 $column_x3]
set row_y [list [expr {$core_yc + $DELAY_SPINE / 2.0}] \
    [expr {$core_yc - $DELAY_SPINE / 2.0 - $bank_height}]]
set bank_orientation {{MY R0 MY R0} {R180 MX R180 MX}}
dict for {index inst} $banks {
    set row [expr {$index / 4}]
    set column [expr {$index % 4}]
    place_on_track $inst [lindex $column_x $column] [lindex $row_y $row] \
        [lindex $bank_orientation $row $column] [expr {$row == 0 ? 1 : -1}]
}

# PINS
if {[info exists ::env(PIN_SOURCE_DEF)] && $::env(PIN_SOURCE_DEF) ne ""} {
    # The 1.1 GHz grade takes each signal pin's layer, shape, place and status from
    # release 1.2's DEF, because the chip top keeps them.
    set pin_text [read [set channel [open $::env(PIN_SOURCE_DEF)]]]
    close $channel
    regexp {\nPINS \d+ ;(.*?)\nEND PINS} $pin_text -> pin_section
    set copied 0
    foreach entry [regexp -all -inline {\- \S+ \+ NET[^;]*;} $pin_section] {
        if {[regexp {SPECIAL} $entry]} {
            continue
        }
        if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
                $entry -> name layer x0 y0 x1 y1 status x y]} {
            utl::error FLW 14 "Pin entry not understood: $entry"
        }
        set name [string map {\\ {}} $name]
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]] \
            -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
        foreach bpin [[$block findBTerm $name] getBPins] {
            $bpin setPlacementStatus [string map {FIXED FIRM} $status]
        }
        incr copied
    }
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$copied != $signal_pins} {
        utl::error FLW 15 "$copied pins copied from $::env(PIN_SOURCE_DEF), not every signal pin."
    }
} elseif {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
    # The derivative keeps release 1.0's pin sides and order. Each pin moves with its edge
    # and keeps its distance from the middle of that edge, in whole tracks of its layer.
    set table [open $::env(PIN_TABLE)]
    set rows [lsearch -all -inline -not -regexp [split [read $table] "\n"] {^#|^$}]
    close $table
    lassign [lindex $rows 0] - source_width source_height
    set grow_x [expr {round(($die_x1 - $die_x0 - $source_width) * $dbu)}]
    set grow_y [expr {round(($die_y1 - $die_y0 - $source_height) * $dbu)}]
    set shift_x [expr {round($grow_x / 2.0 / $m5_pitch) * $m5_pitch}]
    set shift_y [expr {round($grow_y / 2.0 / $track_pitch) * $track_pitch}]
    foreach row [lrange $rows 1 end] {
        lassign $row name edge layer x y width height status
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        switch $edge {
            west  { incr y $shift_y }
            east  { incr x $grow_x; incr y $shift_y }
            south { incr x $shift_x }
            north { incr x $shift_x; incr y $grow_y }
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -pin_size [list $width $height]
        foreach bpin [[$block findBTerm $name] getBPins] {
            $bpin setPlacementStatus [string map {FIXED FIRM} $status]
        }
    }
    if {[llength $rows] - 1 != [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]} {
        utl::error FLW 17 "[expr {[llength $rows] - 1}] pins in $::env(PIN_TABLE), not every signal pin."
    }
} else {
    proc port_names {patterns} {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend names $name
                    break
                }
            }
        }
        return $names
    }

    # sclk sits exactly mid-way up the west edge, at the root of the trunk.
    place_pin -pin_name sclk -layer $IO_PLACER_H -location [list 0 $core_yc] -force_to_die_boundary

    set west_y0 [expr {$core_yc - $WEST_PIN_SPAN / 2.0}]
    set west_y1 [expr {$core_yc + $WEST_PIN_SPAN / 2.0}]
    set_io_pin_constraint -pin_names [port_names {rst_n div_sync smp_valid smp_data*}] \
        -region left:$west_y0-$west_y1

    set_io_pin_constraint -pin_names [port_names {rec_*}] \
        -region right:[expr {$core_y0 + $PIN_CORNER_AVOIDANCE}]-[expr {$core_y1 - $PIN_CORNER_AVOIDANCE}]

    set_io_pin_constraint -pin_names [port_names {cfg_*}] \
        -region top:[expr {$core_xc + $jitter_width}]-[expr {$core_x1 - $PIN_CORNER_AVOIDANCE}]

    set scan_ports {scan_mode scan_en}
    for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
        lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set_io_pin_constraint -pin_names [port_names {scan_*}] \
        -region bottom:[expr {$jitter_x + $jitter_width + $MACRO_ROWS_HALO_X}]-[expr {$core_x1 - $PIN_CORNER_AVOIDANCE}]
    set_io_pin_constraint -group -order -pin_names $scan_ports

    place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance $PIN_CORNER_AVOIDANCE
}

# TAPS
# The tap cell is also the end cap, so each row piece in a channel or strip beside a
# macro has a tap at both ends, however short it is.
set tap_master TAPCELL_ASAP7_75t_[lindex $flavors 0]
tapcell -distance $TAPCELL_DISTANCE \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $MACRO_ROWS_HALO_X \
    -halo_width_y $MACRO_ROWS_HALO_Y

# Short rows beside macros can come out of tap insertion with no tap, so each row is
# checked.
set taps_of_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lassign [$inst getLocation] x y
        dict lappend taps_of_row $y $x
    }
}
set short_rows 0
set untapped_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box getDX] < 14 * $dbu} {
        incr short_rows
    }
    set tapped 0
    if {[dict exists $taps_of_row [$box yMin]]} {
        foreach x [dict get $taps_of_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        lappend untapped_rows [$row getName]
    }
}
if {[llength $untapped_rows] > 0} {
    utl::error FLW 6 "[llength $untapped_rows] rows have no tap, such as [lindex $untapped_rows 0]."
}

# REPORT
proc macro_box {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
lassign [macro_box $jitter_table] jitter_x0 - jitter_x1
lassign [macro_box [dict get $banks 0]] - spine_y1
lassign [macro_box [dict get $banks 4]] bank_x0 - - spine_y0

set report [open $build/reports/floorplan.txt w]
puts $report "cell flavors        [join $flavors { }]"
puts $report "scan flops          $scan_swapped"
puts $report "cell area           [format %.1f $cell_area] um2"
puts $report "macro area          [format %.1f $macro_area] um2"
puts $report "core                [format {%.3f x %.3f} $core_width $core_height] um, fixed"
puts $report "die                 [format {%.3f x %.3f} [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]] um, fixed"
puts $report "utilization         [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %"
puts $report "south edge          [format {%.2f of %.2f} $south_width $core_width] um"
puts $report "jitter table        [format {%+.2f} [expr {($jitter_x0 + $jitter_x1) / 2.0 - $core_xc}]] um from the centre line"
puts $report "west of delay line  [format %.2f [expr {$bank_x0 - $jitter_x1}]] um"
puts $report "spine               [format %.3f [expr {$spine_y1 - $spine_y0}]] um"
puts $report "rows                [llength [$block getRows]], $short_rows under 14 um, all tapped"
close $report
report_design_area

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
