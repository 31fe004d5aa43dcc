# ldpc_decoder at 1.1 GHz: release 1.5's layout at the specification's clock
# The layout signed off at 1.25 GHz by signoff/ldpc_decoder.toml is judged again with the core clock at 909 ps
# and the AXI clock at 1,818 ps, so that the chip may take the block at either clock. constraints/func.sdc takes
# the period from CLK_PERIOD_PS; the shift mode does not depend on it.
include = ["signoff/ldpc_decoder.limits.toml", "signoff/power_sources.toml", "signoff/ldpc_decoder.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Targets of release 1.5 at 1.1 GHz
# The faster grade costs the base product little: the setup and hold margins of the grade and at most release
# 1.2's power goal.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 44.1

# Release 1.1's sustained rate: frame ends that more frames follow, 1,312 cycles a frame
[[goal]]
figure = "bench_frame_interval_cycles"
max = 1312

[[goal]]
figure = "bench_latency_cycles"
max = 2499
