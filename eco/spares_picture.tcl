source [file join [file dirname [info script]] .. flow settings.tcl]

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

# Centre of each group
set groups {}
set spare_count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(g\d+)_} [$inst getName] -> group]} {
        continue
    }
    incr spare_count
    lassign [$inst getLocation] x y
    dict lappend groups $group [list $x $y]
}
puts "spare cells $spare_count in [dict size $groups] groups"

# PICTURE
# Each group is a red dot with its name over the standard cells in grey, with routing,
# supplies and fill hidden. The dots are drawn larger than a group, or they would not show.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc draw {} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/*" visible false
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    dict for {group points} $::groups {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $::dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $::dbu}]
        add_label -position [list $x $y] -anchor "center" -color red -size 14 "\u25cf"
        add_label -position [list [expr {$x + 1.5}] $y] -anchor "left center" -color yellow -size 8 $group
    }
    add_label -position [list 2 [expr {$::die_height + 3.0}]] -anchor "left center" -color white -size 10 \
        "red: [dict size $::groups] spare groups, $::spare_count cells"
    save_image -area [list -2 -2 [expr {$::die_width + 2.0}] [expr {$::die_height + 6.0}]] \
        -width 640 $::env(PICTURE_FILE)
}
gui::show draw false
