# Floorplan and scan targets of one placed or routed level, read from its DEF.
# Environment: LEVEL (qht_tile or qht_top), DEF, LEFS (space-separated), MAX_LAYER, PENDING (signoff/pending),
# SPARE_CLUSTERS and SPARE_FLOPS (spare clusters expected, 0 where none is placed yet, and flops in each), and
# STAGE (placed, the default, or routed).
# Each item prints PASS, OPEN (listed in PENDING under floorplan/LEVEL/ITEM, or floorplan/LEVEL/routed/ITEM
# for a routed DEF) or FAIL, and any FAIL exits 1.

set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
if {$stage ni {placed routed}} {
    puts "FAIL floorplan/$level: STAGE is $stage, not placed or routed"
    exit 1
}
set max_layer $::env(MAX_LAYER)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

# open items
set listed {}
if {[file exists $::env(PENDING)]} {
    set handle [open $::env(PENDING)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(floorplan/\S+)} $line -> key]} {
            lappend listed $key
        }
    }
    close $handle
}

proc item {name ok figure} {
    global level stage listed failures
    set key [expr {$stage eq "placed" ? "floorplan/$level/$name" : "floorplan/$level/routed/$name"}]
    if {$ok} {
        puts "PASS $key: $figure"
    } elseif {[lsearch -exact $listed $key] >= 0} {
        puts "OPEN $key: $figure"
    } else {
        puts "FAIL $key: $figure"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# cells and macros
# Spares are cells like any other here, so they count in the utilization. Taps
# do not, and are only shown beside it.
set cell_area 0.0
set cell_extents {}
set macros {}
set flops 0
set scan_flops 0
set spares {}
set spare_area 0.0
set spare_extents {}
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set core_area [expr {$core_area - $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    }
    if {[$master getType] ne "CORE" && [$master getType] ne "CORE_TIEHIGH" && [$master getType] ne "CORE_TIELOW"} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    lappend cell_extents [list [[$inst getBBox] xMax] $area]
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
        set spare_area [expr {$spare_area + $area}]
        lappend spare_extents [list [[$inst getBBox] xMax] $area]
        continue
    }
    set name [$master getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $name]} {
        incr flops
        if {[regexp {^SDF} $name]} {
            incr scan_flops
        }
    }
}
set utilization [expr {$cell_area / $core_area}]

# pins: side, layer, position
array set side {}
array set pin_y {}
array set pin_x {}
set bad_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[regsub {^M} $layer {}] > [regsub {^M} $max_layer {}]} {
                lappend bad_layer "$name:$layer"
            }
        }
    }
    set pin_x($name) $x
    set pin_y($name) $y
    if {$x <= [$die xMin] + 1000} {
        set side($name) west
    } elseif {$x >= [$die xMax] - 1000} {
        set side($name) east
    } elseif {$y <= [$die yMin] + 1000} {
        set side($name) south
    } elseif {$y >= [$die yMax] - 1000} {
        set side($name) north
    } else {
        set side($name) inside
    }
}

proc pins_on {pattern wanted} {
    global side
    set wrong {}
    set count 0
    foreach name [array names side $pattern] {
        incr count
        if {[lsearch -exact $wanted $side($name)] < 0} {
            lappend wrong "$name:$side($name)"
        }
    }
    return [list $count $wrong]
}

proc side_item {name pattern wanted} {
    lassign [pins_on $pattern $wanted] count wrong
    item $name [expr {$count > 0 && [llength $wrong] == 0}] "$count pins, [llength $wrong] off [join $wanted /] [lrange $wrong 0 3]"
}

item layers/pins [expr {[llength $bad_layer] == 0}] "pins above $max_layer: [llength $bad_layer] [lrange $bad_layer 0 3]"

