# Netlist of a placed database for the equivalence check, read by laypnr

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# The scan outputs come off this copy and off the reference alike, because the
# chains are not stitched in the RTL.
set removed 0
foreach bterm [$block getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] {} port
    if {$port in $::env(EQUIV_REMOVE_PORTS)} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
puts "ports removed: $removed"

# cells without logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
