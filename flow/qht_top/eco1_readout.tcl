# ECO 1, readout part: each bank's copy of MAXCAND, counted down as it keeps
# candidates, closes the bank when its room is used up
#
# The new logic reads registers and a few existing nets, found by the registers
# whose D pins they drive. The bank's live bit is replaced, for all its readers
# but the scan chain, by the live-and-open state.

set db [ord::get_db]
set block [ord::get_db_block]

# registers by their RTL names, without escapes and the synthesis suffix
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regsub {\$_D[A-Z0-9_]*$} $name "" name]} {
        dict set registers $name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        utl::error FLW 80 "no register $name"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 81 "[$inst getName]/$pin is not connected"
    }
    return $net
}

# a cell of the ECO near a point, its output on a new net of its own name
proc eco_cell {name master location inputs {output Y}} {
    set block [ord::get_db_block]
    set cell_master [[ord::get_db] findMaster $master]
    if {$cell_master eq "NULL"} {
        utl::error FLW 82 "no master $master"
    }
    set inst [odb::dbInst_create $block $cell_master eco1_$name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block eco1_${name}_y]
    [$inst findITerm $output] connect $net
    lappend ::eco_cells $inst
    return $net
}
set eco_cells {}

proc location_of {inst} {
    return [$inst getLocation]
}

# a new scan flop on the clock leaf and scan enable of a neighbour, in its own
# loop until the chains take it in
proc eco_flop {name neighbour {master SDFHx1_ASAP7_75t_R}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}[$neighbour getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect [pin_net $neighbour CLK]
    [$inst findITerm SE] connect [pin_net $neighbour SE]
    set q [odb::dbNet_create $block "eco1_q_[string map {\\ "" . _ \[ _ \] _ \$ _} $name]"]
    [$inst findITerm QN] connect $q
    [$inst findITerm SI] connect $q
    lappend ::eco_cells $inst
    lappend ::eco_flops $inst
    return $inst
}
set eco_flops {}

# MAXCAND, whose D pins the configuration change drives
set maxcand_qn {}
for {set bit 0} {$bit < 5} {incr bit} {
    set flop [eco_flop "u_config.maxcand\\\[$bit\\\]\$_DFFE_PP_" [register u_config.dq\[$bit\]]]
    lappend maxcand_qn [pin_net $flop QN]
}

# The copy of a signal, taken from the repeater tree that carries it, whose
# driver lies nearest to a point: a net that feeds the whole die is tapped where
# the change needs it.
proc nearest_copy {net location} {
    set parity 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
            break
        }
        if {[string match *INV* [[$driver getMaster] getName]]} {
            set parity [expr {!$parity}]
        }
        set net [[$driver findITerm A] getNet]
    }
    lassign $location x y
    set best $net
    set best_distance ""
    set front [list [list $net 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry candidate candidate_parity
            set driver ""
            foreach iterm [$candidate getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$candidate_parity == $parity && $driver ne ""} {
                lassign [$driver getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            foreach iterm [$candidate getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master_name [[$load getMaster] getName]
                if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
                    lappend next [list [[$load findITerm Y] getNet] [expr {$candidate_parity ^ [string match *INV* $master_name]}]]
                }
            }
        }
        set front $next
    }
    return $best
}

# nets that the change reads
# Core reset: the D pin of the tiles' reset register, tapped near the readout. A
# release outside reset: the D pin of the event counter's increment register. The
# released event's number bit 0: the head of stream 0's hold FIFO, entry bit 35
# for word bit 48. Last cycle's kept candidate: the CAND_IN increment register.
set near [location_of [register {u_readout.bank_count[0][0]}]]
set reset [nearest_copy [pin_net [register u_reset_sync.rst_tiles] D] $near]
set release [pin_net [register u_link_rx.inc_events] D]
set event_qn [pin_net [register {u_link_rx.entry[0][0][35]}] QN]
set tag_qn [pin_net [register {u_readout.return_data[4][65]}] QN]
set kept_d [pin_net [register u_readout.inc_cand_in] D]

set not_reset [eco_cell not_reset INVx1_ASAP7_75t_SL $near [list A $reset]]
set event [eco_cell event INVx1_ASAP7_75t_SL $near [list A $event_qn]]
set tag [eco_cell tag INVx1_ASAP7_75t_SL $near [list A $tag_qn]]

# last cycle's take and its bank
set kept_flop [eco_flop "u_readout.last_kept\$_DFF_P_" [register u_readout.inc_cand_in] SDFHx2_ASAP7_75t_SL]
[$kept_flop findITerm D] connect $kept_d
set kept_last_qn [pin_net $kept_flop QN]
set kept_last [eco_cell kept_last INVx1_ASAP7_75t_SL $near [list A $kept_last_qn]]
set last_flop [eco_flop "u_readout.last_bank\$_DFF_P_" [register {u_readout.return_data[4][65]}] SDFHx2_ASAP7_75t_SL]
[$last_flop findITerm D] connect $tag
set last_qn [pin_net $last_flop QN]
set last [eco_cell last INVx1_ASAP7_75t_SL $near [list A $last_qn]]
set taken(0) [eco_cell taken_0 AND2x2_ASAP7_75t_SL $near [list A $kept_last B $last_qn]]
set taken(1) [eco_cell taken_1 AND2x2_ASAP7_75t_SL $near [list A $kept_last B $last]]

