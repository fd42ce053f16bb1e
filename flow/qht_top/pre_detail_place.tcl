# Before legalization: one write-mask tie for each SRAM, beside its pins

# The SRAMs' write masks are tied high. Repair makes one tie cell for each of the
# 256 pins after the fences are drawn, and they had crowded the pin edges, or
# been legalized outside the top region's fence with wires across it. One tie
# for each SRAM serves, because its pins all lie on one edge and a constant has
# no timing, so the others are removed and the one left joins the fence.
set block [ord::get_db_block]
set group [$block findGroup top_region]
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
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
        }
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
# of slew). The buffer goes to its port instead, sized to drive that wire, and
# joins the top region's fence, outside which legalization had put it back
# beside the tile. It is kept as it is, so that repair leaves it there.
set moved 0
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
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
    if {![string match BUF* [[$buffer getMaster] getName]] || [[$buffer getMaster] getName] eq "qht_tile"} {
        continue
    }
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer swapMaster $buffer_master
    $buffer setLocation [expr {[$pin_box xMax] + 200}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$buffer getGroup] eq "NULL"} {
        $group addInst $buffer
    }
    set_dont_touch [$buffer getName]
    incr moved
}
utl::info FLW 28 "$moved duplication-bus input buffers moved to their ports"

# ports that the port buffering passed by, so that the repairs after
# legalization see their wires
source [file dirname [file normalize [info script]]]/../common/port_buffers.tcl
set added [buffer_bare_ports BUFx4_ASAP7_75t_R port_buffer]

# Those with their pins by the top region join its fence, as the bus's do.
set region_box [lindex [[$group getRegion] getBoundaries] 0]
for {set index 0} {$index < $added} {incr index} {
    set buffer [$block findInst "port_buffer_$index"]
    lassign [$buffer getLocation] x y
    set edge 3000
    if {$x >= [$region_box xMin] - $edge && $x <= [$region_box xMax] && $y >= [$region_box yMin] - $edge && $y <= [$region_box yMax] + $edge} {
        $group addInst $buffer
    }
}
