source [file join [file dirname [info script]] .. flow settings.tcl]

# LAYOUT
set layout $::env(LAYOUT)
if {![file exists $layout]} {
    error "layout $layout is missing"
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $TECH_LEF
    foreach flavor {R L SL} {
        read_lef [cell_lef_file $flavor]
    }
    foreach lef $MACRO_LEF_FILES {
        read_lef $lef
    }
    read_def $layout
}
