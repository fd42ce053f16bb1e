# bench settings of qht_tile
