# Top pins: row buses level with the tile pins, streams on the top region's edges, clocks in the middle

set die [$block getDieArea]
set west_x [expr {double([$die xMin]) / $dbu}]
set east_x [expr {double([$die xMax]) / $dbu}]
set south_y [expr {double([$die yMin]) / $dbu}]
set north_y [expr {double([$die yMax]) / $dbu}]
set pin_length 0.1

proc layer_width {layer_name} {
    global tech dbu
    return [expr {double([[$tech findLayer $layer_name] getWidth]) / $dbu}]
}

# duplication bus and scan chains
# Each port sits on the track of the tile pin that it feeds or that drives it, so
# the wire runs straight along the row.
proc level_with_tile {port tile pin edge_x} {
    global block dbu pin_length
    set inst [$block findInst $tile]
    set mterm [[$inst getMaster] findMTerm $pin]
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer_name [[$box getTechLayer] getName]
    lassign [$inst getOrigin] - origin_y
    set y [expr {double($origin_y + ([$box yMin] + [$box yMax]) / 2) / $dbu}]
    place_pin -pin_name $port -layer $layer_name -location [list $edge_x $y] \
        -pin_size [list $pin_length [layer_width $layer_name]] -force_to_die_boundary
}

for {set bit 0} {$bit < 288} {incr bit} {
    level_with_tile "thru_in\[$bit\]" u_tile_0 "thru_in\[$bit\]" $west_x
    level_with_tile "thru_out\[$bit\]" u_tile_7 "thru_out\[$bit\]" $east_x
}
for {set bit 0} {$bit < 32} {incr bit} {
    level_with_tile "scan_in\[$bit\]" u_tile_0 "scan_in\[$bit\]" $west_x
    level_with_tile "scan_out\[$bit\]" u_tile_7 "scan_out\[$bit\]" $east_x
}

# streams and TAP
# Stream 0 enters on the west half of the north edge and stream 1 on the east
# half, spread evenly on M5.
proc spread {ports x_from x_to edge_y} {
    global pin_length
    set count [llength $ports]
    set step [expr {($x_to - $x_from) / max(1, $count - 1)}]
    set index 0
    foreach port $ports {
        place_pin -pin_name $port -layer M5 -location [list [expr {$x_from + $index * $step}] $edge_y] \
            -pin_size [list [layer_width M5] $pin_length] -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set region [expr {$::env(TOP_REGION_WIDTH) + double([$core xMin]) / $dbu}]
set half [expr {$region / 2}]
spread [list stub0_valid {*}[bus stub0_data 64]] 4.0 [expr {$half - 2.0}] $north_y
spread [list stub1_valid {*}[bus stub1_data 64]] [expr {$half + 2.0}] [expr {$region - 4.0}] $north_y
# Each candidate stream leaves beside the pin edge of its output FIFO, stream 0
# west of the FIFO pair and stream 1 east of it. The resets and the TAP sit east
# of stream 1.
spread [list cand0_valid {*}[bus cand0_data 64] cand0_ready cand0_credit] 14.0 37.0 $south_y
spread [list cand1_valid {*}[bus cand1_data 64] cand1_ready cand1_credit] 63.0 86.0 $south_y
spread {stub_ready rst_n tck tms tdi trst_n tdo} 90.0 96.0 $south_y

# clocks and test controls
# The core clock enters at the middle of the tile row, in the channel between
# tiles 3 and 4, so that the trunk in the strip is the same length both ways.
set middle [expr {double([[[$block findInst u_tile_3] getBBox] xMax] + [[[$block findInst u_tile_4] getBBox] xMin]) / 2 / $dbu}]
spread {scan_clk clk test_mode scan_en} [expr {$middle - 1.5}] [expr {$middle + 3.0}] $south_y

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 25 "[llength $unplaced] ports without a pin: [lrange $unplaced 0 5]"
}
utl::info FLW 26 "[llength [$block getBTerms]] pins placed"
