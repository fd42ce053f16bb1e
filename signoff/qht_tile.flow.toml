# flow settings of qht_tile
