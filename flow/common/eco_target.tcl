# Target netlist of an ECO: the changed RTL synthesized, with the routed layout's
# masters and scan structure put onto it, so that only the functional change
# differs. New registers become scan flops in a loop of their own until the
# layout stitches them in.
#
# In: TARGET_LEFS, TARGET_LIBS, TARGET_SYNTH, TARGET_SCAN (written by
# eco_scan_dump.tcl), TARGET_NEW (names of the new registers), TARGET_OUT

foreach lef $::env(TARGET_LEFS) {
    read_lef $lef
}
foreach lib $::env(TARGET_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TARGET_SYNTH)
link_design qht_top
set db [ord::get_db]
set block [ord::get_db_block]

# replace an instance's master, keeping the nets of the pins that both have
proc swap_master {inst master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { $iterm connect $net }
    }
    return $inst
}

proc output_net {inst_name pin} {
    set block [ord::get_db_block]
    if {$inst_name eq "PORT"} {
        return [[$block findBTerm $pin] getNet]
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_${inst_name}_$pin"]
        $iterm connect $net
    }
    return $net
}

set fh [open $::env(TARGET_SCAN)]
set lines [split [read $fh] "\n"]
close $fh

# masters and lockup latches
set swapped 0
set created 0
foreach line $lines {
    if {[lindex $line 0] ne "REG"} { continue }
    lassign $line - name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![string match scan_lockup_* $name]} {
            error "register $name is missing"
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        incr created
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        swap_master $inst $master
        incr swapped
    }
}
puts "swapped $swapped registers, created $created latches"

# lockup outputs first, since flops and tile pins read them
foreach line $lines {
    if {[lindex $line 0] ne "OUT"} { continue }
    lassign $line - name pin netname
    set inst [$block findInst $name]
    set net [odb::dbNet_create $block $netname]
    [$inst findITerm $pin] connect $net
}

# scan pins, lockup inputs and tile scan inputs
set connected 0
foreach line $lines {
    if {[lindex $line 0] ne "PIN"} { continue }
    lassign $line - name pin source source_pin inverted
    if {$inverted} {
        error "$name/$pin is driven inverted"
    }
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    if {$pin eq "CLK"} {
        # lockup clock: the clock of the flop that feeds the latch
        set feed ""
        foreach other $lines {
            if {[lindex $other 0] eq "PIN" && [lindex $other 1] eq $name && [lindex $other 2] eq "D"} {
                set feed [lindex $other 3]
            }
        }
        set net [[[$block findInst $feed] findITerm CLK] getNet]
    } else {
        set net [output_net $source $source_pin]
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    incr connected
}
puts "connected $connected scan pins"

# scan outputs
foreach line $lines {
    if {[lindex $line 0] ne "PORTOUT"} { continue }
    lassign $line - port source source_pin
    set bterm [$block findBTerm $port]
    set want [output_net $source $source_pin]
    if {[$bterm getNet] ne $want} { error "port $port is driven otherwise" }
}

# new registers: scan flops, held in their own loop until they are stitched in
set scan_en [[$block findBTerm scan_en] getNet]
foreach name $::env(TARGET_NEW) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no new register $name"
    }
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH master
    set inst [swap_master $inst $master]
    [$inst findITerm SE] connect $scan_en
    [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    puts "new scan flop $name $master"
}
write_verilog $::env(TARGET_OUT)
