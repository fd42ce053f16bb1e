# Paths into and out of qht_top's register files at one corner, in one session

set corner $::env(SRAM_CORNER)
set derate $::env(SRAM_DERATE)
set out_dir $::env(SRAM_OUT)
set name ${corner}_$derate
file mkdir $out_dir

proc fail {message} {
    puts "ERROR sram corners $::name: $message"
    exit 1
}

# inputs
set libs $::env(SRAM_LIBS)
if {[llength $libs] == 0} {
    fail "no Liberty files given"
}
foreach file [concat $::env(SRAM_NETLIST) $::env(SRAM_SPEF) $::env(SRAM_SDC) $::env(SRAM_DERATE_FILE) $libs] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

# corner ratios of the kit's buffer
set low ""
set handle [open $::env(SRAM_DERATE_FILE)]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "derate" && [lindex $line 1] eq $corner} {
        lassign [lrange $line 2 3] low high
    }
}
close $handle
if {![string is double -strict $low] || ![string is double -strict $high] || $low <= 0 || $high < $low} {
    fail "no derate for corner $corner in $::env(SRAM_DERATE_FILE)"
}

# libraries, netlist and parasitics
foreach lib $libs {
    read_liberty $lib
}
read_verilog $::env(SRAM_NETLIST)
link_design qht_top
# A master missing from the libraries is linked as a black box, with no arcs.
foreach master [lsort -unique [lmap cell [get_cells *] {get_property $cell ref_name}]] {
    if {[get_lib_cells -quiet */$master] eq ""} {
        fail "no Liberty cell for $master"
    }
}
read_spef $::env(SRAM_SPEF)

# constraints
# The port budgets count from the mean clock arrival, which they take from the
# built tree only when told that it exists.
set ::clock_tree_built 1
# The constraints derate the register file by the corner that sign-off names.
set ::SIGNOFF_ROLE [expr {$corner eq "ss" ? "slow" : "fast"}]
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]

# annotation
source [file dirname [file normalize [info script]]]/parasitic_annotation.tcl
lassign [unannotated_loads] text unannotated
if {$unannotated > 0} {
    puts $text
    fail "$unannotated loaded nets without parasitics"
}

# register files
set macro fakeregfile_128x64
set instances $::env(SRAM_INSTANCES)
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $macro} {
        fail "no instance $instance of $macro in qht_top"
    }
}
set lib_cell [get_lib_cells -quiet */$macro]
if {$lib_cell eq ""} {
    fail "no library cell $macro"
}

# The kit derate replaces the constraints' own on the register file. OpenSTA
# scales a setup check by the late -cell_check factor and a hold check by the
# early one. A longer requirement is the worse one for both, so both get the
# highest ratio.
if {$derate eq "kit"} {
    set_timing_derate -early $low -cell_delay $lib_cell
    set_timing_derate -late $high -cell_delay $lib_cell
    set_timing_derate -late $high -cell_check $lib_cell
    set_timing_derate -early $high -cell_check $lib_cell
    set source "the kit's corner ratio"
} elseif {$derate eq "present"} {
    set source "the constraints"
} else {
    fail "SRAM_DERATE must be kit or present, not $derate"
}

# pin groups: name, pins, and whether the paths leave the macro
# The write mask is tied high by the wrapper, so it has no path to time.
set groups {
    "read data" {rdata_out*} out
    "write data" {wdata_in*} in
    "address" {raddr_in* waddr_in*} in
    "enable" {ren_in wen_in} in
}

proc group_pins {instance patterns} {
    set pins {}
    foreach pattern $patterns {
        set found [get_pins -quiet $instance/$pattern]
        if {$found eq ""} {
            fail "no pin $pattern on $instance"
        }
        lappend pins {*}$found
    }
    return $pins
}

proc worst_end {min_max direction pins} {
    set side [expr {$direction eq "out" ? "-through" : "-to"}]
    set ends [find_timing_paths -path_delay $min_max $side $pins -group_path_count 1 -sort_by_slack]
    return [lindex $ends 0]
}

