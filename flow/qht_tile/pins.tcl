# Tile pins: buses west to east in one order on both edges, top-facing ports south

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# West inputs from south to north, bus by bus and bit 0 first. Each east output
# takes the place of its west partner on the same track.
set west_buses {lane0_in_valid lane0_in_kind lane0_in_data
                lane1_in_valid lane1_in_kind lane1_in_data
                ro_in_valid ro_in_data thru_in scan_in}
set west_pins {}
foreach bus $west_buses {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $bus || [regexp "^${bus}\\\[(\\d+)\\\]$" $name -> index]} {
            lappend bits [list [expr {$name eq $bus ? 0 : $index}] $name]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 10 "no port of bus $bus"
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend west_pins [lindex $bit 1]
    }
}

# Pin slots: every third M4 and M6 track inside the core's height. M6 tracks under
# a power strap are left out, because the strap ends at the core edge right there.
set strap_pitch [expr {round($::env(PDN_STRAP_PITCH) * $dbu)}]
set strap_offset [expr {round($::env(PDN_M6_OFFSET) * $dbu)}]
set strap_band [expr {round((2 * $::env(PDN_M6_WIDTH) + $::env(PDN_M6_SPACING) + 0.2) * $dbu)}]
set slots {}
foreach layer_name {M4 M6} {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set count 0
    foreach y [$grid getGridY] {
        if {$y < [$core yMin] || $y > [$core yMax] || [incr count] % 3 != 0} {
            continue
        }
        set from_strap [expr {($y - [$core yMin] - $strap_offset + $strap_pitch) % $strap_pitch}]
        if {$layer_name eq "M6" && ($from_strap < $strap_band || $from_strap > $strap_pitch - 0.2 * $dbu)} {
            continue
        }
        lappend slots [list $y $layer_name]
    }
}
set slots [lsort -integer -index 0 $slots]
if {[llength $slots] < [llength $west_pins]} {
    utl::error FLW 11 "[llength $west_pins] west pins but only [llength $slots] slots"
}

# spread the pins evenly over the slots
set pin_length 0.1
set pin_count [llength $west_pins]
set slot_count [llength $slots]
set west_x [expr {double([$die xMin]) / $dbu}]
set east_x [expr {double([$die xMax]) / $dbu}]
for {set index 0} {$index < $pin_count} {incr index} {
    set slot [lindex $slots [expr {($index * ($slot_count - 1)) / max(1, $pin_count - 1)}]]
    lassign $slot y layer
    set y_um [expr {double($y) / $dbu}]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set west [lindex $west_pins $index]
    regsub {_in} $west {_out} east
    place_pin -pin_name $west -layer $layer -location [list $west_x $y_um] \
        -pin_size [list $pin_length $width] -force_to_die_boundary
    place_pin -pin_name $east -layer $layer -location [list $east_x $y_um] \
        -pin_size [list $pin_length $width] -force_to_die_boundary
}
utl::info FLW 12 "$pin_count pin pairs on [llength $slots] slots of M4 and M6"

# South edge: clock in the middle, reset and scan enable beside it, tile_id after them.
# Pins sit on M5 tracks between the M5 straps.
set south_pins {tile_id[0] tile_id[1] rst clk scan_en tile_id[2]}
set m5 [$tech findLayer M5]
set m5_grid [$block findTrackGrid $m5]
set m5_width [expr {double([$m5 getWidth]) / $dbu}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set m5_offset [expr {round($::env(PDN_M5_OFFSET) * $dbu)}]
set m5_band [expr {round((2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING) + 0.2) * $dbu)}]
set m5_tracks {}
foreach x [$m5_grid getGridX] {
    set from_strap [expr {($x - [$core xMin] - $m5_offset + $strap_pitch) % $strap_pitch}]
    if {abs($x - $middle) < 6 * $dbu && $from_strap > $m5_band && $from_strap < $strap_pitch - 0.2 * $dbu} {
        lappend m5_tracks $x
    }
}
set step [expr {[llength $m5_tracks] / [llength $south_pins]}]
set south_y [expr {double([$die yMin]) / $dbu}]
set position 0
foreach name $south_pins {
    set x [expr {double([lindex $m5_tracks [expr {$position * $step + $step / 2}]]) / $dbu}]
    place_pin -pin_name $name -layer M5 -location [list $x $south_y] \
        -pin_size [list $m5_width $pin_length] -force_to_die_boundary
    incr position
}
