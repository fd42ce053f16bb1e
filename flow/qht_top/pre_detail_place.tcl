# Before legalization: SRAM ties, port buffers, test_mode's repeaters, and the end of the fences

# The SRAMs' write masks are tied high. Repair makes one tie cell for each of the
# 256 pins, and they had crowded the pin edges. One tie for each SRAM serves,
# because its pins all lie on one edge and a constant has no timing, so the
# others are removed.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set kept {}
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIEHI* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm H]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set pin [lindex $loads 0]
    set sram [$pin getInst]
    if {[[$sram getMaster] getName] ne "fakeregfile_128x64" || ![string match wmask_in* [[$pin getMTerm] getName]]} {
        continue
    }

    # the first tie of each SRAM stays, the others hand their pin over to it
    set name [$sram getName]
    if {![dict exists $kept $name]} {
        dict set kept $name $net
        set box [$pin getBBox]
        set macro_box [$sram getBBox]
        set x [expr {[$box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 3000 : [$macro_box xMax] + 2500}]
        $inst setLocation $x [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
        continue
    }
    $pin disconnect
    $pin connect [dict get $kept $name]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
utl::info FLW 70 "[dict size $kept] SRAM write-mask ties kept, $removed removed"

# duplication bus input buffers
# Repair puts each thru_in port's buffer beside tile 0, so that the port's own
# driver pulls the 120 um wire across the top region (46 ps at the port and 150 ps
# of slew). The buffer goes to its port instead, and is kept as it is, so that
# repair leaves it there. The repeater that repair put before tile 0 came and
# went with later repairs, and without it the wire reached the tile with edges
# of 113 ps, which cost up to 28 ps in the tile's setup at its pin. It is now
# kept too, beside the tile's pin, and both take the SLVT flavor. The port
# buffers stand in four columns 3 um apart: all 288 at the die's edge, where the
# rails end, made a hot spot of 2.0% drop on VDD.
proc load_pins {net driver} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $driver} {
            lappend pins $iterm
        }
    }
    return $pins
}

set moved 0
set repeated 0
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set tile_box [[$block findInst u_tile_0] getBBox]
foreach bterm [$block getBTerms] {
    if {![string match {thru_in\[*\]} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
    }
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $buffer swapMaster $buffer_master
    $buffer setLocation [expr {[$pin_box xMax] + 200 + ($moved % 4) * 3 * $dbu}] $pin_y
    set_dont_touch [$buffer getName]
    incr moved

    # the repeater: the one buffer that repair put before the tile, or a new one
    set tile [$block findInst u_tile_0]
    set wire [[$buffer findITerm Y] getNet]
    set far [load_pins $wire $buffer]
    if {[llength $far] != 1} {
        continue
    }
    set next [[lindex $far 0] getInst]
    if {$next eq $tile} {
        set repeater [odb::dbInst_create $block $repeater_master "thru_repeater_[string range [$bterm getName] 8 end-1]"]
        set inside [odb::dbNet_create $block "[$repeater getName]_net"]
        [lindex $far 0] disconnect
        [lindex $far 0] connect $inside
        [$repeater findITerm A] connect $wire
        [$repeater findITerm Y] connect $inside
    } elseif {[string match BUF* [[$next getMaster] getName]]} {
        set ahead [load_pins [[$next findITerm Y] getNet] $next]
        if {[llength $ahead] != 1 || [[lindex $ahead 0] getInst] ne $tile} {
            continue
        }
        set repeater $next
        $repeater swapMaster $repeater_master
    } else {
        continue
    }
    $repeater setLocation [expr {[$tile_box xMin] - 2 * $dbu}] $pin_y
    $repeater setPlacementStatus PLACED
    set_dont_touch [$repeater getName]
    incr repeated
}
utl::info FLW 28 "$moved duplication-bus input buffers moved to their ports, $repeated repeaters beside tile 0"

# ports that the port buffering passed by, so that the repairs after
# legalization see their wires
source [file dirname [file normalize [info script]]]/../common/port_buffers.tcl
buffer_bare_ports BUFx4_ASAP7_75t_R port_buffer

# test_mode
# Repair leaves a net under case analysis alone, so the buffer at test_mode's pin
# beside the clock mux drove the 600 um wire to the reset bypass in the top
# region with an edge of 1.16 ns. A chain of repeaters along the strip carries it.
set port_net [$block findNet test_mode]
set driver {}
foreach iterm [$port_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq ""} {
    utl::error FLW 71 "test_mode has no port buffer"
}
set net [[$driver findITerm Y] getNet]
lassign [$driver getLocation] start_x start_y
set far {}
set far_x 0
set far_y 0
foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $start_x) > 120 * $dbu} {
        lappend far $iterm
        incr far_x $x
        incr far_y $y
    }
}
set repeaters 0
if {[llength $far] > 0} {
    set far_x [expr {$far_x / [llength $far]}]
    set far_y [expr {$far_y / [llength $far]}]
    set repeaters [expr {int(ceil(abs($far_x - $start_x) / (120.0 * $dbu)))}]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set name test_mode_repeater_$index
        set repeater [odb::dbInst_create $block $master $name]
        set x [expr {$start_x + ($far_x - $start_x) * $index / $repeaters}]
        $repeater setLocation $x [expr {$index == $repeaters ? $far_y : $start_y}]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net]
        [$repeater findITerm Y] connect $net
        set_dont_touch $name
    }
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $net
    }
}
utl::info FLW 72 "$repeaters repeaters on test_mode"

# fences
# The fences have served global placement. Cells added from here on (repair and
# clock buffers) join no group, and legalization had put 1,700 of them in a wall
# at the top region's east edge, up to 100 um from their loads, so the fences go
# before the first legalization.
set fences 0
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    incr fences
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
utl::info FLW 73 "$fences fences removed"

# the layout tool's own repair settings, where its setup gives them
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
    source $::env(LAYOUT_TOOL_SETTINGS)
}
