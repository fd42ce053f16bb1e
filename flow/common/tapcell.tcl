# Well taps and end caps

# Taps stand 25 um apart in each row, so no cell is more than about 13 um from one,
# well inside the kit's 30 um.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)
