source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "4_place"}]

read_lef $TECH_LEF
foreach flavor {R L SL} {
    read_lef [cell_lef_file $flavor]
}
foreach lef $MACRO_LEF_FILES {
    read_lef $lef
}
read_def $build/$stage.def

set image [file normalize $build/reports/[string map {4_place placed} $stage].png]

# Display controls work only inside the GUI, which runs the view and closes again.
# The M8 and M9 mesh would hide the cells, so only the lower layers are drawn.
gui::show [subst -nocommands {
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M1 M2 M3 M4 M5} {
        gui::set_display_controls "Layers/\$layer" visible true
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -width 800 $image
}] false
