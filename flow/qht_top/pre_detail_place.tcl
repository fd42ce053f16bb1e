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
