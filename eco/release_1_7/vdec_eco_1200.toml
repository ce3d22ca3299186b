# ==========================================================================
# vdec_eco_1200.toml: sign-off of the overrun flag ECO at 1.2 GHz
# ==========================================================================

include = ["signoff/vdec_1200.limits.toml", "signoff/vdec_eco_common.toml"]

# The patched copy of the RTL and testbench, with core_clk at 833 ps
design = "build/eco/src/design_1200.json"

# core_clk period of the grade, in ps for the constraints and in ns for the
# workload run of the testbench
[vars]
core_period = "833"
bench_period = "0.833"

[power]
workload = "test=workload +period_ns=$bench_period"
