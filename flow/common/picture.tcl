# Picture of a placed DEF: PICTURE_LEFS and PICTURE_DEF in, PICTURE_OUT out
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.2 $::env(PICTURE_OUT)
