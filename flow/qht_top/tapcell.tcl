# Rows, taps and the clock mux

# Row pieces in the channels and beside the SRAM columns under 14 um would get
# no tap, so tapcell drops them, and the channels stay free of cells.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 0.54 -halo_width_y 0.54 \
    -row_min_width 14

# clock mux
# The cell that selects between clk and scan_clk is found by its inputs. It stands
# in the first free site of the strip's bottom row next to the clk pin, and is
# kept as it is, so the root of the tree stays one cell.
set block [ord::get_db_block]
set clk_net [[$block findBTerm clk] getNet]
set scan_net [[$block findBTerm scan_clk] getNet]
set mux {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
        if {[$other getNet] eq $scan_net} {
            set mux $inst
        }
    }
}
if {$mux eq ""} {
    utl::error FLW 30 "no cell joins clk and scan_clk"
}

# Synthesis gives the mux a consensus term (OA222, clk on two pins), so that the
# timer launches through the slower pin and captures through the faster, 33 ps
# on every path at SS. The tester stops both clocks while the select changes, so
# no consensus is needed: an OA22 takes one pin for each clock.
if {[[$mux getMaster] getName] ne "OA22x2_ASAP7_75t_R"} {
    set clock_nets [list $clk_net $scan_net]
    set pairs {}
    foreach iterm [$mux getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^([A-Z])([12])$} $pin -> group -]} {
            dict lappend pairs $group [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set out_net [$iterm getNet]
        }
    }
    set scan_side {}
    set core_side {}
    dict for {group nets} $pairs {
        if {[llength $nets] != 2} {
            utl::error FLW 32 "clock mux [$mux getName]: pin group $group has [llength $nets] nets"
        }
        lassign $nets first second
        if {$first in $clock_nets && $second in $clock_nets} {
            continue
        }
        foreach {clock other} [list $first $second $second $first] {
            if {$clock eq $scan_net && $other ni $clock_nets} {
                set scan_side $other
            } elseif {$clock eq $clk_net && $other ni $clock_nets} {
                set core_side $other
            }
        }
    }
    if {$scan_side eq "" || $core_side eq ""} {
        utl::error FLW 33 "clock mux [$mux getName]: no select found for each clock"
    }
    set name [$mux getName]
    odb::dbInst_destroy $mux
    set mux [odb::dbInst_create $block [[ord::get_db] findMaster OA22x2_ASAP7_75t_R] $name]
    foreach {pin net} [list A1 $scan_side A2 $scan_net B1 $core_side B2 $clk_net Y $out_net] {
        [$mux findITerm $pin] connect $net
    }
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set target_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row {}
foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box xMin] <= $target_x && [$box xMax] > $target_x && ($row eq "" || [$box yMin] < [[$row getBBox] yMin])} {
        set row $candidate
    }
}
# The hook is sourced inside a procedure, so the row's state is global.
set ::mux_row $row
set ::site_width [[$row getSite] getWidth]
set row_box [$row getBBox]
set ::taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] == [$row_box yMin]} {
        lappend ::taken [list [$box xMin] [$box xMax]]
    }
}

# first free sites from the pin on
proc place_in_row {inst x} {
    set row_box [$::mux_row getBBox]
    set width [[$inst getMaster] getWidth]
    set free 0
    while {!$free} {
        set free 1
        foreach span $::taken {
            lassign $span from to
            if {$x < $to && $x + $width > $from} {
                set free 0
                set x [expr {$x + $::site_width}]
                break
            }
        }
    }
    $inst setOrient [$::mux_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend ::taken [list $x [expr {$x + $width}]]
    return $x
}

set x [place_in_row $mux [expr {[$row_box xMin] + (($target_x - [$row_box xMin]) / $::site_width) * $::site_width}]]
set_dont_touch [$mux getName]
utl::info FLW 31 [format "clock mux %s (%s) at %.3f %.3f um" [$mux getName] [[$mux getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]

# The nets of a kept cell are not repaired, so the select gates stand beside the
# mux: placed by the placer, they had left 1.2 ns edges on its inputs.
foreach pin {A1 B1} {
    set driver [[[$mux findITerm $pin] getNet] getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
        set gate [$driver getInst]
        if {![$gate isPlaced]} {
            place_in_row $gate [expr {$x + [[$mux getMaster] getWidth]}]
            utl::info FLW 34 "select gate [$gate getName] ([[$gate getMaster] getName]) beside the clock mux"
        }
    }
}