# The register file's own figure on a path, derated as timed, and its Liberty
# value at the same slew and load: the clock-to-output arc for paths out of the
# macro, the check for paths into it.
proc figures {end min_max direction} {
    set rise [expr {$min_max eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
    set delay [expr {$min_max eq "max" ? "delay_max" : "delay_min"}]
    if {$direction eq "out"} {
        set first [lindex [get_property $end points] 0]
        set pin [get_property $first pin]
        set instance [get_cells -of_objects $pin]
        set clock_pin [get_pins [get_full_name $instance]/rclk]
        set timed [expr {[get_property $first arrival] - [get_property $clock_pin $rise]}]
        set edges [get_timing_edges -from $clock_pin -to $pin]
    } else {
        set pin [get_property $end endpoint]
        set timed [sta::time_sta_ui [$end margin]]
        set role [expr {$min_max eq "max" ? "setup" : "hold"}]
        set edges {}
        foreach edge [get_timing_edges -to $pin] {
            if {[$edge role] eq $role} {
                lappend edges $edge
            }
        }
    }
    if {[llength $edges] != 1} {
        fail "[get_full_name $pin]: [llength $edges] arcs of the register file where one was expected"
    }
    set edge [lindex $edges 0]
    set liberty [tcl::mathfunc::$min_max [get_property $edge ${delay}_rise] [get_property $edge ${delay}_fall]]
    return [list $timed $liberty]
}

# worst path of each group over every instance, and none may be missing
# A path end lives only until the next search, so each is read at once.
set rows {}
foreach {group patterns direction} $groups {
    foreach min_max {max min} {
        set worst ""
        foreach instance $instances {
            set end [worst_end $min_max $direction [group_pins $instance $patterns]]
            if {$end eq ""} {
                fail "$group of $instance: no [expr {$min_max eq "max" ? "setup" : "hold"}] path"
            }
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < [lindex $worst 2]} {
                set worst [list $group $min_max $slack [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]] {*}[figures $end $min_max $direction]]
            }
        }
        lappend rows $worst
    }
}

# factors as timed, which must be the kit's where it was set
proc factor {row} {
    expr {[lindex $row 5] / [lindex $row 6]}
}
foreach row $rows {
    lassign $row group min_max
    set key [expr {$group eq "read data" ? "delay $min_max" : "check $min_max"}]
    dict set timed_factors $key [factor $row]
    if {$derate eq "kit"} {
        set meant [expr {$key eq "delay min" ? $low : $high}]
        if {abs([factor $row] - $meant) > 0.001} {
            fail "$group [lindex $row 4]: timed with a factor of [factor $row] where $meant was set"
        }
    }
}
set applied [format "delays %.3f to %.3f, setup %.3f, hold %.3f" {*}[lmap key {"delay min" "delay max" "check max" "check min"} {
    dict get $timed_factors $key
}]]

# tables
set report [open $out_dir/$name.txt w]
puts $report "Corner [string toupper $corner], register file derated by $source: $applied"
puts $report "Loaded nets without parasitics: $unannotated"
puts $report ""
puts $report [format "%-11s %-6s %9s  %s" group check "slack ps" "startpoint -> endpoint"]
foreach row $rows {
    lassign $row group min_max slack start finish
    puts $report [format "%-11s %-6s %9.1f  %s -> %s" $group [expr {$min_max eq "max" ? "setup" : "hold"}] $slack $start $finish]
}

# Each slack goes onto the register file's own figure: the longest clock-to-output
# that setup allows, the shortest that hold allows, and the longest setup and hold
# requirements. The factor is that figure over the Liberty value.
puts $report ""
puts $report [format "%-11s %-22s %9s %7s %9s %7s" group "register file figure" "timed ps" factor "limit ps" factor]
set figures [open $out_dir/$name.figures w]
puts $figures "annotation $corner $derate $unannotated"
set limits {}
foreach row $rows {
    lassign $row group min_max slack start finish timed liberty
    if {$group eq "read data"} {
        set what [expr {$min_max eq "max" ? "clock-to-output, max" : "clock-to-output, min"}]
        set limit [expr {$min_max eq "max" ? $timed + $slack : $timed - $slack}]
    } else {
        set what [expr {$min_max eq "max" ? "setup, max" : "hold, max"}]
        set limit [expr {$timed + $slack}]
    }
    dict lappend limits $what $limit
    puts $report [format "%-11s %-22s %9.1f %7.3f %9.1f %7.3f" $group $what $timed [expr {$timed / $liberty}] \
        $limit [expr {$limit / $liberty}]]
    puts $figures [format "%s %s %s %s %.2f %.2f %.2f %.2f %s %s" $corner $derate [string map {" " _} $group] \
        $min_max $slack $timed $liberty $limit $start $finish]
}
close $figures

puts $report ""
puts $report [format "At %s the layout closes with a clock-to-output of %.1f to %.1f ps, a setup time up to %.1f ps and a hold time up to %.1f ps." \
    [string toupper $corner] [dict get $limits "clock-to-output, min"] [dict get $limits "clock-to-output, max"] \
    [tcl::mathfunc::min {*}[dict get $limits "setup, max"]] [tcl::mathfunc::min {*}[dict get $limits "hold, max"]]]
close $report

# worst path of each group in full
set paths $out_dir/$name.rpt
set handle [open $paths w]
puts $handle "Register file paths of qht_top, corner $corner, derated by $source: $applied"
close $handle
foreach {group patterns direction} $groups {
    set side [expr {$direction eq "out" ? "-through" : "-to"}]
    set pins [concat {*}[lmap instance $instances {group_pins $instance $patterns}]]
    foreach min_max {max min} {
        report_checks -path_delay $min_max $side $pins -group_path_count 1 -sort_by_slack \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
    }
}
