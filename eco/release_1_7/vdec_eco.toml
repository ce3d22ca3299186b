# ==========================================================================
# vdec_eco.toml: sign-off of the overrun flag ECO at 1.0 GHz
# ==========================================================================

include = ["signoff/vdec.limits.toml", "signoff/vdec_eco_common.toml"]

# The patched copy of the RTL and testbench
design = "build/eco/src/design.json"

# core_clk period of the grade, in ps for the constraints and in ns for the
# workload run of the testbench
[vars]
core_period = "1000"
bench_period = "1.0"

[power]
workload = "test=workload +period_ns=$bench_period"
