source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
file mkdir $build/reports
set_thread_count $::env(THREADS)

read_db $build/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
foreach {layer width spacing pitch offset} $PDN_STRAPS {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break V6 and V8 spacing on these straps.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 bars across the whole outline; the core's M5 straps
# cross them.
# A coefficient table is only 6 um tall but draws 2 mW, while one core M6 strap of each
# rail and one M7 strap every 10.8 um cross it. Its own denser M5 to M7 straps spread the
# current over many vias up to the M8 strap that passes over it.
define_pdn_grid -name tables -voltage_domains CORE -macro -cells $TABLE_MASTER \
    -halo [list $MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y]
foreach {layer width spacing pitch offset} $PDN_TABLE_STRAPS {
    add_pdn_stripe -grid tables -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tables -layers {M7 M8}

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $build/reports/pdn_failed_vias.txt

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/reports/pdn_$net.txt
}

# FEED POINTS
# The mesh points of each rail under the bumps that the chip gives it, for the IR check.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

foreach net_name {VDD VSS} {
    set strap_x {}
    set strap_y {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M9"} {
                lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            } elseif {$layer eq "M8"} {
                lappend strap_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
    dict set mesh $net_name x [lsort -real -unique $strap_x]
    dict set mesh $net_name y [lsort -real -unique $strap_y]
}

set half_pad [expr {$PDN_BUMP_SIZE / 2.0}]
set sources {VDD {} VSS {}}
for {set column 0} {$PDN_BUMP_OFFSET + $column * $PDN_BUMP_PITCH < $die_x1} {incr column} {
    set bump_x [expr {$PDN_BUMP_OFFSET + $column * $PDN_BUMP_PITCH}]
    for {set row 0} {$PDN_BUMP_OFFSET + $row * $PDN_BUMP_PITCH < $die_y1} {incr row} {
        set bump_y [expr {$PDN_BUMP_OFFSET + $row * $PDN_BUMP_PITCH}]
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        foreach x [dict get $mesh $net_name x] {
            if {abs($x - $bump_x) > $half_pad} {
                continue
            }
            foreach y [dict get $mesh $net_name y] {
                if {abs($y - $bump_y) <= $half_pad} {
                    dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
}

set toml [open $build/reports/power_sources.toml w]
foreach net_name {VDD VSS} {
    if {[llength [dict get $sources $net_name]] == 0} {
        utl::error FLW 20 "No $net_name mesh point lies under a bump."
    }
    puts $toml "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $toml

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
