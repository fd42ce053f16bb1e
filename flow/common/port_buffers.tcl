# A buffer for every port that meets logic with none between

# Sign-off wants a buffer or pad at each port that switches. The port buffering
# step passes some ports by (test_mode and cand0_credit on the top), and repair
# can fold a port's buffer into the gate behind it. Such a port gets a buffer
# beside its pin, named PREFIX_N. Cells kept as they are, such as the clock mux
# on its clock ports, and hardened blocks stay as they are.
proc buffer_bare_ports {master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 66 "no cell $master_name for port buffers"
    }
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}} {
            continue
        }
        set logic {}
        set kept 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[$inst isDoNotTouch]} {
                set kept 1
            }
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {![string match BUF* $cell] && ![string match INV* $cell] && ![string match TIE* $cell]} {
                lappend logic $iterm
            }
        }
        if {[llength $logic] == 0 || $kept} {
            continue
        }

        set name "${prefix}_$count"
        set inside [odb::dbNet_create $block "${name}_net"]
        set buffer [odb::dbInst_create $block $master $name]
        set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm $logic {
                $iterm disconnect
                $iterm connect $inside
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inside
        } else {
            # the logic drives the port through the buffer
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inside
            }
            [$buffer findITerm A] connect $inside
            [$buffer findITerm Y] connect $net
        }
        utl::info FLW 65 "port [$bterm getName] buffered ($name)"
        incr count
    }
    return $count
}
