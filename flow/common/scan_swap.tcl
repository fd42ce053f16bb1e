# Scan flop swap after the floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Plain flops and their scan twins of the same drive and threshold: DFFHQNx2_ASAP7_75t_L
# becomes SDFHx2_ASAP7_75t_L. Both store D and drive QN, so no output is inverted.
set twins {DFFHQN SDFH DFFLQN SDFL}

set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQN|DFFLQN)(x\d+)(_ASAP7_75t_\w+)$} $master_name -> kind drive flavour]} {
        continue
    }
    set scan_master [$db findMaster "[dict get $twins $kind]$drive$flavour"]
    if {$scan_master eq "NULL"} {
        lappend missing $master_name
        continue
    }

    # keep the name, connections and place of the plain flop
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }

    # Until the chains are stitched each flop shifts its own complement, which keeps
    # the function with scan_en low and gives SI a path that the timer sees.
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
if {[llength $missing]} {
    utl::error FLW 1 "no scan twin for [lsort -unique $missing]"
}
utl::info FLW 2 "$swapped flops swapped to scan flops"

# clock gates open in shift
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
    }
    incr gates
}
utl::info FLW 3 "$gates clock gates take scan_en as test enable"
