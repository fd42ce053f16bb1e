# Clock buffers out of the SRAM keep-outs, then the shared repair after the tree
#
# The rows beside an SRAM end in its keep-out, up to 3.5 um from the last M7
# strap of their net and fed from that side alone, and the tree builder puts the
# leaf buffers of the SRAM clock pins there, since the keep-out is soft. Two of
# them at one rail end dropped 13 mV on VSS (1.85%), so every clock buffer and
# inverter in a keep-out moves to its nearest edge, and the repair's
# legalization places it there.

set block [ord::get_db_block]
set halo [expr {round($::env(SRAM_HALO) * [$block getDbUnitsPerMicron])}]
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

set moved 0
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out left bottom right top
        if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
            continue
        }
        # the shortest way out
        set steps [list [list [expr {$left - [$box xMax]}] 0] [list [expr {$right - [$box xMin]}] 0] \
            [list 0 [expr {$bottom - [$box yMax]}]] [list 0 [expr {$top - [$box yMin]}]]]
        set best [lindex [lsort -integer -index 0 [lmap step $steps {
            list [expr {abs([lindex $step 0]) + abs([lindex $step 1])}] {*}$step
        }]] 0]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [lindex $best 1]}] [expr {$y + [lindex $best 2]}]
        $inst setPlacementStatus PLACED
        incr moved
        break
    }
}
utl::info FLW 96 "$moved clock buffers moved out of the SRAM keep-outs"

source [file join [file dirname [info script]] .. common post_cts.tcl]
