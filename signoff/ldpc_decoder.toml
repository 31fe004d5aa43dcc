# ldpc_decoder at 1.25 GHz: release 1.5's speed grade
# The core clock runs at 800 ps and the AXI clock at 1,600 ps; constraints/func.sdc holds the periods and the
# budgets that follow from them. The same layout signs off at the specification's 1.1 GHz by
# signoff/ldpc_decoder_1g1.toml.
include = ["signoff/ldpc_decoder.limits.toml", "signoff/power_sources.toml", "signoff/ldpc_decoder.common.toml"]

# The workload runs the core clock at the grade's period, which the power figure is taken at.
[power]
workload = "test=workload +period_ns=0.8"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Targets of release 1.5
# The faster grade of release 1.4: the same block cycle for cycle, closed with the core clock at 1.25 GHz. The
# energy of a cycle stays release 1.4's (39.1 pJ, 48.8 mW at 1.25 GHz), and frames come neither more slowly nor
# later than in release 1.1.
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 50.0

# Release 1.1's sustained rate: frame ends that more frames follow, 1,312 cycles a frame
[[goal]]
figure = "bench_frame_interval_cycles"
max = 1312

[[goal]]
figure = "bench_latency_cycles"
max = 2499
