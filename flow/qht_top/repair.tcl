# Setup repair of the placed top at the slow corner: REPAIR_LIBS, REPAIR_DB, REPAIR_SDC, REPAIR_DONT_USE in, REPAIR_OUT out

foreach lib $::env(REPAIR_LIBS) {
    read_liberty $lib
}
read_db $::env(REPAIR_DB)
read_sdc $::env(REPAIR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(REPAIR_DONT_USE)
estimate_parasitics -placement

# The duplication bus's kept port buffers and repeaters are held where the hook
# before legalization put them, since repair moves cells that it may not resize
# (28 and 34 um in one run).
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
    if {![string match {thru_in\[*\]} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        set next [lindex $loads 0]
        if {[llength $loads] != 1 || [[$next getMaster] isBlock] || ![$next isDoNotTouch]} {
            break
        }
        $next setPlacementStatus FIRM
        incr held
        set net [[$next findITerm Y] getNet]
    }
}
utl::info FLW 29 "$held duplication-bus buffers held in place"

# The flow's own step reads the constraints as it wrote them and pads every cell
# before legalizing, and on the top's fenced region it then undid its repair as a
# loss. This step reads the project's constraints and legalizes without padding.
# the layout tool's own repair settings, where its setup gives them
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
    source $::env(LAYOUT_TOOL_SETTINGS)
}
repair_timing -repair_tns 100
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(REPAIR_OUT)
