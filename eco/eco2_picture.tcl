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

# USED TIES AND CHANGED NETS
# Each row of the used list names a tie cell and the pin that its net now holds
set used_rows {}
set file [open $::env(PICTURE_USED)]
foreach line [split [read $file] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend used_rows [lrange $line 0 2]
    }
}
close $file
set changed_nets {}
set file [open $::env(PICTURE_NETS)]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "net"} {
        lappend changed_nets [lindex $line 1]
    }
}
close $file
puts "used tie pins [llength $used_rows]"
puts "changed nets [llength $changed_nets]"

proc place_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 130 "No instance $name in the picture's layout."
    }
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# PICTURE
# The changed nets drawn over the cells, the used tie cells in yellow and the pins that
# they now hold in red. The marks are larger than the cells, or they would not show.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc draw {} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/*" visible false
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach net $::changed_nets {
        select -type Net -name $net -highlight 0
    }
    foreach row $::used_rows {
        lassign $row tie net pin
        add_label -position [place_of $tie] -anchor "center" -color yellow -size 14 "\u25cf"
        add_label -position [place_of [lindex [split $pin /] 0]] -anchor "center" -color red -size 14 "\u25cf"
    }
    add_label -position [list 2 [expr {$::die_height + 3.0}]] -anchor "left center" -color white -size 10 \
        "ECO 2: [llength $::changed_nets] nets (highlighted), tie cells in yellow, reconnected pins in red"
    save_image -area [list -2 -2 [expr {$::die_width + 2.0}] [expr {$::die_height + 6.0}]] \
        -width 640 $::env(PICTURE_FILE)
}
gui::show draw false
