# After global placement: SRAM ties beside their pins, then the scan chains

# The SRAMs' write masks are tied high, one tie cell a pin. Held only by a macro
# pin, these drift to the emptiest part of the region, 50 um away, and their 256
# wires then cross it. Each goes back beside its pin, and legalization follows.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                lappend loads $load
            }
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set pin [lindex $loads 0]
    if {[[[$pin getInst] getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box [$pin getBBox]
    set macro_box [[$pin getInst] getBBox]
    set x [expr {[$box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 3000 : [$macro_box xMax] + 2500}]
    $inst setLocation $x [$box yMin]
    incr moved
}
utl::info FLW 70 "$moved SRAM tie cells moved beside their pins"

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
