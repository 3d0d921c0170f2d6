source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $build/4_place.odb
source [file join [file dirname [info script]] scenes.tcl]
read_constraints
set block [ord::get_db_block]

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4 and above.
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

# Macros and root gates as placement left them, to be held to after repair
set fixed_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getName] in [concat $ROOT_GATES $ROOT_SIDE_GATES]} {
        dict set fixed_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
}

# TREE
# The SRAM clock pins stay on their nets. This tree builder clocks them inside the spread
# of their registers, whereas hanging them on the leaves after the tree made them 30 to
# 40 ps later than the latest register and cost 560 more hold buffers.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -max_skew $CTS_MAX_SKEW
report_cts -out_file $reports/5_cts_tree.txt

# SAMPLE REGISTER DELAY
if {$SAMPLE_DELAY} {
    set sample_nets {}
    foreach inst [$block getInsts] {
        if {[string match $SAMPLE_REGISTERS [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
            if {$net ne "NULL"} {
                dict set sample_nets [$net getName] 1
            }
        }
    }
    foreach net_name [lrange [lsort [dict keys $sample_nets]] 0 [expr {$SAMPLE_DELAY_NETS - 1}]] {
        set loads {}
        foreach pin [get_pins -of_objects [get_nets $net_name]] {
            if {[string match "$SAMPLE_REGISTERS/CLK" [get_full_name $pin]]} {
                lappend loads $pin
            }
        }
        insert_buffer -load_pins $loads -buffer_cell $SAMPLE_DELAY_BUFFER -buffer_name sample_delay \
            -net_name sample_delay
    }
    puts "sample registers on [dict size $sample_nets] leaf nets, $SAMPLE_DELAY_NETS of them behind one $SAMPLE_DELAY_BUFFER"
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# SLVT BEFORE REPAIR
# Release 2.3's cones were mapped for area, and repair would upsize them to meet the
# grade's period. Their setup-critical cells take SLVT twins first, of the same footprint,
# and are held through repair, which else resized most of them back (grade_slvt_tree).
set held_slvt {}
if {$SLVT_BEFORE_REPAIR} {
    source [file join [file dirname [info script]] slvt_cones.tcl]
    set held_slvt [get_cells $slvt_swapped_names]
    set_dont_touch $held_slvt
}

# REPAIR
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
if {[llength $held_slvt] > 0} {
    unset_dont_touch $held_slvt
}
detailed_placement
check_placement -verbose -report_file_name $reports/5_cts_placement.txt

dict for {name place} $fixed_places {
    set inst [$block findInst $name]
    set now [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne $place} {
        utl::error FLW 61 "$name moved in the tree stage, from $place to $now."
    }
}

write_db $build/5_cts.odb
write_def $build/5_cts.def

# REPORTS
estimate_parasitics -placement
report_design_area
write_clock_summary $reports/5_cts_clocks.txt {sclk hclk qclk cfg_clk} {{sclk hclk} {sclk qclk}}
write_slack_summary $reports/5_cts_slack.txt {func_ss func_ff shift_ss shift_ff}
report_checks -scenes $setup_scene -path_delay max -group_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -scenes $hold_scene -path_delay min -group_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $reports/5_cts_hold.rpt
