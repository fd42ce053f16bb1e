# Fences of the top: the return stages and the tiles' reset register in the strip, the rest in the top region

# The flow sources this file inside a procedure, so what the procedures below
# read is declared global.
global block core strip_top fence_half
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set region_end [expr {[$core xMin] + round($::env(TOP_REGION_WIDTH) * $dbu)}]
set strip_top [expr {[[[$block findInst u_tile_0] getBBox] yMin] - round(0.54 * $dbu)}]
set fence_half [expr {round(10 * $dbu)}]

proc strip_fence {name centre} {
    global block core strip_top fence_half
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {$centre - $fence_half}] [$core yMin] [expr {$centre + $fence_half}] $strip_top
    $region setRegionType INCLUSIVE
    return [odb::dbGroup_create $region $name]
}

# Gates next to a register in the strip (hold muxes, enables, the inverter behind
# QN) join no fence, so the placer puts each between the cells that it joins.
proc neighbour_gates {inst depth direction} {
    set gates {}
    if {$depth == 0} {
        return $gates
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isClocked]} {
            continue
        }
        if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {$direction eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
                continue
            }
            set gate [$other getInst]
            set master [$gate getMaster]
            if {[$gate isFixed] || [$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
                continue
            }
            lappend gates $gate {*}[neighbour_gates $gate [expr {$depth - 1}] $direction]
        }
    }
    return $gates
}

set in_strip {}
set free {}

# chain return stages
# The five return registers split the 990 um from tile 7 back to the top region
# into five equal hops, each in a 20 um fence of the strip. Stage 0 is the one
# that tile 7 drives, and stage 4 stands at the top region's edge, because the
# bank write decision follows it in the same cycle.
set tile_7 [[$block findInst u_tile_7] getBBox]
set hop [expr {([$tile_7 xMax] - $region_end - $fence_half) / 5}]
for {set stage 0} {$stage < 5} {incr stage} {
    set centre [expr {[$tile_7 xMax] - ($stage + 1) * $hop}]
    set group [strip_fence return_stage_$stage $centre]

    # The database keeps the brackets of these names escaped.
    set pattern [format {^u_readout\.return_(data|valid)\\?\[%d\\?\]} $stage]
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend registers $inst
            $group addInst $inst
            dict set in_strip $inst 1
        }
    }
    foreach inst $registers {
        foreach gate [neighbour_gates $inst 3 in] {
            dict set free $gate 1
        }
    }
    utl::info FLW 51 [format "return stage %d: %d registers at x %.1f um" $stage [llength $registers] [expr {double($centre) / $dbu}]]
}

# reset register of the tiles
# It drives the rst pin of every tile, so it stands in the strip at the middle of
# the row, as the clock root does.
set reset_register {}
foreach inst [$block getInsts] {
    if {[regexp {^u_reset_sync\.rst_tiles} [$inst getName]]} {
        set reset_register $inst
    }
}
if {$reset_register eq ""} {
    utl::error FLW 52 "no reset register of the tiles"
}
set middle [expr {([[[$block findInst u_tile_3] getBBox] xMax] + [[[$block findInst u_tile_4] getBBox] xMin]) / 2}]
[strip_fence tile_reset $middle] addInst $reset_register
dict set in_strip $reset_register 1
foreach gate [neighbour_gates $reset_register 2 out] {
    dict set free $gate 1
}

# top region
# The strip is long and nearly empty, and without a fence the placer spreads the
# candidate banks along it, 300 um from the fetch that reads them. Names of gates
# don't tell their unit, so every other cell of the top is fenced, but for the
# tie cells of tile_id. The input buffers of thru_in and scan_in come later and
# join no fence, so they find room next to their pins: the duplication bus has
# only about 100 ps for the 110 um to tile 0.
# Only the tiles' own ties stay free. Left out of the fence, the SRAMs' write
# mask ties had gone to the region's east edge, and their 256 wires crossed it.
proc drives_tile {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] getName] eq "qht_tile"} {
                return 1
            }
        }
    }
    return 0
}

set region [odb::dbRegion_create $block top_region]
odb::dbBox_create $region [$core xMin] [$core yMin] $region_end [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region top_region]
set members 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || ![string match CORE* [$master getType]]} {
        continue
    }
    if {[string match TIE* [$master getName]] && [drives_tile $inst]} {
        continue
    }
    if {[dict exists $in_strip $inst] || [dict exists $free $inst]} {
        continue
    }
    $group addInst $inst
    incr members
}
utl::info FLW 50 "$members cells fenced into the top region, [dict size $free] left free"