if {$level eq "qht_tile"} {
    set ratio [expr {$die_w / $die_h}]
    item aspect [expr {abs($ratio - 1.5) <= 0.05}] [format "%.1f x %.1f um, %.3f:1" $die_w $die_h $ratio]

    # The tile is sized to route at 68%, so the routed figure is held close below it.
    set lowest [expr {$stage eq "placed" ? 0.45 : 0.64}]
    set spare_share [expr {100 * $spare_area / $core_area}]
    set with_taps [expr {100 * ($cell_area + $tap_area) / $core_area}]
    item utilization [expr {$utilization <= 0.68 && $utilization >= $lowest}] \
        [format "%.1f%% of the core is cells (%s), from %.0f%% to 68%% allowed, spares included (%.1f um2,\
            %.2f%% of the core), %.1f%% with the taps" [expr {100 * $utilization}] $stage [expr {100 * $lowest}] \
            $spare_area $spare_share $with_taps]
    side_item pins/west_inputs  {*_in*} {west}
    side_item pins/east_outputs {*_out*} {east}
    foreach pattern {clk rst scan_en tile_id*} {
        side_item pins/south_$pattern $pattern {south}
    }

    # one bus order on both edges
    set skewed {}
    foreach name [array names pin_y {*_in*}] {
        regsub {_in} $name {_out} partner
        if {[info exists pin_y($partner)] && abs($pin_y($name) - $pin_y($partner)) > 0.1 * $dbu} {
            lappend skewed $name
        }
    }
    item pins/bus_order [expr {[llength $skewed] == 0}] "[llength $skewed] west pins off their east partner's track [lrange $skewed 0 3]"
} else {
    # tiles, west to east
    set tiles {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "qht_tile"} {
            lappend tiles [list [[$inst getBBox] xMin] $inst]
        }
    }
    set tiles [lsort -integer -index 0 $tiles]

    # utilization of the top region, west of tile 0, where the top's logic stands
    set region_east [expr {[llength $tiles] > 0 ? [lindex $tiles 0 0] : [$die xMax]}]
    set region_rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set east [expr {min([$box xMax], $region_east)}]
        if {$east > [$box xMin]} {
            set region_rows [expr {$region_rows + [um [expr {$east - [$box xMin]}]] * [um [$box dy]]}]
        }
    }
    proc region_area {extents east_limit} {
        set total 0.0
        foreach extent $extents {
            lassign $extent east area
            if {$east <= $east_limit} {
                set total [expr {$total + $area}]
            }
        }
        return $total
    }
    set region_cells [region_area $cell_extents $region_east]
    set region_spares [region_area $spare_extents $region_east]
    set utilization [expr {$region_cells / $region_rows}]
    item utilization [expr {$utilization <= 0.68 && $utilization >= 0.30}] \
        [format "%.1f%% of the top region's rows is cells (%s), spares included (%.1f um2 there, %.1f um2 in all)" \
            [expr {100 * $utilization}] $stage $region_spares $spare_area]

    # tiles in one row, west to east, with narrow channels
    set order {}
    set widest 0.0
    set rows {}
    set previous {}
    foreach entry $tiles {
        set inst [lindex $entry 1]
        lappend order [$inst getName]
        lappend rows [[$inst getBBox] yMin]
        if {$previous ne ""} {
            set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
            set widest [expr {max($widest, $gap)}]
        }
        set previous $inst
    }
    set expected {}
    for {set index 0} {$index < 8} {incr index} {
        lappend expected "u_tile_$index"
    }
    item tiles/order [expr {$order eq $expected}] "west to east: $order"
    item tiles/row [expr {[llength [lsort -unique $rows]] == 1}] "[llength [lsort -unique $rows]] distinct rows"
    item tiles/channels [expr {[llength $tiles] == 8 && $widest <= 12.0}] [format "widest channel %.2f um" $widest]

    # SRAMs stand where the bump map serves both nets: each centre within 35 um of
    # a bump of each net (bumps on a 50 um grid from 25 um in, VDD where the column
    # and row add up to an even number), with only logic within 20 um in front of
    # its pin edge
    set srams {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
            lappend srams $inst
        }
    }
    set die [$block getDieArea]
    set far {}
    set blocked {}
    foreach inst $srams {
        set box [$inst getBBox]
        set centre_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu - double([$die xMin]) / $dbu}]
        set centre_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu - double([$die yMin]) / $dbu}]
        set nearest [dict create VDD 1e9 VSS 1e9]
        for {set column 0} {25.0 + 50.0 * $column < double([$die dx]) / $dbu} {incr column} {
            for {set row 0} {25.0 + 50.0 * $row < double([$die dy]) / $dbu} {incr row} {
                set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
                set distance [expr {hypot(25.0 + 50.0 * $column - $centre_x, 25.0 + 50.0 * $row - $centre_y)}]
                if {$distance < [dict get $nearest $net]} {
                    dict set nearest $net $distance
                }
            }
        }
        set worst [expr {max([dict get $nearest VDD], [dict get $nearest VSS])}]
        if {$worst > 35.0} {
            lappend far [format "%s:%.1fum" [$inst getName] $worst]
        }

        set pins_west [expr {[$inst getOrient] in {R0 MX}}]
        set front_low [expr {$pins_west ? [$box xMin] - 20 * $dbu : [$box xMax]}]
        set front_high [expr {$pins_west ? [$box xMin] : [$box xMax] + 20 * $dbu}]
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMax] > $front_low && [$other_box xMin] < $front_high
                && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
                lappend blocked "[$inst getName]:[$other getName]"
            }
        }
    }
    item macros/bumps [expr {[llength $srams] == 4 && [llength $far] == 0}] \
        "[llength $srams] SRAMs, [llength $far] with a centre over 35 um from a bump of either net [lrange $far 0 3]"
    item macros/pin_edges [expr {[llength $blocked] == 0}] \
        "[llength $blocked] SRAM pin edges with a macro within 20 um in front [lrange $blocked 0 3]"

    side_item pins/east_outputs {thru_out*} {east}
    side_item pins/scan_out {scan_out*} {east}
    side_item pins/west_inputs {stub*} {west south north}
}

