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

set new_cells {}
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]]} {
        lappend new_cells [$inst getName]
    }
}
puts "new cells [llength $new_cells]"

# PICTURE
# The new cells in red over the standard cells in grey, with routing, supplies and fill
# hidden. The new cells are drawn larger than they are, or they would not show.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc draw {} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/*" visible false
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name $::new_cells {
        set inst [[ord::get_db_block] findInst $name]
        lassign [$inst getLocation] x y
        set x [expr {$x / double($::dbu)}]
        set y [expr {$y / double($::dbu)}]
        add_label -position [list $x $y] -anchor "center" -color red -size 14 "\u25cf"
    }
    add_label -position [list 2 [expr {$::die_height + 3.0}]] -anchor "left center" -color white -size 10 \
        "red: [llength $::new_cells] cells of ECO 1"
    save_image -area [list -2 -2 [expr {$::die_width + 2.0}] [expr {$::die_height + 6.0}]] \
        -width 640 $::env(PICTURE_FILE)
}
gui::show draw false
