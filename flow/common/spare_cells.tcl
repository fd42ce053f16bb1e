# Spare-cell clusters for metal-only ECOs, after global placement
#
# Each region of SPARE_REGIONS (llx lly urx ury columns rows, in um) gets a grid of
# clusters, one at the centre of each grid cell. A cluster goes to the nearest
# stretch of row that can hold it. Grid points on a macro find no row within half
# a pitch and are left out. The detailed placer legalizes the clusters with the
# rest. Every spare cell and tie net is dont_touch.

# The flow sources this file inside a procedure, beside the other hooks' names,
# so what the procedures below read lives in the spare namespace.
namespace eval spare {}
set block [ord::get_db_block]
set spare::block $block
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set flavor $::env(SPARE_FLAVOR)

# cluster contents: cell, count
set contents {
    TIELOx1 1
    TIEHIx1 1
    INVx1 1
    INVx3 1
    BUFx4 1
    NAND2x2 2
    NOR2x2 2
    AOI22x1 2
    OAI22x1 1
    XOR2x2 2
}
lappend contents SDFHx2 $::env(SPARE_FLOPS)
set spare::contents $contents

set cluster_width 0
dict for {cell count} $contents {
    set master [$db findMaster ${cell}_$flavor]
    if {$master eq "NULL"} {
        utl::error FLW 60 "no spare cell ${cell}_$flavor"
    }
    dict set spare::masters $cell $master
    incr cluster_width [expr {$count * [$master getWidth]}]
}
set spare::cluster_width $cluster_width

# Rows by their lower edge, each with its stretches of sites. The flow cuts rows
# around macros, so a row's own extent is where cells may stand.
set spare::rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare::rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

# The free spot nearest to (x, y) that holds a whole cluster, or {} if none lies
# within the given distance.
proc spare::cluster_spot {x y reach} {
    variable rows
    variable cluster_width
    set best {}
    set best_distance $reach
    foreach row $rows {
        lassign $row row_y row_xmin row_xmax orient site
        if {$row_xmax - $row_xmin < $cluster_width} {
            continue
        }
        set left [expr {$x - $cluster_width / 2}]
        set left [expr {max($row_xmin, min($row_xmax - $cluster_width, $left))}]
        set left [expr {$row_xmin + (($left - $row_xmin) / $site) * $site}]
        set distance [expr {abs($left + $cluster_width / 2 - $x) + abs($row_y - $y)}]
        if {$distance <= $best_distance} {
            set best [list $left $row_y $orient]
            set best_distance $distance
        }
    }
    return $best
}

# one cluster: cells side by side from the spot, every input on the cluster's TIELO
proc spare::add_cluster {index spot} {
    variable block
    variable masters
    variable contents
    lassign $spot x y orient
    set tie_net [odb::dbNet_create $block "spare_${index}_tie_low"]
    dict for {cell count} $contents {
        set master [dict get $masters $cell]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master "spare_${index}_${cell}_${copy}"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            if {$cell eq "TIELOx1"} {
                [$inst findITerm L] connect $tie_net
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $tie_net
                }
            }

            # Repair would resize the flops too. The tree builder stops on a
            # dont_touch flop, so the clock tree's hooks free them while it runs.
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
}

set index 0
foreach region $::env(SPARE_REGIONS) {
    lassign $region llx lly urx ury columns rows_wanted
    set pitch_x [expr {($urx - $llx) / $columns}]
    set pitch_y [expr {($ury - $lly) / $rows_wanted}]
    set reach [expr {round(min($pitch_x, $pitch_y) / 2 * $dbu)}]
    set placed 0
    for {set row 0} {$row < $rows_wanted} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round(($llx + ($column + 0.5) * $pitch_x) * $dbu)}]
            set y [expr {round(($lly + ($row + 0.5) * $pitch_y) * $dbu)}]
            set spot [spare::cluster_spot $x $y $reach]
            if {$spot eq {}} {
                continue
            }
            spare::add_cluster $index $spot
            incr index
            incr placed
        }
    }
    utl::info FLW 61 [format "spare region %s: %d of %d clusters, pitch %.1f x %.1f um" \
        $region $placed [expr {$columns * $rows_wanted}] $pitch_x $pitch_y]
}
if {$index == 0} {
    utl::error FLW 62 "no spare cluster placed"
}
global_connect
utl::info FLW 63 [format "%d spare clusters of %.2f um" $index [expr {double($cluster_width) / $dbu}]]
