# Scan chain stitching by location, after global placement
#
# Each chain is one segment of this level's scan flops, in a band of rows ordered
# west to east, closed by a lockup latch that is transparent while the clock is
# low. The latch holds the last flop's state for half a cycle, which covers the
# skew to the next segment on another clock tree.

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set latch_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
if {$latch_master eq "NULL"} {
    utl::error FLW 40 "no lockup latch cell $::env(SCAN_LOCKUP_CELL)"
}

# clock root: a port, or the output of an instance
proc clock_root_net {} {
    set block [ord::get_db_block]
    lassign $::env(SCAN_CLOCK_ROOT) kind name other
    if {$kind eq "port"} {
        return [[$block findBTerm $name] getNet]
    }

    # the clock mux: the cell on both clock ports' nets
    if {$kind eq "joins"} {
        set other_net [[$block findBTerm $other] getNet]
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            set inst [$iterm getInst]
            foreach pin [$inst getITerms] {
                if {[$pin getNet] eq $other_net} {
                    return [[$inst findITerm Y] getNet]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[string match $name [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    return [$iterm getNet]
                }
            }
        }
    }
    utl::error FLW 41 "no clock root $::env(SCAN_CLOCK_ROOT)"
}

# The net that drives a pin, followed back through clock gates and buffers.
proc clock_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $net
        }
    }
    return $net
}

set root [clock_root_net]

# scan flops of this clock tree, with their places
set flops {}
set skipped 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[clock_source [[$inst findITerm CLK] getNet]] ne $root} {
        incr skipped
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 42 "only $flop_count scan flops for $chain_count chains"
}
utl::info FLW 43 "$flop_count scan flops on the clock tree, $skipped on other clocks left out"

# A net for a port's inside end: past the port buffer when there is one.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 44 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Port buffers are added by the flow before the chains exist, so the scan ports get
# theirs here, placed at the port and legalized later.
proc port_buffer {name port_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] \
        "scan_port_buffer_[string map {[ _ ] {}} $name]"]
    set box [[$block findBTerm $name] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::port_buffers $buffer
    return $buffer
}

proc input_net {name} {
    set block [ord::get_db_block]
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
            && [llength [$net getITerms]] == 1} {
            return [[$inst findITerm Y] getNet]
        }
    }
    if {[llength [$net getITerms]] == 0} {
        set buffer [port_buffer $name $net]
        [$buffer findITerm A] connect $net
        set inside [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_buffered"]
        [$buffer findITerm Y] connect $inside
        return $inside
    }
    return $net
}

# The pin that a chain's end must drive: the output port, or its buffer's input.
proc output_sink {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [$inst findITerm A]
        }
    }

    # an unbuffered output: the port moves to a new net behind a buffer
    lappend ::dropped_nets $net
    $bterm disconnect
    set outside [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_port"]
    $bterm connect $outside
    set buffer [port_buffer $name $outside]
    [$buffer findITerm Y] connect $outside
    return [$buffer findITerm A]
}

proc reconnect {term net} {
    set old [$term getNet]
    $term disconnect
    $term connect $net
    return $old
}

# Where the segments end: the output ports, or the next level's inputs. A segment
# ends with its flops nearest that edge, so its latch stands next to it.
lassign [split $::env(SCAN_TAIL) :] tail_kind tail_name
if {$tail_kind eq "port"} {
    set tail_x [[[$block findBTerm "$tail_name\[0\]"] getBBox] xMin]
} else {
    set tail_x [[[$block findInst [lindex [split $tail_name /] 0]] getBBox] xMin]
}

# Bands of equal count from south to north, each from west to east up to the
# tail, then from the far east back toward it. The scan inputs are timed at the
# functional clock too (the scan flops' SI checks don't depend on SE), and a
# port or a latch has only part of a period, so the long way out east and back
# falls between two flops, which have the whole period.
proc band_order {band tail_x} {
    set east {}
    set west {}
    foreach entry $band {
        if {[lindex $entry 1] > $tail_x} {
            lappend east $entry
        } else {
            lappend west $entry
        }
    }
    concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set ::dropped_nets {}
set ::port_buffers {}
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {($chain * $flop_count) / $chain_count}]
    set last [expr {(($chain + 1) * $flop_count) / $chain_count - 1}]
    set band [band_order [lrange $flops $first $last] $tail_x]

    set previous [input_net "$::env(SCAN_HEAD)\[$chain\]"]
    foreach entry $band {
        set inst [lindex $entry 0]
        reconnect [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[incr latch_count]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # lockup latch beside the segment's last flop
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    lassign [$inst getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $root
    set latch_net [odb::dbNet_create $block "scan_lockup_out_$chain"]
    [$latch findITerm Q] connect $latch_net

    # the latch drives the next segment's input or the output port
    lassign [split $::env(SCAN_TAIL) :] kind tail
    if {$kind eq "port"} {
        set sink [output_sink "$tail\[$chain\]"]
    } else {
        lassign [split $tail /] inst_name pin_base
        set sink [[$block findInst $inst_name] findITerm "$pin_base\[$chain\]"]
        if {$sink eq "NULL"} {
            utl::error FLW 45 "no pin $tail\[$chain\]"
        }
    }
    lappend ::dropped_nets [reconnect $sink $latch_net]
}

# tie cells and nets left without a load
set removed 0
foreach net [lsort -unique $::dropped_nets] {
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        odb::dbNet_destroy $net
    }
}

# Setup repair takes out buffers that it finds needless, so the port buffers
# are kept as they are.
foreach buffer $::port_buffers {
    $buffer setDoNotTouch 1
}

set shortest [expr {$flop_count / $chain_count}]
utl::info FLW 46 "$chain_count chains of $shortest to [expr {$shortest + ($flop_count % $chain_count ? 1 : 0)}] flops stitched, $removed tie cells removed"