# spare clusters: contents and ties
proc examples {names} {
    if {[llength $names] == 0} {
        return ""
    }
    return " ([join [lrange $names 0 3] {, }][expr {[llength $names] > 4 ? ", ..." : ""}])"
}

set spare_cells {TIELOx1 1 TIEHIx1 1 INVx1 1 INVx3 1 BUFx4 1 NAND2x2 2 NOR2x2 2 AOI22x1 2 OAI22x1 1 XOR2x2 2}
set expected_clusters [expr {[info exists ::env(SPARE_CLUSTERS)] ? $::env(SPARE_CLUSTERS) : ""}]
set expected_flops [expr {[info exists ::env(SPARE_FLOPS)] ? $::env(SPARE_FLOPS) : ""}]
if {![string is digit -strict $expected_clusters] || ![string is digit -strict $expected_flops]} {
    item spares/clusters 0 "SPARE_CLUSTERS ($expected_clusters) and SPARE_FLOPS ($expected_flops) must both be counts"
    item spares/ties 0 "not judged"
} else {
    lappend spare_cells SDFHx2 $expected_flops
    set cluster_size 0
    dict for {cell count} $spare_cells {
        incr cluster_size $count
    }

    # A spare is expected when its cluster, cell, index and master fit the
    # contents. Names are judged one by one, never listed from the expected count,
    # so a wrong count can't run the check out of memory.
    set found_clusters {}
    set wrong {}
    set inputs 0
    set untied {}
    foreach inst $spares {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^spare_(\d+)_([A-Za-z0-9]+)_(\d+)$} $name -> cluster cell index]
            || $cluster >= $expected_clusters || ![dict exists $spare_cells $cell]
            || $index >= [dict get $spare_cells $cell] || $master ne "${cell}_ASAP7_75t_SL"} {
            lappend wrong "$name:$master"
            continue
        }
        dict incr found_clusters $cluster
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr inputs
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_tie_low"} {
                lappend untied "$name/[[$iterm getMTerm] getName]"
            }
        }
    }
    set missing [expr {$expected_clusters * $cluster_size - ([llength $spares] - [llength $wrong])}]

    # Each tie net has one driver, its own cluster's TIELO.
    set bad_ties {}
    foreach cluster [dict keys $found_clusters] {
        set net [$block findNet "spare_${cluster}_tie_low"]
        if {$net eq "NULL"} {
            lappend bad_ties "spare_${cluster}_tie_low:missing"
            continue
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$drivers ne [list "spare_${cluster}_TIELOx1_0/L"]} {
            lappend bad_ties "[$net getName] driven by [expr {[llength $drivers] ? [join $drivers +] : "nothing"}]"
        }
    }
    set complete [expr {[dict size $found_clusters] == $expected_clusters && $missing == 0 && [llength $wrong] == 0}]
    item spares/clusters $complete \
        "[dict size $found_clusters] of $expected_clusters clusters, [llength $spares] spare cells, $missing missing,\
        [llength $wrong] not expected or of another master[examples $wrong]"
    set tied [expr {($inputs > 0 || $expected_clusters == 0) && [llength $untied] == 0 && [llength $bad_ties] == 0}]
    item spares/ties $tied \
        "$inputs spare inputs, [llength $untied] off their tie net[examples $untied],\
        [llength $bad_ties] tie nets not driven by their TIELO alone[examples $bad_ties]"
}

# scan: every flop a scan flop (synchronizer first stages and the TAP are kept out), spares apart
item scan/flops [expr {$flops > 0 && $scan_flops >= 0.95 * $flops}] "$scan_flops of $flops flops are scan flops"
lassign [pins_on {scan_in*} {west south north}] scan_in_count -
lassign [pins_on {scan_out*} {east south north}] scan_out_count -
item scan/ports [expr {$scan_in_count == 32 && $scan_out_count == 32}] "$scan_in_count scan inputs, $scan_out_count scan outputs"

if {$failures > 0} {
    puts "floorplan check of $level ($stage): $failures failing items"
    exit 1
}
puts "floorplan check of $level ($stage): no failing item"
