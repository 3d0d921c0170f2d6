source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $build/4_place.odb
source [file join [file dirname [info script]] scenes.tcl]
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4 and above.
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

# MACRO PIN ACCESS
# The floorplan puts each macro on the M4 tracks in y only. Where no M5 track passes
# between a macro's M4 signal pins and the ends of its M4 supply bars, the router drops
# its vias onto the pins next to the bars and never converges (1,369 markers along two
# columns of delay banks). Such a macro moves by less than one M5 pitch, so that a track
# runs through the middle of that gap.
set m5_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
set track_origin [lindex $m5_tracks 0]
set track_pitch [expr {[lindex $m5_tracks 1] - $track_origin}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set pin_edge 0
    set bar_edge [$master getWidth]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} {
                    continue
                }
                if {[$mterm getSigType] in {POWER GROUND}} {
                    set bar_edge [expr {min($bar_edge, [$box xMin])}]
                } else {
                    set pin_edge [expr {max($pin_edge, [$box xMax])}]
                }
            }
        }
    }
    lassign [$inst getLocation] x y
    if {[$inst getOrient] in {MY R180}} {
        set gap_x0 [expr {$x + [$master getWidth] - $bar_edge}]
    } else {
        set gap_x0 [expr {$x + $pin_edge}]
    }
    set gap_width [expr {$bar_edge - $pin_edge}]
    set first_track [expr {$gap_x0 + $track_pitch - ($gap_x0 - $track_origin) % $track_pitch}]
    if {$first_track < $gap_x0 + $gap_width} {
        continue
    }
    set miss [expr {($gap_x0 + $gap_width / 2 - $track_origin) % $track_pitch}]
    set shift [expr {$miss <= $track_pitch / 2 ? -$miss : $track_pitch - $miss}]
    if {$shift != 0} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift}] $y
        $inst setPlacementStatus $status
        utl::info FLW 63 "[$inst getName] moved by [expr {double($shift) / $dbu}] um for pin access."
    }
}

set core [$block getCoreArea]

# PORT BUFFERS
# An input that reaches logic or a register straight from its pin gets a buffer beside
# the pin, since sign-off wants a buffer at every port that switches. An inverter at the
# pin does not count as one. Clock ports keep their trees and outputs already leave from
# a buffer or an inverter.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set pin_box [$bterm getBBox]
    set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
    set buffer [insert_buffer -buffer_cell $PORT_BUFFER -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name port_buffer]
    lappend port_buffers $buffer
}
# Timing repair removes buffers that it finds idle, and it took the one on cfg_rst_n.
set_dont_touch $port_buffers

# ROOT GATES
# Placement leaves the root gates where their enables pull them, 35 um north of the
# centre. They go to the centre side by side, so that the sclk trunk from the west pin
# is short and every branch starts at one point.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set offset 0.0
foreach name $ROOT_GATES {
    if {[$block findInst $name] eq "NULL"} {
        utl::error FLW 61 "Root gate $name is missing."
    }
    place_inst -name $name -location [list [expr {$centre_x + $offset}] $centre_y]
    set offset [expr {$offset + $ROOT_GATE_PITCH}]
}
detailed_placement

# TREE
# The SRAM clock pins stay on their nets. This tree builder clocks them inside the spread
# of their registers, whereas hanging them on the leaves after the tree made them 30 to
# 40 ps later than the latest register and cost 560 more hold buffers.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -max_skew $CTS_MAX_SKEW
report_cts -out_file $reports/5_cts_tree.txt

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose -report_file_name $reports/5_cts_placement.txt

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
