set database $::env(DATABASE)
set def $::env(DEF)

read_db $database
set block [ord::get_db_block]
set counts [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]

# The DEF's COMPONENTS, NETS with SPECIALNETS, and PINS give the same three counts.
set channel [open $def]
set expected {}
while {[gets $channel line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS|SPECIALNETS|PINS) (\d+) ;} $line -> section count]} {
        dict set expected $section $count
    }
}
close $channel
set expected [list [dict get $expected COMPONENTS] \
    [expr {[dict get $expected NETS] + [dict get $expected SPECIALNETS]}] [dict get $expected PINS]]

puts "FIGURE $database: [lindex $counts 0] instances, [lindex $counts 1] nets, [lindex $counts 2] ports"
if {$counts ne $expected} {
    puts "FAIL $database: instances, nets and ports $counts, the DEF has $expected"
    exit 1
}
puts "PASS $database: read back with every instance, net and port of $def"
