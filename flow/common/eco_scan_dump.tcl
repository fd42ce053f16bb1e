# Scan structure of a routed layout, for an ECO's target netlist: each register's
# master, the sources of its scan pins and of the lockup latches' pins, traced
# through repeaters, and the sources of the scan outputs
#
# In: DUMP_DB, DUMP_OUT

read_db $::env(DUMP_DB)
set block [ord::get_db_block]

# the cell pin or port that drives a net, through buffers and inverters, and
# whether it arrives inverted
proc source_of {net} {
    if {$net eq "NULL"} {
        return [list NONE -]
    }
    set inverted 0
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list PORT [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list NONE [$net getName]]
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master_name]} {
            if {[string match INV* $master_name]} {
                set inverted [expr {!$inverted}]
            }
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list [$inst getName] [[$driver getMTerm] getName] $inverted]
    }
}

set out [open $::env(DUMP_OUT) w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|DLL|DHL)} $master_name]} {
        puts $out [list REG $name $master_name]
        set latch [string match DLL* $master_name]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin in {SI SE} || ($latch && $pin in {D CLK})} {
                puts $out [list PIN $name $pin {*}[source_of [$iterm getNet]]]
            }
            if {$latch && [$iterm isOutputSignal]} {
                puts $out [list OUT $name $pin [[$iterm getNet] getName]]
            }
        }
    } elseif {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[string match scan_in* $pin]} {
                puts $out [list PIN $name $pin {*}[source_of [$iterm getNet]]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        puts $out [list PORTOUT [$bterm getName] {*}[source_of [$bterm getNet]]]
    }
}
close $out
