source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach flavor {R L SL} {
    read_lef [cell_lef_file $flavor]
}
foreach lef $MACRO_LEF_FILES {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNITS
# Unit, highlight group, the group's colour in the viewer, and the register names of
# the unit, first match wins. The colours were read off a picture of the viewer's groups.
set units {
    "input stage"        8  #d88c00 {u_samples.u_input.*}
    "window"             10 #b6f200 {u_samples.u_window.*}
    "phase distribution" 12 #f7bac6 {u_samples.u_distribution.*}
    "clock and reset"    13 #844111 {u_clock.* u_run.* *.u_run_gate.*}
    "interpolators"      1  #f2f200 {u_samples.*}
    "phase detector"     6  #800880 {u_records.u_detector.* u_records.u_votes.*}
    "loop"               4  #f70000 {u_loop.*}
    "packer"             2  #05fafa {u_records.u_packer.*}
    "record crossing"    3  #f809f8 {u_records.u_crossing.*}
    "delay line"         0  #00f100 {u_records.u_delay.*}
    "output stage"       15 #3dd5c7 {u_records.u_output.*}
    "register block"     7  #0000f1 {u_registers.* u_table_access.*}
}

proc unit_of_name {name} {
    foreach {unit group color patterns} $::units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return ""
}

# Synthesis flattened the design, so only registers keep their RTL names. Every other
# cell takes the unit that most of its loads belong to, else that of its drivers. The
# clock tree is left out, since it would take the unit of the registers that it clocks.
set unit {}
set open {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set name [$inst getName]
    set found [unit_of_name $name]
    if {$found ne ""} {
        dict set unit $inst $found
    } elseif {![string match clkbuf_* $name]} {
        lappend open $inst
    }
}

proc neighbour_units {inst direction} {
    set counts {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getIoType] ne $direction} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [dict exists $::unit $other_inst]} {
                dict incr counts [dict get $::unit $other_inst]
            }
        }
    }
    return $counts
}

foreach direction {OUTPUT INPUT} {
    for {set pass 0} {$pass < 50 && [llength $open]} {incr pass} {
        set still_open {}
        set taken {}
        foreach inst $open {
            set counts [neighbour_units $inst $direction]
            if {[dict size $counts]} {
                dict set taken $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
            } else {
                lappend still_open $inst
            }
        }
        if {![dict size $taken]} {
            break
        }
        set unit [dict merge $unit $taken]
        set open $still_open
    }
}

# COUNTS
set counts {}
foreach {name group color patterns} $units {
    dict set counts $name 0
}
dict for {inst name} $unit {
    dict incr counts $name
}
dict for {name count} $counts {
    puts [format "%-20s %6d cells" $name $count]
}
puts [format "%-20s %6d cells" "no unit" [llength $open]]

# MARKS
# With PICTURE_MARKS set, each SLVT cell gets a white dot over its unit's colour, and each
# spare group a red dot at the centre of its cells.
set marks [expr {[info exists ::env(PICTURE_MARKS)] && $::env(PICTURE_MARKS)}]
set slvt {}
set spare_groups {}
set spare_count 0
if {$marks} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        if {[string match *_SL [$master getName]]} {
            dict set slvt $inst 1
        }
        if {[regexp {^spare_(g\d+)_} [$inst getName] -> group]} {
            incr spare_count
            dict lappend spare_groups $group [$inst getLocation]
        }
    }
    puts [format "%-20s %6d cells" "SLVT" [dict size $slvt]]
    puts "spare cells $spare_count in [dict size $spare_groups] groups"
}

# PICTURE
# Routing, supplies, fill and taps are hidden. The view runs past the east edge of the
# die to leave room for the legend.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set legend_x [expr {$die_width + 3.0}]
set legend_step [expr {$die_height / ($marks ? 17.0 : 15.0)}]
set slvt_color #ffffff

proc draw {} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/*" visible false
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    set groups {}
    foreach {name group color patterns} $::units {
        dict set groups $name $group
    }
    dict for {inst name} $::unit {
        gui::highlight_inst [$inst getName] [dict get $groups $name]
    }
    dict for {inst flag} $::slvt {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        add_label -position [list $x $y] -anchor "center" -color $::slvt_color -size 5 "\u25aa"
    }
    dict for {group points} $::spare_groups {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $::dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $::dbu}]
        add_label -position [list $x $y] -anchor "center" -color red -size 12 "\u25cf"
    }

    set y [expr {$::die_height - $::legend_step}]
    foreach {name group color patterns} $::units {
        add_label -position [list $::legend_x $y] -anchor "left center" -color $color -size 10 "\u2588\u2588"
        add_label -position [list [expr {$::legend_x + 7.0}] $y] -anchor "left center" -color white -size 10 $name
        set y [expr {$y - $::legend_step}]
    }
    add_label -position [list $::legend_x $y] -anchor "left center" -color white -size 10 "hatched: SRAMs"
    set y [expr {$y - $::legend_step}]
    add_label -position [list $::legend_x $y] -anchor "left center" -color white -size 10 "grey: clock tree"
    if {$::marks} {
        set y [expr {$y - $::legend_step}]
        add_label -position [list $::legend_x $y] -anchor "left center" -color $::slvt_color -size 10 "\u2588\u2588"
        add_label -position [list [expr {$::legend_x + 7.0}] $y] -anchor "left center" -color white -size 10 \
            "SLVT, [dict size $::slvt] cells"
        set y [expr {$y - $::legend_step}]
        add_label -position [list $::legend_x $y] -anchor "left center" -color red -size 10 "\u25cf"
        add_label -position [list [expr {$::legend_x + 7.0}] $y] -anchor "left center" -color white -size 10 \
            "[dict size $::spare_groups] spare groups"
    }

    save_image -area [list -2 -2 [expr {$::die_width + 52.0}] [expr {$::die_height + 2}]] \
        -width 640 $::env(PICTURE_FILE)
}
gui::show draw false
