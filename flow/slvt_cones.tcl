# SLVT ON SETUP-CRITICAL CONES
# Every logic cell on the worst path to an endpoint whose setup slack at the setup corner is
# under SLVT_KEEP_PERCENT of the path's budget plus SLVT_EXTRA_SLACK takes its SLVT twin. A cell stays as it is where a path at the
# hold corner holds by less than SLVT_HOLD_SLACK through any of its outputs, because SLVT
# would eat that margin, and so do registers,
# clock cells, tie cells and dont_touch cells, which keeps the sample inputs and the scan
# stitches as they are. Repair may not choose SLVT itself. Only the worst path of an
# endpoint is looked at, so with SLVT_ROUNDS above 1 the search runs again on the new
# timing, which finds the next path to the same endpoint, until a round swaps nothing.
set block [ord::get_db_block]
set slvt_swapped 0
set slvt_swapped_names {}
set slvt_thin_hold {}
set slvt_path_count 0
set slvt_cells {}
# No budget is longer than the qclk period, which bounds the search.
set slack_bound [expr {$SLVT_KEEP_PERCENT / 100.0 * [get_property [get_clocks qclk] period] + $SLVT_EXTRA_SLACK}]
for {set slvt_round 1} {$slvt_round <= $SLVT_ROUNDS} {incr slvt_round} {
    set slvt_candidates {}
    set slvt_paths {}
    foreach path_end [find_timing_paths -path_delay max -scenes $setup_scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $slack_bound] {
        set launch [expr {[$path_end data_arrival_time] - [[$path_end path] arrival]}]
        set budget [expr {([$path_end is_path_delay] ? [$path_end data_required_time] + [$path_end margin] \
            : [$path_end target_clk_time]) - $launch}]
        if {[$path_end slack] * 1e12 < $SLVT_KEEP_PERCENT / 100.0 * $budget * 1e12 + $SLVT_EXTRA_SLACK} {
            lappend slvt_paths $path_end
        }
    }
    foreach path_end $slvt_paths {
        foreach point [$path_end points] {
            set pin [$point pin]
            set instance [get_property $pin instance]
            if {$instance eq "" || [get_property $pin direction] ne "output"} {
                continue
            }
            # A port's pin belongs to the top, whose name is empty
            if {[get_full_name $instance] ne ""} {
                dict set slvt_candidates [get_full_name $instance] 1
            }
        }
    }

    set round_swapped 0
    foreach name [dict keys $slvt_candidates] {
        dict set slvt_cells $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 63 "No instance $name in the database."
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor]
            || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master] || [$inst isDoNotTouch]} {
            continue
        }
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin eq "NULL"} {
            continue
        }
        set hold_slack inf
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_min]
                if {[string is double -strict $slack]} {
                    set hold_slack [expr {min($hold_slack, $slack)}]
                }
            }
        }
        if {$hold_slack < $SLVT_HOLD_SLACK} {
            dict set slvt_thin_hold $name 1
            continue
        }
        replace_cell $name ${stem}SL
        incr slvt_swapped
        incr round_swapped
        lappend slvt_swapped_names $name
    }
    incr slvt_path_count [llength $slvt_paths]
    if {$round_swapped == 0} {
        break
    }
}
set_dont_use *_ASAP7_75t_SL
utl::info FLW 62 "SLVT on setup-critical cones: $slvt_path_count paths under\
    $SLVT_KEEP_PERCENT% of their budget and $SLVT_EXTRA_SLACK ps, [dict size $slvt_cells] cells,\
    $slvt_swapped swapped, [dict size $slvt_thin_hold] kept for hold."
