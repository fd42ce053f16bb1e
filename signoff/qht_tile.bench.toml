# bench settings of qht_tile

# Power comes from the workload's traffic only, not from the STATUS read that follows it.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
