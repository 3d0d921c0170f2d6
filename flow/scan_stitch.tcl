set block [ord::get_db_block]

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Walk up a clock net through buffers, inverters and run gates to a root gate or port.
proc clock_domain {net} {
    global clock_domain_of_net SCAN_DOMAIN_GATES SCAN_DOMAIN_PORTS
    set visited {}
    set domain ""
    while {$net ne "NULL"} {
        set net_name [$net getName]
        if {[dict exists $clock_domain_of_net $net_name]} {
            set domain [dict get $clock_domain_of_net $net_name]
            break
        }
        lappend visited $net_name
        set domain ""
        foreach bterm [$net getBTerms] {
            if {[dict exists $SCAN_DOMAIN_PORTS [$bterm getName]]} {
                set domain [dict get $SCAN_DOMAIN_PORTS [$bterm getName]]
            }
        }
        set driver [net_driver $net]
        if {$domain ne "" || $driver eq "NULL"} {
            break
        }
        set driver_inst [$driver getInst]
        dict for {gate_domain gate} $SCAN_DOMAIN_GATES {
            if {[string match *$gate* [$driver_inst getName]]} {
                set domain $gate_domain
            }
        }
        if {$domain ne "" || [is_register $driver_inst]} {
            break
        }
        set next NULL
        foreach input [$driver_inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                if {[[$input getMTerm] getName] eq "CLK"} {
                    break
                }
            }
        }
        set net $next
    }
    foreach net_name $visited {
        dict set clock_domain_of_net $net_name $domain
    }
    return $domain
}

# A first stage takes data from another domain within a few gates, or is named so. With
# asynchronous_only, only a crossing to or from the register domain counts.
proc is_first_stage {inst domain {asynchronous_only 0}} {
    global SYNC_FIRST_STAGE_PATTERN
    if {[string match $SYNC_FIRST_STAGE_PATTERN [$inst getName]]} {
        return 1
    }
    set frontier [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            set driver_inst [$driver getInst]
            if {[is_register $driver_inst]} {
                set source_domain [clock_domain [[$driver_inst findITerm CLK] getNet]]
                set asynchronous [expr {"register" in [list $source_domain $domain]}]
                if {$source_domain ne $domain && ($asynchronous || !$asynchronous_only)} {
                    return 1
                }
                continue
            }
            foreach input [$driver_inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend next [$input getNet]
                }
            }
        }
        set frontier $next
    }
    return 0
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_out"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 30 "Port $name is missing."
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# FLOPS BY DOMAIN
set clock_domain_of_net {}
set flops_of_domain {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        utl::error FLW 31 "Scan flop [$inst getName] has no clock from a known root."
    }
    lassign [$inst getLocation] x y
    dict lappend flops_of_domain $domain [list $inst $x $y]
}

# CHAINS PER DOMAIN
# Each domain gets one chain, and every further chain goes to the domain whose chains
# are longest at the time.
set chains_of_domain {}
dict for {domain flops} $flops_of_domain {
    dict set chains_of_domain $domain 1
}
if {[dict size $chains_of_domain] > $SCAN_CHAINS} {
    utl::error FLW 32 "[dict size $chains_of_domain] clock domains need more than $SCAN_CHAINS chains."
}
for {set chain [dict size $chains_of_domain]} {$chain < $SCAN_CHAINS} {incr chain} {
    set longest ""
    set longest_length 0
    dict for {domain flops} $flops_of_domain {
        set length [expr {double([llength $flops]) / [dict get $chains_of_domain $domain]}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr chains_of_domain $longest
}

# ORDER BY LOCATION
# A domain is cut into strips west to east, one per chain. Each strip runs as a snake
# over an even number of columns, so that a chain starts and ends at the south edge,
# where the scan ports are.
set chains {}
dict for {domain flops} $flops_of_domain {
    set count [dict get $chains_of_domain $domain]
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set size [llength $members]
        set columns [expr {2 * max(1, round(sqrt($size) / 4.0))}]
        set order {}
        for {set column 0} {$column < $columns} {incr column} {
            set column_flops [lrange $members [expr {$column * $size / $columns}] \
                [expr {($column + 1) * $size / $columns - 1}]]
            if {$column % 2} {
                set column_flops [lsort -integer -decreasing -index 2 $column_flops]
            } else {
                set column_flops [lsort -integer -index 2 $column_flops]
            }
            lappend order {*}[lmap flop $column_flops {lindex $flop 0}]
        }
        set sum_x 0
        foreach flop $members {
            incr sum_x [lindex $flop 1]
        }
        lappend chains [list [expr {$sum_x / $size}] $domain $order]
    }
}

# The scan ports stand in index order along the south edge, so chains take them west
# to east.
set chains [lsort -integer -index 0 $chains]

# STITCH
set scan_enable_net [port_net scan_en]
set report [open $::env(FLOW_BUILD)/reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain domain length "last flop"]
set chain_lines {}
set index 0
foreach chain $chains {
    lassign $chain center domain order

    # The chain ends on the last flop with no crossing near its input. Where every flop of
    # a chain takes data from another data clock within a few gates, as in the hclk loop
    # of the ECO 1 netlist, it ends on the last flop that no cfg_clk crossing reaches.
    set end [expr {[llength $order] - 1}]
    foreach asynchronous_only {0 1} {
        for {set position $end} {$position >= 0} {incr position -1} {
            if {![is_first_stage [lindex $order $position] $domain $asynchronous_only]} {
                break
            }
        }
        if {$position >= 0} {
            break
        }
    }
    if {$position < 0} {
        utl::error FLW 33 "Every flop of a $domain chain is a synchronizer's first stage."
    }
    if {$position != $end} {
        set last [lindex $order $position]
        set order [concat [lreplace $order $position $position] [list $last]]
    }

    set previous_net [port_net "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous_net
        set scan_enable [$inst findITerm SE]
        if {[$scan_enable getNet] eq "NULL"} {
            $scan_enable connect $scan_enable_net
        }
        set previous_net [output_net $inst]
    }

    # scan_out is tied low in the RTL: take it off its tie net and onto the chain.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        $scan_out disconnect
        set loads [llength [$tie_net getBTerms]]
        foreach iterm [$tie_net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    $scan_out connect $previous_net

    puts $report [format "%-6d %-9s %7d  %s" $index $domain [llength $order] [[lindex $order end] getName]]
    lappend chain_lines "chain $index $domain" {*}[lmap inst $order {$inst getName}] ""
    incr index
}
puts $report "\nEvery stage inverts, since the scan flops have QN only.\n"
puts $report [join $chain_lines "\n"]
close $report
utl::info FLW 34 "Stitched [llength $chains] scan chains."
