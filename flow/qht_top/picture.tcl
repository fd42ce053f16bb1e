# Pictures of the top: the whole die at 0.5 um a pixel (PICTURE_OUT) and the top
# region at 0.25 um a pixel (PICTURE_REGION_OUT), from PICTURE_LEFS and PICTURE_DEF
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The M8 and M9 supply straps and the wiring would cover the floorplan, and the
# fill cells would hide where the logic stands, so only cells, macros and pins show.
set options {}
foreach layer {V7 M8 V8 M9} {
    lappend options -display_option [list "Layers/$layer" false]
}
foreach kind {Signal Power Ground Clock Reset {Tie off} Scan Analog} {
    lappend options -display_option [list "Nets/$kind" false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set region_east [expr {double([[[$block findInst u_tile_0] getBBox] xMin]) / $dbu + 5.0}]
save_image -resolution 0.5 {*}$options $::env(PICTURE_OUT)
save_image -resolution 0.25 -area [list 0 0 $region_east [expr {double([$die yMax]) / $dbu}]] {*}$options \
    $::env(PICTURE_REGION_OUT)
