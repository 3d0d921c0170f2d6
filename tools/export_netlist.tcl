read_db $::env(ODB)

# PORTS LEFT OUT
set block [ord::get_db_block]
if {[info exists ::env(DROP_PORTS)]} {
    foreach bterm [$block getBTerms] {
        foreach pattern $::env(DROP_PORTS) {
            if {[string match $pattern [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
                break
            }
        }
    }
}

# PHYSICAL CELLS LEFT OUT
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
            || [string match DECAP* [$master getName]]
            || [string match FILLER* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(OUT)
