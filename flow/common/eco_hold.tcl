# Timing repair on the routed database, before fill
#
# In: ECO_DB, ECO_OUT, ECO_SDC, ECO_SLOW_LIBS, ECO_FAST_LIBS, PLATFORM_DIR, RCX_RULES,
# ECO_HOLD_MARGIN (ps), ECO_ROUTE_DRC (the router's report, which stands if nothing changes).
# Out: ECO_OUT and its router report ECO_OUT.drc.rpt. Hold is judged on extracted parasitics with the budgets read
# afresh, as sign-off reads them. Only new and resized cells move, and only their
# nets are routed again.

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# extracted parasitics, then the constraints
# The layout tool's own extraction read 10% more capacitance and 2% less resistance
# on the routed tile than sign-off's, enough to pass a path that sign-off failed by
# 1.4 ps, so the routed layout goes through sign-off's open extractor (EXTRACT_TOOL).
set ::eco_scripts [file dirname [file normalize [info script]]]
proc extract_for_timing {} {
    write_def $::env(ECO_OUT).def
    set ::env(EXTRACT_DEF) $::env(ECO_OUT).def
    set ::env(EXTRACT_SPEF) $::env(ECO_OUT).spef
    exec $::env(EXTRACT_TOOL) -no_splash -threads $::env(EXTRACT_THREADS) -exit $::eco_scripts/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner slow $::env(ECO_OUT).spef
    read_spef -corner fast $::env(ECO_OUT).spef
}

# Setup misses left on the routed layout, within ECO_SWAP_MARGIN (ps, default
# 0): the cells on each such path take the SLVT flavor, which has the same
# footprint and pins, so no wire changes. Flops, hold buffers and cells kept as
# they are stay, and a round that leaves a hold miss is taken back.
proc slvt_flavor {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$inst isDoNotTouch] || [$master isSequential] || [string match hold* [$inst getName]]
        || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        return NULL
    }
    return [[ord::get_db] findMaster ${stem}SL]
}

proc swap_on_setup_misses {} {
    set margin [expr {[info exists ::env(ECO_SWAP_MARGIN)] ? $::env(ECO_SWAP_MARGIN) : 0}]
    set block [ord::get_db_block]
    set total 0
    for {set round 1} {$round <= 3} {incr round} {
        set hold_before [sta::worst_slack_cmd min]
        set swapped {}
        foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                set inst [$block findInst [get_full_name [$pin instance]]]
                if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} {
                    continue
                }
                set flavor [slvt_flavor $inst]
                if {$flavor ne "NULL"} {
                    dict set swapped [$inst getName] [$inst getMaster]
                    $inst swapMaster $flavor
                }
            }
        }
        if {[dict size $swapped] == 0} {
            break
        }
        if {[sta::worst_slack_cmd min] < 0 && [sta::worst_slack_cmd min] < $hold_before} {
            dict for {name master} $swapped {
                [$block findInst $name] swapMaster $master
            }
            utl::info FLW 68 "round $round: [dict size $swapped] cells to SLVT would miss hold, taken back"
            break
        }
        incr total [dict size $swapped]
        utl::info FLW 67 "round $round: [dict size $swapped] cells on setup misses to SLVT, setup worst [sta::format_time [sta::worst_slack_cmd max] 2] ps, hold worst [sta::format_time [sta::worst_slack_cmd min] 2] ps"
    }
    return $total
}

# the routed database on to fill as it is, with the router's own report
proc pass_through {} {
    file copy -force $::env(ECO_ROUTE_DRC) $::env(ECO_OUT).drc.rpt
    write_db $::env(ECO_OUT)
    exit 0
}

# Extraction refuses a layout with router faults such as shorts. The database
# then goes on unchanged, so that the faults reach the router's report and the
# checks after it, rather than stopping the flow here.
if {[catch extract_for_timing message]} {
    utl::warn FLW 64 "no extraction ($message), so no repair: the routed database goes on as it is"
    pass_through
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set before [sta::endpoint_violation_count min]
utl::info FLW 60 "hold violations before the repair: $before, worst [sta::format_time [sta::worst_slack_cmd min] 2] ps"

# cells as they stand
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
set states {}
foreach inst [$block getInsts] {
    dict set states [$inst getName] [cell_state $inst]
}

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# the layout tool's own repair settings, where its setup gives them
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
    source $::env(LAYOUT_TOOL_SETTINGS)
}
repair_timing -setup -setup_margin 8 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning

# ports whose buffer repair folded away
source $::eco_scripts/port_buffers.tcl
buffer_bare_ports $::env(ECO_PORT_BUFFER) eco_port_buffer

# new, resized and moved cells; the others are held in place
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $states $name] || [dict get $states $name] ne [cell_state $inst]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
utl::info FLW 61 "[llength $changed] cells new or resized"
if {[llength $changed] == 0} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental
    swap_on_setup_misses
    pass_through
}

# legalize the new cells, then free the others again
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 62 "[dict size $nets] nets routed again"

global_connect
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT).drc.rpt -verbose 0

# the result, timed again on fresh parasitics
extract_for_timing
swap_on_setup_misses
utl::info FLW 63 "hold violations after the repair: [sta::endpoint_violation_count min], worst [sta::format_time [sta::worst_slack_cmd min] 2] ps, setup worst [sta::format_time [sta::worst_slack_cmd max] 2] ps"
write_db $::env(ECO_OUT)
