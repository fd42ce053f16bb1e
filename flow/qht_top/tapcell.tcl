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
set site_width [[$row getSite] getWidth]
set row_box [$row getBBox]
set width [[$mux getMaster] getWidth]
set x [expr {[$row_box xMin] + (($target_x - [$row_box xMin]) / $site_width) * $site_width}]
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] == [$row_box yMin]} {
        lappend taken [list [$box xMin] [$box xMax]]
    }
}
set free 0
while {!$free} {
    set free 1
    foreach span $taken {
        lassign $span from to
        if {$x < $to && $x + $width > $from} {
            set free 0
            set x [expr {$x + $site_width}]
            break
        }
    }
}
$mux setOrient [$row getOrient]
$mux setLocation $x [$row_box yMin]
$mux setPlacementStatus FIRM
set_dont_touch [$mux getName]
utl::info FLW 31 [format "clock mux %s (%s) at %.3f %.3f um" [$mux getName] [[$mux getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]
