# SLVT ON SETUP-CRITICAL CONES
# Every logic cell on a path at the setup corner with less than SLVT_SETUP_SLACK of slack
# takes its SLVT twin. A cell stays as it is where a path at the hold corner holds by less
# than SLVT_HOLD_SLACK through it, because SLVT would eat that margin, and so do registers,
# clock cells, tie cells and dont_touch cells, which keeps the sample inputs and the scan
# stitches as they are. Repair may not choose SLVT itself.
set block [ord::get_db_block]
set slvt_candidates {}
set slvt_thin_hold 0
set slvt_paths [find_timing_paths -path_delay max -scenes $setup_scene -slack_max $SLVT_SETUP_SLACK \
    -group_path_count 1000000 -endpoint_path_count 1]
foreach path_end $slvt_paths {
    foreach point [$path_end points] {
        set pin [$point pin]
        set instance [get_property $pin instance]
        if {$instance eq "" || [get_property $pin direction] ne "output"} {
            continue
        }
        dict set slvt_candidates [get_full_name $instance] [get_full_name $pin]
    }
}

set slvt_swapped 0
dict for {name pin_name} $slvt_candidates {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor]
        || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master] || [$inst isDoNotTouch]} {
        continue
    }
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL"} {
        continue
    }
    if {[get_property [get_pins $pin_name] slack_min] < $SLVT_HOLD_SLACK} {
        incr slvt_thin_hold
        continue
    }
    replace_cell $name ${stem}SL
    incr slvt_swapped
}
set_dont_use *_ASAP7_75t_SL
utl::info FLW 62 "SLVT on setup-critical cones: [llength $slvt_paths] paths under\
    $SLVT_SETUP_SLACK ps, [dict size $slvt_candidates] cells, $slvt_swapped swapped,\
    $slvt_thin_hold kept for hold."
