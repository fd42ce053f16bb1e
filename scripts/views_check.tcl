# Read a level's hand-off views back in a timing session
# CHECK_LEFS, CHECK_LIBS, CHECK_NETLIST and CHECK_DESIGN in. Optional: CHECK_SPEF,
# CHECK_SDC (the mode's constraints on the extracted layout), CHECK_CLOCKS (name,
# port and period of each clock, where no constraints are read), CHECK_REPORT
# (setup and hold paths), CHECK_MACRO (a block that the netlist must hold).

proc given {name} {
    expr {[info exists ::env($name)] && $::env($name) ne ""}
}

foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_NETLIST)] {
    if {![file readable $file]} {
        error "views-check: missing input $file"
    }
}

# views
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

set insts [[ord::get_db_block] getInsts]
puts "views-check instances [llength $insts]"

if {[given CHECK_MACRO]} {
    set macro $::env(CHECK_MACRO)
    set master [[ord::get_db] findMaster $macro]
    if {$master eq "NULL" || ![$master isBlock]} {
        error "views-check: $macro is no block of the LEFs read"
    }
    set count [llength [lmap inst $insts {
        if {[[$inst getMaster] getName] ne $macro} continue
        set inst
    }]]
    puts "views-check macro $macro $count"
}

# parasitics
if {[given CHECK_SPEF]} {
    read_spef $::env(CHECK_SPEF)

    source [file dirname [file normalize [info script]]]/parasitic_annotation.tcl
    lassign [unannotated_loads] text unannotated
    puts $text
    puts "views-check unannotated $unannotated"
}

# constraints
if {[given CHECK_SDC]} {
    # The port budgets count from the mean clock arrival of the built tree.
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
} elseif {[given CHECK_CLOCKS]} {
    set clock_ports {}
    foreach {name port period} $::env(CHECK_CLOCKS) {
        create_clock -name $name -period $period [get_ports $port]
        lappend clock_ports $port
    }
    set first [lindex $::env(CHECK_CLOCKS) 0]
    set data_inputs [lmap port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} continue
        set port
    }]
    set_input_delay -clock $first 0 $data_inputs
    set_output_delay -clock $first 0 [all_outputs]
    set_propagated_clock [all_clocks]
}

if {[given CHECK_REPORT]} {
    set report $::env(CHECK_REPORT)
    report_checks -path_delay max -format full_clock_expanded -digits 1 > $report
    report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
    puts "views-check setup [sta::format_time [sta::worst_slack_cmd max] 1]"
    puts "views-check hold [sta::format_time [sta::worst_slack_cmd min] 1]"
}

puts "views-check done"
