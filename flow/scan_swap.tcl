set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    utl::error FLW 10 "Port scan_en has no net."
}

# The scan twins have extra pins, so swapMaster refuses them: each flop is rebuilt
# under its own name with its nets, and its scan enable goes on scan_en at once so
# that placement sees that fanout. SI stays open until the chains are stitched.
set scan_swapped 0
set unscanned {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set scan_master NULL
    foreach {plain scan} $SCAN_SWAP {
        if {[regexp "^${plain}(x\\d+_ASAP7_75t_\\w+)\$" $master_name -> suffix]} {
            set scan_master [$db findMaster $scan$suffix]
            break
        }
    }
    if {$scan_master eq "NULL"} {
        if {[regexp {^DFF[HL]Qx} $master_name]} {
            lappend unscanned [$inst getName]
        }
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr scan_swapped
}

if {[llength $unscanned] > 0} {
    utl::warn FLW 11 "[llength $unscanned] flops have no scan twin and stay out of the chains,\
        among them [lindex $unscanned 0]."
}
utl::info FLW 12 "Swapped $scan_swapped flops for scan flops."
