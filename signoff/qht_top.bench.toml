# bench settings of qht_top

# The planted SRAM fault lies in stub store 1 (BIST fail bit 3) and needs a build of its own.
[[extra_bench]]
top = "qht_tb"
files = ["tb/qht_tb.sv"]
inc = ["tb"]
defines = ["QHT_SRAM_FAULT"]
plusargs = ["+test=bist_fault +fault_mask=2"]

# Power comes from the worst-case events' traffic only, not from the STATUS read that follows it.
[power]
workload = "+test=worst_case"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# The bench's twelve runs are sign-off's most, so the BIST start under traffic and
# the late fitter run in coverage and mutants.
[[extra_bench]]
top = "qht_tb"
files = ["tb/qht_tb.sv"]
inc = ["tb"]
plusargs = ["+test=workload_late"]

# The BIST start under traffic watches the register files' write ports, which the
# design's own bench may not do, so it runs under a top of its own.
[[extra_bench]]
top = "qht_bist_watch_tb"
files = ["tb/qht_tb.sv", "tb/bist_watch_tb.sv"]
inc = ["tb"]
plusargs = ["+test=bist_traffic"]

# The reassign case reads the readout's release and return stage by name, which
# the design's own bench may not do, so it runs under a top of its own.
[[extra_bench]]
top = "qht_reassign_tb"
files = ["tb/qht_tb.sv", "tb/reassign_tb.sv"]
inc = ["tb"]
plusargs = ["+test=reassign"]

# MAXCAND of release 1.3, which release 1.2 rejects as an unknown register
[[extra_bench]]
top = "qht_tb"
files = ["tb/qht_tb.sv"]
inc = ["tb"]
plusargs = ["+test=maxcand_one", "+test=maxcand_mid", "+test=maxcand_full", "+test=maxcand_switch", "+test=maxcand_reject"]

# The STATUS snapshot and the BIST flags are watched inside the design, so the bist case runs again under a top of its own.
[[extra_bench]]
top = "qht_crossing_watch_tb"
files = ["tb/qht_tb.sv", "tb/crossing_watch_tb.sv"]
inc = ["tb"]
plusargs = ["+test=bist"]
