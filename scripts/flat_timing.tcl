# Flat timing of qht_top with every tile linked from its own routed netlist

set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# inputs
# An empty FLAT_TOP_SPEF leaves the top's nets without parasitics, which the
# annotation count below then fails.
set top_spef $::env(FLAT_TOP_SPEF)
set inputs [list $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF)]
if {$top_spef ne ""} {
    lappend inputs $top_spef
}
foreach file [concat $inputs $::env(FLAT_SLOW_LIBS) $::env(FLAT_FAST_LIBS)] {
    if {![file readable $file]} {
        puts "ERROR flat timing: missing input $file"
        exit 1
    }
}

# libraries and netlists
define_corners ss ff
foreach lib $::env(FLAT_SLOW_LIBS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(FLAT_FAST_LIBS) {
    read_liberty -corner ff $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design qht_top

set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == qht_tile" *] {get_full_name $tile}]]
if {[llength $tiles] == 0} {
    puts "ERROR flat timing: no instance of qht_tile in qht_top"
    exit 1
}

# parasitics
# ASAP7 has one RC set, so each file serves both corners.
if {$top_spef ne ""} {
    read_spef $top_spef
}
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# constraints
# The port budgets of the top's constraints are counted from the mean clock
# arrival, which they take from the built tree only when told that it exists.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# registers by owner: each tile, and the top's own logic
proc owner {name} {
    global tiles
    set head [lindex [split $name /] 0]
    if {$head in $tiles && $head ne $name} {
        return $head
    }
    return top
}

foreach owner [concat $tiles top] {
    dict set registers $owner {}
}
foreach cell [all_registers] {
    dict lappend registers [owner [get_full_name $cell]] $cell
}
set top_starts [concat [dict get $registers top] [all_inputs]]
set top_ends [concat [dict get $registers top] [all_outputs]]
set tile_registers [concat {*}[lmap tile $tiles {dict get $registers $tile}]]

set figures [open $out_dir/$mode.figures w]
set report $out_dir/$mode.rpt
set handle [open $report w]
puts $handle "Flat timing of qht_top, mode $mode, tiles: $tiles"
close $handle

# annotation
source [file dirname [file normalize [info script]]]/parasitic_annotation.tcl
lassign [unannotated_loads] text unannotated
set handle [open $report a]
puts $handle $text
close $handle
puts $figures "annotation $mode $unannotated"

# worst paths
proc worst_path {min_max corner args} {
    set ends [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        return {}
    }
    return [lindex $ends 0]
}

proc record_path {group min_max corner args} {
    global figures report mode
    set check [expr {$min_max eq "max" ? "setup" : "hold"}]
    set name "$mode $corner $check $group"
    set end [worst_path $min_max $corner {*}$args]
    if {$end eq ""} {
        puts $figures "$name none"
        return
    }
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $figures [format "%s %.1f %s %s" $name $slack $start $finish]
    set handle [open $report a]
    puts $handle "\n$name"
    close $handle
    report_checks -path_delay $min_max -scenes $corner -group_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 {*}$args >> $report
}

foreach corner {ss ff} {
    record_path all max $corner
    record_path all min $corner
}

# The hop between neighbors is timed for setup at the slow corner and for
# hold at the fast one, where each is tightest. The lanes are also timed apart,
# since their subtractor is the one hop with logic, and a scan path into the
# next tile can otherwise stand in for them.
foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    set from [dict get $registers $west]
    set to [dict get $registers $east]
    record_path $west-$east max ss -from $from -to $to
    record_path $west-$east min ff -from $from -to $to
    record_path $west-$east/lanes max ss -from $from -through [get_pins $east/lane*_in_*] -to $to
}

record_path top-tiles max ss -from $top_starts -to $tile_registers
record_path top-tiles min ff -from $top_starts -to $tile_registers
record_path tiles-top max ss -from $tile_registers -to $top_ends
record_path tiles-top min ff -from $tile_registers -to $top_ends

close $figures

# clock arrivals
# The early and late arrival of the clock's rising edge at every flop. Latches
# are left out, since the lockup latches that end the scan segments are there to
# absorb the skew between the tiles' trees and the top's.
if {[info exists ::env(FLAT_ARRIVALS)] && $::env(FLAT_ARRIVALS) ne ""} {
    set clock_name $::env(FLAT_ARRIVALS)
    set pattern "^\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    set arrivals [open $out_dir/$mode.arrivals w]

    proc rise_arrival {pin corner} {
        global pattern
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        foreach line [split $text \n] {
            if {[regexp $pattern $line -> early late]} {
                return "$early $late"
            }
        }
        return "none none"
    }

    foreach corner {ss ff} {
        foreach tile $tiles {
            puts $arrivals "$corner pin $tile $tile/clk [rise_arrival [get_pins $tile/clk] $corner]"
        }
        foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            puts $arrivals "$corner flop [owner $name] $name [rise_arrival $pin $corner]"
        }
    }
    close $arrivals
}
