source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views
set_thread_count $::env(THREADS)

read_db $build/6_final.odb

# ONE CORNER
# Each corner's timing view is written in a session of its own. With both corners
# loaded, the fast view took the slow clock-to-output and hid hold misses at the top.
foreach file [concat [corner_cell_liberty_files $corner] $MACRO_LIB_FILES] {
    read_liberty $file
}

# The view SDC leaves out set_driving_cell, because the model would count the port
# driver into every arc and the top adds its own.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $build/6_final.spef

set cell [[ord::get_db_block] getName]
set corner_name [string tolower $corner]
write_timing_model -library_name ${cell}_$corner_name $views/${cell}_$corner_name.lib

if {$corner eq $SETUP_CORNER} {
    write_abstract_lef -bloat_occupied_layers $views/$cell.lef
}
