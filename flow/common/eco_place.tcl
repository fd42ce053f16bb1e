# Shared steps of the ECO scripts on the filled, routed top: new cells into the
# fill next to where they belong, and routing of the nets that changed

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc is_fill {inst} {
    regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc is_repeater {master_name} {
    regexp {^(BUF|HB|INV|CKINV)} $master_name
}

# The new cells are placed; start cells stay where they are. Returns the names of
# the fill cells taken out.
proc place_new_cells {new_cells start report} {
    set block [ord::get_db_block]
    # New cells first go to the middle of what they connect to: the driver of each
    # input and the loads of each output. A few rounds settle chains of new cells.
    set new_set {}
    foreach inst $new_cells {
        dict set new_set [$inst getName] 1
    }
    for {set round 0} {$round < 6} {incr round} {
        foreach inst $new_cells {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                set pins [list D QN]
            } else {
                set pins {}
                foreach iterm [$inst getITerms] {
                    lappend pins [[$iterm getMTerm] getName]
                }
            }
            set sum_x 0
            set sum_y 0
            set count 0
            foreach pin $pins {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                set net [$iterm getNet]
                set others {}
                foreach neighbour_pin [$net getITerms] {
                    if {[$neighbour_pin getInst] eq $inst} {
                        continue
                    }
                    if {[$iterm isOutputSignal] || [$neighbour_pin isOutputSignal]} {
                        lappend others [$neighbour_pin getInst]
                    }
                }
                if {[llength $others] > 16} {
                    continue
                }
                foreach neighbour $others {
                    lassign [$neighbour getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            }
        }
    }

    # Each new cell takes the nearest run of abutting fill cells that is wide
    # enough, in its own row or the rows around it, and only that fill goes.
    set fill_by_row {}
    foreach fill [$block getInsts] {
        if {[is_fill $fill]} {
            dict lappend fill_by_row [[$fill getBBox] yMin] $fill
        }
    }
    dict for {row_y fills} $fill_by_row {
        dict set fill_by_row $row_y [lsort -integer -index 0 [lmap fill $fills {list [[$fill getBBox] xMin] [[$fill getBBox] xMax] $fill}]]
    }
    set row_orient {}
    foreach row [$block getRows] {
        dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set removed_fill {}
    foreach inst $new_cells {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set best {}
        dict for {row_y fills} $fill_by_row {
            if {abs($row_y - $y) > 30000} {
                continue
            }
            set count [llength $fills]
            for {set first 0} {$first < $count} {incr first} {
                set run_start [lindex $fills $first 0]
                set last $first
                while {[lindex $fills $last 1] - $run_start < $width && $last + 1 < $count && [lindex $fills [expr {$last + 1}] 0] == [lindex $fills $last 1]} {
                    incr last
                }
                if {[lindex $fills $last 1] - $run_start < $width} {
                    continue
                }
                set cost [expr {abs($run_start - $x) + abs($row_y - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row_y $first $last]
                }
            }
        }
        if {$best eq ""} {
            utl::error FLW 92 "no free room near [$inst getName]"
        }
        lassign $best cost row_y first last
        set fills [dict get $fill_by_row $row_y]
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation [lindex $fills $first 0] $row_y
        $inst setPlacementStatus PLACED
        foreach entry [lrange $fills $first $last] {
            lappend removed_fill [[lindex $entry 2] getName]
            odb::dbInst_destroy [lindex $entry 2]
        }
        dict set fill_by_row $row_y [lreplace $fills $first $last]
    }
    puts $report "fill taken out: [llength $removed_fill]"
    foreach name $removed_fill {
        puts $report "fill: $name"
    }

    # start cells are held while the new ones find their sites
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set moved 0
    dict for {name state} $start {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [cell_state $inst] ne $state} {
            incr moved
            puts $report "start cell changed: $name"
        }
    }
    utl::info FLW 93 "[llength $new_cells] new cells placed, [llength $removed_fill] fill cells taken out, $moved start cells moved"

    return $removed_fill
}

# Fill goes back into the gaps, and every net of a new or changed cell, or without
# wires, is routed again. Returns the number of nets routed.
proc refill_and_route {start report drc_report} {
    set block [ord::get_db_block]
    filler_placement $::env(ECO_FILL_CELLS)
    set added_fill 0
    foreach inst [$block getInsts] {
        if {![dict exists $start [$inst getName]] && [is_fill $inst]} {
            incr added_fill
        }
    }
    puts $report "fill put back: $added_fill"

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name] && [cell_state $inst] eq [dict get $start $name]} {
            continue
        }
        if {[is_fill $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts $report "nets routed again: [dict size $touched]"
    utl::info FLW 95 "[dict size $touched] nets routed again"
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 0

    return [dict size $touched]
}

# A new gate gets a drive for its fanout, in the fastest flavour: one of up to
# two loads keeps the smallest size, up to six take x2, more the strongest of
# x3 and x4.
proc size_for_load {inst} {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> base drive suffix flavour]} {
        return
    }
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG|TIE|FILLER|DECAP|TAPCELL)} $base]} {
        return
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
        }
    }
    if {$loads <= 2} {
        set wanted {1 2}
    } elseif {$loads <= 6} {
        set wanted {2 3}
    } else {
        set wanted {4 3 5 6 2}
    }
    foreach size $wanted {
        set master [[ord::get_db] findMaster "${base}x${size}${suffix}_ASAP7_75t_SL"]
        if {$master ne "NULL"} {
            $inst swapMaster $master
            return
        }
    }
}
