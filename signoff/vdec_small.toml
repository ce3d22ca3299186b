# ==========================================================================
# vdec_small.toml: sign-off of vdec_small at the 1.0 GHz grade
# ==========================================================================

include = ["signoff/vdec_small.limits.toml", "signoff/vdec_small_common.toml"]

design = "design_small.json"

# core_clk period of the grade, in ps for the constraints and in ns for the
# workload run of the testbench
[vars]
core_period = "1000"
bench_period = "1.0"

[power]
workload = "test=workload +period_ns=$bench_period"
