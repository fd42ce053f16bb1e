# bench settings of the ECO revision: the bench of the patched copy, with the
# runs of the frozen design's configuration and the MAXCAND runs. The bench runs
# from the project's root, so every run reads the copy's cases.

[[extra_bench]]
top = "qht_tb"
files = ["build/eco1/src/tb/qht_tb.sv"]
inc = ["build/eco1/src/tb"]
defines = ["QHT_SRAM_FAULT"]
plusargs = ["+test=bist_fault +fault_mask=2 +cases=build/eco1/src/tests/cases"]

# Power comes from the worst-case events' traffic only, not from the STATUS read that follows it.
[power]
workload = "+test=worst_case +cases=build/eco1/src/tests/cases"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[[extra_bench]]
top = "qht_tb"
files = ["build/eco1/src/tb/qht_tb.sv"]
inc = ["build/eco1/src/tb"]
plusargs = ["+test=bist_traffic +cases=build/eco1/src/tests/cases", "+test=workload_late +cases=build/eco1/src/tests/cases"]

[[extra_bench]]
top = "qht_reassign_tb"
files = ["build/eco1/src/tb/qht_tb.sv", "build/eco1/src/tb/reassign_tb.sv"]
inc = ["build/eco1/src/tb"]
plusargs = ["+test=reassign +cases=build/eco1/src/tests/cases"]

[[extra_bench]]
top = "qht_tb"
files = ["build/eco1/src/tb/qht_tb.sv"]
inc = ["build/eco1/src/tb"]
plusargs = ["+test=maxcand_one +cases=build/eco1/src/tests/cases", "+test=maxcand_mid +cases=build/eco1/src/tests/cases", "+test=maxcand_full +cases=build/eco1/src/tests/cases", "+test=maxcand_switch +cases=build/eco1/src/tests/cases", "+test=maxcand_reject +cases=build/eco1/src/tests/cases"]
