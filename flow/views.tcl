source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
set part $::env(VIEW_PART)
file mkdir $views
set_thread_count $::env(THREADS)

if {$part eq "database"} {
    # OPENROAD DATABASE
    # OpenROAD refuses the flow's database for its newer schema, so a top that works in
    # OpenROAD gets a database read from the final DEF as well.
    read_lef $TECH_LEF
    foreach flavor {R L SL} {
        read_lef [cell_lef_file $flavor]
    }
    foreach lef $MACRO_LEF_FILES {
        read_lef $lef
    }
    read_def $build/6_final.def
    write_db $views/${DESIGN_NAME}_openroad.odb
    exit
}

read_db $build/6_final.odb
set block [ord::get_db_block]
set cell [$block getName]

if {$part eq "constraints"} {
    # CONSTRAINTS
    # Both corners are loaded as in the layout stages, so the port budgets take the
    # reference pins that the layout was closed against.
    source [file join [file dirname [info script]] scenes.tcl]
    set ::clock_tree_built 1
    read_constraints

    # The driving cell is written with the name of the slow corner's library, which no
    # other corner has, so the name is dropped and any library of the session serves.
    foreach mode {func shift} {
        set file_name $views/${cell}_$mode.sdc
        write_sdc -mode $mode -digits 6 $file_name
        set channel [open $file_name]
        set text [read $channel]
        close $channel
        regsub -all {(set_driving_cell) -library \S+} $text {\1} text
        set channel [open $file_name w]
        puts -nonewline $channel $text
        close $channel
    }
} else {
    # ONE CORNER
    # Each corner's timing view is written in a session of its own. With both corners
    # loaded, the fast view took the slow clock-to-output and hid hold misses at the top.
    foreach file [concat [corner_cell_liberty_files $part] $MACRO_LIB_FILES] {
        read_liberty $file
    }

    # The view SDC leaves out set_driving_cell, because the model would count the port
    # driver into every arc and the top adds its own.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_spef $build/6_final.spef

    set corner_name [string tolower $part]
    write_timing_model -library_name ${cell}_$corner_name $views/${cell}_$corner_name.lib

    if {$part eq $SETUP_CORNER} {
        # ABSTRACT
        # The grid has pins on M9 only. The M8 straps become pins too, so that a top can
        # join either layer. The database is not written back.
        foreach name {VDD VSS} {
            set bterm [$block findBTerm $name]
            foreach swire [[$block findNet $name] getSWires] {
                foreach wire [$swire getWires] {
                    set layer [$wire getTechLayer]
                    if {[$wire isVia] || [$layer getName] ne "M8"} {
                        continue
                    }
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
                    $pin setPlacementStatus FIRM
                }
            }
        }

        # Every occupied layer is blocked over the whole die, M8 and M9 too, which would
        # cover the supply pins. Those layers hold nothing but the supply straps, so their
        # blockages are taken out.
        set lef $views/$cell.lef
        write_abstract_lef -bloat_occupied_layers $lef
        set channel [open $lef]
        set text [read $channel]
        close $channel
        set start [string first "\n  OBS" $text]
        set blockages [string range $text $start end]
        set blocked [regsub -all {\n\s*LAYER (M8|M9) ;\n\s*RECT [^;]*;} $blockages {} blockages]
        set text [string range $text 0 $start-1]$blockages
        if {$start < 0 || $blocked != 2} {
            utl::error FLW 90 "Expected blockages on M8 and M9 in $lef, found $blocked."
        }
        set channel [open $lef w]
        puts -nonewline $channel $text
        close $channel
    }
}
