# Parasitics of a routed layout, extracted as sign-off extracts them
# In: EXTRACT_LEFS (technology first), EXTRACT_DEF, RCX_RULES, PLATFORM_DIR. Out: EXTRACT_SPEF.

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. The platform's RC settings give
# it in kilohm, the database takes ohm.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $settings] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohm * 1000.0}]
        incr cuts
    }
}
close $settings
if {$cuts == 0} {
    error "extract: no cut resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
