# Netlist of a saved layout for the equivalence check, without scan outputs
# and cells that have no function

read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
