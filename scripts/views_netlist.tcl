# Final netlists of a level, with and without its physical-only cells: VIEWS_DB in,
# VIEWS_OUT and VIEWS_NAME out

read_db $::env(VIEWS_DB)
set out $::env(VIEWS_OUT)/$::env(VIEWS_NAME)
write_verilog ${out}_physical.v

# Fill, decap and tap cells have power and ground pins alone. Tie cells have a
# signal pin, so they stay.
set used {}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr used [[$inst getMaster] getName]
}
set physical {}
dict for {name count} $used {
    set master [[ord::get_db] findMaster $name]
    set signals [lmap term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set term
    }]
    if {[llength $signals] == 0} {
        lappend physical $name
    }
}
set physical [lsort $physical]

set handle [open ${out}_physical_cells.txt w]
foreach name $physical {
    puts $handle "$name [dict get $used $name]"
}
close $handle

write_verilog -remove_cells $physical $out.v
