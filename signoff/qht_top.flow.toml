# flow settings of qht_top
