# bench settings of qht_top
