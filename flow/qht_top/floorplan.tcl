# Top floorplan: the tile row, the four SRAMs with their keep-outs, then the pins

global block tech dbu pin_length
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

# pin-track grid
# The tile and the top share the track offsets, so a tile whose origin lies on a
# common multiple of the M4 to M7 pitches has every pin on a track of the top.
set grid 1
foreach layer_name {M4 M5 M6 M7} {
    set pitch [[$tech findLayer $layer_name] getPitch]
    set grid [expr {$grid * $pitch / [gcd $grid $pitch]}]
}
utl::info FLW 20 "tiles snap to a grid of [expr {double($grid) / $dbu}] um"

# tile row, west to east by tile number
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qht_tile" && [regexp {^u_tile_(\d+)$} [$inst getName] -> index]} {
        lappend tiles [list $index $inst]
    }
}
if {[llength $tiles] != 8} {
    utl::error FLW 21 "expected eight tiles, found [llength $tiles]"
}
set tile_width [[[lindex $tiles 0 1] getMaster] getWidth]
set channel [expr {round($::env(TILE_CHANNEL) * $dbu)}]
set first_x [expr {[$core xMin] + round(($::env(TOP_REGION_WIDTH) + $::env(TILE_CHANNEL)) * $dbu)}]
set first_x [expr {round(double($first_x) / $grid) * $grid}]
set tile_pitch [expr {round(double($tile_width + $channel) / $grid) * $grid}]
set row_y [expr {round($::env(TILE_ROW_Y) * $dbu / $grid) * $grid}]
foreach entry [lsort -integer -index 0 $tiles] {
    lassign $entry index inst
    set x [expr {$first_x + $index * $tile_pitch}]
    if {$x + $tile_width > [$core xMax]} {
        utl::error FLW 22 "[$inst getName] ends beyond the core"
    }
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]] \
        -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
utl::info FLW 23 [format "tiles from x %.3f um on a %.3f um pitch, channels %.3f um" \
    [expr {double($first_x) / $dbu}] [expr {double($tile_pitch) / $dbu}] [expr {double($tile_pitch - $tile_width) / $dbu}]]

# SRAMs
# Placed from the bump map. The bumps alternate VDD and VSS on a 50 um grid, so
# x = 50 um lies midway between a bump of each net in both bump rows. Each pair
# stands back to back about that line, pins facing out, which keeps every macro's
# centre within 32 um of a bump of each net. At the south-west corner,
# whose bump is VDD, a stub store had dropped 2.17% on VSS. The stub stores are
# at the north edge under their streams' pins, store 0 with its pins west under
# stream 0 and store 1 east under stream 1. The output FIFOs are at the south
# edge with the candidate outputs beside their pin edges. The band between the
# pairs keeps M2 and M4 across the region for the fetch, and the east 60 um stay
# free for the way to tile 0 and the strip. Pins facing in across 26 um of logic
# (the pairs from x = 28.6 to 71.4 um) put each macro 42 um from one net's bump
# and dropped 2.5%.
set srams {
    u_stub_store.u_sram0.u_macro    39.64 north R0
    u_stub_store.u_sram1.u_macro    52.0  north MY
    u_out_stream_0.u_sram.u_macro   39.64 south R0
    u_out_stream_1.u_sram.u_macro   52.0  south MY
}
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_first [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_first}]
set pin_width 24
set edge_gap [expr {round(5.64 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach {name x side orientation} $srams {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        utl::error FLW 24 "no SRAM $name"
    }
    # Sites in x, and the M4 pitch in y so that the macro's pins meet tracks. The
    # pins are 24 nm wide at the macro's edge, and where an M5 track crosses one the
    # router drops a via onto it whose M4 pad violates spacing to the macro's own
    # supply rails, 48 nm in. So the site is the nearest one with no M5 track
    # within 4 nm of the pins, and the router reaches them along M4.
    set site [expr {round(($x * $dbu - [$core xMin]) / $site_width)}]
    set pin_from [expr {$orientation eq "MY" ? [[$inst getMaster] getWidth] - $pin_width : 0}]
    set clear 0
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8} {
        set x [expr {[$core xMin] + ($site + $step) * $site_width}]
        set offset [expr {($x + $pin_from - $m5_first) % $m5_pitch}]
        if {$offset >= 4 && $offset + $pin_width + 4 <= $m5_pitch} {
            set clear 1
            break
        }
    }
    if {!$clear} {
        utl::error FLW 27 "no site near $name keeps M5 tracks off its pins"
    }
    if {$side eq "south"} {
        set y [expr {[$core yMin] + $edge_gap}]
    } else {
        set y [expr {[$core yMax] - $edge_gap - [[$inst getMaster] getHeight]}]
    }
    set y [expr {($y / 48) * 48}]
    place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    # The keep-out is soft because the rows under it keep their taps and end caps.
    set box [$inst getBBox]
    set keep_out [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    $keep_out setSoft
}

# north-west corner
# The rails end at the die's west edge, where the duplication bus's port buffers
# stand, and the top's drop on VDD is highest in the north half of that strip.
# The global placer keeps other cells out of it, so that the stub store's write
# registers and the TAP's do not add their current there.
set corner_x [expr {[$core xMin] + round(12.0 * $dbu)}]
set corner_y [expr {([$core yMin] + [$core yMax]) / 2}]
set corner [odb::dbBlockage_create $block [$core xMin] $corner_y $corner_x [$core yMax]]
$corner setSoft

source [file join [file dirname [info script]] pins.tcl]

# layout tool settings kept in the database from here on
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
    source $::env(LAYOUT_TOOL_SETTINGS)
}