# x - 1 of a register's value, from its QN pins
proc decrement {name qn} {
    set result [list [lindex $qn 0]]
    set borrow [lindex $qn 0]
    for {set bit 1} {$bit < 5} {incr bit} {
        lappend result [eco_cell ${name}_$bit XNOR2x1_ASAP7_75t_SL $::near [list A [lindex $qn $bit] B $borrow]]
        if {$bit < 4} {
            set borrow [eco_cell ${name}_borrow_$bit AND2x2_ASAP7_75t_SL $::near [list A $borrow B [lindex $qn $bit]]]
        }
    }
    return $result
}
set maxcand {}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend maxcand [eco_cell maxcand_$bit INVx1_ASAP7_75t_SL $near [list A [lindex $maxcand_qn $bit]]]
}

# Each bank's room: MAXCAND when assigned, 16 in reset, and one less a cycle
# after every candidate that it keeps.
for {set bank 0} {$bank < 2} {incr bank} {
    set assigned($bank) [eco_cell assigned_$bank AND2x2_ASAP7_75t_SL $near [list A $release B [expr {$bank ? $event : $event_qn}]]]
    set other($bank) [eco_cell other_$bank INVx1_ASAP7_75t_SL $near [list A $assigned($bank)]]
    set not_taken [eco_cell not_taken_$bank INVx1_ASAP7_75t_SL $near [list A $taken($bank)]]
    set room_qn {}
    set flops {}
    for {set bit 0} {$bit < 5} {incr bit} {
        set flop [eco_flop "u_readout.bank_room\\\[$bank\\\]\\\[$bit\\\]\$_DFF_P_" [register "u_readout.bank_count\[$bank\]\[$bit\]"] SDFHx2_ASAP7_75t_SL]
        lappend flops $flop
        lappend room_qn [pin_net $flop QN]
    }
    set room_less [decrement room_less_$bank $room_qn]
    for {set bit 0} {$bit < 5} {incr bit} {
        set room [eco_cell room_${bank}_$bit INVx1_ASAP7_75t_SL $near [list A [lindex $room_qn $bit]]]
        if {$bit == 0} {
            set room_value_0 $room
        }
        set counted [eco_cell counted_${bank}_$bit AO22x1_ASAP7_75t_SL $near \
            [list A1 $taken($bank) A2 [lindex $room_less $bit] B1 $not_taken B2 $room]]
        set next [eco_cell room_next_${bank}_$bit AO22x1_ASAP7_75t_SL $near \
            [list A1 $assigned($bank) A2 [lindex $maxcand $bit] B1 $other($bank) B2 $counted]]
        if {$bit == 4} {
            set d [eco_cell room_d_${bank}_$bit OR2x2_ASAP7_75t_SL $near [list A $next B $reset]]
        } else {
            set d [eco_cell room_d_${bank}_$bit AND2x2_ASAP7_75t_SL $near [list A $next B $not_reset]]
        }
        [[lindex $flops $bit] findITerm D] connect $d
    }

    # A bank closes once its room is used up: every reader of its live bit,
    # the bank rules and the bit's own hold path, takes the closed state
    # instead, but the scan chain keeps the register's own output. Whether the
    # room is 0 or 1 is known early, so last cycle's take only picks one.
    set room_0 [lindex $room_qn 0]
    set none [eco_cell none_$bank AND5x1_ASAP7_75t_SL $near \
        [list A $room_0 B [lindex $room_qn 1] C [lindex $room_qn 2] D [lindex $room_qn 3] E [lindex $room_qn 4]]]
    set one [eco_cell one_$bank AND5x1_ASAP7_75t_SL $near \
        [list A $room_value_0 B [lindex $room_qn 1] C [lindex $room_qn 2] D [lindex $room_qn 3] E [lindex $room_qn 4]]]
    set this_bank [expr {$bank ? $last : $last_qn}]
    set other_bank [expr {$bank ? $last_qn : $last}]
    set after_take [eco_cell after_take_$bank AO22x1_ASAP7_75t_SL $near [list A1 $this_bank A2 $one B1 $other_bank B2 $none]]
    set live_qn [pin_net [register "u_readout.bank_live\[$bank\]"] QN]
    set readers {}
    foreach iterm [$live_qn getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            lappend readers $iterm
        }
    }
    set closed [eco_cell closed_$bank AO221x1_ASAP7_75t_SL [location_of [[lindex $readers 0] getInst]] \
        [list A1 $kept_last A2 $after_take B1 $kept_last_qn B2 $none C $live_qn]]
    foreach iterm $readers {
        $iterm disconnect
        $iterm connect $closed
    }
    utl::info FLW 85 "bank $bank: [llength $readers] readers of the live bit moved"
}

utl::info FLW 84 "readout change: [llength $eco_cells] cells, [llength $eco_flops] of them flops"
