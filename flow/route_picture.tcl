source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach flavor {R L SL} {
    read_lef [cell_lef_file $flavor]
}
foreach lef $MACRO_LEF_FILES {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display controls work only inside the GUI, which runs the view and closes again.
# The M8 and M9 mesh and the supply nets would hide the signal wires.
gui::show [subst -nocommands {
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        gui::set_display_controls "Layers/\$layer" visible true
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -width 800 $::env(PICTURE_FILE)
}] false
