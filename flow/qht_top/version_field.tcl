# The IDCODE version field's tie cells and buffers, held from the floorplan on
#
# Each bit is a buffer on one of its own two tie cells (qht_version_bit). Without
# dont_touch, dead-logic removal takes the unused tie cell, tie repair replaces
# the other, and timing-driven placement removes the buffer, so a metal-only
# revision would find nothing to rewire.

set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
    if {![string match {u_tap.u_version_*} [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 1
    incr held
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 1
        }
    }
}
if {$held != 12} {
    utl::error FLW 64 "expected the version field's 12 cells, found $held"
}
utl::info FLW 65 "version field: $held cells held"
