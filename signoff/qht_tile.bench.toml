# bench settings of qht_tile

# Power comes from the worst-case events' traffic only, not from the STATUS read that follows it.
[power]
workload = "+test=worst_case"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

