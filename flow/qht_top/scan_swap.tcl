# Scan flop swap of the top: the shared swap, then the TAP and the synchronizers' first stages back

source [file join [file dirname [info script]] .. common scan_swap.tcl]

# The TAP runs on tck and keeps its own flops out of the chains, and a chain must
# never pass through the first stage of a synchronizer, so these flops go back to
# their plain masters with the scan pins left open.
set db [ord::get_db]
set block [ord::get_db_block]
set plain {SDFH DFFHQN SDFL DFFLQN}
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_tap\.} $name] && ![regexp {\.sync_first(\[|\$|$)} $name]} {
        continue
    }
    if {![regexp {^(SDFH|SDFL)(x\d+)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind drive flavour]} {
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {SE SI} && [$iterm getNet] ne "NULL"} {
            dict set nets $pin [$iterm getNet]
        }
    }
    set master [$db findMaster "[dict get $plain $kind]$drive$flavour"]
    odb::dbInst_destroy $inst
    set plain_inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$plain_inst findITerm $pin] connect $net
    }
    incr restored
}
utl::info FLW 40 "$restored TAP and synchronizer flops kept as plain flops"
