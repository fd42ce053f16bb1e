# ECO 1 on the routed top of release 1.2
#
# In: ECO_START (release 1.2's final database), ECO_SYNTH_TARGET (the patched RTL
# synthesized, with the start's scan structure), ECO_TARGET (written here),
# ECO_OUT, ECO_SLOW_LIBS, ECO_FAST_LIBS, ECO_LEFS, PLATFORM_DIR, ECO_FILL_CELLS,
# ECO_NETLIST_HOOK (the layout tool's netlist update), ECO_REPORT.
# Start cells keep their places. New cells go to free sites near where the update
# put them, fill is taken out only there and put back after, and only the nets that
# the change touched are routed again.

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set here [file dirname [file normalize [info script]]]
source $here/../common/eco_place.tcl

# the start as it stands
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [cell_state $inst]
}

global_route -start_incremental

# the readout's cap by hand, then the rest from the target netlist
source $here/eco1_readout.tcl

# The target keeps the readout's cones as the layout now has them, so that the
# update leaves them alone and works only on the rest of the change.
write_verilog $::env(ECO_OUT).readout.v
exec python3 $here/../../scripts/eco_compose.py $::env(ECO_OUT).readout.v $::env(ECO_SYNTH_TARGET) $::env(ECO_TARGET) {^(u_readout\.|u_config\.(q0|dq))} {*}$::env(ECO_LEFS) >@ stdout

# repeaters as they stand before the update: input net, loads and driver
set repeaters {}
set net_driver {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set net_driver [[$iterm getNet] getName] [$inst getName]
        }
    }
    if {![is_repeater $master_name] || ![dict exists $start [$inst getName]]} {
        continue
    }
    set input_pin [$inst findITerm A]
    set output_pin [$inst findITerm Y]
    if {$input_pin eq "NULL" || $output_pin eq "NULL" || [$input_pin getNet] eq "NULL" || [$output_pin getNet] eq "NULL"} {
        continue
    }
    set input [$input_pin getNet]
    set loads {}
    foreach iterm [[$output_pin getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    dict set repeaters [$inst getName] [list [cell_state $inst] [$input getName] $loads [string match *INV* $master_name]]
}

source $::env(ECO_NETLIST_HOOK)

# Repeater chains that the update took out are put back, the same cells in the
# same places, between the new driver and the old loads, where they passed the
# signal on uninverted. Other start cells that went are listed.
proc chain_ends {name parity} {
    global repeaters gone_repeaters
    lassign [dict get $repeaters $name] state input loads inverting
    set parity [expr {$parity ^ $inverting}]
    set ends {}
    foreach load $loads {
        lassign $load load_name pin
        if {[dict exists $gone_repeaters $load_name]} {
            lappend ends {*}[chain_ends $load_name $parity]
        } else {
            lappend ends [list $load_name $pin $parity]
        }
    }
    return $ends
}
proc rebuild_chain {name input_net} {
    global repeaters gone_repeaters block db
    lassign [dict get $repeaters $name] state input loads inverting
    lassign $state master_name location orient
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block eco1_restored_$name]
    [$inst findITerm Y] connect $output
    foreach load $loads {
        lassign $load load_name pin
        if {[dict exists $gone_repeaters $load_name]} {
            rebuild_chain $load_name $output
        } else {
            set iterm [[$block findInst $load_name] findITerm $pin]
            $iterm disconnect
            $iterm connect $output
        }
    }
}
set gone_repeaters {}
set gone_logic {}
dict for {name state} $start {
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    if {[dict exists $repeaters $name]} {
        dict set gone_repeaters $name 1
    } else {
        lappend gone_logic $name
    }
}
set restored 0
dict for {name -} $gone_repeaters {
    set input [lindex [dict get $repeaters $name] 1]
    if {[dict exists $net_driver $input] && [dict exists $gone_repeaters [dict get $net_driver $input]]} {
        continue
    }
    set ends [chain_ends $name 0]
    set nets {}
    set parities {}
    foreach end $ends {
        lassign $end load_name pin parity
        set load [$block findInst $load_name]
        if {$load eq "NULL"} {
            set nets {}
            break
        }
        dict set nets [[[$load findITerm $pin] getNet] getName] 1
        dict set parities $parity 1
    }
    if {[dict size $nets] == 1 && [dict keys $parities] eq "0"} {
        rebuild_chain $name [$block findNet [lindex [dict keys $nets] 0]]
        incr restored
    } else {
        puts $report "not restored: chain from $name"
        lappend gone_logic $name
    }
}
dict for {name state} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [cell_state $inst] ne $state} {
        puts $report "changed by the update: $name $state -> [cell_state $inst] [$inst getPlacementStatus]"
    }
}
foreach name $gone_logic {
    puts $report "removed: $name [lindex [dict get $start $name] 0]"
}
utl::info FLW 91 "$restored repeater chains put back, [llength $gone_logic] start cells removed"

# new cells, and fill taken out where they land
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        lappend new_cells $inst
    }
}
foreach inst $new_cells {
    size_for_load $inst
}
set new_set {}
foreach inst $new_cells {
    dict set new_set [$inst getName] 1
}
set removed_fill [place_new_cells $new_cells $start $report]

# new scan flops: each behind the nearest top flop of a chain, on the nearest
# clock leaf
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
proc chain_successor {net} {
    # the next scan input on the chain, through any repeaters on the way
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
            return $iterm
        }
        if {[is_repeater [[$inst getMaster] getName]]} {
            set found [chain_successor [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}
set chain_flops {}
set leaves {}
foreach inst [$block getInsts] {
    if {[dict exists $new_set [$inst getName]]} {
        continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_* [$inst getName]]} {
        lappend chain_flops $inst
        set clock_net [[$inst findITerm CLK] getNet]
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set leaves [$clock_net getName] [$iterm getInst]
            }
        }
    }
}
set new_flops {}
foreach inst $new_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}
foreach flop $new_flops {
    set best ""
    foreach candidate $chain_flops {
        if {$best eq "" || [distance $flop $candidate] < [distance $flop $best]} {
            set best $candidate
        }
    }
    set successor [chain_successor [[$best findITerm QN] getNet]]
    if {$successor eq ""} {
        utl::error FLW 94 "no chain successor behind [$best getName]"
    }
    set link [$successor getNet]
    $successor disconnect
    $successor connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $link
    lappend chain_flops $flop

    set best_leaf ""
    dict for {net_name driver} $leaves {
        if {$best_leaf eq "" || [distance $flop $driver] < [distance $flop [dict get $leaves $best_leaf]]} {
            set best_leaf $net_name
        }
    }
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect [$block findNet $best_leaf]
    puts $report "scan: [$flop getName] behind [$best getName], clock $best_leaf"
}

# refill, then route what changed
refill_and_route $start $report $::env(ECO_OUT).drc.rpt
set cells_file [open $::env(ECO_OUT).cells w]
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![is_fill $inst]} {
        puts $cells_file [$inst getName]
    }
}
close $cells_file
close $report
write_db $::env(ECO_OUT)
