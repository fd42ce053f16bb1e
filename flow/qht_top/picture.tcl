# Picture of the placed top at 1 um a pixel: PICTURE_LEFS and PICTURE_DEF in, PICTURE_OUT out
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 1.0 $::env(PICTURE_OUT)
