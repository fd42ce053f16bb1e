# Picture of a placed DEF: PICTURE_LEFS and PICTURE_DEF in, PICTURE_OUT out
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Instances/*" visible true
save_image -resolution 0.1 $::env(PICTURE_OUT)
