# Spare cells of qht_tile: 16 clusters on a 4 x 4 grid over the core, about 31 x
# 21 um, put into the fill of the routed tile

TILE_SPARE_VARS = SPARE_FLAVOR=ASAP7_75t_SL SPARE_FLOPS=1 SPARE_REGIONS="{1.08 1.08 125.388 83.97 4 4}"
