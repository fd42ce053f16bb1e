# Netlist of a layout database for the equivalence check, read by laypnr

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

# top segments out of the chains
# The stitching puts a level's own scan segments ahead of a box's scan inputs,
# which the RTL wires straight to the scan input ports. Those pins are tied back
# to the ports here, so that the box's pins still compare with scan_en held low.
set bypass {}
if {[info exists ::env(EQUIV_BYPASS)]} {
    set bypass $::env(EQUIV_BYPASS)
}
set bypassed 0
foreach {pin port} $bypass {
    lassign [split $pin /] inst_name pin_base
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name for $pin"
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set index ""
        regexp {\[\d+\]$} $name index
        if {[string range $name 0 end-[string length $index]] ne $pin_base} {
            continue
        }
        set bterm [$block findBTerm $port$index]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no port $port$index for $pin$index"
        }
        $iterm disconnect
        $iterm connect [$bterm getNet]
        incr bypassed
    }
}
puts "pins tied back to ports: $bypassed"
if {$bypass ne {} && $bypassed == 0} {
    error "no pin of $bypass found"
}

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
